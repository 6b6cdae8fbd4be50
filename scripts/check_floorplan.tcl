# Holds a placed database and the flow settings to the floorplan and scan targets
source [file join [file dirname [info script]] .. flow settings.tcl]

# Targets
# The band takes whatever height the cells leave between the SRAM rows, so it gets a wide window.
set target_core {3400.32 1700.00}
set target_die {3420.56 1721.76}
set target_gap_width 105.0
set target_gap_reach 150.0
set target_gap_after state
set target_channels {config 40.0 routing 40.0}
set target_strip {100.0 120.0}
set target_band {470.0 710.0}
set target_top_pitch 6.9
set target_top_offset 0.8
set target_top_tolerance 0.2
set target_tap_distance 14
set target_tap_reach 15.0
set target_min_row 14.0
set target_signal_layers {met1 met2 met3 met4}
set target_supply_layers {met4 met5}
set target_pins {
  west  {ingress_*}
  east  {eth_*}
  north {apb_* event_* clk_core pclk scan_clk rst_n div_sync test_mode scan_en scan_in* scan_out*}
}
set target_clock_pins {clk_core pclk scan_clk}
set target_north_reach 60.0
set target_root_cells {u_clock_reset.u_core_mux.u_cell u_clock_reset.u_apb_mux.u_cell}
set target_far_pins {csb0 web0 wmask0 addr0 din0}
set target_scan_ports {scan_clk scan_en test_mode scan_in[0] scan_in[7] scan_out[0] scan_out[7]}
set target_macros {
  sky130_sram_2kbyte_1rw1r_32x512_8 6
  sky130_sram_1kbyte_1rw1r_32x256_8 2
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place/${design}_global.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set failures {}
set checks 0
proc expect {condition message} {
  incr ::checks
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# Flow settings
expect {$signal_layers eq {met1 met4}} "signal layers are set to $signal_layers, not met1 to met4"
expect {$tap_distance <= $target_tap_distance} "tap distance is set to $tap_distance um"
# A group may hold a stretch of its edge, such as north_west for the north edge
dict for {edge patterns} $target_pins {
  foreach pattern $patterns {
    set found 0
    dict for {group members} $pin_groups {
      if {($group eq $edge || [string match ${edge}_* $group]) && $pattern in $members} {
        set found 1
      }
    }
    expect {$found} "pin group $pattern is not set to the $edge edge"
  }
}

# Core
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
expect {abs($core_width - [lindex $target_core 0]) < 0.01 && abs($core_height - [lindex $target_core 1]) < 0.01} \
  [format "core is %.2f x %.2f um, not the frozen %.2f x %.2f um" $core_width $core_height {*}$target_core]
expect {abs([microns [$die dx]] - [lindex $target_die 0]) < 0.01 && abs([microns [$die dy]] - [lindex $target_die 1]) < 0.01} \
  [format "die is %.2f x %.2f um, not the frozen %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] {*}$target_die]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
expect {$max_layer eq [lindex $target_signal_layers end]} "signals may route up to $max_layer"

# SRAMs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
dict for {master count} $target_macros {
  set found [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $master]]
  expect {$found == $count} "$found instances of $master, not $count"
}

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top {}
set north_bottom {}
set rows_by_side {north {} south {}}

# A port is in use when its select is driven by logic; a tie cell or nothing leaves it idle
proc port_in_use {inst port} {
  set net [[$inst findITerm csb$port] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {![string match *conb* [[[$iterm getInst] getMaster] getName]]}]
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

# Drivers of a port's pins that are not registers named far_* in the SRAM's wrapper
proc far_drivers {inst port} {
  global target_far_pins
  set prefix [regsub {u_macro$} [$inst getName] far_]
  set registers {}
  set strays {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regsub {\[\d+\]$} $pin {}] ni [lmap name $target_far_pins {string cat $name}] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [string first $prefix [$driver getName]] == 0 && [[$driver getMaster] isSequential]} {
      dict set registers [$driver getName] $driver
    } else {
      lappend strays $pin
    }
  }
  return [list [dict values $registers] $strays]
}

# Distance from an instance's pin to the band edge of its macro, in dbu
proc depth_from_band {inst pin side} {
  set box [$inst getBBox]
  set pin_box [[$inst findITerm $pin] getBBox]
  expr {$side eq "north" ? [$pin_box yMin] - [$box yMin] : [$box yMax] - [$pin_box yMax]}
}

set far_registers {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set role ""
  if {[regexp {g_lane\W+(\d)\W+u_check_lane\W+u_(config|state|routing)_memory\W+u_macro$} $name -> lane kind]} {
    set side [expr {$lane == 1 ? "north" : "south"}]
    set role $kind
  } elseif {[regexp {u_assembly_buffer\W+u_buffer_([ab])\W+u_macro$} $name -> buffer]} {
    set side [expr {$buffer eq "b" ? "north" : "south"}]
    set role assembly
  }
  expect {$role ne ""} "SRAM $name has no role in the floorplan"
  if {$role eq ""} {
    continue
  }
  dict lappend rows_by_side $side [list [$box xMin] $role $inst]

  expect {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} "SRAM $name is not fixed"
  expect {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
    "SRAM $name lies outside the core"
  expect {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0} "SRAM $name is off the manufacturing grid"

  set actual_side [expr {[$box yMin] > $middle ? "north" : "south"}]
  expect {$actual_side eq $side} "SRAM $name sits on the $actual_side side, not the $side side"

  # The port that the band uses faces the band. With both ports in use, port 1 reads at the band
  # and port 0 is written from registers beside its far-side pins.
  set used [lmap port {0 1} {expr {[port_in_use $inst $port] ? $port : [continue]}}]
  expect {[llength $used] > 0} "SRAM $name has neither port in use"
  if {$used eq {1}} {
    expect 0 "SRAM $name uses port 1 alone"
  }
  set band_port [expr {$used eq {0} ? 0 : 1}]
  set band_pin [expr {$band_port ? "dout1\[0\]" : "dout0\[0\]"}]
  expect {[depth_from_band $inst $band_pin $side] < 2000} "port $band_port of SRAM $name does not face the band"
  if {[llength $used] == 2} {
    lassign [far_drivers $inst 0] registers strays
    expect {[llength $strays] == 0} "far-side port 0 of SRAM $name has pins not driven by its far_ registers: [lrange $strays 0 4]"
    expect {[llength $registers] > 0} "far-side port 0 of SRAM $name has no far_ registers"
    dict set far_registers $name $registers
  }

  if {$side eq "north"} {
    lappend north_bottom [$box yMin]
  } else {
    lappend south_top [$box yMax]
  }

  set top [microns [$box yMax]]
  set offset [expr {fmod($top - $target_top_offset, $target_top_pitch)}]
  set offset [expr {min($offset, $target_top_pitch - $offset)}]
  expect {$offset <= $target_top_tolerance} [format "SRAM %s has its top edge at %.2f um, off the 6.9 um pattern" $name $top]

  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      expect 0 "SRAM $name overlaps [$other getName]"
    }
  }
}

