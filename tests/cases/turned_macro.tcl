# deliberate test bug: the west macro of one facing pair is turned to R0
set database build/vanth_mwl/stitched.odb
if { [info exists ::env(STITCHED_DB)] } {
  set database $::env(STITCHED_DB)
}
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getOrient] == "MY" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}
write_db $database
