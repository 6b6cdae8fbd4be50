# Routing in steps chosen by ROUTE_STEP: global, repair (functional mode), shift (scan shift
# hold, antenna diodes, then decap), diodes (repair after the diodes) and detail
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] far_nets.tcl]

set step $::env(ROUTE_STEP)
set route_dir $build_dir/route
# The overflow left after global routing sits mostly at the pin edge of the south SRAM row and
# in single tracks across the band (a few hundred, at most 7 in one tile), which the detailed
# router resolves. Several thousand would mean the placement needs work first.
set overflow_limit [expr {[info exists ::env(OVERFLOW_LIMIT)] ? $::env(OVERFLOW_LIMIT) : 1000}]

# The session holds the slow corner alone (see cts.tcl). Hold was repaired after the tree, with
# margin, and the ECO stage repairs what extraction shows.
switch $step {
  global {
    open_stage $build_dir/cts/$design.odb {slow}
    constrain_built_tree func
  }
  repair {
    open_stage $route_dir/${design}_global_unrepaired.odb {slow}
    constrain_built_tree func
  }
  shift {
    open_stage $route_dir/${design}_global_repaired.odb {slow} shift
    constrain_built_tree shift
  }
  diodes {
    open_stage $route_dir/${design}_global_diodes.odb {slow}
    constrain_built_tree func
  }
  detail {
    open_stage $route_dir/${design}_global.odb {slow}
    constrain_built_tree func
  }
}
set block [ord::get_db_block]

# SRAM antenna values
# The kit's SRAM LEFs give their inputs no gate area, so antenna checks pass any wire into them.
# The database takes each pin's value from the run-time LEF copy in build/kit.
foreach master $sram_masters {
  foreach line [split [read [open $build_dir/kit/$master.lef]] \n] {
    regexp {^\s*PIN (\S+)} $line -> pin
    if {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
      set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
      if {![$mterm hasDefaultAntennaModel]} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry $area
      }
    }
  }
}

dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc overflow_from {log} {
  set start [string first "Final congestion report:" $log]
  set table {}
  foreach line [lrange [split [string range $log $start end] \n] 1 end] {
    append table "$line\n"
    if {[string match Total* $line]} {
      return [list [lindex $line end] $table]
    }
  }
  error "no congestion report in the global router's output"
}

if {$step eq "global"} {
  pin_access
  utl::teeStringBegin
  global_route -verbose -allow_congestion -congestion_iterations 50 \
    -congestion_report_file $route_dir/congestion.rpt
  lassign [overflow_from [utl::teeStringEnd]] overflow table
  set summary [open $route_dir/global.rpt w]
  puts $summary "Global route, layer adjustments $layer_adjustments\n$table"

  # Detailed routing on a congested placement takes hours and then fails, so the stage stops
  # here with the congestion map for the GUI and a picture.
  if {$overflow > $overflow_limit} {
    close $summary
    write_db $route_dir/${design}_congested.odb
    set ::env(QT_QPA_PLATFORM) offscreen
    save_image -width 2400 -display_option [list "Heat Maps/Routing Congestion" true] $route_dir/congestion.png
    error "global route leaves $overflow overflowing tracks (limit $overflow_limit), see $route_dir/congestion.rpt"
  }

  # Timing at global route
  estimate_parasitics -global_routing
  puts $summary "At global route: [design_counts]"
  puts $summary "Setup at the slow corner, global-route parasitics\n[slack_table max slow]"
  puts $summary "Worst setup paths\n[worst_paths max slow 10]"
  puts $summary "Electrical violations: [electrical_counts]"
  flush $summary

  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {cap slew fanout} \
    > $route_dir/worst_path_global.rpt
  close $summary
  write_db $route_dir/${design}_global_unrepaired.odb
}

# Closes a repair between global_route -start_incremental and its end: legalizes the changed
# cells, reroutes their nets and estimates parasitics from the new routes
proc end_repair {congestion_report} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
}

