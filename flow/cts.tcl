# Clock trees and timing repair, in sessions chosen by CTS_STEP: divided, tree, setup, hold, shift
source [file join [file dirname [info script]] backend.tcl]

set step $::env(CTS_STEP)
set cts_dir $build_dir/cts
set inputs [dict create \
  divided $build_dir/scan/$design.odb \
  tree $cts_dir/${design}_divided.odb \
  setup $cts_dir/${design}_tree.odb \
  hold $cts_dir/${design}_setup.odb \
  shift $cts_dir/${design}_hold.odb]

# A session holds one corner. With both loaded, a divided clock takes the slow corner's latency
# up to its gate at the fast corner too, which showed 3 ns hold misses on the core to divided
# crossings that a one-corner timer does not see. So setup is repaired at the slow corner and
# hold at the fast one, each in a session of its own.
set corner [expr {$step in {hold shift} ? "fast" : "slow"}]
set mode [expr {$step eq "shift" ? "shift" : "func"}]
open_stage [dict get $inputs $step] [list $corner] $mode
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

if {$step in {divided tree}} {
  # Clock trees
  # One tree serves clk_core and, through the two divider gates, clk_half and clk_qtr, so the
  # divided clocks share its root. pclk has its own. scan_clk reaches both roots through the
  # clock muxes and needs no tree of its own.
  #
  # The builder reads each gated branch's latency from clk_core paths. With the generated clocks
  # defined it finds no such path to the divided registers, takes their latency as zero and pads
  # both divider gates by about four nanoseconds (CTS-0179). Without them it skips the divider
  # gates' nets altogether. So the generated clocks stay out until the tree is built, and the two
  # divided nets get their trees in a first session. A second run in one session fails in
  # characterization (CTS-0065).
  delete_generated_clock [get_clocks {clk_half clk_qtr}]

  # Repeaters every 400 um rather than 250. In run 12 the first two levels of the register tree
  # had two clkbuf_16 each (0.35 ns apiece at the slow corner on wires of a few picoseconds).
  # On run 12's placement, with the split buffer below taken out as well, the latest branch came
  # at 4.16 ns on placement estimates with repeaters every 600 um (4.23 at 1,000, 4.56 in run
  # 12). At global route the three spacings differed little (latest branch 5.33, 5.36 and
  # 5.41 ns at 600, 400 and 250 um; setup after repair -0.69, -0.57 and -0.74 ns): the tree of
  # the clock gates and SRAMs, whose nets doubled their load from placement estimates to global
  # routes (0.30 to 0.68 pF), sets the latest branch there.
  #
  # Root nets take no non-default rule, because repair after the tree stopped on one (ODB-0445).
  # Dummy loads are left out, since the builder finds no physical master for them (CTS-0118).
  set tree_options {
    -root_buf sky130_fd_sc_hd__clkbuf_16
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    -sink_clustering_enable
    -sink_clustering_size 30
    -sink_clustering_max_diameter 100
    -distance_between_buffers 400
    -balance_levels
    -apply_ndr none
    -dont_use_dummy_load
  }
}

# Puts repeaters on a net evenly along its path from the driver to the middle of its loads:
# down from the driver first, then across. The last repeater drives every load.
proc buffer_trunk {net spacing} {
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {![llength $loads] || $driver eq ""} {
    error "trunk [$net getName] has no driver or no loads"
  }
  lassign [$driver getAvgXY] - x0 y0
  set x1 0.0
  set y1 0.0
  foreach load $loads {
    lassign [$load getAvgXY] - x y
    set x1 [expr {$x1 + [ord::dbu_to_microns $x] / [llength $loads]}]
    set y1 [expr {$y1 + [ord::dbu_to_microns $y] / [llength $loads]}]
  }
  set x0 [ord::dbu_to_microns $x0]
  set y0 [ord::dbu_to_microns $y0]
  set down [expr {abs($y1 - $y0)}]
  set length [expr {$down + abs($x1 - $x0)}]
  set count [expr {int(ceil($length / $spacing)) - 1}]
  if {$count < 1} {
    return
  }
  # From the loads back to the driver, each new repeater drives the one after it
  set pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}]
  set step [expr {$length / ($count + 1)}]
  set stem [$net getName]
  regsub -all {[^A-Za-z0-9_]} $stem _ stem
  for {set index $count} {$index >= 1} {incr index -1} {
    set along [expr {$index * $step}]
    if {$along <= $down} {
      set location [list $x0 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]]
    } else {
      set location [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $down)}] $y1]
    }
    set inst [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pins \
                -buffer_name ${stem}_trunk_$index -net_name ${stem}_trunk_${index}_net -location $location]
    set pins [list [get_pins [get_full_name $inst]/A]]
  }
  puts [format "cts: trunk %s, %.0f um to %d loads, %d repeaters" [$net getName] $length [llength $loads] $count]
}

