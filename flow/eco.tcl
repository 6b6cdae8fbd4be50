# ECO on the finished layout in three rounds chosen by ECO_STEP: setup at the slow corner on the
# final database, hold at the fast corner on its result, then slew at the slow corner on that,
# each from extracted parasitics. The hold round sees only the fast corner, and in run 25 its
# delay cells (dlygate4sd3_1) drove 200 to 350 um of wire to SRAM data pins, 2.09 ns at ss
# against 1.0: the slew round finds them at ss and puts repeaters in.
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] far_nets.tcl]

set step $::env(ECO_STEP)
set eco_dir $build_dir/eco
set source_dir [dict get {setup final hold eco/setup slew eco/hold} $step]
set source_dir $build_dir/$source_dir
set target_dir [dict get {setup eco/setup hold eco/hold slew eco} $step]
set target_dir $build_dir/$target_dir
set corner [expr {$step eq "hold" ? "fast" : "slow"}]
set path_delay [expr {$step eq "hold" ? "min" : "max"}]
file mkdir $target_dir

# A round's routing goes on in a new session after a stop on a pin without access (eco_route):
# ECO_RESUME names where, ECO_RESUME_DB the database handed over and ECO_ATTEMPT the attempt.
set eco_script [info script]
set resume [expr {[info exists ::env(ECO_RESUME)] ? $::env(ECO_RESUME) : ""}]
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]

# One corner a session, for the reason given in cts.tcl. The SPEF is read after the SDC's loads.
if {$resume eq ""} {
  open_stage $source_dir/$design.odb [list $corner]
  constrain_built_tree func
  read_spef -corner $corner $source_dir/${design}_[dict get $corner_names $corner].spef
  set report [open $target_dir/eco_$step.rpt w]
} else {
  open_stage $::env(ECO_RESUME_DB) [list $corner]
  constrain_built_tree func
  set report [open $target_dir/eco_$step.rpt a]
}
set block [ord::get_db_block]

proc record {text} {
  puts $::report $text
  puts $text
}

# Detailed routing of a round. In run 12 it stopped at once on a register pin that no ECO
# change had touched (DRT-1231, no access point). The nets of that pin's cell then lose their
# wires as well and the route is tried again, up to five times. In run 16's hold round and in
# run 19's setup trial, the route tried again in the same session stopped at exactly the marker
# count that the stopped route had reached (278 and 382) and did no more work in 60 iterations.
# So the next attempt runs in a new session on the database as it stands (hand_over), and
# resume names the point of the round where it goes on.
# Iterations per attempt: in run 23's trial M the setup round's route came down to 10 markers
# by about iteration 20 and then stayed at 1 from iteration 39 to 55; in run 24 each iteration
# after the first few took 2 to 3 minutes. What 20 iterations leave goes to free_marker_nets.
set eco_route_iterations 20
proc eco_route {drc_report resume} {
  global attempt eco_route_iterations
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $eco_route_iterations -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    set markers [expr {[file exists $drc_report] ? [regexp -all -line {^violation type} [read [open $drc_report]]] : 0}]
    if {!$markers} {
      return
    }
    if {$attempt >= 5} {
      record "Routing attempt $attempt ended with $markers markers, and there is no attempt left"
      return
    }
    # Run 22's trials: a route that takes the rerouted nets back to their earlier guides can
    # end with one or two markers that 20 iterations leave where they are
    record "Routing attempt $attempt ended with $markers markers"
    if {![free_marker_nets $drc_report]} {
      return
    }
    hand_over $resume
  }
  if {![regexp {Pin (\S+)/\S+ does not have access point} $log -> cell_name]} {
    error $message
  }
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} {
    error "no cell $cell_name for the pin without access: $message"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  record "Routing attempt $attempt stopped on a pin of $cell_name without access (DRT-1231); its nets are rerouted too, in a new session"
  if {$attempt >= 5} {
    error "detailed routing stopped five times on pins without access"
  }
  hand_over $resume
}

# The database as it stands goes to a new session of this script, which goes on from resume;
# this session ends when that one has.
proc hand_over {resume} {
  global target_dir design report attempt eco_script
  close $report
  set database $target_dir/${design}_resume.odb
  write_db $database
  exec env ECO_RESUME=$resume ECO_RESUME_DB=$database ECO_ATTEMPT=[expr {$attempt + 1}] \
    [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}] -no_init -exit $eco_script \
    >@ stdout 2>@ stderr
  exit
}

# Routing of a round from resume (route: the nets that lost their wires; antennas: the route
# after the antenna diodes), then fill
proc route_round {resume} {
  global target_dir filler_masters platform_dir antenna_passes
  set drc_report $target_dir/drc.rpt
  eco_route $drc_report $resume
  # Antennas left after the round's route: up to antenna_passes local passes, each with diodes
  # and buffers beside the pins (repair_antennas_beside) and a reroute of only the nets that
  # they join. A whole-net reroute can move a violation to another gate of the same net (run
  # 22's trials: 15 of 175 nets still over after one pass, most at a gate other than the one
  # repaired), hence diodes at every gate of a small net and more than one pass. The ECO's
  # earlier antenna round, repair_antennas over the whole layout, stalled at 76 and 164
  # markers in runs 19 and 20.
  set pass [expr {[regexp {^antennas(\d+)$} $resume -> done] ? $done : 0}]
  while {1} {
    set violations [antenna_violations $target_dir/antenna.rpt]
    if {![dict size $violations] || $pass >= $antenna_passes} {
      break
    }
    incr pass
    record "Antenna pass $pass: [dict size $violations] nets"
    antenna_pass $violations
    eco_route $drc_report antennas$pass
  }
  set markers [expr {[file exists $drc_report] ? [regexp -all -line {^violation type} [read [open $drc_report]]] : 0}]
  record "ECO routing: $markers router DRC markers, [dict size $violations] antenna violations"

  filler_placement $filler_masters
  check_placement -verbose
  global_connect
  density_fill -rules $platform_dir/fill.json
}

