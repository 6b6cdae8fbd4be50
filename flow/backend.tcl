# Shared by the stages after placement
source [file join [file dirname [info script]] settings.tcl]

set corner_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set calibre_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules [dict create \
  slow $calibre_dir/rules.openrcx.sky130A.max.calibre \
  typical $calibre_dir/rules.openrcx.sky130A.nom.calibre \
  fast $calibre_dir/rules.openrcx.sky130A.min.calibre]

# Hold is repaired to 0.12 ns above zero, which covers the step from estimated wires to
# extracted ones
set hold_margin 0.12
set diode_master sky130_fd_sc_hd__diode_2
set filler_masters {
  sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
}

# Global routing keeps a share of each layer's tracks free for detailed routing. Low layers
# lose the most to pins and rails.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# Wire RC before extraction
# The platform's layer values are nominal. The slow and fast corners scale them by the ratios
# between the max, min and nominal extraction rules (resistance 1.34 and 0.75, capacitance
# 1.06 and 0.93 on met1 to met4), so that repair sees roughly what sign-off extracts.
set rc_scale {slow {1.34 1.06} typical {1.0 1.0} fast {0.75 0.93}}
set platform_rc {
  li1  {7.176e-02 1.499e-04}
  met1 {8.929e-04 1.72375e-04}
  met2 {8.929e-04 1.36233e-04}
  met3 {1.567e-04 2.14962e-04}
  met4 {1.567e-04 1.48128e-04}
  met5 {1.781e-05 1.54087e-04}
}
set platform_via_r {mcon 9.249146e-3 via 4.5e-3 via2 3.368786e-3 via3 0.376635e-3 via4 0.00580e-3}

proc set_corner_rc {corners} {
  global rc_scale platform_rc platform_via_r
  foreach corner $corners {
    lassign [dict get $rc_scale $corner] r_scale c_scale
    dict for {layer rc} $platform_rc {
      lassign $rc r c
      set_layer_rc -corner $corner -layer $layer -resistance [expr {$r * $r_scale}] -capacitance [expr {$c * $c_scale}]
    }
    dict for {via r} $platform_via_r {
      set_layer_rc -corner $corner -via $via -resistance [expr {$r * $r_scale}]
    }
    set_wire_rc -corner $corner -signal -layer met2
    set_wire_rc -corner $corner -clock -layer met4
  }
}

proc read_corner_libs {corners} {
  global corner_names cell_lib_dir sram_libs
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__[dict get $corner_names $corner].lib
    foreach sram_lib $sram_libs {
      read_liberty -corner $corner $sram_lib
    }
  }
}

# Session for a stage: database, Liberty for the corners, the SDC, wire RC and layers
proc open_stage {database corners {mode func}} {
  global thread_count signal_layers clock_layers dont_use scan_enable_port
  set_thread_count $thread_count
  read_db $database
  read_corner_libs $corners
  read_constraints constraints/$mode.sdc
  set_corner_rc $corners
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_dont_use $dont_use
  if {$mode eq "func"} {
    free_scan_enable
  }
}

# scan_en is left free in functional mode so that repair_design buffers its tree, which it skips
# on a constant net. Both SDCs hold the enable static, so its own paths are not timed: on
# global-route parasitics they showed 12 ns of setup misses at every SCE pin, which repair would
# have chased.
proc free_scan_enable {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  set_false_path -from [get_ports $::scan_enable_port]
}

# The SDC's port delays count from the mean clock arrival once the tree exists
proc constrain_built_tree {mode} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_constraints constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  if {$mode eq "func"} {
    free_scan_enable
  }
}

# Worst and total slack by path group, read at once since the next search frees the paths
proc slack_table {path_delay scene} {
  set groups [concat [lmap clock [all_clocks] {get_name $clock}] {{path delay} asynchronous {gated clock}}]
  set table [format "%-12s %9s %11s %9s\n" group WNS TNS failing]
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
    append table [format "%-12s %9.3f %11.3f %9d\n" $group $worst_slack $total [llength $failing]]
  }
  return $table
}