# Rows of SRAMs, west to east: configuration memory, clock gap, state, routing and assembly
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set gaps {}
dict for {side row} $rows_by_side {
  set row [lsort -integer -index 0 $row]
  set order [lmap entry $row {lindex $entry 1}]
  expect {$order eq {config state routing assembly}} "the $side row runs $order from west to east"
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [[lindex $west 2] getBBox]
    set east_box [[lindex $east 2] getBBox]
    set width [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
    set role [lindex $west 1]
    if {$role eq $target_gap_after} {
      dict set gaps $side [list [$west_box xMax] [$east_box xMin]]
      expect {$width >= $target_gap_width} [format "the %s clock gap is %.2f um wide, under %.0f um" $side $width $target_gap_width]
    } elseif {[dict exists $target_channels $role]} {
      expect {$width >= [dict get $target_channels $role]} [format "the %s channel after %s is %.2f um wide" $side $role $width]
      if {[dict exists $gaps $side]} {
        lassign [dict get $gaps $side] gap_west gap_east
        expect {$width < [microns [expr {$gap_east - $gap_west}]]} "the $side channel after $role is as wide as the clock gap"
      }
    }
    set covered 0
    foreach box $soft {
      if {[$box xMin] <= [$west_box xMax] && [$box xMax] >= [$east_box xMin]
          && [$box yMax] - [$box yMin] >= 0.9 * min([$west_box yMax] - [$west_box yMin], [$east_box yMax] - [$east_box yMin])} {
        set covered 1
      }
    }
    expect {$covered} "the $side channel after $role has no soft blockage"
  }
}