# Legalization of the cells left movable: within 10 um across and two rows if they can, else
# within 40 um and eight rows, else anywhere, and the report says which
proc legalize_bounded {} {
  foreach bound {{10 6} {40 22}} {
    if {![catch {detailed_placement -max_displacement $bound} message]} {
      record "Legalization within $bound um"
      return
    }
    record "Legalization within $bound um failed ($message)"
  }
  detailed_placement
  record "Legalization without a bound"
}

# The signal nets of the given cells, by name, and the removal of their wires
proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
proc unroute {nets} {
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Guides for rerouted nets. The incremental global route works round tiles that the routed
# layout fills: in run 22's ECO it sent about 30 of 289 rerouted nets round the crowded band
# (lane 1's beat_data[14]: guides from y 828 to 1132 um for pins from 994 to 1054 um, 93 -> 262
# fF extracted), with or without rip-up for overflow and with unlimited capacity alike. A
# rerouted net whose new guides leave its pins' box (its pins' gcells and one more on each
# side) takes back the guides that it had before the round (saved by old_guides before the
# global route), along which its own wires ran and whose tracks its unrouting has freed, with
# guides on li1, met1 and met2 over the three by three gcells round each pin, for pins that the
# ECO added or moved. A net without earlier guides gets its pins' box on met2 to met4 and those
# pin guides. In trials on run 22's layout (setup round, 114 such nets), the pins' box on met1 to
# met4 for all of them left the detailed router at 1,018 markers after 9 iterations, still
# falling by 4% an iteration; the earlier guides took it to 16 markers in 17 iterations and to 1
# in 39, where it stayed (free_marker_nets then takes over).
proc old_guides {nets} {
  set saved {}
  foreach net [dict values $nets] {
    set guides [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]
    }]
    if {[llength $guides]} {
      dict set saved [$net getName] $guides
    }
  }
  return $saved
}
proc add_guide {net layer x0 y0 x1 y1 {term 0}} {
  set guide [odb::dbGuide_create $net $layer $layer [odb::Rect "guide_[incr ::eco_guide_count]" $x0 $y0 $x1 $y1] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}
# The gcell pitch and the die's edges, in database units
proc gcell_frame {} {
  set block [ord::get_db_block]
  set grid [[$block getGCellGrid] getGridX]
  set die [$block getDieArea]
  return [list [expr {[lindex $grid 1] - [lindex $grid 0]}] [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
proc pin_boxes {net} {
  concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]
}
# The gcells that hold the pins, and one gcell more on each side
proc pins_box {boxes} {
  lassign [gcell_frame] pitch die_x0 die_y0 die_x1 die_y1
  set x0 [set y0 1e12]
  set x1 [set y1 -1e12]
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list [expr {max($die_x0, ($x0 / $pitch - 1) * $pitch)}] [expr {max($die_y0, ($y0 / $pitch - 1) * $pitch)}] \
    [expr {min($die_x1, ($x1 / $pitch + 2) * $pitch)}] [expr {min($die_y1, ($y1 / $pitch + 2) * $pitch)}]]
}
# li1 at each pin's gcell, and met1 and met2 over the three by three gcells round it
proc pin_guides {net boxes} {
  lassign [gcell_frame] pitch die_x0 die_y0 die_x1 die_y1
  set tech [ord::get_db_tech]
  set li1 [$tech findLayer li1]
  set cells {}
  foreach box $boxes {
    set gx [expr {(([$box xMin] + [$box xMax]) / 2) / $pitch * $pitch}]
    set gy [expr {(([$box yMin] + [$box yMax]) / 2) / $pitch * $pitch}]
    if {[dict exists $cells $gx,$gy]} {
      continue
    }
    dict set cells $gx,$gy 1
    add_guide $net $li1 $gx $gy [expr {$gx + $pitch}] [expr {$gy + $pitch}] 1
    set around [list [expr {max($die_x0, $gx - $pitch)}] [expr {max($die_y0, $gy - $pitch)}] \
      [expr {min($die_x1, $gx + 2 * $pitch)}] [expr {min($die_y1, $gy + 2 * $pitch)}]]
    foreach layer {met1 met2} {
      add_guide $net [$tech findLayer $layer] {*}$around
    }
  }
}
# A box on met2 to met4
proc box_guides {net box} {
  set tech [ord::get_db_tech]
  foreach layer {met2 met3 met4} {
    add_guide $net [$tech findLayer $layer] {*}$box
  }
}
# Restored guides are widened by guide_widening gcells on each side on met2 to met4
set guide_widening 0
# Whether a box overlaps a macro. A new net whose pins' box holds one of the SRAMs keeps the
# global route's guides: in run 24 a slew repeater's net (pins 172.5 x 448.5 um apart across
# lane 0's state memory) took its pins' box, and the router ran met2 and met3 through the
# macro's obstructions, 16 shorts that 20 iterations left.
proc box_holds_macro {x0 y0 x1 y1} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
      return 1
    }
  }
  return 0
}

