# deliberate test bug: the west macro of one facing pair is turned to R0
read_db build/vanth_mwl/stitched.odb
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getOrient] == "MY" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}
write_db build/vanth_mwl/stitched.odb
