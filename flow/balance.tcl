# Latency balancing of the clk_core tree by delay stages at the roots of early branches.
# A branch is everything behind one clock gate, or the free registers and SRAM pins on one leaf
# net of the main tree. Each branch's latency is the mean arrival at its sinks, and every branch
# more than the tolerance below the latest one gets clock delay cells in front of it.

# Stage delays are those measured in place at the slow corner. The delay buffers scale between
# corners about as the tree's own buffers do (2.5 times from fast to slow).
# The first pass aims short of the target, since it cannot take stages out again, and the later
# passes fill up. SRAM clock pins get a stronger driver for their larger load.
# The tree stage balances on placement estimates; the repair on global-route parasitics balances
# again with -global_routing (balance_parasitics), adding stages to what is there.
set balance_parasitics -placement
set balance_tolerance 0.25
set balance_aim 0.1
set balance_first_aim 0.3
set balance_driver sky130_fd_sc_hd__clkbuf_4
set balance_macro_driver sky130_fd_sc_hd__clkbuf_8
set balance_driver_delay 0.37
set balance_stages {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.87
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.52
  sky130_fd_sc_hd__clkbuf_2 0.19
}

# Walks from a sink up through buffers to the gate or clock mux that starts its branch
proc branch_root {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list port $net]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master] || [string match *mux2* $master]} {
      return [list $inst $net]
    }
    # A tie cell holds the clock of an unused SRAM port
    if {[$inst findITerm A] eq "NULL"} {
      return [list port $net]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc place_buffer {block master inst_name net_name input x y} {
  set inst [odb::dbInst_create $block $master $inst_name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $net
}

# Moves the clock pins of the registers named by the patterns behind one driver of their own,
# fed from the net above the leaf buffer that held most of them. Beyond 13 registers the driver
# feeds leaf buffers of up to 13 each, which balancing treats as one branch. Leaf buffers left
# without loads are removed. Only free registers of the root mux's tree move.
# With up to 26 a leaf, run 14's sign-off read 186 ps of clock slew at tt on 33 of the header
# loop's 51 registers (limit 150 ps). In a trial from run 15's scan database through global
# route, with its database routed again at tt, 47 clock pins were over 150 ps with 26 a leaf,
# the loop's among them at up to 0.19 ns, and 12 with 13 a leaf, none of them the loop's.
proc share_leaf {name patterns root_mux} {
  set block [ord::get_db_block]
  set sinks {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern/CLK] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [branch_root $iterm] root
      if {$root ne "port" && [$root getName] eq $root_mux} {
        lappend sinks [list $iterm {*}[pin_location $pin]]
      }
    }
  }
  if {[llength $sinks] < 2} {
    error "share_leaf $name: [llength $sinks] free registers match $patterns"
  }

  set counts {}
  foreach sink $sinks {
    dict incr counts [[[lindex $sink 0] getNet] getName]
  }
  set most [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  set leaf_buffer NULL
  foreach iterm [[$block findNet $most] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]

  # Groups along the wider side of the registers' spread
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -real -index $axis $sinks]
  set group_count [expr {([llength $sinks] + 12) / 13}]
  set group_size [expr {([llength $sinks] + $group_count - 1) / $group_count}]

  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set old_nets {}
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set root_net [place_buffer $block $master clock_balance_${name}_driver \
                  clock_balance_${name}_driver_net $feed $mean_x $mean_y]
  for {set group 0} {$group < $group_count} {incr group} {
    set members [lrange $sinks [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set net $root_net
    if {$group_count > 1} {
      set gx [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / [llength $members]}]
      set gy [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 2}]] / [llength $members]}]
      set net [place_buffer $block $master clock_balance_${name}_leaf_$group \
                 clock_balance_${name}_leaf_${group}_net $root_net $gx $gy]
    }
    foreach sink $members {
      set iterm [lindex $sink 0]
      dict set old_nets [[$iterm getNet] getName] [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    }
  }

  set removed 0
  foreach old [dict values $old_nets] {
    set loads 0
    set buffer NULL
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && $buffer ne "NULL" && ![[$buffer getMaster] isBlock]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      incr removed
    }
  }
  global_connect
  puts [format "balance: %d registers of %s behind one driver at (%.0f, %.0f) and %d leaf buffers, fed beside %s; %d leaf buffers removed" \
    [llength $sinks] $name $mean_x $mean_y [expr {$group_count > 1 ? $group_count : 0}] [$leaf_buffer getName] $removed]
}

