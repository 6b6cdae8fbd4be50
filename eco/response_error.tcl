# ECO of eco/response_error.patch on the signed-off layout: u_apb_regs.response_error_reg becomes
# the same scan flop without reset, and only the nets of its pins are rerouted
source [file join [file dirname [info script]] .. flow backend.tcl]

set start_db [expr {[info exists ::env(FIX_START)] ? $::env(FIX_START) : "$build_dir/eco/$design.odb"}]
set fix_dir [expr {[info exists ::env(FIX_DIR)] ? $::env(FIX_DIR) : "$build_dir/fix"}]
file mkdir $fix_dir
proc record {text} {
  puts $::report $text
  puts $text
}

# After a stop on a pin without access, the route goes on in a new session (see below)
set resume [expr {[info exists ::env(FIX_RESUME)] ? $::env(FIX_RESUME) : ""}]
set attempt [expr {[info exists ::env(FIX_ATTEMPT)] ? $::env(FIX_ATTEMPT) : 1}]
if {$resume ne ""} {
  set report [open $fix_dir/fix.rpt a]
  open_stage $resume [list slow]
  set block [ord::get_db_block]
  record "Session $attempt goes on from $resume"
} else {
  set report [open $fix_dir/fix.rpt w]
  open_stage $start_db [list slow]
  set block [ord::get_db_block]
  record "Start: $start_db, [design_counts]"

  # Room for the cell
  # The fillers go and come back after the route, as in the timing ECO, so the narrower cell
  # leaves no gap
  remove_fillers
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }

  global_route -start_incremental

  # The flop without reset
  set name u_apb_regs.response_error_reg
  set old [$block findInst $name]
  if {$old eq "NULL"} {
    error "no cell $name in $start_db"
  }
  set old_master [[$old getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__sdfrtp_(\d+)$} $old_master -> drive]} {
    error "$name is a $old_master, not a scan flop with reset"
  }
  set new_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_$drive]
  set location [$old getLocation]
  set orient [$old getOrient]
  set pins {}
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  set touched [lsort -unique [lmap net [dict values $pins] {$net getName}]]

  odb::dbInst_destroy $old
  set new [odb::dbInst_create $block $new_master $name]
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus PLACED
  dict for {pin net} $pins {
    if {$pin eq "RESET_B"} {
      continue
    }
    [$new findITerm $pin] connect $net
  }
  global_connect
  record "$name: $old_master -> [$new_master getName] at $location, RESET_B left off [[dict get $pins RESET_B] getName]"

  # Every net of the old cell loses its wires, the reset net's stub at RESET_B included
  foreach net_name $touched {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  record "Nets rerouted: [join $touched {, }]"
  # No congestion report file, for the reason given in flow/eco.tcl
  global_route -end_incremental -allow_congestion -congestion_iterations 0
}

# On the final layout of runs 22 to 29 the route stopped on a register that the ECO did not
# touch (g_lane[1].u_check_lane.write_valid_reg/RESET_B, DRT-1231), as the timing ECO's route
# did in run 25. As there, that cell's nets then lose their wires too, and the route goes on in
# a new session, up to five times.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $fix_dir/drc.rpt -droute_end_iter 20 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {Pin (\S+)/\S+ does not have access point} $log -> cell_name] || $attempt >= 5} {
    error $message
  }
  foreach iterm [[$block findInst $cell_name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  record "Route stopped on a pin of $cell_name without access (DRT-1231); its nets are rerouted too, in session [expr {$attempt + 1}]"
  close $report
  write_db $fix_dir/${design}_resume.odb
  exec env FIX_RESUME=$fix_dir/${design}_resume.odb FIX_ATTEMPT=[expr {$attempt + 1}] \
    [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}] -no_init -exit [info script] \
    >@ stdout 2>@ stderr
  exit
}
set markers [expr {[file exists $fix_dir/drc.rpt] ? [regexp -all -line {^violation type} [read [open $fix_dir/drc.rpt]]] : 0}]
record "Router DRC markers: $markers"
set antennas [check_antennas -report_file $fix_dir/antenna.rpt]
record "Antenna violations: $antennas nets"

filler_placement $filler_masters
check_placement -verbose
global_connect
density_fill -rules $platform_dir/fill.json
record "Scan chains: [check_chains $build_dir/scan/chains.json] flops traced from scan_in to scan_out"
record "End: [design_counts]"
close $report

write_db $fix_dir/$design.odb
write_def $fix_dir/$design.def
write_netlist $fix_dir/$design.v

if {$markers || $antennas} {
  error "the ECO's route left $markers markers and $antennas antenna nets"
}
