# Scan stitching on the placed design
source [file join [file dirname [info script]] backend.tcl]
set_thread_count $thread_count

set scan_dir $build_dir/scan
set chain_count 8
set lockup_master sky130_fd_sc_hd__dlxtn_1
set port_buffer_master sky130_fd_sc_hd__buf_4

read_db $build_dir/place/$design.odb
read_libs slow
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]

set db [ord::get_db]
set block [ord::get_db_block]
set core_mux u_clock_reset.u_core_mux.u_cell
set apb_mux u_clock_reset.u_apb_mux.u_cell

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

# Follows a clock net up through buffers, inverters and clock gates to the clock mux that
# feeds it. Returns the mux name and the number of inversions on the way.
proc clock_source {net} {
  global clock_sources
  set name [$net getName]
  if {[info exists clock_sources($name)]} {
    return $clock_sources($name)
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    set result [list "port [lindex $ports 0]" 0]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(s?dlclkp)_} $master]} {
      set result [clock_source [pin_net $inst CLK]]
    } elseif {[regexp {__(clk)?(buf|dlybuf\w*|dlygate\w*)_} $master]} {
      set result [clock_source [pin_net $inst A]]
    } elseif {[regexp {__(clk)?inv(lp)?_} $master]} {
      lassign [clock_source [pin_net $inst A]] source inversions
      set result [list $source [expr {$inversions + 1}]]
    } else {
      set result [list [$inst getName] 0]
    }
  }
  set clock_sources($name) $result
  return $result
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Scan flops and their domains
set core_flops {}
set apb_flops {}
set plain_flops {}
set enable_faults {}
set unlooped 0
set inverted {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(df\w+|edf\w+)_\d+$} $master]} {
    lappend plain_flops [$inst getName]
    continue
  }
  if {![regexp {__sdf\w+_\d+$} $master]} {
    continue
  }
  if {[lindex [clock_source [pin_net $inst SCE]] 0] ne "port $scan_enable_port"} {
    lappend enable_faults [$inst getName]
  }
  set loop [driver_of [pin_net $inst SCD]]
  while {$loop ne "NULL" && [regexp {__buf_\d+$} [[[$loop getInst] getMaster] getName]]} {
    set loop [driver_of [pin_net [$loop getInst] A]]
  }
  if {$loop eq "NULL" || [$loop getInst] ne $inst} {
    incr unlooped
  }
  lassign [clock_source [pin_net $inst CLK]] source inversions
  if {$inversions % 2} {
    lappend inverted [$inst getName]
  }
  switch $source [list \
    $core_mux {lappend core_flops $inst} \
    $apb_mux {lappend apb_flops $inst} \
    default {error "scan flop [$inst getName] is clocked from $source, not from a clock mux"}]
}
if {[llength $plain_flops]} {
  error "[llength $plain_flops] flip-flops have no scan twin, first [lindex $plain_flops 0]"
}
if {[llength $enable_faults]} {
  error "[llength $enable_faults] scan flops take SCE from elsewhere than $scan_enable_port, first [lindex $enable_faults 0]"
}
if {[llength $inverted]} {
  error "[llength $inverted] scan flops sit behind an inverted clock, first [lindex $inverted 0]"
}
puts "scan: [llength $core_flops] flops on the core tree and [llength $apb_flops] on the APB tree"
puts "scan: $unlooped scan flops had SCD on another net than their own Q, through buffers, before stitching"

# Clock gates
# Functional gates open on scan_en and the two divider gates on test_mode.
set gate_report {}
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [lindex [clock_source [pin_net $inst SCE]] 0]
  set expected [expr {[string match u_clock_reset.u_*_gate.u_cell [$inst getName]] ? "port test_mode" : "port $scan_enable_port"}]
  if {$enable ne $expected} {
    error "clock gate [$inst getName] takes its test enable from $enable"
  }
  dict incr gate_report $expected
}

# Lengths
# Chains are numbered west to east, one slice of the core each, with equal shares. The chain
# nearest the APB flops takes them as its tail, so it gets that many fewer core flops.
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
set share [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

set apb_x 0
foreach inst $apb_flops {
  incr apb_x [lindex [center $inst] 0]
}
set apb_x [expr {$apb_x / max(1, [llength $apb_flops])}]

set by_x [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [center $inst] 0]}]]

proc slice_sizes {apb_slice} {
  global chain_count share extra apb_flops
  set sizes {}
  for {set slice 0} {$slice < $chain_count} {incr slice} {
    set size [expr {$share + ($slice < $extra)}]
    if {$slice == $apb_slice} {
      incr size -[llength $apb_flops]
    }
    lappend sizes $size
  }
  return $sizes
}

proc slice_of {sizes x} {
  global by_x
  set first 0
  set slice 0
  foreach size $sizes {
    set last [expr {$first + $size - 1}]
    if {$x <= [lindex $by_x $last 1]} {
      return $slice
    }
    set first [expr {$last + 1}]
    incr slice
  }
  return [expr {$slice - 1}]
}

set apb_slice [slice_of [slice_sizes -1] $apb_x]
set apb_slice [slice_of [slice_sizes $apb_slice] $apb_x]
set sizes [slice_sizes $apb_slice]