switch $step {
  divided {
    # Clock port buffers
    # Each clock port gets a strong buffer at its pin, which also serves as its port buffer.
    foreach port {clk_core pclk scan_clk} {
      set box [[$block findBTerm $port] getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {[[$block getCoreArea] yMax] - 3000}]]
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $port -buffer_name ${port}_input_buffer \
        -location [list $x $y]
    }

    # The clock muxes take the strongest cell of their kind and drive the trunks themselves
    foreach name {u_clock_reset.u_core_mux.u_cell u_clock_reset.u_apb_mux.u_cell} {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
    }

    # Clock gates drive trees of their own, so each takes the strongest gate of its kind.
    # The placer leaves many gates beside their enable logic, up to 1.7 mm from their
    # registers, so each moves to the middle of its registers before legalization.
    # The divider gates stay in the clock root region.
    foreach inst [$block getInsts] {
      if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      set sinks [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        [$iterm getInst] getBBox
      }]
      if {[llength $sinks]} {
        set x [expr {([tcl::mathop::+ {*}[lmap box $sinks {$box xMin}]] + [tcl::mathop::+ {*}[lmap box $sinks {$box xMax}]]) / (2 * [llength $sinks])}]
        set y [expr {([tcl::mathop::+ {*}[lmap box $sinks {$box yMin}]] + [tcl::mathop::+ {*}[lmap box $sinks {$box yMax}]]) / (2 * [llength $sinks])}]
        $inst setLocation $x $y
      }
    }
    detailed_placement

    set divided_nets {}
    foreach gate {u_clock_reset.u_half_gate.u_cell u_clock_reset.u_quarter_gate.u_cell} {
      lappend divided_nets [[[$block findInst $gate] findITerm GCLK] getNet]
    }
    # The divided trees hold their SRAM pins with the registers, since a separate macro tree put
    # the registers one level deeper, and clk_half became the latest branch of the whole tree.
    clock_tree_synthesis {*}$tree_options -no_insertion_delay -clk_nets [lmap net $divided_nets {$net getName}]
    write_db $cts_dir/${design}_divided.odb
  }

  tree {
    clock_tree_synthesis {*}$tree_options -repair_clock_nets

    # The builder's own delay buffers come out again. It places them from arrivals without wires,
    # and its longest chains ended 0.6 ns after the median branch, which every other branch would
    # then have to follow. A -delay_buffer_derate of 0 did not keep them out.
    set delay_buffers [lmap inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} continue
      $inst getName
    }]
    if {[llength $delay_buffers]} {
      remove_buffers {*}$delay_buffers
    }

    # The builder splits each root into a macro tree and a register tree behind a buffer that
    # drives the register tree's first buffer alone: 0.36 ns at the slow corner in run 12, on
    # every register's path. It comes out, and the clock mux drives both trees.
    set split_buffers [lmap inst [$block getInsts] {
      if {![string match clkbuf_regs_0_* [$inst getName]]} continue
      $inst getName
    }]
    if {[llength $split_buffers]} {
      remove_buffers {*}$split_buffers
    }
    puts "cts: [llength $split_buffers] split buffers removed ([join $split_buffers {, }])"

    # Trunks
    # The builder puts its root buffer at the middle of the sinks' extent, some 500 um from the
    # clock root region, and the APB tree's root lies as far. Repeaters every 400 um keep each
    # piece of those wires short.
    set trunk_spacing 400.0
    foreach driver {u_clock_reset.u_core_mux.u_cell u_clock_reset.u_apb_mux.u_cell} {
      buffer_trunk [[[$block findInst $driver] findITerm X] getNet] $trunk_spacing
    }

    # Branches are balanced from estimated wires, which clock nets only get while clocks are
    # propagated.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    source [file join [file dirname [info script]] balance.tcl]

    # Critical loop on one leaf
    # The container parser's header position loop (header_at through the length decode back to
    # header_at, with position and word_ready) is a single-cycle path of about 11.4 ns at the
    # slow corner. In run 13 its registers sat on two leaf branches whose balancing chains ended
    # 0.86 ns apart with derates, which was the worst setup path (-0.64 ns). On one driver the
    # whole clock path is common and pessimism removal takes the derates out.
    share_leaf header_loop {
      u_container_parser.header_at*_reg u_container_parser.position*_reg
      u_container_parser.word_ready_reg
    } u_clock_reset.u_core_mux.u_cell
    estimate_parasitics -placement

    lassign [balance_clock_tree u_clock_reset.u_core_mux.u_cell u_clock_reset.u_apb_mux.u_cell] \
      branches delayed latest stages
    puts [format "cts: %d of %d clk_core branches delayed to within %.2f ns of the latest (%.2f ns), %d delay cells" \
      $delayed $branches $balance_tolerance $latest $stages]
    report_cts -out_file $cts_dir/cts.rpt
    detailed_placement
    write_db $cts_dir/${design}_tree.odb
  }

  setup {
    constrain_built_tree func
    estimate_parasitics -placement
    puts "cts: after the tree [design_counts]"
    puts "Setup at the slow corner\n[slack_table max slow]"
    # test_mode is constant in functional mode, so repair would leave its net unbuffered
    unset_case_analysis [get_ports test_mode]
    # Global routing read 2,529 slew and 224 capacitance misses on nets that placement estimates
    # had just inside the limit, so repair aims 30% and 20% under it and splits long wires.
    repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 800
    set_case_analysis 0 [get_ports test_mode]
    # Setup is repaired with 0.3 ns of margin: run 12 met setup here (+0.001 ns on placement
    # estimates) and read -1.457 ns at global route, where repair left -0.495.
    repair_timing -setup -setup_margin 0.3 -repair_tns 100
    puts "Setup at the slow corner after repair\n[slack_table max slow]"
    puts "Electrical violations: [electrical_counts]"
    write_db $cts_dir/${design}_setup.odb
  }

  hold {
    constrain_built_tree func
    estimate_parasitics -placement
    puts "Hold at the fast corner\n[slack_table min fast]"
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    global_connect
    estimate_parasitics -placement
    puts "cts: after repair [design_counts]"
    puts "Hold at the fast corner after repair\n[slack_table min fast]"
    write_db $cts_dir/${design}_hold.odb
  }

  shift {
    # Shift mode times the paths between the core and APB trees that functional mode leaves to
    # the synchronizers, so its hold is repaired on its own
    constrain_built_tree shift
    estimate_parasitics -placement
    puts "Shift hold at the fast corner\n[slack_table min fast]"
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    puts "cts: after shift repair [design_counts]"
    puts "Shift hold at the fast corner after repair\n[slack_table min fast]"
    write_db $cts_dir/$design.odb
  }
}