proc direct_guides {nets saved} {
  global guide_widening
  lassign [gcell_frame] pitch die_x0 die_y0 die_x1 die_y1
  set widen [expr {$guide_widening * $pitch}]
  set restored 0
  set boxed 0
  foreach net [dict values $nets] {
    set boxes [pin_boxes $net]
    set guides [$net getGuides]
    if {[llength $boxes] < 2 || ![llength $guides]} {
      continue
    }
    lassign [pins_box $boxes] x0 y0 x1 y1
    set outside 0
    foreach guide $guides {
      set box [$guide getBox]
      set outside [expr {max($outside, $x0 - [$box xMin], [$box xMax] - $x1, $y0 - [$box yMin], [$box yMax] - $y1)}]
    }
    if {$outside <= 0} {
      continue
    }
    set name [$net getName]
    if {![dict exists $saved $name] && [box_holds_macro $x0 $y0 $x1 $y1]} {
      record [format "Guides: %s, %d pins, global route left their box by %.1f um; keeps them, since its pins' box holds a macro" \
        $name [llength $boxes] [ord::dbu_to_microns $outside]]
      continue
    }
    $net clearGuides
    if {[dict exists $saved $name]} {
      incr restored
      set kind "its guides from before the round"
      foreach guide [dict get $saved $name] {
        lassign $guide layer gx0 gy0 gx1 gy1 term
        if {[$layer getName] in {met2 met3 met4}} {
          set gx0 [expr {max($die_x0, $gx0 - $widen)}]
          set gy0 [expr {max($die_y0, $gy0 - $widen)}]
          set gx1 [expr {min($die_x1, $gx1 + $widen)}]
          set gy1 [expr {min($die_y1, $gy1 + $widen)}]
        }
        add_guide $net $layer $gx0 $gy0 $gx1 $gy1 $term
      }
    } else {
      incr boxed
      set kind [format "its pins' box, %.1f x %.1f um" [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
      box_guides $net [list $x0 $y0 $x1 $y1]
    }
    pin_guides $net $boxes
    record [format "Guides: %s, %d pins, global route left their box by %.1f um; takes %s" $name [llength $boxes] \
      [ord::dbu_to_microns $outside] $kind]
  }
  return "$restored nets take their guides from before the round, $boxed their pins' box"
}

# Nets at the markers that a round's route leaves lose their wires and take their pins' box
# on met2 to met4 (with the pin guides) for the next attempt. Returns their number.
proc free_marker_nets {drc_report} {
  set block [ord::get_db_block]
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set boxes [pin_boxes $net]
    if {[llength $boxes] < 2 || [box_holds_macro {*}[pins_box $boxes]]} {
      continue
    }
    $net clearGuides
    box_guides $net [pins_box $boxes]
    pin_guides $net $boxes
  }
  record "Nets at the markers, rerouted in their pins' box: [join [dict keys $nets] {, }]"
  return [dict size $nets]
}

# One local antenna pass on the routed database: new cells beside the pins, legalized with
# every other cell locked, and only the nets of new cells lose their wires
proc antenna_pass {violations} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  lassign [repair_antennas_beside $violations] diodes buffers
  record "Antenna pass: $diodes diodes and $buffers buffers"
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize_bounded
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  set touched [signal_nets $added]
  set saved [old_guides $touched]
  unroute $touched
  record "Antenna pass: [dict size $touched] nets rerouted"
  global_route -end_incremental -allow_congestion -congestion_iterations 0
  record "Antenna pass, detours: [direct_guides $touched $saved]"
}

# After a sizing pass: every cell with a new master keeps it if it fits in its row, with no
# other cell moved, at its place or shifted by at most max_sites sites; else it takes its old
# master back (or, with restore 0, keeps the new one where it stands). Returns both lists.
proc fit_in_place {before max_sites {restore 1}} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  if {![llength $changed]} {
    return [list {} {}]
  }
  # Rows by their lower edge: origin, end and site width
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  # Cells in the rows of the resized ones
  set wanted {}
  foreach inst $changed {
    dict set wanted [lindex [$inst getLocation] 1] 1
  }
  set occupied {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    dict for {y unused} $wanted {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend occupied $y [list [$box xMin] [$box xMax] [$inst getName]]
      }
    }
  }
  set fitted {}
  set restored {}
  foreach inst $changed {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set place ""
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span row_start row_end site
        if {$x < $row_start || $x >= $row_end} {
          continue
        }
        set others {}
        foreach cell [dict get $occupied $y] {
          lassign $cell left right other
          if {$other ne $name && $right > $x - $max_sites * $site && $left < $x + $width + $max_sites * $site} {
            lappend others [list $left $right]
          }
        }
        for {set step 0} {$step <= $max_sites && $place eq ""} {incr step} {
          foreach candidate [lsort -unique [list [expr {$x - $step * $site}] [expr {$x + $step * $site}]]] {
            if {$candidate < $row_start || $candidate + $width > $row_end} {
              continue
            }
            set free 1
            foreach other $others {
              lassign $other left right
              if {$right > $candidate && $left < $candidate + $width} {
                set free 0
                break
              }
            }
            if {$free} {
              set place $candidate
              break
            }
          }
        }
      }
    }
    if {$place ne ""} {
      $inst setLocation $place $y
      lappend fitted $inst
    } else {
      if {$restore} {
        $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
      }
      set place $x
      lappend restored $inst
    }
    # The cell's span as it now stands counts against the cells checked after it
    set cells [dict get $occupied $y]
    set index [lsearch -index 2 -exact $cells $name]
    set width [[$inst getMaster] getWidth]
    dict set occupied $y [lreplace $cells $index $index [list $place [expr {$place + $width}] $name]]
  }
  return [list $fitted $restored]
}

# Pins over their slew limit, with the cell that drives each
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins $name]
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict lappend drivers [[sta::sta_to_db_pin $driver] getInst] $name
      }
    }
  }
  return $drivers
}

# How many of the named pins are over their slew limit
proc slew_open {names} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set over {}
  foreach line [split $text \n] {
    if {[string match {*(VIOLATED)*} $line]} {
      dict set over [lindex $line 0] 1
    }
  }
  set count 0
  foreach name $names {
    if {[dict exists $over $name]} {
      incr count
    }
  }
  return $count
}

# Each driver of a pin over its slew limit takes the smallest larger size of its own family
# that brings its pins under the limit and fits beside its place (fit_in_place), else the
# largest that fits, else keeps its size. Returns the number of cells resized.
proc size_for_slew {before max_sites} {
  set db [ord::get_db]
  set resized 0
  dict for {inst names} [slew_drivers] {
    set old [[$inst getMaster] getName]
    if {![regexp {^(.*)_(\d+)$} $old -> family size]} {
      continue
    }
    set candidates {}
    foreach lib [$db getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp {^(.*)_(\d+)$} [$master getName] -> other_family other_size]
            && $other_family eq $family && $other_size > $size} {
          lappend candidates [list $other_size [$master getName]]
        }
      }
    }
    set fitting ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      $inst swapMaster [$db findMaster [lindex $candidate 1]]
      lassign [fit_in_place $before $max_sites] fitted restored
      if {$inst in $restored} {
        break
      }
      set fitting [lindex $candidate 1]
      if {![slew_open $names]} {
        break
      }
    }
    if {$fitting ne "" && [[$inst getMaster] getName] ne $fitting} {
      $inst swapMaster [$db findMaster $fitting]
      fit_in_place $before $max_sites
    }
    if {[[$inst getMaster] getName] ne $old} {
      incr resized
    }
    record "Slew: [$inst getName] $old -> [[$inst getMaster] getName], [slew_open $names] of [llength $names] pins still over"
  }
  return $resized
}