# Order within a slice
# Each chain runs down the west half of its slice and back up the east half, band by band in
# alternate directions, so it starts and ends at the north edge.
proc serpentine {insts} {
  global block
  set points [lmap inst $insts {concat [list $inst] [center $inst]}]
  if {![llength $points]} {
    return {}
  }
  set low [lindex [lsort -integer -index 2 $points] 0 2]
  set high [lindex [lsort -integer -index 2 $points] end 2]
  set band [expr {max(([$block getDbUnitsPerMicron]) * 10, ($high - $low) * 24 / max(1, [llength $points]))}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set row [expr {($high - $y) / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}
}

set slices {}
set first 0
foreach size $sizes {
  lappend slices [lmap item [lrange $by_x $first [expr {$first + $size - 1}]] {lindex $item 0}]
  incr first $size
}

set chains {}
set chain 0
foreach slice $slices {
  set halves [lsort -integer -index 1 [lmap inst $slice {list $inst [lindex [center $inst] 0]}]]
  set middle [expr {[llength $halves] / 2}]
  set west [lmap item [lrange $halves 0 [expr {$middle - 1}]] {lindex $item 0}]
  set east [lmap item [lrange $halves $middle end] {lindex $item 0}]
  dict set chains $chain [concat [serpentine $west] [lreverse [serpentine $east]]]
  incr chain
}

# APB tail
# The tail is ordered nearest first from the end of the core part, and follows a lock-up latch
# that is open while the core clock is low. It holds the last core bit through the rising edge,
# so skew between the two trees in shift mode cannot race the bit into the tail.
set apb_chain $apb_slice
set core_part [dict get $chains $apb_chain]
set here [center [lindex $core_part end]]
set remaining $apb_flops
set tail {}
while {[llength $remaining]} {
  set best 0
  set best_distance {}
  set index 0
  foreach inst $remaining {
    set gap [distance $here [center $inst]]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $index
      set best_distance $gap
    }
    incr index
  }
  set inst [lindex $remaining $best]
  lappend tail $inst
  set here [center $inst]
  set remaining [lreplace $remaining $best $best]
}

set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_latch]
lassign [center [lindex $core_part end]] x y
$lockup setLocation $x $y
$lockup setPlacementStatus PLACED
dict set chains $apb_chain [concat $core_part [list $lockup] $tail]

# Synchronizers
# A synchronizer's first stage must feed its second stage and nothing else in shift mode too,
# so the second stage is moved to follow it. That also keeps every chain from ending on one.
proc follower {inst} {
  set q [pin_net $inst Q]
  foreach iterm [input_loads $q] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match *sdf* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "synchronizer stage [$inst getName] drives no flop"
}

set moved 0
foreach inst [concat $core_flops $apb_flops] {
  if {![string match *first_stage_reg [$inst getName]]} {
    continue
  }
  set next [follower $inst]
  dict for {chain order} $chains {
    set index [lsearch -exact $order $next]
    if {$index >= 0} {
      dict set chains $chain [lreplace $order $index $index]
    }
  }
  dict for {chain order} $chains {
    set index [lsearch -exact $order $inst]
    if {$index >= 0} {
      dict set chains $chain [linsert $order [expr {$index + 1}] $next]
      incr moved
    }
  }
}
puts "scan: $moved synchronizer second stages placed behind their first stages"

# Scan ports
# The scan ports had no loads when the pins were placed, so they were left in a corner. Each
# now moves to the north edge above its chain's first or last flop.
proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_boxes {} {
  set boxes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [$bterm getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc overlapped_pin {name} {
  set boxes [pin_boxes]
  foreach first $boxes {
    lassign $first own layer x0 y0 x1 y1
    if {$own ne $name} {
      continue
    }
    foreach second $boxes {
      lassign $second other other_layer u0 v0 u1 v1
      if {$other ne $name && $other_layer eq $layer && $u0 < $x1 && $x0 < $u1 && $v0 < $y1 && $y0 < $v1} {
        return $other
      }
    }
  }
  return {}
}

# A pin that lands on another moves east in steps of 2 um
set sample [[$block findBTerm "scan_in\[0\]"] getBBox]
set pin_size [list [ord::dbu_to_microns [$sample dx]] [ord::dbu_to_microns [$sample dy]]]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
dict for {chain order} $chains {
  foreach {port inst} [list scan_in [lindex $order 0] scan_out [lindex $order end]] {
    set x [ord::dbu_to_microns [lindex [center $inst] 0]]
    for {set step 0} {$step < 50} {incr step} {
      place_pin -pin_name "$port\[$chain\]" -layer $pin_ver_layer -pin_size $pin_size -force_to_die_boundary \
        -location [list $x $die_top]
      if {[overlapped_pin "$port\[$chain\]"] eq ""} {
        break
      }
      set x [expr {$x + 2.0}]
    }
    set other [overlapped_pin "$port\[$chain\]"]
    if {$other ne ""} {
      error "pin $port\[$chain\] overlaps pin $other"
    }
  }
}

# Stitching
# The far-side SRAM nets are kept from buffering, which also bars new connections, so the
# flag is lifted while the chains are stitched.
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets $net
  }
}

