# ECO on the finished layout in two rounds chosen by ECO_STEP: setup at the slow corner on the
# final database, then hold at the fast corner on the result, each from extracted parasitics
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] far_nets.tcl]

set step $::env(ECO_STEP)
set eco_dir $build_dir/eco
set source_dir [expr {$step eq "setup" ? "$build_dir/final" : "$eco_dir/setup"}]
set target_dir [expr {$step eq "setup" ? "$eco_dir/setup" : $eco_dir}]
set corner [expr {$step eq "setup" ? "slow" : "fast"}]
set path_delay [expr {$step eq "setup" ? "max" : "min"}]
file mkdir $target_dir

# One corner a session, for the reason given in cts.tcl. The SPEF is read after the SDC's loads.
open_stage $source_dir/$design.odb [list $corner]
constrain_built_tree func
read_spef -corner $corner $source_dir/${design}_[dict get $corner_names $corner].spef
set block [ord::get_db_block]

set report [open $target_dir/eco_$step.rpt w]
proc record {text} {
  puts $::report $text
  puts $text
}

# Detailed routing of a round. In run 12 it stopped at once on a register pin that no ECO
# change had touched (DRT-1231, no access point). The nets of that pin's cell then lose their
# wires as well and the route is tried again, up to five times.
proc eco_route {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+)/\S+ does not have access point} $log -> cell_name]} {
      error $message
    }
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
      error "no cell $cell_name for the pin without access: $message"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    record "Routing attempt $attempt stopped on a pin of $cell_name without access (DRT-1231); its nets are rerouted too"
  }
  error "detailed routing stopped five times on pins without access"
}

proc violations {} {
  global path_delay corner
  llength [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1 -slack_max 0]
}

record "ECO round for $step at [dict get $corner_names $corner], before: [design_counts]"
record "[expr {$step eq "setup" ? "Setup" : "Hold"}]\n[slack_table $path_delay $corner]"
record "Electrical violations: [electrical_counts]"

# The setup round reports only. In run 09, sizing together with buffering changed 917 cells, and
# the reroute of their 2,343 nets had not finished its second pass after 23 minutes. In run 12,
# 173 cells sized and buffered for setup and slew did not legalize within 40 um, and the reroute
# stopped on a pin that had lost its access (DRT-1231), which eco_route now works round. The
# round that only sizes cells, written below, was tried in run 18 on run 16's layout: it took
# setup from -0.112 ns (14 endpoints) to -0.052 ns (1) with 11 cells resized and 15 pin swaps,
# but 4 of the 11 did not legalize within 10 um, and the reroute of their 36 nets stayed at 450
# shorts and spacing markers where the moved cells stood. So it stays off.
set size_for_setup 0
#
# The hold round's margin is smaller than the flow's, since the parasitics are extracted. At the
# flow's 0.12 ns, run 13's hold round put in 2,161 buffers for 2 endpoints at -0.039 ns, and
# their legalization and reroute did not finish; at 0.05 ns it took 69 to the same slack.
if {$step eq "setup" && !$size_for_setup} {
  record "Setup repair is not run on the routed layout."
} elseif {![violations]} {
  record "Nothing to repair in this round."
} else {
  # Room for new cells
  remove_fillers
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }

  set before [cell_places]

  global_route -start_incremental
  if {$step eq "setup"} {
    repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100 \
      -max_passes 5
  } else {
    repair_timing -hold -hold_margin 0.05
  }
  record "After repair\n[slack_table $path_delay $corner]"

  # npc spacing
  # The kit's DRC deck flags npc.2 where an and2_0 abuts an o21ai_0 or a decap_12 on its left
  # (three such pairs in a trial GDS of this block, four in run 12). The flow no longer uses
  # and2_0 (settings.tcl), so this finds none unless a cell of that kind comes back; any it finds
  # may move, with a site of padding on their left.
  set npc_neighbours {sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__decap_12}
  set right_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $npc_neighbours} {
      set box [$inst getBBox]
      dict set right_edges [list [$box xMax] [$box yMin]] 1
    }
  }
  set npc_moves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0"} {
      set box [$inst getBBox]
      if {[dict exists $right_edges [list [$box xMin] [$box yMin]]]} {
        dict set npc_moves [$inst getName] 1
      }
    }
  }
  record "npc spacing: [dict size $npc_moves] and2_0 cells move away from an o21ai_0 or decap_12"
  set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

  # Only new and resized cells may move in legalization
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $npc_moves $name]} {
      continue
    }
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  # Resized and new cells stay near where repair put them, so that the routing round stays local:
  # within 10 um across and two rows if they can, else within 40 um and eight rows, else anywhere,
  # and the report says which. On run 09's layout the first bound left 295 of 917 cells unplaced,
  # and unbounded legalization moved one by 156 um.
  set legalized 0
  foreach bound {{10 6} {40 22}} {
    if {![catch {detailed_placement -max_displacement $bound} message]} {
      record "Legalization within $bound um"
      set legalized 1
      break
    }
    record "Legalization within $bound um failed ($message)"
  }
  if {!$legalized} {
    detailed_placement
    record "Legalization without a bound"
  }
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  # check_placement counts the padding against every and2_0 that stayed put
  set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 0

  set rerouted [unroute_changed_nets $before]
  record "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $rerouted nets rerouted"

  global_route -end_incremental -congestion_report_file $target_dir/congestion.rpt
  set drc_report $target_dir/drc.rpt
  eco_route $drc_report

  # Antennas on the rerouted nets, one round of diodes
  set antennas [check_antennas -report_file $target_dir/antenna.rpt]
  if {$antennas > 0} {
    record "ECO antennas before repair: $antennas nets"
    with_far_nets_open {
      repair_antennas $diode_master -iterations 1 -ratio_margin 10
    }
    eco_route $drc_report
    set antennas [check_antennas -report_file $target_dir/antenna.rpt]
  }
  set markers [expr {[file exists $drc_report] ? [regexp -all -line {^violation type} [read [open $drc_report]]] : 0}]
  record "ECO routing: $markers router DRC markers, $antennas antenna violations"

  filler_placement $filler_masters
  check_placement -verbose
  global_connect
  density_fill -rules $platform_dir/fill.json
}

if {$step eq "hold"} {
  record "Scan chains: [check_chains $build_dir/scan/chains.json] flops traced from scan_in to scan_out"
}
close $report

write_db $target_dir/$design.odb
write_def $target_dir/$design.def
write_netlist $target_dir/$design.v
