# Settings shared by the flow stages and the floorplan check

set design gateway_engine
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sram_lefs [lmap master $sram_masters {string cat $sram_dir/lef/$master.lef}]

# The SRAM views carry a 0.04 ns input slew limit that no driver meets at the slow corner,
# so the flow reads copies without it (made by flow.mk) and the SDC sets the limit instead.
set sram_libs [lmap master $sram_masters {string cat $build_dir/kit/${master}_TT_1p8V_25C.lib}]

# and2_0 breaks npc.2 where an o21ai_0 or a decap_12 abuts it on its left (4 places in run 12's
# GDS), and the ECO's moves of those cells stopped in pin access. Synthesis maps and2_1 instead
# (239 cells in a trial synthesis, no other change).
set dont_use {
  sky130_fd_sc_hd__probe_p_8
  sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0
}

# Synthesis
set abc_delay_ps 12000

# Scan: every flip-flop is swapped for its scan twin at the floorplan
set scan_twins {
  sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
  sky130_fd_sc_hd__dfxbp sky130_fd_sc_hd__sdfxbp
  sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
  sky130_fd_sc_hd__dfrtn sky130_fd_sc_hd__sdfrtn
  sky130_fd_sc_hd__dfrbp sky130_fd_sc_hd__sdfrbp
  sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
  sky130_fd_sc_hd__dfsbp sky130_fd_sc_hd__sdfsbp
  sky130_fd_sc_hd__dfbbp sky130_fd_sc_hd__sdfbbp
  sky130_fd_sc_hd__dfbbn sky130_fd_sc_hd__sdfbbn
}
set scan_enable_port scan_en

# Floorplan
set site unithd
set core_utilization 0.46
set core_aspect 2.0
# The outline is frozen: 562,832 um2 of cells after the scan swap and 2,088,656 um2 of SRAMs
# at 46% give the 3,400.32 x 1,700.00 um core, whatever the netlist holds now
set sizing_area 2651488.0
set core_margin 10.0
set macro_strip 110.0
set macro_halo 2.0
set macro_top_pitch 6.9
set macro_top_offset 0.8
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Macro rows, west to east: configuration and state memories, clock gap, routing memory and
# assembly buffer. Lane 1 and buffer B take the north row. The configuration memory stands
# flush with the core's west edge, which puts the clock gap at x 1,436 to 1,556 um, over the
# middle of the clock sinks' extent (x 15 to 2,830 um in a trial placement), so that the
# tree's farthest sinks on either side lie as near its root as they can. The gap carries the
# clock trunks and the north pins. The channel after the configuration memory carries the state
# memory's far-side nets, the one after the routing memory the assembly buffer's.
set clock_gap_width 120.0
set clock_gap_after state
set macro_channels {config 60.0 routing 60.0}

# The port that the band uses faces the band. Configuration and routing memories use port 0
# alone. State memories and assembly buffers read on port 1 at the band and take port 0's
# writes on the far side, through registers placed beside its pins (far_* in the wrapper).
set macro_orient {
  north {config R0 state MX routing R0 assembly MX}
  south {config MX state R0 routing MX assembly R0}
}
set band_port {config 0 state 1 routing 0 assembly 1}
set far_region_depth 340.0

# The clock muxes and root buffer stand at the gap's south mouth. The divider gates go beside
# their registers like every other clock gate, so that a divided register sees one gate, as a
# gated core register does.
set clock_root_cells {u_clock_reset.u_core_mux.u_cell u_clock_reset.u_apb_mux.u_cell}
set clock_root_depth 40.0

set pin_hor_layer met3
set pin_ver_layer met2
# North pins and the clock pins stand above the clock gap: APB to its west, the rest to its east
set pin_groups {
  west  {ingress_*}
  east  {eth_*}
  north_gap_west {apb_*}
  north_gap_east {event_* rst_n div_sync test_mode scan_en scan_in* scan_out*}
  north_gap_clock {clk_core pclk scan_clk}
}

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2

# Placement and parasitics
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set place_density 0.5
set fanout_limit 32

proc read_lefs {} {
  global tech_lef cell_lef sram_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
}

proc read_libs {{corners {slow fast}}} {
  global slow_lib fast_lib sram_libs
  define_corners {*}$corners
  foreach corner $corners {
    set lib [expr {$corner eq "slow" ? $slow_lib : $fast_lib}]
    read_liberty -corner $corner $lib
    foreach sram_lib $sram_libs {
      read_liberty -corner $corner $sram_lib
    }
  }
}

# A name in the SDC that matches nothing only warns in OpenSTA, so the flow collects those
# warnings and stops on them.
proc read_constraints {sdc_files} {
  set ::unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message] || [string match "no valid objects*" $message]} {
      lappend ::unmatched "STA-$id $message"
    }
    ::sta::sta_warn_plain $id $message
  }
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {[llength $::unmatched]} {
    error "constraints name objects that do not exist:\n[join $::unmatched \n]"
  }
}