# Antenna violations of the routed layout, from check_antennas: for each net, its violating pins,
# each with its worst ratio and the ratio required. A report that does not parse stops the round.
proc antenna_violations {report_file} {
  set count [check_antennas -report_file $report_file]
  set violations {}
  set channel [open $report_file]
  set net ""
  set pin ""
  set ratio ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {(?:Partial|Cumulative) area ratio:\s+([\d.]+)} $line -> ratio]} {
      continue
    }
    if {[regexp {Required ratio:\s+([\d.]+).*\(VIOLATED\)} $line -> required]} {
      if {$net eq "" || $pin eq "" || $ratio eq ""} {
        error "antenna report $report_file: a violation without its net, pin or ratio: $line"
      }
      set factor [expr {$ratio / $required}]
      if {![dict exists $violations $net $pin] || [lindex [dict get $violations $net $pin] 2] < $factor} {
        dict set violations $net $pin [list $ratio $required $factor]
      }
    }
  }
  close $channel
  if {[dict size $violations] != $count} {
    error "antenna report $report_file: [dict size $violations] nets read, check_antennas counted $count"
  }
  return $violations
}

# Each net over an antenna ratio gets, beside its violating pins, one diode where one diode lifts
# the limit far enough (the kit's side-area limit goes from 400 to about 2,600 with a diode that
# the wire reaches on the layer checked; a diode elsewhere on the net may not count, and run 16's
# final layout has nets at 500 to 800 with diodes), else a buffer in front of those pins, whose input gate (buf_8: 0.74 um2,
# against 0.06 for an SRAM input and 0.16 for a register's D) takes the long wire and the net's
# diodes, while the pins keep a short stub. In run 16, the route stage's repair put up to 25
# diodes on one far-side net and left its ratio over, and the diodes broke the slew limit.
set one_diode_ratio 2400
set antenna_buffer sky130_fd_sc_hd__buf_8
set antenna_clock_buffer sky130_fd_sc_hd__clkbuf_8
set max_net_diodes 8
set eco_diode_count 0
set eco_antenna_buffer_count 0
# A net driven by a clock buffer or clock gate
proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {clkbuf|clkdlybuf|clkinv|lclkp} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A new cell onto the site of the row under a place, in the row's orientation, ahead of
# legalization. A diode set down at a pin's centre stands half a row off the grid, with its
# rails across its neighbours'; in run 25 the router's pin access, which follows each change to
# the database once a session has routed, found no access point on such a diode
# (eco_antenna_diode_418, DRT-0073) and the session aborted.
proc place_on_row {inst x y} {
  set block [ord::get_db_block]
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set distance [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y >= [$box yMax] ? $y - [$box yMax] + 1 : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row under [$inst getName] at $x $y"
  }
  set box [$best getBBox]
  set site_width [[$best getSite] getWidth]
  set column [expr {($x - [$box xMin]) / $site_width}]
  set max_column [expr {([$box xMax] - [$box xMin] - [[$inst getMaster] getWidth]) / $site_width}]
  set column [expr {max(0, min($column, $max_column))}]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$box xMin] + $column * $site_width}] [$box yMin]
}

# A diode at a place, on a net (far-side nets are kept from changes otherwise)
proc add_diode {net x y} {
  global diode_master
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_master] eco_antenna_diode_[incr ::eco_diode_count]]
  place_on_row $diode $x $y
  $diode setPlacementStatus PLACED
  with_far_nets_open {
    [$diode findITerm DIODE] connect $net
  }
}

proc repair_antennas_beside {violations} {
  global diode_master one_diode_ratio antenna_buffer antenna_clock_buffer max_net_diodes
  set block [ord::get_db_block]
  set db [ord::get_db]
  set diodes 0
  set buffers 0
  set index 0
  # Diode names go on from the highest in the database, so that rounds and sessions add to them
  set ::eco_diode_count 0
  foreach inst [$block getInsts] {
    if {[regexp {^eco_antenna_diode_(\d+)$} [$inst getName] -> number] && $number > $::eco_diode_count} {
      set ::eco_diode_count $number
    }
  }
  dict for {net_name pins} $violations {
    incr index
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "antenna repair: no net $net_name"
    }
    set has_diode 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $diode_master} {
        set has_diode 1
      }
    }
    set worst 0.0
    set iterms {}
    set x 0
    set y 0
    dict for {pin value} $pins {
      set worst [expr {max($worst, [lindex $value 0])}]
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "antenna repair: no cell for pin $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      lappend iterms $iterm
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        lassign [$inst getLocation] pin_x pin_y
      }
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    if {$worst < $one_diode_ratio} {
      # A diode beside each gate of the net, up to max_net_diodes, else beside the violating
      # pins only: the reroute may join the long wire to any gate of the net first
      set gates {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_master} {
          lappend gates $iterm
        }
      }
      # On a clock net only beside the violating pins: each diode's load and the net's new
      # route move the clock (run 22's trials: lane 0's configuration clock root, with 8 diodes
      # and rerouted, came 0.08 ns later at ff and hold failed behind it)
      if {[is_clock_net $net] || [llength $gates] > $max_net_diodes} {
        set gates $iterms
      }
      foreach iterm $gates {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] pin_x pin_y
        }
        add_diode $net $pin_x $pin_y
        incr diodes
      }
      record "Antenna: $net_name, ratio [format %.0f $worst], [llength $gates] diodes"
    } else {
      set load_pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      # On a clock net (driven by a clock buffer or gate) the buffer is a clock buffer
      set cell [expr {[is_clock_net $net] ? $antenna_clock_buffer : $antenna_buffer}]
      with_far_nets_open {
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $load_pins 0]] \
          -load_pins $load_pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name eco_antenna_buffer_[incr ::eco_antenna_buffer_count] -net_name eco_antenna_net_$::eco_antenna_buffer_count
      }
      # The new buffer drives the violating pins (its name may carry a suffix: names restart
      # in each session)
      set buffer ""
      foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || [[$buffer getMaster] getName] ne $cell} {
        error "antenna repair: no $cell before $net_name's violating pins"
      }
      place_on_row $buffer {*}[$buffer getLocation]
      # The long wire now ends at the buffer's input, which has no diffusion of its own: a diode
      # beside it (run 22's trials: 4 of 20 buffered nets at 429 to 997 without one)
      add_diode $net $x $y
      incr diodes
      incr buffers
      record "Antenna: $net_name, ratio [format %.0f $worst][expr {$has_diode ? " with diodes" : ""}], a [string map {sky130_fd_sc_hd__ ""} $cell] before [llength $load_pins] pins and a diode"
    }
  }
  return [list $diodes $buffers]
}

