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
    if {[$root getName] eq $root_mux} {
      dict lappend branches "leaf [$iterm getNet]" $pin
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