proc find_macros {} {
  global sram_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_slot {name} {
  if {[regexp {g_lane\W+(\d)\W+u_check_lane\W+u_(config|state|routing)_memory} $name -> lane role]} {
    return [list [expr {$lane ? "north" : "south"}] $role]
  }
  if {[regexp {u_assembly_buffer\W+u_buffer_([ab])\M} $name -> buffer]} {
    return [list [expr {$buffer eq "b" ? "north" : "south"}] assembly]
  }
  error "SRAM $name has no place in the floorplan"
}

# West and east edges of the clock gap, in microns: the macros before it stand flush with the
# core's west edge
proc clock_gap {} {
  global clock_gap_width clock_gap_after macro_channels
  set x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
  set widths {}
  foreach inst [find_macros] {
    dict set widths [lindex [macro_slot [$inst getName]] 1] [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  }
  foreach role {config state routing assembly} {
    set x [expr {$x + [dict get $widths $role]}]
    if {$role eq $clock_gap_after} {
      break
    }
    set x [expr {$x + [dict get $macro_channels $role]}]
  }
  return [list $x [expr {$x + $clock_gap_width}]]
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

proc constrain_pins {} {
  global pin_groups
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set band [band_limits]
  lassign [clock_gap] gap_west gap_east
  set gap_middle [expr {($gap_west + $gap_east) / 2}]
  dict for {edge patterns} $pin_groups {
    set names [ports_matching $patterns]
    switch $edge {
      west  { set region left:* }
      north_gap_west { set region "top:[expr {$gap_west - 60}]-[expr {$gap_middle - 8}]" }
      north_gap_east { set region "top:[expr {$gap_middle + 8}]-[expr {$gap_east + 60}]" }
      north_gap_clock { set region "top:[expr {$gap_middle - 6}]-[expr {$gap_middle + 6}]" }
      east  {
        set low [ord::dbu_to_microns [expr {[lindex $band 0] - [$die yMin]}]]
        set high [ord::dbu_to_microns [expr {[lindex $band 1] - [$die yMin]}]]
        set region "right:[expr {$low + 20}]-[expr {$high - 20}]"
      }
    }
    set_io_pin_constraint -region $region -pin_names $names
  }
}

# The band is the space between the south macro row's top and the north row's bottom
proc band_limits {} {
  set south_top {}
  set north_bottom {}
  set core [[ord::get_db_block] getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [find_macros] {
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      lappend south_top [$box yMax]
    } else {
      lappend north_bottom [$box yMin]
    }
  }
  return [list [tcl::mathfunc::max {*}$south_top] [tcl::mathfunc::min {*}$north_bottom]]
}

# Placement regions round the clock root cells and each SRAM's far-side registers, which the
# floorplan has placed and fixed. Legalization keeps other cells out of them.
proc make_placement_regions {} {
  global clock_root_cells
  set block [ord::get_db_block]
  set groups [dict create clock_root [lmap name $clock_root_cells {$block findInst $name}]]
  set growth [dict create clock_root down]
  foreach macro [find_macros] {
    set prefix [regsub {u_macro$} [$macro getName] far_]
    set cells {}
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
        lappend cells $inst
      }
    }
    if {[llength $cells]} {
      set name far_[regsub -all {\W+} [regsub {\.u_macro$} [$macro getName] {}] _]
      dict set groups $name $cells
      set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
      dict set growth $name [expr {[[$macro getBBox] yMin] > $middle ? "up" : "down"}]
    }
  }
  # Each region spans its cells with 20 um to spare on either side and two rows more away from
  # its macro, within the core, so that resized cells and the root buffers still fit. The cells
  # may move from here on.
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 20]
  set rows [ord::microns_to_dbu 5.44]
  dict for {name cells} $groups {
    set boxes [lmap inst $cells {$inst getBBox}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region \
      [expr {max([$core xMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin)}] \
      [expr {max([$core yMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - ([dict get $growth $name] eq "down" ? $rows : 0))}] \
      [expr {min([$core xMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin)}] \
      [expr {min([$core yMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + ([dict get $growth $name] eq "up" ? $rows : 0))}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
      $group addInst $inst
      $inst setPlacementStatus PLACED
    }
    puts "place: region $name holds [llength $cells] cells"
  }
}

# The wires from the far-side registers to their SRAM pins stay as they are: a buffer there
# would break the rule that registers drive the far-side pins directly
proc protect_far_nets {} {
  set count 0
  foreach macro [find_macros] {
    set prefix [regsub {u_macro$} [$macro getName] far_]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string first $prefix [[$other getInst] getName]] == 0} {
          $net setDoNotTouch 1
          incr count
        }
      }
    }
  }
  puts "place: $count far-side nets kept from buffering"
}