# Register clock pins far from their leaf driver move to a sibling leaf driver (same input net,
# so the same path from the root) that stands much nearer. In run 21 the 8 clock pins over the
# sign-off's 150 ps at tt were all on one leaf of lane 0's configuration clock, whose sinks
# included one register 324 um and one 240 um from the driver, each beside another leaf of that
# net. Returns the nets whose pins changed.
set far_sink_distance 200
proc move_far_clock_sinks {} {
  global far_sink_distance
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $far_sink_distance]
  set moves {}
  foreach driver [$block getInsts] {
    if {![string match *clkbuf* [[$driver getMaster] getName]]} {
      continue
    }
    set net [[$driver findITerm X] getNet]
    set input [[$driver findITerm A] getNet]
    if {$net eq "NULL" || $input eq "NULL"} {
      continue
    }
    set siblings {}
    foreach iterm [$input getITerms] {
      set other [$iterm getInst]
      if {$other ne $driver && [string match *clkbuf* [[$other getMaster] getName]]
          && [[$iterm getMTerm] getName] eq "A" && [[$other findITerm X] getNet] ne "NULL"} {
        lappend siblings $other
      }
    }
    if {![llength $siblings]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      # Registers only: a clock gate heads a branch that the tree balanced as a whole (run 22's
      # trials moved the payload queue's read gate, and hold at ff then failed on paths out of
      # its registers)
      if {[[$iterm getMTerm] getName] ne "CLK" || ![[$sink getMaster] isSequential]
          || [string match *lclkp* [[$sink getMaster] getName]]} {
        continue
      }
      lassign [$sink getLocation] sx sy
      set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
      if {$distance <= $limit} {
        continue
      }
      set best ""
      set best_distance $distance
      foreach other $siblings {
        lassign [$other getLocation] ox oy
        set other_distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best ne "" && 2 * $best_distance < $distance} {
        lappend moves [list $iterm $net [[$best findITerm X] getNet] $distance $best_distance]
      }
    }
  }
  set touched {}
  foreach move $moves {
    lassign $move iterm from to distance best_distance
    $iterm disconnect
    $iterm connect $to
    dict set touched [$from getName] $from
    dict set touched [$to getName] $to
    record "Clock sink [[$iterm getInst] getName] from [$from getName] ([format %.0f [ord::dbu_to_microns $distance]] um) to [$to getName] ([format %.0f [ord::dbu_to_microns $best_distance]] um)"
  }
  return $touched
}

# Nets whose pins stay over their slew limit after sizing get a repeater halfway between their
# driver and their loads (run 21: a buf_6 driving a far-side register and 25 diodes about 700 um
# away, 1.03 ns at ss, with no room for a larger size)
set repeater_cell sky130_fd_sc_hd__buf_8
proc repeat_slow_nets {} {
  global repeater_cell
  set count 0
  dict for {driver names} [slew_drivers] {
    set output ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    set x 0
    set y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] lx ly
        incr x $lx
        incr y $ly
        incr loads
      }
    }
    lassign [$driver getLocation] dx dy
    set mx [expr {($dx + $x / $loads) / 2}]
    set my [expr {($dy + $y / $loads) / 2}]
    incr count
    with_far_nets_open {
      insert_buffer -buffer_cell $repeater_cell \
        -net [get_nets -of_objects [get_pins [$driver getName]/[[$output getMTerm] getName]]] \
        -location [list [ord::dbu_to_microns $mx] [ord::dbu_to_microns $my]] \
        -buffer_name eco_slew_repeater_$count -net_name eco_slew_net_$count
    }
    record "Slew: [$net getName] ([llength $names] pins over) gets a repeater at ([format %.0f [ord::dbu_to_microns $mx]], [format %.0f [ord::dbu_to_microns $my]]) um"
  }
  return $count
}

