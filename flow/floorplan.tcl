# Floorplan: scan flops, die and core, SRAM rows, pins and taps
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lefs
read_libs slow
read_verilog $build_dir/synth/$design.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# Scan flops
# Each flop becomes its scan twin with SCE on scan_en. SCD loops back to the flop's own output
# until the chains are stitched, so no scan input floats in the meantime.
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(.+)_(\d+)$} [[$inst getMaster] getName] -> base drive]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $base]_$drive]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  set output [expr {[dict exists $pins Q] ? [dict get $pins Q] : [dict get $pins Q_N]}]
  [$inst findITerm SCD] connect $output
  incr swapped
}
puts "floorplan: $swapped flip-flops swapped for scan flops"

# Core size
# The core holds the cells and SRAMs at the planned utilization, with a 2:1 aspect.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]

proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

set sized_area [expr {$sizing_area eq "" ? $cell_area + $macro_area : $sizing_area}]
set core_area [expr {$sized_area / $core_utilization}]
set core_height [snap_up [expr {sqrt($core_area / $core_aspect)}] $row_height]
set core_width [snap_up [expr {$core_aspect * $core_height}] $site_width]
set core_x [snap_up $core_margin $site_width]
set core_y [snap_up $core_margin $row_height]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]

puts [format "floorplan: %d cells of %.0f um2 and %d SRAMs of %.0f um2, sized from %.0f um2 at %.0f%%, need %.0f um2" \
  $cell_count $cell_area [llength [find_macros]] $macro_area $sized_area [expr {100 * $core_utilization}] $core_area]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f), die %.2f x %.2f um" \
  $core_width $core_height $core_x $core_y [expr {$core_right + $core_x}] [expr {$core_top + $core_y}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_x}] [expr {$core_top + $core_y}]] \
  -core_area [list $core_x $core_y $core_right $core_top]
source $platform_dir/make_tracks.tcl

odb::dbDoubleProperty_create $block floorplan_sizing_area $sized_area

# SRAM rows
# Each row ends flush with the east edge of the core, which leaves no short rows there.
# Top edges sit 0.8 um above a multiple of 6.9 um, the global routing tile, because SRAM pins
# at other offsets (2.5 and 3.6 um) have overflowed their tiles in global routing.
proc top_edge {y} {
  global macro_top_pitch macro_top_offset
  expr {round(($y - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}
}

foreach inst [find_macros] {
  lassign [macro_slot [$inst getName]] side role
  dict set rows $side $role $inst
}
set roles {config state routing assembly}
foreach side {north south} {
  foreach role $roles {
    if {![dict exists $rows $side $role]} {
      error "the $side row has no $role SRAM"
    }
  }
}

set tallest 0.0
foreach inst [find_macros] {
  set tallest [expr {max($tallest, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
}
set south_top [top_edge [expr {$core_y + $macro_strip + $tallest}]]
set north_bottom [expr {[top_edge [expr {$core_top - $macro_strip}]] - $tallest}]

# The macros west of the clock gap end at its west edge, the rest start at its east edge
proc macro_width {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}
lassign [clock_gap] gap_west gap_east
set west_roles [lrange $roles 0 [lsearch $roles $clock_gap_after]]
dict for {side members} $rows {
  set x $gap_west
  foreach role [lreverse $west_roles] {
    set x [expr {$x - [macro_width [dict get $members $role]]}]
    if {$role ne $clock_gap_after} {
      set x [expr {$x - [dict get $macro_channels $role]}]
    }
  }
  if {$x < $core_x} {
    error "the $side row does not fit west of the clock gap"
  }
  foreach role $roles {
    set inst [dict get $members $role]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    if {$side eq "south"} {
      set y [expr {$south_top - $height}]
    } else {
      set y [expr {[top_edge [expr {$north_bottom + $height}]] - $height}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [dict get $macro_orient $side $role] -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [macro_width $inst]}]
    if {$role eq $clock_gap_after} {
      set x $gap_east
    } elseif {[dict exists $macro_channels $role]} {
      set x [expr {$x + [dict get $macro_channels $role]}]
    }
  }
  if {$x > $core_right} {
    error "the $side row does not fit east of the clock gap"
  }
}

# Gaps and channels
# Soft blockages keep the global placer out of the clock gaps and the channels, whose mouths
# otherwise overflow in global routing.
dict for {side members} $rows {
  foreach west_role {config state routing} east_role {state routing assembly} {
    set west [[dict get $members $west_role] getBBox]
    set east [[dict get $members $east_role] getBBox]
    create_blockage -soft -region [list \
      [ord::dbu_to_microns [$west xMax]] \
      [ord::dbu_to_microns [expr {min([$west yMin], [$east yMin])}]] \
      [ord::dbu_to_microns [$east xMin]] \
      [ord::dbu_to_microns [expr {max([$west yMax], [$east yMax])}]]]
  }
}

lassign [band_limits] band_low band_high
puts [format "floorplan: band %.2f um, strips %.2f um south and %.2f um north" \
  [ord::dbu_to_microns [expr {$band_high - $band_low}]] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap inst [find_macros] {[$inst getBBox] yMin}]]] - $core_y}] \
  [expr {$core_top - [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap inst [find_macros] {[$inst getBBox] yMax}]]]}]]

