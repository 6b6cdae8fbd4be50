# Read-back of the timing views in OpenSTA, by READ_STEP: liberty or spef, for CORNER
set design gateway_engine
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set views_dir $build_dir/views
set checks_dir $views_dir/checks
set corner_name [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $::env(CORNER)]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib
set sram_libs [glob $build_dir/kit/sky130_sram_*_TT_1p8V_25C.lib]

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc fail {message} {
  puts "$::env(READ_STEP) $::corner_name READ FAIL: $message"
  exit 1
}

switch $::env(READ_STEP) {
  liberty {
    set model $views_dir/${design}_$corner_name.lib
    if {[catch {read_liberty $model} message]} {
      fail $message
    }
    set cell [get_lib_cells -quiet ${design}_$corner_name/$design]
    if {$cell eq ""} {
      fail "no cell $design in $model"
    }

    # report_lib_cell crashes OpenSTA on the clock_tree_path arcs of the clock pins, which have no
    # related pin, so the pins are listed here
    set pins [get_lib_pins -quiet ${design}_$corner_name/$design/*]
    set channel [open $checks_dir/liberty_$corner_name.pins w]
    foreach pin $pins {
      puts $channel [format "%-22s %-7s %8.4f" [get_full_name $pin] [get_property $pin direction] [get_property $pin capacitance]]
    }
    close $channel
    puts "Liberty $model: cell $design with [llength $pins] pins, listed in $checks_dir/liberty_$corner_name.pins"

    # The model in a wrapper that takes every port of the block to a port of its own
    set ports {}
    set declarations {}
    set header [lindex [split [string map {"\n wire " \x01} [read_text $views_dir/$design.v]] \x01] 0]
    foreach {match direction width name} [regexp -all -inline {\n\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $header] {
      lappend ports $name
      lappend declarations "  $direction $width$name;"
    }
    if {![llength $ports]} {
      fail "no ports in $views_dir/$design.v"
    }
    set connections [join [lmap name $ports {string cat ".$name" "($name)"}] ",\n    "]
    set wrapper $checks_dir/model_wrapper_$corner_name.v
    set channel [open $wrapper w]
    puts $channel "module model_wrapper ([join $ports {, }]);\n[join $declarations \n]\n  $design u_block (\n    $connections\n  );\nendmodule"
    close $channel

    read_verilog $wrapper
    link_design model_wrapper
    read_sdc $checks_dir/model_paths_$::env(CORNER).sdc

    # Model side of the comparison
    set block [read_text $checks_dir/block_paths_$::env(CORNER).txt]
    set model {}
    foreach derated {no yes} {
      # A top can derate the model cell like its own cells, which reaches the clock-to-output
      # arcs but not the setup and hold arcs of the inputs
      if {$derated eq "yes"} {
        set_timing_derate -early 0.95 -cell_delay
        set_timing_derate -late 1.05 -cell_delay
      }
      foreach {name from to} {input {ingress_data[0]} {} output {} ingress_ready} {
        foreach {check delay} {setup max hold min} {
          set options [expr {$from ne "" ? [list -from [get_ports $from]] : [list -to [get_ports $to]]}]
          set path [lindex [find_timing_paths {*}$options -path_delay $delay -group_path_count 1] 0]
          if {$path eq ""} {
            fail "the model has no $check path on the $name port"
          }
          dict set model $derated $name $check [get_property $path slack]
        }
      }
    }

    set lines [list [format "%-7s %-6s %9s %9s %12s %14s %16s" path check model_ns block_ns model-block \
      "derated model" "without derates"]]
    foreach name {input output} {
      foreach check {setup hold} {
        set model_slack [dict get $model no $name $check]
        set block_slack [dict get $block yes $name $check]
        lappend lines [format "%-7s %-6s %9.3f %9.3f %12.3f %14.3f %16.3f" $name $check $model_slack $block_slack \
          [expr {$model_slack - $block_slack}] [expr {[dict get $model yes $name $check] - $block_slack}] \
          [expr {$model_slack - [dict get $block no $name $check]}]]
      }
    }
    puts [join $lines \n]

    # The model leaves out the SDC's derates and must otherwise give the block's slack. A model
    # written with several corners loaded misses by nanoseconds at the fast corner.
    set worst 0.0
    foreach line [lrange $lines 1 end] {
      set worst [expr {max($worst, abs([lindex $line end]))}]
    }
    if {$worst > 0.02} {
      fail [format "the model misses the block without derates by up to %.3f ns, more than 0.02" $worst]
    }
    set channel [open $checks_dir/model_$corner_name.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts "liberty $corner_name READ PASS"
  }

  spef {
    read_liberty $cell_lib
    foreach lib $sram_libs {
      read_liberty $lib
    }
    read_verilog $views_dir/$design.v
    link_design $design
    set spef $views_dir/${design}_$corner_name.spef
    sta::redirect_string_begin
    set failed [catch {read_spef $spef} message]
    set messages [sta::redirect_string_end]
    if {$failed} {
      fail $message
    }
    set warnings [regexp -all -inline -line {^Warning.*$} $messages]
    if {[llength $warnings]} {
      fail "[llength $warnings] warnings from read_spef, first: [lindex $warnings 0]"
    }

    # Unused SRAM read outputs, tie cells and placement buffers left without a load have no
    # wires, so only a driver with a load must be annotated
    set report [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
    set idle 0
    set missing {}
    foreach line [split $report \n] {
      if {![string match " *" $line]} {
        continue
      }
      set pin [get_pins [string trim $line]]
      set net [$pin net]
      if {$net eq "NULL" || ![llength [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction == input"]]} {
        incr idle
      } else {
        lappend missing [get_full_name $pin]
      }
    }
    set summary "SPEF $spef: [llength [get_nets -hierarchical *]] nets in the netlist, $idle drivers without a load and without parasitics"
    puts $summary
    if {[llength $missing]} {
      fail "[llength $missing] loaded drivers without parasitics in $spef, such as [lrange $missing 0 2]"
    }
    set channel [open $checks_dir/spef_$corner_name.txt w]
    puts $channel "$summary\nspef $corner_name READ PASS"
    close $channel
    puts "spef $corner_name READ PASS"
  }
}