# Repair on global-route parasitics
# Global routes detour round crowded parts of the band where placement estimates see a straight
# wire (a queue-to-CRC net of 0.45 pF in run 12). In a trial on that netlist, repair here took
# slew misses from 523 to 42 and failing endpoints from 437 to 226 in two minutes. It runs in a
# session of its own: in the session that had just routed, repair_design made no progress over
# 61,757 nets in ten minutes.
if {$step eq "repair"} {
  set summary [open $route_dir/global.rpt a]
  estimate_parasitics -global_routing
  # The placement is legal already; this sets up the legalizer, without which insert_buffer
  # stops on a division by zero (signal 8 in Opendp::pointOffMacro) in this session
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  global_route -start_incremental

  # The clock tree balanced again on global-route parasitics
  # On run 12's netlist, a trial tree balanced to within 0.25 ns on placement estimates read
  # 4.04 to 5.15 ns at global route: the gated branches, latest already, grew most, and the
  # worst setup path (a lane's CRC state to its state write data) lost 1.1 ns to that skew.
  # Stages go in front of the early branches again, from the global routes' wires.
  source [file join [file dirname [info script]] balance.tcl]
  set balance_parasitics -global_routing
  lassign [balance_clock_tree u_clock_reset.u_core_mux.u_cell u_clock_reset.u_apb_mux.u_cell] \
    branches delayed latest stages
  puts $summary [format "Balanced again: %d of %d clk_core branches delayed to within %.2f ns of the latest (%.2f ns), %d delay cells" \
    $delayed $branches $balance_tolerance $latest $stages]

  # Run 13's extracted layout still had 315 logic pins over the 1.0 ns slew limit at the slow
  # corner after a plain repair here, 256 of them by less than 10%, so repair aims 20% under
  # the limits.
  repair_design -slew_margin 20 -cap_margin 20
  # Run 12's repair here ended its five passes with 101 endpoints failing (-0.493 ns)
  repair_timing -setup -repair_tns 100 -max_passes 10
  end_repair $route_dir/congestion_repaired.rpt
  puts $summary "After repair: [design_counts]"
  puts $summary "Setup at the slow corner after repair\n[slack_table max slow]"
  puts $summary "Electrical violations after repair: [electrical_counts]"
  close $summary
  write_db $route_dir/${design}_global_repaired.odb
}

# Scan shift hold on global-route parasitics
# In shift mode the core and APB trees clock the two ends of the bridge-to-register paths. In
# run 12 those passed hold at the slow corner on placement estimates and missed it by 0.254 ns
# on the final layout (and by 0.085 at tt and 0.047 at ff), as the core tree grew more than the
# APB tree once routed. The global routes show the trees' wires, so hold is repaired here too,
# after the balancing in the repair step (which in a trial on this netlist took shift hold at
# the slow corner from -0.327 to +0.145 ns by itself).
if {$step eq "shift"} {
  set summary [open $route_dir/global.rpt a]
  estimate_parasitics -global_routing
  puts $summary "Shift hold at the slow corner, global-route parasitics\n[slack_table min slow]"
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  end_repair $route_dir/congestion_shift.rpt
  puts $summary "Shift hold at the slow corner after repair\n[slack_table min slow]"
  puts $summary "After shift repair: [design_counts]"
  flush $summary

  # Antennas
  # Diodes go in at global route, where each round reroutes only the nets it touched. On run
  # 13's layout five rounds took 1,178 nets down to 8 in 75 s, with 9,935 diodes. After
  # detailed routing, one round of 5,831 diodes there had not rerouted in two hours. Jumpers
  # (layer changes) are left out, since their reroute stopped on a heap underflow (GRT-0183).
  # Each round's reroute keeps the overflow that global routing left, as global_route does
  # (GRT-0232 stopped run 14's first round without -allow_congestion).
  utl::teeStringBegin
  check_antennas -report_file $route_dir/antenna_global.rpt
  puts $summary "Antennas at global route:\n[utl::teeStringEnd]"
  with_far_nets_open {
    repair_antennas $diode_master -iterations 5 -ratio_margin 30 -diode_only -allow_congestion
  }
  utl::teeStringBegin
  check_antennas -report_file $route_dir/antenna_global_repaired.rpt
  puts $summary "Antennas at global route after repair:\n[utl::teeStringEnd]"

  # Decap
  # The decap goes in before detailed routing, since cells added after it can break spacing to
  # the wires. 0.3 nF goes where the static drop is highest. Cell values are gate area (from the
  # kit's SPICE) at 8.4 fF/um2.
  analyze_power_grid -net $power_net
  insert_decap -target_cap 300 -net $power_net -cells {
    sky130_fd_sc_hd__decap_12 0.0564 sky130_fd_sc_hd__decap_8 0.0345 sky130_fd_sc_hd__decap_6 0.0235
    sky130_fd_sc_hd__decap_4 0.0125 sky130_fd_sc_hd__decap_3 0.0070
  }
  global_connect
  check_placement -verbose
  puts $summary "After decap: [design_counts]"
  close $summary

  write_db $route_dir/${design}_global_diodes.odb
}

