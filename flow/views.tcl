# Hand-off views from the layout in VIEW_SOURCE (the response_error ECO's, build/fix), by VIEW_STEP: abstract, sdc (MODE), model and paths (CORNER), read_lef
source [file join [file dirname [info script]] backend.tcl]
set_thread_count $thread_count

set step $::env(VIEW_STEP)
set source_dir $::env(VIEW_SOURCE)
set views_dir $build_dir/views
set checks_dir $views_dir/checks
file mkdir $views_dir $checks_dir

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

proc corner_spef {corner} {
  global source_dir design corner_names
  return $source_dir/${design}_[dict get $corner_names $corner].spef
}

# Constraints for the model comparison, the same on the block and on its model. The derates are
# left to the block, since the model was written with them.
proc comparison_sdc {with_derates} {
  set lines {
    "create_clock -name clk_core -period 12.0 [get_ports clk_core]"
    "set_propagated_clock [all_clocks]"
    "set_load 0.020 [get_ports ingress_ready]"
    "set_input_delay 7.8 -clock clk_core [get_ports {ingress_data[0]}]"
    "set_output_delay 7.8 -clock clk_core [get_ports ingress_ready]"
  }
  if {$with_derates} {
    lappend lines \
      "set_case_analysis 0 [get_ports test_mode]" \
      "set_case_analysis 0 [get_ports scan_en]" \
      "set_timing_derate -early 0.95 -cell_delay" \
      "set_timing_derate -late 1.05 -cell_delay" \
      "set_timing_derate -early 0.95 -net_delay" \
      "set_timing_derate -late 1.05 -net_delay" \
      "set_timing_derate -early 0.90 -cell_delay \[get_lib_cells */sky130_sram_*\]" \
      "set_timing_derate -late 1.10 -cell_delay \[get_lib_cells */sky130_sram_*\]"
  }
  return "[join $lines \n]\n"
}