proc clock_branches {root_mux} {
  set branches {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    lassign [branch_root $iterm] root leaf_net
    if {$root eq "port"} {
      continue
    }
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match clock_balance_*_leaf_* [[$driver getInst] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {[$root getName] eq $root_mux} {
      dict lappend branches "leaf $net" $pin
    } elseif {[string match *sdlclkp* [[$root getMaster] getName]]} {
      dict lappend branches "gate $root" $pin
    }
  }
  return $branches
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc pin_location {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Inserts delay stages in front of a pin, beside its cell, and returns the pin that now starts
# the chain
proc add_stages {pin delay index} {
  global balance_stages
  set added 0
  set location [pin_location $pin]
  foreach {master step} $balance_stages {
    while {$delay - $added > 0.7 * $step} {
      set name clock_balance_${index}_[incr ::balance_count]
      set inst [insert_buffer -buffer_cell $master -load_pins [list $pin] -buffer_name $name \
                  -net_name ${name}_net -location $location]
      set pin [get_pins [get_full_name $inst]/A]
      set added [expr {$added + $step}]
    }
  }
  return $pin
}

proc balance_clock_tree {root_mux apb_mux} {
  global balance_tolerance balance_aim balance_first_aim balance_driver balance_macro_driver
  global balance_driver_delay
  set block [ord::get_db_block]
  set ::balance_count 0
  set branches [clock_branches $root_mux]
  set latest 0.0
  dict for {branch pins} $branches {
    dict set means $branch [mean_arrival $pins]
    set latest [expr {max($latest, [dict get $means $branch])}]
  }
  set order [lsort -real -stride 2 -index 1 $means]
  puts [format "balance: branch latency %.3f ns lowest, %.3f ns median, %.3f ns highest" \
    [lindex $order 1] [lindex $order [expr {([llength $order] / 4) * 2 + 1}]] $latest]
  foreach {branch mean} [lrange $order end-9 end] {
    lassign $branch kind object
    puts [format "balance: late branch %s %s, %d sinks, %.3f ns" $kind [$object getName] \
      [llength [dict get $branches $branch]] $mean]
  }

  # First pass from the estimates of the stage delays, two more on what remains
  set anchors {}
  set index 0
  dict for {branch pins} $branches {
    set gap [expr {$latest - [dict get $means $branch]}]
    if {$gap <= $balance_tolerance} {
      continue
    }
    lassign $branch kind object
    incr index
    set leaf_driver NULL
    if {$kind eq "leaf"} {
      foreach iterm [$object getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_balance_*_driver* [[$iterm getInst] getName]]} {
          set leaf_driver [$iterm getInst]
        }
      }
    }
    if {$kind eq "gate"} {
      set anchor [add_stages [get_pins [$object getName]/CLK] [expr {$gap - $balance_first_aim}] $index]
    } elseif {$leaf_driver ne "NULL"} {
      # A leaf that an earlier balancing gave a driver takes its stages in front of it
      set anchor [add_stages [get_pins [$leaf_driver getName]/A] [expr {$gap - $balance_first_aim}] $index]
    } else {
      # A leaf's free sinks get a driver of their own, and the stages go in front of it
      set name clock_balance_${index}_driver
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lassign [pin_location $pin] px py
        set x [expr {$x + $px / [llength $pins]}]
        set y [expr {$y + $py / [llength $pins]}]
      }
      # The driver grows with its load: run 12's clkbuf_4 drivers of up to 31 registers gave
      # 423 ps of clock slew at tt (the sign-off's limit is 150), and in a trial on its
      # placement clkbuf_8 drivers of 20 to 24 registers and clkbuf_4 drivers of 12 were still
      # over it on placement estimates
      set driver [expr {[llength $pins] > 12 ? "sky130_fd_sc_hd__clkbuf_16" : [llength $pins] > 6 ? $balance_macro_driver : $balance_driver}]
      foreach pin $pins {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] && $driver eq $balance_driver} {
          set driver $balance_macro_driver
        }
      }
      set inst [insert_buffer -buffer_cell $driver -load_pins $pins -buffer_name $name \
                  -net_name ${name}_net -location [list $x $y]]
      set anchor [add_stages [get_pins [get_full_name $inst]/A] \
                    [expr {$gap - $balance_first_aim - $balance_driver_delay}] $index]
    }
    dict set anchors $branch [list $index $anchor]
  }

  for {set pass 2} {$pass <= 3} {incr pass} {
    estimate_parasitics $::balance_parasitics
    dict for {branch entry} $anchors {
      lassign $entry index anchor
      set gap [expr {$latest - [mean_arrival [dict get $branches $branch]]}]
      if {$gap > $balance_tolerance} {
        dict set anchors $branch [list $index [add_stages $anchor [expr {$gap - $balance_aim}] $index]]
      }
    }
  }

  # The APB tree follows, since scan shift clocks both trees from scan_clk and times every path
  # between them. Its stages go in front of its root buffer.
  set apb_pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set root [lindex [branch_root $iterm] 0]
    if {$root ne "port" && [$root getName] eq $apb_mux} {
      lappend apb_pins $pin
    }
  }
  estimate_parasitics $::balance_parasitics
  set apb_root [[[$block findInst $apb_mux] findITerm X] getNet]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set gap [expr {$latest - [mean_arrival $apb_pins]}]
    if {$gap <= $balance_tolerance} {
      break
    }
    foreach iterm [$apb_root getITerms] {
      if {[$iterm isInputSignal]} {
        add_stages [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
          [expr {$gap - $balance_aim}] apb
      }
    }
    estimate_parasitics $::balance_parasitics
  }

  set lowest $latest
  dict for {branch pins} $branches {
    set lowest [expr {min($lowest, [mean_arrival $pins])}]
  }
  puts [format "balance: after balancing, branch latency %.3f ns lowest, APB tree %.3f ns" \
    $lowest [mean_arrival $apb_pins]]
  return [list [dict size $branches] [dict size $anchors] $latest $::balance_count]
}