proc worst_paths {path_delay scene count} {
  set lines {}
  foreach path [find_timing_paths -path_delay $path_delay -scenes $scene -sort_by_slack \
                  -group_path_count $count -endpoint_path_count 1] {
    lappend lines [format "%8.3f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return "[join [lrange $lines 0 [expr {$count - 1}]] \n]\n"
}

# Clock arrival at every register and macro clock pin, by clock. Read with one corner loaded,
# since arrivals are the worst over the loaded corners.
proc clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_name $clock] [list [get_full_name $pin] $arrival]
    }
  }
  return $arrivals
}

proc clock_table {} {
  set arrivals [clock_arrivals]
  set table [format "%-10s %7s %9s %9s %9s %9s\n" clock sinks min_ns mean_ns max_ns skew_ns]
  dict for {clock pins} $arrivals {
    set values [lmap item $pins {lindex $item 1}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    append table [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f\n" $clock [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  return $table
}

# Skew between the core clock and a divided clock, on the register pairs that exchange data
proc clock_pin_of {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate lib_pin_name] in {CLK clk0 clk1}} {
      return $candidate
    }
  }
  return {}
}

proc crossing_skew {from to} {
  set worst 0.0
  set pairs 0
  set ends {}
  foreach path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [get_property $path startpoint] [get_property $path endpoint_clock_pin]]
  }
  foreach end $ends {
    lassign $end start capture
    set launch [clock_pin_of $start]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    set skew [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
    if {abs($skew) > abs($worst)} {
      set worst $skew
    }
    incr pairs
  }
  list $pairs $worst
}

# The SDC sets no fanout limit, and counting fanout violations without one crashes the timer
proc electrical_counts {} {
  format "slew %d, capacitance %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

proc design_counts {} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *tapvpwrvgnd* [$master getName]] \
          || [string match *decap* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set unit [$block getDbUnitsPerMicron]
  format "%d cells, %.0f um2 of standard cells without taps, fill and decap" $cells [expr {$area / $unit / $unit}]
}

# Physical-only cells stay out of the netlists
proc write_netlist {path args} {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {__(fill|tapvpwrvgnd|decap)_} $name] && $name ni $physical} {
      lappend physical $name
    }
  }
  write_verilog {*}$args -remove_cells $physical $path
}

# Each chain of the scan description must still run, through buffers only, from its scan_in
# port over every listed flop and the latch to its scan_out port.
proc scan_source {net} {
  set inversions 0
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list "port [lindex $ports 0]" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|dlygate\w*|dlybuf\w*)_\d+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(clk)?inv_\d+$} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list [$inst getName] $inversions]
    }
  }
}

proc check_chains {json_path} {
  set block [ord::get_db_block]
  set chains {}
  foreach line [split [read [open $json_path]] \n] {
    if {[regexp {"scan_in": "([^"]+)", "scan_out": "([^"]+)"} $line -> scan_in scan_out]} {
      set latch {}
      set after -1
      regexp {"latch": \{"name": "([^"]+)".*"after": (\d+)\}} $line -> latch after
      lappend chains [list $scan_in $scan_out $latch $after]
      set flops($scan_in) {}
    } elseif {[regexp {^\s+"([^"]+)",?$} $line -> name]} {
      lappend flops($scan_in) [string map {[ \\[ ] \\]} $name]
    }
  }

  set faults {}
  set checked 0
  foreach chain $chains {
    lassign $chain scan_in scan_out latch after
    set expected "port $scan_in"
    set index 0
    foreach name $flops($scan_in) {
      if {$index == $after} {
        set gate [$block findInst $latch]
        lassign [scan_source [[$gate findITerm D] getNet]] source inversions
        if {$source ne $expected || $inversions % 2} {
          lappend faults "$latch takes $source instead of $expected"
        }
        set expected $latch
      }
      incr index
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend faults "$name is not in the design"
        continue
      }
      lassign [scan_source [[$inst findITerm SCD] getNet]] source inversions
      if {$source ne $expected || $inversions % 2} {
        lappend faults "$name takes $source instead of $expected"
      }
      set expected $name
      incr checked
    }
    lassign [scan_source [[$block findBTerm $scan_out] getNet]] source inversions
    if {$source ne $expected || $inversions % 2} {
      lappend faults "$scan_out takes $source instead of $expected"
    }
  }
  if {![llength $chains] || [llength $faults]} {
    error "scan chains of $json_path broken at [llength $faults] places, first: [lrange $faults 0 4]"
  }
  return $checked
}
