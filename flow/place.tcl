# Placement steps, chosen by PLACE_STEP: global, detail, and report or constraints for MODE
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set step $::env(PLACE_STEP)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set place_dir $build_dir/place
set inputs {
  global pdn/gateway_engine.odb
  detail place/gateway_engine_global.odb
  constraints place/gateway_engine_global.odb
  report place/gateway_engine.odb
}

read_db $build_dir/[dict get $inputs $step]

# Placement and repair see the slow corner only, which more than halves repair_design's run time.
# The reports read both corners.
read_libs [expr {$step eq "report" ? {slow fast} : {slow}}]
read_constraints constraints/$mode.sdc
source $platform_dir/setRC.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

proc count_unconstrained {} {
  global place_dir mode
  check_setup -unconstrained_endpoints -verbose > $place_dir/check_setup_$mode.txt
  set text [read [open $place_dir/check_setup_$mode.txt]]
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
    return $count
  }
  return 0
}

# Before legalization only the fixed instances can be held to the grid
proc check_supplies {args} {
  global power_net ground_net place_dir
  foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file $place_dir/power_grid_$net.rpt {*}$args} message]} {
      error "supply net $net is not connected: $message"
    }
  }
}

# Path ends from find_timing_paths are freed by the next call, so each is read at once
proc slack_table {path_delay scene} {
  set groups [concat [lmap clock [all_clocks] {get_name $clock}] {{path delay} asynchronous {gated clock}}]
  set table [format "%-12s %9s %10s %9s\n" group WNS TNS failing]
  foreach group $groups {
    set worst [find_timing_paths -path_delay $path_delay -scenes $scene -path_group [list $group] -group_path_count 1]
    if {![llength $worst]} {
      continue
    }
    set worst_slack [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_delay $path_delay -scenes $scene -path_group [list $group] \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    append table [format "%-12s %9.3f %10.3f %9d\n" $group $worst_slack $total [llength $failing]]
  }
  return $table
}

proc worst_paths {path_delay scene count} {
  set paths [find_timing_paths -path_delay $path_delay -scenes $scene -sort_by_slack \
    -group_path_count $count -endpoint_path_count 1]
  set lines {}
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    lappend lines [format "%8.3f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return "[join $lines \n]\n"
}

if {$step in {global constraints}} {
  set unconstrained [count_unconstrained]
  if {$unconstrained > 0} {
    error "$unconstrained unconstrained endpoints in $mode mode, listed in $place_dir/check_setup_$mode.txt"
  }
  puts "place: $mode constraints name only existing objects and leave no endpoint unconstrained"
}
if {$step eq "constraints"} {
  exit
}

# scan_en stays free while placing, so that repair_design buffers its tree to every scan flop.
# Under case analysis the net counts as a constant and is left with a slew of tens of ns.
if {$step ne "report"} {
  unset_case_analysis [get_ports $scan_enable_port]
}

# Loads split in halves across their longer extent, until each group is small enough
proc cluster_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [cluster_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [cluster_loads [lrange $sorted $half end] $limit]
}

# High-fanout nets
# repair_design rebuilds a net's whole Steiner tree after every buffer it adds, which took over
# half an hour on the scan enable (over 12,000 loads) and the queue selects (2,000). Each such
# net is first split into a tree of buffers by location, so that no net keeps more loads than
# the limit. Clock nets are left to the tree builder.
proc split_high_fanout {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set count 0
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $limit + 1} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk0 clk1}} {
        set loads {}
        break
      }
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    incr split
    while {[llength $loads] > $limit} {
      set upper {}
      foreach group [cluster_loads $loads $limit] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        set buffer [odb::dbInst_create $block $master fanout_buffer_$count]
        set branch [odb::dbNet_create $block fanout_net_$count]
        incr count
        foreach load $group {
          [lindex $load 0] disconnect
          [lindex $load 0] connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend upper [list [$buffer findITerm A] $x $y]
      }
      set loads $upper
    }
  }
  puts "place: $split nets over $limit loads split with $count buffers"
}

switch $step {
  global {
    # Pins and fanout trees follow a first rough placement of the cells
    protect_far_nets
    global_placement -skip_io -skip_nesterov_place
    constrain_pins
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
    split_high_fanout $fanout_limit

    global_placement -timing_driven -density $place_density
    make_placement_regions
    global_connect
    check_supplies -floorplanning
    write_db $place_dir/${design}_global.odb
  }

  detail {
    estimate_parasitics -placement

    # Port buffers
    # buffer_ports skips test_mode, which stays under case analysis, so it gets its own.
    buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net test_mode -buffer_name test_mode_input_buffer

    # The margin leaves room for the resizing that repair_timing does afterwards
    repair_design -slew_margin 10
    repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
    repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
    repair_timing -setup

    # conb_1 next to some cells breaks npc.2, so it keeps a site free on each side
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    global_connect
    check_supplies
    write_db $place_dir/$design.odb
  }

  report {
    estimate_parasitics -placement
    set report [open $place_dir/timing_$mode.rpt w]
    puts $report "Placed $design, $mode mode"
    puts $report "\nSetup at the slow corner\n[slack_table max slow]"
    puts $report "Hold at the fast corner\n[slack_table min fast]"
    puts $report "Worst setup paths at the slow corner\n[worst_paths max slow 10]"
    puts $report "Worst hold paths at the fast corner\n[worst_paths min fast 10]"
    puts $report [format "Slew and capacitance violations: %d and %d\n" \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    close $report

    report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
      > $place_dir/worst_path_$mode.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $place_dir/electrical_$mode.rpt
    report_design_area
    puts [read [open $place_dir/timing_$mode.rpt]]

    if {$mode eq "func"} {
      set_global_routing_layer_adjustment [join $signal_layers -] 0.2
      utl::teeStringBegin
      global_route -verbose -allow_congestion -congestion_report_file $place_dir/congestion.rpt
      set route_log [utl::teeStringEnd]
      set report [open $place_dir/timing_$mode.rpt a]
      puts $report "Global route estimate, layer adjustment 0.2"
      set start [string first "Final congestion report:" $route_log]
      foreach line [lrange [split [string range $route_log $start end] \n] 1 end] {
        puts $report $line
        if {[string match Total* $line]} {
          break
        }
      }
      close $report

      # Layout picture
      # Rows, taps and the supply straps and pins would hide the cells, so they are taken out of
      # the session's copy first. The database on disk keeps them.
      set block [ord::get_db_block]
      foreach row [$block getRows] {
        odb::dbRow_destroy $row
      }
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
          odb::dbInst_destroy $inst
        }
      }
      foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
        foreach wire [$net getSWires] {
          odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
          foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
          }
        }
      }
      set ::env(QT_QPA_PLATFORM) offscreen
      save_image -width 2400 $place_dir/$design.png
    }
  }
}