# The south gap lies under the north one, and both over the middle of the clock sinks' extent
# once placed, which is where the tree's root sits
set gap_west [$core xMin]
set gap_east [$core xMax]
if {[dict exists $gaps north] && [dict exists $gaps south]} {
  lassign [dict get $gaps north] gap_west gap_east
  lassign [dict get $gaps south] south_west south_east
  expect {abs($south_west - $gap_west) < 1000 && abs($south_east - $gap_east) < 1000} "the south gap does not lie under the clock gap"
  set sinks_x {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] ne "BLOCK" && [$inst isPlaced]} {
      lappend sinks_x [microns [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
    }
  }
  if {[llength $sinks_x]} {
    set extent_middle [expr {([tcl::mathfunc::min {*}$sinks_x] + [tcl::mathfunc::max {*}$sinks_x]) / 2}]
    set gap_middle [microns [expr {($gap_west + $gap_east) / 2}]]
    expect {abs($extent_middle - $gap_middle) <= $target_gap_reach} \
      [format "the middle of the clock sinks' extent (x %.0f um) lies %.0f um from the clock gap" $extent_middle [expr {abs($extent_middle - $gap_middle)}]]
    puts [format "clock gap %.2f to %.2f um, clock sinks from x %.0f to %.0f um" [microns $gap_west] [microns $gap_east] \
      [tcl::mathfunc::min {*}$sinks_x] [tcl::mathfunc::max {*}$sinks_x]]
  }
}

if {[llength $south_top] && [llength $north_bottom]} {
  set band_low [tcl::mathfunc::max {*}$south_top]
  set band_high [tcl::mathfunc::min {*}$north_bottom]
  set band [microns [expr {$band_high - $band_low}]]
  set strip_south [microns [expr {[tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]] - [$core yMin]}]]
  set strip_north [microns [expr {[$core yMax] - [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]}]]
  expect {$band >= [lindex $target_band 0] && $band <= [lindex $target_band 1]} [format "the band is %.1f um" $band]
  foreach strip [list $strip_south $strip_north] {
    expect {$strip >= [lindex $target_strip 0] && $strip <= [lindex $target_strip 1]} [format "a strip is %.1f um" $strip]
  }
  puts [format "core %.2f x %.2f um, band %.2f um, strips %.2f um south and %.2f um north" \
    $core_width $core_height $band $strip_south $strip_north]
} else {
  set band_low [$core yMin]
  set band_high [$core yMax]
}

# Placement regions
proc region_of {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return NULL
  }
  return [$group getRegion]
}

proc inside {inner outer} {
  expr {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax] && [$inner yMin] >= [$outer yMin] && [$inner yMax] <= [$outer yMax]}
}

foreach name $target_root_cells {
  set inst [$block findInst $name]
  expect {$inst ne "NULL"} "clock root cell $name is missing"
  if {$inst eq "NULL"} {
    continue
  }
  set region [region_of $inst]
  expect {$region ne "NULL"} "clock root cell $name is in no placement region"
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    expect {[$box xMin] >= $gap_west && [$box xMax] <= $gap_east && [$box yMax] <= $band_high && $band_high - [$box yMax] < 20000
            && [$box yMin] >= $band_low} "the region of $name is not at the clock gap's south mouth"
    if {[$inst isPlaced]} {
      expect {[inside [$inst getBBox] $box]} "clock root cell $name lies outside its region"
    }
  }
}

dict for {name registers} $far_registers {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  set north [expr {[$box yMin] > $middle}]
  foreach inst $registers {
    set region [region_of $inst]
    expect {$region ne "NULL"} "far-side register [$inst getName] is in no placement region"
    if {$region eq "NULL"} {
      continue
    }
    foreach area [$region getBoundaries] {
      expect {($north ? [$area yMin] >= [$box yMax] : [$area yMax] <= [$box yMin]) && [$area xMin] < [$box xMax] && [$area xMax] > [$box xMin]} \
        "the region of [$inst getName] is not in the strip beside $name"
      if {[$inst isPlaced]} {
        expect {[inside [$inst getBBox] $area]} "far-side register [$inst getName] lies outside its region"
      }
    }
  }
}

# Pins
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  dict for {side patterns} $target_pins {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  expect {$edge ne ""} "port $name has no edge in the plan"
  set pins [$bterm getBPins]
  expect {[llength $pins] > 0} "port $name is not placed"
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      expect {$layer in $target_signal_layers} "port $name is on $layer"
      switch $edge {
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        east  { set on_edge [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $band_low && [$box yMax] <= $band_high}] }
        north {
          set reach [expr {$name in $target_clock_pins ? 0 : [ord::microns_to_dbu $target_north_reach]}]
          set on_edge [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $gap_west - $reach && [$box xMax] <= $gap_east + $reach}]
        }
        default { set on_edge 1 }
      }
      expect {$on_edge} "port $name is not on the $edge edge[dict get {east " at band height" north " above the clock gap" west ""} $edge]"
    }
  }
}