# Useful skew behind clock gates: where a failing setup endpoint is a register behind a clock
# gate, and every register behind that gate launches paths with at least skew_launch_margin of
# setup slack, a clock buffer after the gate delays the whole branch. In run 21 the worst
# endpoints were lane 1's CRC term registers, behind the lane's CRC step gate, whose clock came
# about 0.58 ns (ss, with derates) before the launch clock from the register tree; the step
# registers' worst launch slack was 1.12 ns (lane 1) and 1.73 ns (lane 0), and their worst hold
# slack at ff 0.55 and 0.35 ns. The hold round repairs any hold miss it brings.
set skew_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set skew_launch_margin 0.5
# A delayed branch stays within the skew limit of its clock (0.6 ns, the clock report's, which
# counts every sink, SRAM clock pins too, without derates). Here arrivals are late at ss with the
# SDC's derate (1.05). The branch's latest register clock arrival may reach the clock's earliest
# sink arrival plus skew_budget; else the next, faster cell of skew_cells is tried, and the buffer
# comes out if none fits. Run 25's layout: the earliest sink was lane 0's state memory clock pin
# (5.015 ns here, 4.763 ns in the clock report), the latest register 5.623 ns here, and the
# bound then allowed up to that latest arrival. A clkbuf_2 after lane 0's CRC step gate added
# 0.218 ns here, while on the sign-off's parasitics the branch's capture clock at carry[91]
# came 0.343 ns later (early derate) than on the final layout: its new output wire and slower
# slew are not seen before the reroute. The skew at ss became 0.666 ns. With a bound of the
# earliest sink plus 0.45 ns (trial U of run 26, on the same final layout) a clkbuf_4 went in at
# 5.437 ns estimated, and the clock report read carry[91] at 5.368 ns without derates (5.636 ns
# derated): 0.20 ns later than estimated, for a skew of 0.605 ns. The budget is the limit derated
# (0.63 ns), less that 0.20 ns error and a margin of 0.03 ns: 0.40 ns. On run 26's ECO layout
# the sinks of clk_core outside the delayed branch spanned 0.576 ns at ss without derates, so a
# branch held to the budget ends near the clock's latest sink even with that error.
set skew_budget 0.40
proc clock_arrivals {clock} {
  set low 1e9
  set high -1e9
  set low_pin ""
  set high_pin ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
      if {$arrival < $low} {
        set low $arrival
        set low_pin [get_full_name $pin]
      }
      if {$arrival > $high} {
        set high $arrival
        set high_pin [get_full_name $pin]
      }
    }
  }
  record [format "Skew: %s sinks' late arrivals at ss from %.3f ns (%s) to %.3f ns (%s)" \
    $clock $low $low_pin $high $high_pin]
  return [list $low $high]
}
proc branch_arrival {registers} {
  set high -1e9
  foreach register $registers {
    set arrival [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
      set high [expr {max($high, $arrival)}]
    }
  }
  return $high
}
# Takes out a buffer that insert_buffer put in on the given net, with the net that it added
# (named after net_name, to which insert_buffer may append a number): that net's other pins go
# back to the buffer's other net
proc take_out_buffer {net name net_name} {
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[string match $name* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "no buffer $name on [$net getName]"
  }
  set keep [[$buffer findITerm A] getNet]
  set drop [[$buffer findITerm X] getNet]
  if {[string match $net_name* [$keep getName]]} {
    lassign [list $drop $keep] keep drop
  }
  foreach iterm [$drop getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $keep
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $drop
}
proc clock_gate_of {inst} {
  # Walks back from a register through clock buffers to the clock gate that drives them, if any
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$iterm ne "NULL" && $depth < 12} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match *lclkp* $master]} {
      return $driver
    }
    if {![regexp {clkbuf|clkdlybuf} $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {clkbuf|clkdlybuf} [$master getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$master isSequential]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}
proc delay_gated_branches {} {
  global skew_cells skew_launch_margin skew_budget corner
  set block [ord::get_db_block]
  set gates {}
  foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$pin eq "NULL" || [catch {$pin getInst} inst]} {
      continue
    }
    set gate [clock_gate_of $inst]
    if {$gate ne ""} {
      dict set gates [$gate getName] $gate
    }
  }
  set delayed 0
  set bounds {}
  dict for {name gate} $gates {
    set registers [gated_registers $gate]
    if {![llength $registers]} {
      continue
    }
    set clocks [lmap clock [get_property [get_pins [[lindex $registers 0] getName]/CLK] clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
      record "Skew: $name, clocks '$clocks', not delayed"
      continue
    }
    if {![dict exists $bounds $clocks]} {
      lassign [clock_arrivals $clocks] low high
      dict set bounds $clocks [expr {$low + $skew_budget}]
    }
    set bound [dict get $bounds $clocks]
    set launch 1e9
    foreach register $registers {
      foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal]} {
          set slack [get_property [get_pins [$register getName]/[[$iterm getMTerm] getName]] slack_max]
          set launch [expr {min($launch, $slack)}]
        }
      }
    }
    if {$launch < $skew_launch_margin} {
      record "Skew: $name, [llength $registers] registers, launch slack [format %.3f $launch] ns, not delayed"
      continue
    }
    incr delayed
    set before [branch_arrival $registers]
    lassign [$gate getLocation] x y
    set kept ""
    foreach cell $skew_cells {
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $name/GCLK]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_skew_buffer_$delayed -net_name eco_skew_net_$delayed
      set after [branch_arrival $registers]
      set text [format "Skew: %s, %d registers, launch slack %.3f ns, latest clock arrival %.3f -> %.3f ns with a %s (bound %.3f)" \
        $name [llength $registers] $launch $before $after [string map {sky130_fd_sc_hd__ ""} $cell] $bound]
      if {$after <= $bound} {
        set kept $cell
        break
      }
      take_out_buffer [[$gate findITerm GCLK] getNet] eco_skew_buffer_$delayed eco_skew_net_$delayed
      record "$text: over the bound"
    }
    if {$kept eq ""} {
      incr delayed -1
      record "Skew: $name not delayed"
      continue
    }
    record "$text: delayed"
  }
  return $delayed
}

