# ECO on the finished layout in two rounds chosen by ECO_STEP: setup at the slow corner on the
# final database, then hold at the fast corner on the result, each from extracted parasitics
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] far_nets.tcl]

set step $::env(ECO_STEP)
set eco_dir $build_dir/eco
set source_dir [expr {$step eq "setup" ? "$build_dir/final" : "$eco_dir/setup"}]
set target_dir [expr {$step eq "setup" ? "$eco_dir/setup" : $eco_dir}]
set corner [expr {$step eq "setup" ? "slow" : "fast"}]
set path_delay [expr {$step eq "setup" ? "max" : "min"}]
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
proc eco_route {drc_report resume} {
  global attempt
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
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
  global target_dir diode_master filler_masters platform_dir
  set drc_report $target_dir/drc.rpt
  if {$resume eq "route"} {
    eco_route $drc_report route
    # Antennas are checked and reported, not repaired: a round of diodes costs a pass of the
    # router over the whole layout, and in run 19 the setup round's, from 2,364 markers, was
    # still at 76 after 40 minutes and three more iterations.
    set antennas [check_antennas -report_file $target_dir/antenna.rpt]
    if {$antennas > 0 && $::antenna_round} {
      record "ECO antennas before repair: $antennas nets"
      with_far_nets_open {
        repair_antennas $diode_master -iterations 1 -ratio_margin 10
      }
      eco_route $drc_report antennas
    }
  } else {
    eco_route $drc_report antennas
  }
  set antennas [check_antennas -report_file $target_dir/antenna.rpt]
  set markers [expr {[file exists $drc_report] ? [regexp -all -line {^violation type} [read [open $drc_report]]] : 0}]
  record "ECO routing: $markers router DRC markers, $antennas antenna violations"

  filler_placement $filler_masters
  check_placement -verbose
  global_connect
  density_fill -rules $platform_dir/fill.json
}

# After a sizing pass: every cell with a new master keeps it if it fits in its row, with no
# other cell moved, at its place or shifted by at most max_sites sites; else it takes its old
# master back. Returns both lists of cells.
proc fit_in_place {before max_sites} {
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
      $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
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

proc violations {} {
  global path_delay corner
  llength [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1 -slack_max 0]
}

if {$resume eq ""} {
  record "ECO round for $step at [dict get $corner_names $corner], before: [design_counts]"
  record "[expr {$step eq "setup" ? "Setup" : "Hold"}]\n[slack_table $path_delay $corner]"
  record "Electrical violations: [electrical_counts]"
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
set antenna_round 0
set size_passes 3
#
# The hold round's margin is smaller than the flow's, since the parasitics are extracted. At the
# flow's 0.12 ns, run 13's hold round put in 2,161 buffers for 2 endpoints at -0.039 ns, and
# their legalization and reroute did not finish; at 0.05 ns it took 69 to the same slack.
if {$resume ne ""} {
  record "Session $attempt of the round goes on from: $resume"
  route_round $resume
} elseif {$step eq "setup" && !$size_for_setup} {
  record "Setup repair is not run on the routed layout."
} elseif {![violations] && ($step ne "setup" || ![sta::max_slew_violation_count])} {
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
  if {$step eq "setup"} {
    set kept_size {}
    for {set pass 1} {$pass <= $size_passes} {incr pass} {
      repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap \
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
    record "After sizing for setup\n[slack_table $path_delay $corner]\nElectrical violations: [electrical_counts]"
    # Then the drivers of pins over their slew limit, which may move further (run 16's final
    # layout: 77 pins on 21 drivers, 17 of them far-side registers on SRAM address pins and 3
    # buffers on nets with many antenna diodes; at 20 sites 20 drivers fitted a larger size)
    set resized [size_for_slew $before $slew_fit_sites]
    record "Sizing for slew: $resized cells resized"
  } else {
    repair_timing -hold -hold_margin 0.05
  }
  record "After repair\n[slack_table $path_delay $corner]\nElectrical violations: [electrical_counts]"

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

  # Only new and resized cells may move in legalization
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $npc_moves $name]} {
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
  set legalized 0
  foreach bound {{10 6} {40 22}} {
    if {![catch {detailed_placement -max_displacement $bound} message]} {
      record "Legalization within $bound um"
      set legalized 1
      break
    }
    record "Legalization within $bound um failed ($message)"
  }
  if {!$legalized} {
    detailed_placement
    record "Legalization without a bound"
  }
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  # check_placement counts the padding against every and2_0 that stayed put
  set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 0

  # Every net whose pins changed or moved loses its wires, so the router redoes it whole
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  record "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"

  global_route -end_incremental -allow_congestion -congestion_report_file $target_dir/congestion.rpt
  route_round route
}

if {$step eq "hold"} {
  record "Scan chains: [check_chains $build_dir/scan/chains.json] flops traced from scan_in to scan_out"
}
close $report

write_db $target_dir/$design.odb
write_def $target_dir/$design.def
write_netlist $target_dir/$design.v
