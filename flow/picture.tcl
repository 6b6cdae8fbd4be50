# Layout picture of a database. Sourced by finish.tcl for the final layout; run alone
# (PICTURE_STAGE names the stage folder, eco for the ECO's layout) it draws that stage's database.
#
# Rows, fill, taps, decap and the supply grid would hide the cells, so they are taken out of
# the session's copy, which is never written back.
proc layout_picture {block path} {
  global power_net ground_net
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  foreach inst [$block getInsts] {
    if {[regexp {__(fill|tapvpwrvgnd|decap)_} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  # Cells narrower than a pixel are not drawn, so the picture is taken at twice the size and
  # scaled down
  set ::env(QT_QPA_PLATFORM) offscreen
  set large [file rootname $path]_large.png
  save_image -width 2400 $large
  exec convert $large -resize 1200x $path
  file delete $large
  if {![file exists $path]} {
    error "no layout picture $path"
  }
}

if {[info exists ::env(PICTURE_STAGE)]} {
  source [file join [file dirname [info script]] backend.tcl]
  set stage_dir $build_dir/$::env(PICTURE_STAGE)
  read_db $stage_dir/$design.odb
  layout_picture [ord::get_db_block] $stage_dir/$design.png
}
