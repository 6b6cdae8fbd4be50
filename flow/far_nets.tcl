# The far-side SRAM nets are kept from buffering, which also bars diodes: the flag is lifted for
# the script given and set again after it
proc with_far_nets_open {script} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  set code [catch {uplevel 1 $script} result options]
  foreach net $kept {
    $net setDoNotTouch 1
  }
  return -options $options $result
}
