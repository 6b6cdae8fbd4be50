# Finishing steps chosen by FINISH_STEP: layout (fill and the final database), or extract
# (parasitics of one corner, CORNER) for the database in STAGE_DIR
source [file join [file dirname [info script]] backend.tcl]
set_thread_count $thread_count

set step $::env(FINISH_STEP)
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : "$build_dir/final"}]

switch $step {
  layout {
    read_db $build_dir/route/$design.odb
    set block [ord::get_db_block]

    # Filler cells and metal fill
    filler_placement $filler_masters
    check_placement -verbose
    global_connect
    density_fill -rules $platform_dir/fill.json

    write_db $stage_dir/$design.odb
    write_def $stage_dir/$design.def
    write_netlist $stage_dir/$design.v

    # Layout picture
    source [file join [file dirname [info script]] picture.tcl]
    layout_picture $block $stage_dir/$design.png
  }

  extract {
    set corner $::env(CORNER)
    read_db $stage_dir/$design.odb
    read_corner_libs [list $corner]
    define_process_corner -ext_model_index 0 [dict get $corner_names $corner]
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    set spef $stage_dir/${design}_[dict get $corner_names $corner].spef
    file delete $spef
    write_spef $spef
    if {![file exists $spef]} {
      error "extraction wrote no parasitics for $corner"
    }
  }
}