# Useful skew at a leaf: the clock buffer that drives a failing endpoint's clock pin, with no
# gate behind it, takes a smaller size of its family where that raises the worse of its
# registers' setup slack at D and their launch slack, with its clock pins' slew at ss within
# leaf_slew_limit (0.18 ns at ss, for the sign-off's 150 ps at tt). In run 21 the header loop's
# leaf 2 had -0.061 ns at D and 0.112 ns of launch slack, and leaf 3, which launches into it,
# -0.061 and +0.103.
set leaf_slew_limit 0.18
proc leaf_score {leaf} {
  set score 1e9
  set slew 0.0
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    set register [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$register getMaster] isSequential]} {
      continue
    }
    set name [$register getName]
    set slew [expr {max($slew, [get_property [get_pins $name/[[$iterm getMTerm] getName]] slew_max])}]
    if {[$register findITerm D] ne "NULL"} {
      set score [expr {min($score, [get_property [get_pins $name/D] slack_max])}]
    }
    foreach output [$register getITerms] {
      if {[$output isOutputSignal]} {
        set score [expr {min($score, [get_property [get_pins $name/[[$output getMTerm] getName]] slack_max])}]
      }
    }
  }
  return [list $score $slew]
}
proc tune_leaf_skew {} {
  global leaf_slew_limit corner
  set db [ord::get_db]
  set leaves {}
  foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$pin eq "NULL" || [catch {$pin getInst} inst] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match *clkbuf_* [[[$iterm getInst] getMaster] getName]]
          && [clock_gate_of $inst] eq ""} {
        dict set leaves [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set resized 0
  dict for {name leaf} $leaves {
    set old [[$leaf getMaster] getName]
    if {![regexp {^(.*clkbuf)_(\d+)$} $old -> family size]} {
      continue
    }
    lassign [leaf_score $leaf] best slew
    set start $best
    set best_master $old
    foreach smaller {8 4 2 1} {
      if {$smaller >= $size} {
        continue
      }
      set master [$db findMaster ${family}_$smaller]
      if {$master eq "NULL"} {
        continue
      }
      $leaf swapMaster $master
      lassign [leaf_score $leaf] score slew
      if {$slew > $leaf_slew_limit} {
        break
      }
      if {$score > $best} {
        set best $score
        set best_master ${family}_$smaller
      }
    }
    $leaf swapMaster [$db findMaster $best_master]
    if {$best_master ne $old} {
      incr resized
    }
    record "Leaf skew: $name $old -> $best_master, worst of its registers' D and launch slack [format %.3f $start] -> [format %.3f $best] ns"
  }
  return $resized
}

# Hold endpoints that repair_timing leaves failing (RSZ-0064; run 22's trials: 7 scan-data and
# data pins at up to -0.079 ns at ff) each get a delay cell before the pin
set hold_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
proc delay_hold_endpoints {} {
  global hold_delay_cell corner
  set count 0
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [catch {$db_pin getInst} inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    incr count
    with_far_nets_open {
      insert_buffer -buffer_cell $hold_delay_cell -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_delay_$count -net_name eco_hold_delay_net_$count
    }
    record "Hold: [get_full_name $pin] at [format %.3f [get_property $path slack]] ns gets a [string map {sky130_fd_sc_hd__ ""} $hold_delay_cell]"
  }
  return $count
}

proc violations {} {
  global path_delay corner
  llength [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1 -slack_max 0]
}

if {$resume eq ""} {
  record "ECO round for $step at [dict get $corner_names $corner], before: [design_counts]"
  record "[expr {$step eq "hold" ? "Hold" : "Setup"}]\n[slack_table $path_delay $corner]"
  record "Electrical violations: [electrical_counts]"
  set antenna_before [antenna_violations $target_dir/antenna_before.rpt]
  record "Antenna violations: [dict size $antenna_before] nets"
}

# The setup round only sizes cells, each in place. In run 09, sizing together with buffering
# changed 917 cells, and the reroute of their 2,343 nets had not finished its second pass after
# 23 minutes. In run 12, 173 cells sized and buffered for setup and slew did not legalize within
# 40 um, and the reroute stopped on a pin that had lost its access (DRT-1231), which eco_route
# now works round. In run 18, sizing with pin swaps took run 16's layout from -0.112 to
# -0.052 ns, 4 of 11 resized cells moved up to 30 um in legalization, and the reroute, tried
# again in the same session after a stop on a pin without access, stayed at 450 markers (see
# eco_route). Here pin swaps are off, since the unrouting below looks only at masters and places
# and a swapped pin would keep its old wires, and a resized cell keeps its size only where it
# fits beside its own place (fit_in_place); the others take their old size back and are kept
# from the next pass.
set size_for_setup 1
set fit_sites 8
set slew_fit_sites 20
set antenna_passes 2
set size_passes 3
set room_window 10
# Sizing aims above zero: in run 21 sign-off read setup 15 ps worse than the ECO's estimate
# before its reroute (-0.062 against -0.047 ns)
set setup_margin 0.03
#
# The hold round's margin is smaller than the flow's, since the parasitics are extracted. At the
# flow's 0.12 ns, run 13's hold round put in 2,161 buffers for 2 endpoints at -0.039 ns, and
# their legalization and reroute did not finish; at 0.05 ns it took 69 to the same slack.
if {$resume ne ""} {
  record "Session $attempt of the round goes on from: $resume"
  route_round $resume
} elseif {$step eq "setup" && !$size_for_setup} {
  record "Setup repair is not run on the routed layout."
} elseif {$step eq "slew" && ![sta::max_slew_violation_count] && ![sta::max_capacitance_violation_count]
          && ![dict size $antenna_before]} {
  record "Nothing to repair in this round."
} elseif {![violations] && ($step eq "hold" || ![sta::max_slew_violation_count]) && ![dict size $antenna_before]} {
  record "Nothing to repair in this round."
} else {
  # Room for new cells
  remove_fillers
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  set moved_clock_nets {}
  set crowded {}
  if {$step eq "setup"} {
    set moved_clock_nets [move_far_clock_sinks]
    record "Clock sinks moved to a nearer leaf: [expr {[dict size $moved_clock_nets] ? "see above" : "none"}]"
    record "Gated branches delayed: [delay_gated_branches]"
  }
  # Antennas first, so that the timing repair sees the buffers they bring
  lassign [repair_antennas_beside $antenna_before] diodes buffers
  record "Antenna repair: $diodes diodes and $buffers buffers for [dict size $antenna_before] nets"
  if {$step eq "setup"} {
    set kept_size {}
    for {set pass 1} {$pass <= $size_passes} {incr pass} {
      repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -setup_margin $setup_margin \
        -repair_tns 100 -max_passes 5
      lassign [fit_in_place $before $fit_sites] fitted restored
      record "Sizing pass $pass: [llength $fitted] resized cells in all fit in place, [llength $restored] take their old size back"
      if {![llength $restored]} {
        break
      }
      foreach inst $restored {
        $inst setDoNotTouch 1
        lappend kept_size $inst
      }
    }
    foreach inst $kept_size {
      $inst setDoNotTouch 0
    }
    record "Leaf drivers resized for skew: [tune_leaf_skew]"
    record "After sizing for setup\n[slack_table $path_delay $corner]\nElectrical violations: [electrical_counts]"
    # Then the drivers of pins over their slew limit, which may move further (run 16's final
    # layout: 77 pins on 21 drivers, 17 of them far-side registers on SRAM address pins and 3
    # buffers on nets with many antenna diodes; at 20 sites 20 drivers fitted a larger size)
    set resized [size_for_slew $before $slew_fit_sites]
    record "Sizing for slew: $resized cells resized"
    set repeaters [repeat_slow_nets]
    record "Repeaters for slew: $repeaters"
    # Last, a sizing pass whose cells keep their new size where they do not fit; their
    # neighbours within room_window may then move in legalization. In run 21's layout and in
    # trials on run 16's, the passes above left 2 to 7 endpoints at -0.02 to -0.05 ns, with 2 to
    # 9 cells a pass taking their old size back for want of room.
    if {[violations]} {
      repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -setup_margin $setup_margin \
        -repair_tns 100 -max_passes 5
      lassign [fit_in_place $before $fit_sites 0] fitted crowded
      record "Sizing with room made: [llength $crowded] resized cells do not fit in place\n[slack_table $path_delay $corner]"
    }
  } elseif {$step eq "slew"} {
    # Drivers of pins over their slew limit at ss: a larger size where one fits within
    # slew_fit_sites, else a repeater halfway to the loads, as in the setup round. Setup
    # itself is not repaired here.
    set resized [size_for_slew $before $slew_fit_sites]
    record "Sizing for slew: $resized cells resized"
    set repeaters [repeat_slow_nets]
    record "Repeaters for slew: $repeaters"
  } else {
    repair_timing -hold -hold_margin 0.05
    record "Delay cells before hold endpoints that repair_timing left: [delay_hold_endpoints]"
  }
  record "After repair\n[slack_table $path_delay $corner]\nElectrical violations: [electrical_counts]"
  if {[violations]} {
    sta::redirect_string_begin
    report_checks -path_delay $path_delay -group_path_count 1 -slack_max 0 -fields {fanout cap slew} -digits 3
    record "Worst path left before the reroute:\n[sta::redirect_string_end]"
  }

  # npc spacing
  # The kit's DRC deck flags npc.2 where an and2_0 abuts an o21ai_0 or a decap_12 on its left
  # (three such pairs in a trial GDS of this block, four in run 12). The flow no longer uses
  # and2_0 (settings.tcl), so this finds none unless a cell of that kind comes back; any it finds
  # may move, with a site of padding on their left.
  set npc_neighbours {sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__decap_12}
  set right_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $npc_neighbours} {
      set box [$inst getBBox]
      dict set right_edges [list [$box xMax] [$box yMin]] 1
    }
  }
  set npc_moves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0"} {
      set box [$inst getBBox]
      if {[dict exists $right_edges [list [$box xMin] [$box yMin]]]} {
        dict set npc_moves [$inst getName] 1
      }
    }
  }
  record "npc spacing: [dict size $npc_moves] and2_0 cells move away from an o21ai_0 or decap_12"
  set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

  # Only new and resized cells, and the neighbours of resized cells that did not fit in place,
  # may move in legalization
  set room {}
  set window [ord::microns_to_dbu $room_window]
  if {$step eq "setup" && [llength $crowded]} {
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach cell $crowded {
        set other [$cell getBBox]
        if {[$box xMax] > [$other xMin] - $window && [$box xMin] < [$other xMax] + $window
            && [$box yMax] > [$other yMin] - $row_height && [$box yMin] < [$other yMax] + $row_height} {
          dict set room [$inst getName] 1
          break
        }
      }
    }
    record "Cells free to move beside the crowded ones: [dict size $room]"
  }
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $npc_moves $name] || ([dict exists $room $name] && [$inst getPlacementStatus] eq "PLACED")} {
      continue
    }
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  # Resized and new cells stay near where repair put them, so that the routing round stays local:
  # within 10 um across and two rows if they can, else within 40 um and eight rows, else anywhere,
  # and the report says which. On run 09's layout the first bound left 295 of 917 cells unplaced,
  # and unbounded legalization moved one by 156 um.
  legalize_bounded
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  # check_placement counts the padding against every and2_0 that stayed put
  set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 0

  # Every net whose pins changed or moved loses its wires, so the router redoes it whole
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  set touched [dict merge [signal_nets $changed] $moved_clock_nets]
  set saved [old_guides $touched]
  unroute $touched
  record "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"

  # No rip-up for overflow in the incremental global route: in run 22's first ECO the router
  # took the rerouted nets round the crowded band (lane 1's beat_data[14]: guides over 300 um
  # of height for pins within 60 um, 93 -> 262 fF), which cost 0.82 ns of setup and put 198
  # pins over the slew limit. Left on their direct routes, the nets take the tracks they had,
  # and the detailed router resolves the overflow locally.
  # No congestion report file either: OpenROAD keeps only a pointer to the name that
  # -congestion_report_file gives, which no longer holds it when the report is written. The
  # reports of every round went to files named by stray bytes in the working folder, and in run
  # 30's hold round the antenna pass stopped with ODB-0269 on such a name.
  global_route -end_incremental -allow_congestion -congestion_iterations 0
  record "ECO, detours: [direct_guides $touched $saved]"
  route_round route
}

if {$step eq "slew"} {
  record "Scan chains: [check_chains $build_dir/scan/chains.json] flops traced from scan_in to scan_out"
}
close $report

write_db $target_dir/$design.odb
write_def $target_dir/$design.def
write_netlist $target_dir/$design.v
