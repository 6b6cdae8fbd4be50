# Where the cells of a layout database came from, by the names each flow stage gives them

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc fail {message} {
  puts "CELL ORIGINS FAIL: $message"
  exit 1
}

set database [setting CELL_DB ""]
set report_file [setting CELL_REPORT ""]
if {$database eq "" || $report_file eq ""} {
  fail "CELL_DB and CELL_REPORT must both be set"
}
set build_dir [file dirname [file dirname $database]]

# Backslashes are dropped on both sides, because the database escapes the brackets that the
# netlist keeps inside escaped identifiers.
proc netlist_names {path} {
  if {![file readable $path]} {
    fail "no netlist at $path"
  }
  set names {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(sky130_\S+)\s+(\S+)\s*\(} $line -> master name]} {
      dict set names [string map {\\ {}} $name] 1
    }
  }
  close $channel
  return $names
}

if {![file readable $database]} {
  fail "no database at $database"
}

# Synthesized netlist
set synth_netlist [setting CELL_SYNTH_NETLIST $build_dir/synth/gateway_engine.v]
set synthesized [netlist_names $synth_netlist]
set synth_stat [file join [file dirname $synth_netlist] stat.json]
if {[info exists ::env(CELL_SYNTH_COUNT)] && $::env(CELL_SYNTH_COUNT) ne ""} {
  set synth_count [string map {, {}} $::env(CELL_SYNTH_COUNT)]
  set count_source "given"
} elseif {[file readable $synth_stat]} {
  set channel [open $synth_stat]
  set text [read $channel]
  close $channel
  if {![regexp {"design":\s*\{[^\}]*?"num_cells":\s*(\d+)} $text -> synth_count]} {
    fail "no cell count in $synth_stat"
  }
  set count_source [file tail $synth_stat]
} else {
  fail "no synthesis count, set CELL_SYNTH_COUNT or keep stat.json beside $synth_netlist"
}
if {$synth_count != [dict size $synthesized]} {
  fail "$synth_netlist holds [dict size $synthesized] cells, not the $synth_count of the synthesis count ($count_source)"
}

# The ECO adds hold buffers under the same names as the tree stage does, so an ECO database is
# compared with the netlist of the stage before it.
set eco_netlist [setting CELL_ECO_BASE ""]
if {$eco_netlist eq "" && [file tail [file dirname $database]] eq "eco"} {
  set eco_netlist $build_dir/final/gateway_engine.v
}
set before_eco {}
if {$eco_netlist ne ""} {
  set before_eco [netlist_names $eco_netlist]
}

# Classes
# Each added cell matches exactly one name pattern, and the pattern's master pattern too.
set buffer_masters {__(clk)?(buf|dlygate\w*|dlybuf\w*)_\d+$}
set added_classes [list \
  "placement buffers"        {^place\d+$}                                     $buffer_masters \
  "fanout trees"             {^fanout_buffer_\d+$}                            $buffer_masters \
  "port buffers"             {^(input\d+|output\d+|test_mode_input_buffer\d*|scan_in_buffer_\d+)$} $buffer_masters \
  "repair_design buffers"    {^(wire|max_cap|max_length|load_slew|fanout)\d+$} $buffer_masters \
  "repair_timing buffers"    {^(rebuffer\d+|clone\d+|split\d*)$}              $buffer_masters \
  "tie cells"                {_\d+$}                                          {__conb_1$} \
  "scan lock-up latch"       {^scan_lockup_latch$}                            {__dlxtn_\d+$} \
  "far-side scan buffers"    {^far_scan_buffer_\d+$}                          $buffer_masters \
  "clock tree"               {^(clkbuf_\S+|clkload\d+)$}                      $buffer_masters \
  "clock ports and trunks"   {^((clk_core|pclk|scan_clk)_input_buffer\d*|core_clock_root_buffer\d*|\w+_trunk_\d+)$} \
                                                                              $buffer_masters \
  "clock balance delays"     {^clock_balance_\w+$}                            $buffer_masters \
  "hold buffers"             {^(hold\d+|eco_hold_delay_\d+)$}                 $buffer_masters \
  "antenna diodes"           {^(ANTENNA_\w+|eco_antenna_diode_\d+)$}          {__diode_\d+$} \
  "antenna buffers"          {^eco_antenna_buffer_\d+$}                       $buffer_masters \
  "slew repeaters"           {^eco_slew_repeater_\d+$}                        $buffer_masters \
  "useful-skew buffers"      {^eco_skew_buffer_\d+$}                          $buffer_masters \
]
set added_names [lmap {class name_pattern master_pattern} $added_classes {set class}]
set apart_classes [list \
  "taps"                     {^(TAP|PHY|WELLTAP)_\w+$}                        {__tapvpwrvgnd_\d+$} \
  "decap"                    {^DECAP_\d+$}                                    {__decap_\d+$} \
  "fill"                     {^FILLER_\w+$}                                   {__fill_\d+$} \
]