# Repair after the antenna diodes, in a session of its own
# The diodes hang on the long nets, whose routes the antenna rounds also change. On run 15's
# database, the global-route parasitics after the diodes read 734 slew misses at ss (661 of them
# diode inputs, up to 1.42 ns against 1.0) and setup -0.511 ns on 113 endpoints, where the
# repair step had left 12 misses and -0.298 ns; runs 14 and 15 took that to the sign-off, since
# no step looked again (run 14's sign-off: 950 slew pins, -0.512 ns). In the session that put
# the diodes in, estimate_parasitics stops on EST-0104 (inconsistent parasitics state), and
# here the legalizer must start after global_route -start_incremental: started before it, it
# moved cells beside the conb_1 padding and repair_design stopped on a route that missed a pin
# (RSZ-0074). In a trial of this step on run 15's database, repair_design alone took the misses
# to 5 slew and 0 capacitance with 50 cells, and setup to -0.470 ns; antenna nets went from 15
# to 24, which the route stage's own round takes. With repair_timing -setup after it, setup went
# to -0.517 ns (53 endpoints, TNS -9.5 against -19.5) and 43 slew misses came back on the
# rerouted nets, so timing is left to the ECO.
if {$step eq "diodes"} {
  set summary [open $route_dir/global.rpt a]
  estimate_parasitics -global_routing
  puts $summary "After the antenna diodes: [design_counts]"
  puts $summary "Setup at the slow corner after the antenna diodes\n[slack_table max slow]"
  puts $summary "Electrical violations after the antenna diodes: [electrical_counts]"
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  global_route -start_incremental
  detailed_placement
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $route_dir/congestion_diodes.rpt
  estimate_parasitics -global_routing
  puts $summary "After repair: [design_counts]"
  puts $summary "Setup at the slow corner after repair\n[slack_table max slow]"
  puts $summary "Electrical violations after repair: [electrical_counts]"
  utl::teeStringBegin
  check_antennas -report_file $route_dir/antenna_global_final.rpt
  puts $summary "Antennas at global route after repair:\n[utl::teeStringEnd]"
  close $summary
  puts [read [open $route_dir/global.rpt]]

  write_db $route_dir/${design}_global.odb
}

if {$step eq "detail"} {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  if {!$guided} {
    error "the database holds no global routes"
  }

  set drc_report $route_dir/drc.rpt
  detailed_route -output_drc $drc_report \
    -droute_end_iter 64 -verbose 1

  # Antennas that detailed routing left are checked and reported here and repaired in the ECO,
  # beside their pins, with only the nets touched rerouted. A round of repair_antennas here cost
  # a pass of the router over the whole layout: in run 16, 683 diodes for 175 nets, then a
  # reroute from 22,324 markers that took about two of the stage's 3 hours 47 minutes and still
  # left 23 nets.
  set antenna_count [check_antennas -report_file $route_dir/antenna.rpt]

  set markers 0
  if {[file exists $drc_report]} {
    set markers [regexp -all -line {^violation type} [read [open $drc_report]]]
  }
  set summary [open $route_dir/detail.rpt w]
  puts $summary "Detailed route: $markers router DRC markers, $antenna_count antenna violations"
  puts $summary [design_counts]
  close $summary
  puts [read [open $route_dir/detail.rpt]]

  write_db $route_dir/$design.odb
}
