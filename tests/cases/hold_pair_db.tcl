set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $::env(NETLIST)
link_design $::env(TOP)
initialize_floorplan -die_area {0 0 10 10} -core_area {1 1 9 9} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

set x 1000
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation $x 1080
  $inst setPlacementStatus PLACED
  incr x 1500
}
write_db $::env(OUTPUT_DB)