# Power grid
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  expect {$net ne "NULL"} "supply net $net_name is missing"
  if {$net eq "NULL"} {
    continue
  }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict lappend straps [[$box getTechLayer] getName] $box
      }
    }
  }
  foreach layer [concat met1 $target_supply_layers] {
    expect {[dict exists $straps $layer]} "supply net $net_name has no $layer straps"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set crossing 0
    if {[dict exists $straps met5]} {
      foreach strap [dict get $straps met5] {
        if {[$strap xMin] <= [$box xMin] && [$strap xMax] >= [$box xMax] && [$strap yMin] >= [$box yMin] && [$strap yMax] <= [$box yMax]} {
          incr crossing
        }
      }
    }
    expect {$crossing >= 2} "$net_name has $crossing met5 straps across SRAM [$inst getName]"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
expect {$unconnected == 0} "$unconnected supply pins are not connected"

# Rows and taps
# A row shares its n-well with the row on its VPWR side and its p-well with the row on its VGND
# side, so the taps of both count along each well.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

proc well_covered {taps low high reach} {
  set previous [expr {$low - $reach}]
  foreach tap [lsort -integer [concat $taps [expr {$high + $reach}]]] {
    if {$tap - $previous > 2 * $reach} {
      return 0
    }
    set previous $tap
  }
  return 1
}

set reach [ord::microns_to_dbu $target_tap_reach]
set short_rows 0
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [$box xMin]
  set high [$box xMax]
  if {[microns [expr {$high - $low}]] < $target_min_row} {
    incr short_rows
  }
  set own {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    set own [lmap tap [dict get $taps_by_row [$box yMin]] {expr {$tap >= $low && $tap <= $high ? $tap : [continue]}}]
  }
  set height [expr {[$box yMax] - [$box yMin]}]
  set above [expr {[$box yMin] + $height}]
  set below [expr {[$box yMin] - $height}]
  set wells [expr {[$row getOrient] eq "R0" ? [list $above $below] : [list $below $above]}]
  foreach neighbour $wells {
    set taps $own
    if {[dict exists $taps_by_row $neighbour]} {
      foreach tap [dict get $taps_by_row $neighbour] {
        if {$tap >= $low && $tap <= $high} {
          lappend taps $tap
        }
      }
    }
    if {![llength $taps] || ![well_covered $taps $low $high $reach]} {
      incr bare_rows
      break
    }
  }
}
expect {$short_rows == 0} "$short_rows rows are shorter than $target_min_row um"
expect {$bare_rows == 0} "$bare_rows rows have places beyond $target_tap_reach um of a tap along a well"

# Scan
foreach port $target_scan_ports {
  expect {[$block findBTerm $port] ne "NULL"} "scan port $port is missing"
}
set scan_enable [$block findNet $scan_enable_port]

# The scan enable may reach a flop through the repeater chains that repair_design adds, which
# run to dozens of buffers across the die, so every net's answer is kept for the next flop.
set reaches_port {}
proc driven_by_port {net port} {
  global reaches_port
  set path {}
  set found 0
  while {$net ne "NULL"} {
    if {[dict exists $reaches_port $net]} {
      set found [dict get $reaches_port $net]
      break
    }
    lappend path $net
    if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      set found 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {__(buf|clkbuf)_\d+$} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net in $path} {
      break
    }
  }
  foreach visited $path {
    dict set reaches_port $visited $found
  }
  return $found
}

set flops 0
set plain_flops {}
set latches {}
set unreached 0
set floating 0
set stray_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__e?df[a-z]+_\d+$} $master]} {
    lappend plain_flops [$inst getName]
  } elseif {[regexp {__s(e)?df[a-z]+_\d+$} $master]} {
    incr flops
    if {![driven_by_port [[$inst findITerm SCE] getNet] $scan_enable_port]} {
      incr unreached
    }
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
      incr floating
    }
  } elseif {[regexp {__dl[a-z]+_\d+$} $master]} {
    lappend latches [$inst getName]
  } elseif {[regexp {__s?dlclkp_\d+$} $master] && ![regexp {\Wu_cell$} [$inst getName]]} {
    lappend stray_gates [$inst getName]
  }
}
expect {[llength $plain_flops] == 0} "[llength $plain_flops] flops have no scan input, [lrange $plain_flops 0 4] among them"
expect {[llength $latches] == 0} "[llength $latches] latches, [lrange $latches 0 4] among them"
expect {$unreached == 0} "$unreached scan flops do not take their enable from $scan_enable_port"
expect {$floating == 0} "$floating scan flops have a floating scan input"
expect {[llength $stray_gates] == 0} "clock gates outside the clock_gate wrapper: [lrange $stray_gates 0 4]"
puts "$flops scan flops, [llength $macros] SRAMs, [llength [$block getInsts]] instances in $database"

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "floorplan check: [llength $failures] of $checks checks failed"
  exit 1
}
puts "floorplan check: all $checks checks passed"