proc remove_if_unused {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [input_loads $net]] || [llength [$net getBTerms]]} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      remove_if_unused [$driver getInst]
    }
  }
}

set removed_ties 0
dict for {chain order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  foreach inst $order {
    if {$inst eq $lockup} {
      [$inst findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup]
      [$inst findITerm Q] connect $previous
      [$inst findITerm GATE_N] connect [pin_net [$block findInst $core_mux] X]
      continue
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [pin_net $inst Q]
  }

  # The RTL ties scan_out low behind the port buffer, which now takes the chain's last bit
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_driver [driver_of $port_net]
  if {$port_driver eq "NULL"} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set buffer_input [$port_driver getInst]
  set old_net [pin_net $buffer_input A]
  [$buffer_input findITerm A] disconnect
  [$buffer_input findITerm A] connect $previous
  set old_driver [driver_of $old_net]
  if {![llength [input_loads $old_net]]} {
    if {$old_driver ne "NULL"} {
      remove_if_unused [$old_driver getInst]
      incr removed_ties
    } else {
      odb::dbNet_destroy $old_net
    }
  }
}

# A far-side register's Q net is kept short to its SRAM pin, so any other load more than 50 um
# away (the next scan input, or the scan_out port buffer where a chain ends on the register) is
# split off onto a buffer beside the register, whose net repair may then buffer. In run 12 a
# scan net crossed to the band unbuffered (282.5 fF against 102.5) and its SRAM pin saw 5.5 ns
# of slew at the slow corner. In run 13 three chains ended on far-side registers, whose nets
# ran 700 to 900 um to the scan_out buffers at the north edge (up to 138 fF).
set far_scan_buffers 0
foreach net $kept_nets {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set here [center [$driver getInst]]
  set scan_loads {}
  foreach iterm [input_loads $net] {
    if {![[[$iterm getInst] getMaster] isBlock]
        && [distance $here [center [$iterm getInst]]] > 50 * [$block getDbUnitsPerMicron]} {
      lappend scan_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $scan_loads]} {
    continue
  }
  lassign $here x y
  set name far_scan_buffer_[incr far_scan_buffers]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $scan_loads -buffer_name $name \
    -net_name ${name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "scan: $far_scan_buffers far-side nets give their scan inputs a buffer of their own"

foreach net $kept_nets {
  $net setDoNotTouch 1
}

# Port buffers for scan_in, which had no loads when the ports were buffered
set core_top [[$block getCoreArea] yMax]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [port_center "scan_in\[$chain\]"] x y
  insert_buffer -buffer_cell $port_buffer_master -net "scan_in\[$chain\]" \
    -buffer_name scan_in_buffer_$chain \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$core_top - 3000}]]]
}

# The new loads on Q nets and the long port wires
estimate_parasitics -placement
repair_design

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Chain description and report
# Names are the database's, with the escapes of bus brackets removed.
proc plain {name} {
  string map {\\ {}} $name
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

file mkdir $scan_dir
set json [open $scan_dir/chains.json w]
set report [open $scan_dir/scan.rpt w]
puts $report [format "%-6s %-12s %-13s %7s %6s %10s" chain scan_in scan_out flops latch wire_mm]
puts $json "{\n  \"design\": \"$design\",\n  \"clock\": \"scan_clk\",\n  \"enable\": \"$scan_enable_port\",\n  \"chains\": \["
set chain_lines {}
set total_wire 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [dict get $chains $chain]
  set flops {}
  set latch null
  set wire 0
  set here [port_center "scan_in\[$chain\]"]
  foreach inst $order {
    set wire [expr {$wire + [distance $here [center $inst]]}]
    set here [center $inst]
    if {$inst eq $lockup} {
      set latch "\{\"name\": [json_string [plain [$inst getName]]], \"cell\": \"$lockup_master\", \"after\": [llength $flops]\}"
      continue
    }
    lappend flops [json_string [plain [$inst getName]]]
  }
  set wire [expr {($wire + [distance $here [port_center "scan_out\[$chain\]"]]) / 1000.0 / [$block getDbUnitsPerMicron]}]
  set total_wire [expr {$total_wire + $wire}]
  lappend chain_lines "    \{\"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\", \"length\": [llength $flops], \"latch\": $latch,\n     \"flops\": \[\n      [join $flops ",\n      "]\n     \]\}"
  puts $report [format "%-6d %-12s %-13s %7d %6s %10.2f" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    [llength $flops] [expr {$latch eq "null" ? "-" : "yes"}] $wire]
}
puts $json "[join $chain_lines ",\n"]\n  \]\n\}"
close $json
puts $report [format "\nEstimated chain wire %.1f mm. The latch follows the given number of flops in its chain." $total_wire]
puts $report "Clock gates by test enable: $gate_report"
puts $report "Tie cells removed from scan_out: $removed_ties"
close $report
puts [read [open $scan_dir/scan.rpt]]
puts "scan: [check_chains $scan_dir/chains.json] flops traced along their chains"

write_db $scan_dir/$design.odb