# Classify
# An old table is removed first, so that a failed run leaves none behind
file delete -force $report_file
read_db $database
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set cells {}
set area {}
set unclassified {}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set master [$inst getMaster]
  set master_name [$master getName]
  set matches {}
  if {[dict exists $synthesized $plain]} {
    incr kept
    lappend matches [expr {[$master isBlock] ? "SRAM macros" : "synthesis"}]
  }
  foreach {class name_pattern master_pattern} [concat $added_classes $apart_classes] {
    if {[regexp $name_pattern $plain] && [regexp $master_pattern $master_name]} {
      lappend matches $class
    }
  }
  # Tie cells are named after the load they serve, which can be a synthesized name plus a number
  if {[llength $matches] == 2 && [lindex $matches 1] eq "tie cells" && [dict exists $synthesized $plain]} {
    set matches [lrange $matches 0 0]
  }
  if {[llength $matches] != 1} {
    lappend unclassified "$name ($master_name) [expr {[llength $matches] ? "matches [join $matches {, }]" : "matches no class"}]"
    continue
  }
  set class [lindex $matches 0]
  if {$eco_netlist ne "" && $class in $added_names && ![dict exists $before_eco $plain]} {
    set class "ECO $class"
  }
  dict incr cells $class
  if {![dict exists $area $class]} {
    dict set area $class 0.0
  }
  dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

if {[llength $unclassified]} {
  puts "CELL ORIGINS FAIL: instances of $database in no single class: [llength $unclassified], for example"
  foreach line [lrange $unclassified 0 9] {
    puts "  $line"
  }
  exit 1
}

# Table
set layout_classes {}
foreach class [concat synthesis $added_names] {
  foreach variant [list $class "ECO $class"] {
    if {[dict exists $cells $variant]} {
      lappend layout_classes $variant
    }
  }
}
set apart {}
foreach {class name_pattern master_pattern} [concat {{SRAM macros} {} {}} $apart_classes] {
  if {[dict exists $cells $class]} {
    lappend apart $class
  }
}

set lines {}
lappend lines "Cell origins of $database"
lappend lines [format "Synthesized netlist %s: %d cells (%s), %d still in the layout, %d removed" \
  $synth_netlist $synth_count $count_source $kept [expr {$synth_count - $kept}]]
if {$eco_netlist ne ""} {
  lappend lines "ECO cells are those missing from $eco_netlist"
}
lappend lines ""
set row "%-32s %8s %12s"
lappend lines [format $row origin cells "area um2"]
set total_cells 0
set total_area 0.0
foreach class $layout_classes {
  lappend lines [format $row $class [dict get $cells $class] [format %.1f [dict get $area $class]]]
  incr total_cells [dict get $cells $class]
  set total_area [expr {$total_area + [dict get $area $class]}]
}
lappend lines [format $row total $total_cells [format %.1f $total_area]]
lappend lines ""
lappend lines "Counted apart"
foreach class $apart {
  lappend lines [format $row $class [dict get $cells $class] [format %.1f [dict get $area $class]]]
}

set report [join $lines \n]
puts $report
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel $report
close $channel