# Pins
constrain_pins
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Clock root and far-side registers
# These cells are placed here and fixed, because the global placer fails on small regions
# (GPL-0304). The placement stage puts regions round them for legalization.
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

# Places an instance at the first free site from x along the row at y, stepping east by at
# most the given distance
proc place_fixed {inst x y {reach 1000000000}} {
  global occupied
  set row [row_at $y]
  if {$row eq "NULL"} {
    error "no row at y [ord::dbu_to_microns $y] for [$inst getName]"
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$box xMin] + max(0, ($x - [$box xMin]) / $site) * $site}]
  set limit [expr {$x + $reach}]
  set y [$box yMin]
  while 1 {
    set clash 0
    if {[dict exists $occupied $y]} {
      foreach span [dict get $occupied $y] {
        lassign $span low high
        if {$x < $high && $low < $x + $width} {
          set x [expr {[$box xMin] + (($high - [$box xMin] + $site - 1) / $site) * $site}]
          set clash 1
        }
      }
    }
    if {!$clash} {
      break
    }
  }
  if {$x + $width > [$box xMax] || $x > $limit} {
    error "row at y [ord::dbu_to_microns $y] has no room for [$inst getName]"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend occupied $y [list $x [expr {$x + $width}]]
}

set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set row_step [ord::microns_to_dbu $row_height]

lassign [clock_gap] gap_west gap_east
set root_y [expr {[ord::microns_to_dbu $north_bottom] - [ord::microns_to_dbu $macro_halo] - 2 * $row_step}]
set root_x [ord::microns_to_dbu [expr {($gap_west + $gap_east) / 2 - 20}]]
foreach name $clock_root_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock root cell $name is missing"
  }
  place_fixed $inst $root_x $root_y
  set root_y [expr {$root_y - $row_step}]
}

# Each far-side register stands beyond the macro pin that it drives, in the nearest row with room
# within 10 um of the pin
set far_count 0
foreach macro [find_macros] {
  set prefix [regsub {u_macro$} [$macro getName] far_]
  set box [$macro getBBox]
  set north [expr {[$box yMin] > ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  set edge [expr {$north ? [$box yMax] + [ord::microns_to_dbu $macro_halo] : [$box yMin] - [ord::microns_to_dbu $macro_halo] - $row_step}]
  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [string first $prefix [$driver getName]] == 0 && [[$driver getMaster] isSequential]
          && ![dict exists $registers $driver]} {
        dict set registers $driver [lindex [$iterm getAvgXY] 1]
      }
    }
  }
  foreach entry [lsort -integer -index 1 [lmap {inst x} $registers {list $inst $x}]] {
    lassign $entry inst x
    set y $edge
    set tries 0
    while {[catch {place_fixed $inst [expr {$x - [[$inst getMaster] getWidth] / 2}] $y [ord::microns_to_dbu 10]}]} {
      set y [expr {$north ? $y + $row_step : $y - $row_step}]
      if {[incr tries] > 30} {
        error "no room beside [$macro getName] for [$inst getName]"
      }
    }
    incr far_count
  }
}
puts "floorplan: clock root cells and $far_count far-side registers placed beside their pins"

write_db $build_dir/floorplan/$design.odb