switch $step {
  abstract {
    read_db $source_dir/$design.odb
    set block [ord::get_db_block]
    set die [$block getDieArea]
    write_abstract_lef -bloat_occupied_layers $views_dir/${design}_raw.lef
    set text [read_text $views_dir/${design}_raw.lef]

    # Supply pins from the met5 straps
    # The abstract writer's own supply pins and its OBS are replaced: it closes met5 as well,
    # over the strap pins, and leaves a strip at the south edge open on met1 to met4.
    set supply_pins {}
    set straps {}
    foreach {net use} [list $power_net POWER $ground_net GROUND] {
      regsub "\n  PIN $net\n.*?\n  END $net\n" $text "\n" text
      set rects {}
      foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
            lappend rects "        RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
          }
        }
      }
      if {![llength $rects]} {
        error "$net has no met5 strap"
      }
      dict set straps $net [llength $rects]
      append supply_pins "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER met5 ;\n"
      append supply_pins "[join [lsort -unique $rects] \n]\n    END\n  END $net\n"
    }

    set outline "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
    set obstruction "  OBS\n"
    foreach layer {li1 met1 met2 met3 met4} {
      append obstruction "    LAYER $layer ;\n      RECT  $outline ;\n"
    }
    append obstruction "  END\n"
    if {![regsub "  OBS\n.*?\n  END\n" $text "$supply_pins$obstruction" text]} {
      error "no OBS section in the abstract"
    }
    write_text $views_dir/$design.lef $text
    file delete $views_dir/${design}_raw.lef

    write_netlist $views_dir/$design.v
    write_netlist $views_dir/${design}_power.v -include_pwr_gnd

    # Figures that the read-back of the LEF must find again
    set signal_pins 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    write_text $checks_dir/abstract.expected [dict create width [microns [$die dx]] height [microns [$die dy]] \
      signal_pins $signal_pins straps $straps]
  }

  sdc {
    set mode $::env(MODE)
    read_db $source_dir/$design.odb
    read_corner_libs typical
    read_spef -corner typical [corner_spef typical]
    read_constraints constraints/$mode.sdc
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    read_constraints constraints/$mode.sdc
    write_sdc -no_timestamp $views_dir/${design}_${mode}_full.sdc

    # Boundary part only
    # Derates, slew limits, the driving cell and propagation belong to the block's own analysis,
    # so only clocks, case analysis, port delays and port exceptions are handed off.
    set kept {create_clock create_generated_clock set_clock_uncertainty set_case_analysis set_load
              set_input_delay set_output_delay set_max_delay set_false_path}
    set lines {}
    foreach line [split [string map {"\\\n" " "} [read_text $views_dir/${design}_${mode}_full.sdc]] \n] {
      if {[lindex [split [string trim $line]] 0] in $kept} {
        lappend lines $line
      }
    }
    write_text $views_dir/${design}_$mode.sdc "# gateway_engine boundary constraints, $mode mode\n[join $lines \n]\n"
    file delete $views_dir/${design}_${mode}_full.sdc
  }

  model {
    set corner $::env(CORNER)
    set corner_name [dict get $corner_names $corner]
    read_db $source_dir/$design.odb
    read_corner_libs [list $corner]

    # write_timing_model adds the input driving cell to every arc, so the model is written from
    # a copy of the SDC without set_driving_cell
    set sdc_copy $views_dir/func_without_drivers_$corner.sdc
    set copy {}
    foreach line [split [read_text constraints/func.sdc] \n] {
      if {![string match set_driving_cell* $line]} {
        lappend copy $line
      }
    }
    write_text $sdc_copy [join $copy \n]

    read_constraints $sdc_copy
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    read_constraints $sdc_copy
    set_propagated_clock [all_clocks]
    read_spef -corner $corner [corner_spef $corner]
    write_timing_model -library_name ${design}_$corner_name -cell_name $design $views_dir/${design}_$corner_name.lib
    file delete $sdc_copy
  }

  paths {
    # Block side of the model comparison, with extracted parasitics
    set corner $::env(CORNER)
    read_db $source_dir/$design.odb
    read_corner_libs [list $corner]
    write_text $checks_dir/block_paths_$corner.sdc [comparison_sdc 1]
    write_text $checks_dir/model_paths_$corner.sdc [comparison_sdc 0]
    read_constraints $checks_dir/block_paths_$corner.sdc
    read_spef -corner $corner [corner_spef $corner]
    # Slacks with the SDC's derates, then without them, since write_timing_model leaves them out
    set slacks {}
    foreach derated {yes no} {
      if {$derated eq "no"} {
        unset_timing_derate
      }
      foreach {name from to} {input {ingress_data[0]} {} output {} ingress_ready} {
        foreach {check delay} {setup max hold min} {
          set options [expr {$from ne "" ? [list -from [get_ports $from]] : [list -to [get_ports $to]]}]
          set path [lindex [find_timing_paths {*}$options -path_delay $delay -group_path_count 1] 0]
          if {$path eq ""} {
            error "no $check path on the $name port"
          }
          dict set slacks $derated $name $check [get_property $path slack]
        }
      }
    }
    write_text $checks_dir/block_paths_$corner.txt "$slacks\n"
  }

  read_lef {
    # Read-back of the abstract beside the kit's technology and SRAM views
    read_lef $tech_lef
    foreach lef $sram_lefs {
      read_lef $lef
    }
    read_lef $views_dir/$design.lef
    set expected [read_text $checks_dir/abstract.expected]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "no macro $design in $views_dir/$design.lef"
    }
    set faults {}
    set size [list [microns [$master getWidth]] [microns [$master getHeight]]]
    if {$size ne [list [dict get $expected width] [dict get $expected height]]} {
      lappend faults "size $size, the layout has [dict get $expected width] [dict get $expected height]"
    }

    set signal_pins 0
    set pin_layers {}
    dict for {net count} [dict get $expected straps] {
      dict set supply $net 0
    }
    foreach mterm [$master getMTerms] {
      set boxes [lmap pin [$mterm getMPins] {$pin getGeometry}]
      set layers [lsort -unique [lmap box [join $boxes] {[$box getTechLayer] getName}]]
      if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layers ne "met5"} {
          lappend faults "[$mterm getName] on $layers"
        }
        dict set supply [$mterm getName] [llength [join $boxes]]
      } else {
        incr signal_pins
        foreach layer $layers {
          dict incr pin_layers $layer
        }
        if {[llength $layers] != 1 || $layers ni {met2 met3}} {
          lappend faults "[$mterm getName] on $layers"
        }
      }
    }
    if {$signal_pins != [dict get $expected signal_pins]} {
      lappend faults "$signal_pins signal pins, the layout has [dict get $expected signal_pins]"
    }
    dict for {net count} [dict get $expected straps] {
      if {[dict get $supply $net] != $count} {
        lappend faults "$net has [dict get $supply $net] strap rectangles, the layout $count"
      }
    }

    set closed {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
        lappend closed $layer
      }
    }
    foreach layer {met1 met2 met3 met4} {
      if {$layer ni $closed} {
        lappend faults "$layer is not obstructed over the whole outline"
      }
    }
    if {"met5" in $closed} {
      lappend faults "met5 is obstructed over the strap pins"
    }

    set summary [format "LEF %s: macro %s, %s x %s um, %d signal pins (%s), supply rectangles on met5 %s, obstructed %s" \
      $views_dir/$design.lef $design {*}$size $signal_pins $pin_layers $supply [lsort -unique $closed]]
    puts $summary
    if {[llength $faults]} {
      puts "LEF READ FAIL: [join $faults {; }]"
      exit 1
    }
    write_text $checks_dir/lef.txt "$summary\nLEF READ PASS\n"
    puts "LEF READ PASS"
  }
}
