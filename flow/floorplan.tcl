source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(SDC)
check_constraints $::env(REPORTS_DIR)/floorplan_check_setup.txt

# outline from the synthesized cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_height [expr {$core_width * $::env(CORE_ASPECT)}]

# a later layout of changed RTL keeps the outline frozen at RTL freeze
if { [info exists ::env(CORE_SIZE_UM)] && $::env(CORE_SIZE_UM) ne "" } {
  lassign $::env(CORE_SIZE_UM) core_width core_height
}

# whole sites and rows, so that the core edges fall on the placement grid
set site_width 0.054
set row_height 0.270
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set handle [open $::env(REPORTS_DIR)/floorplan_area.txt w]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "core_um %.3f x %.3f" $core_width $core_height]
puts $handle [format "die_um %.3f x %.3f" $die_width $die_height]
close $handle
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

write_db $::env(OUTPUT_DB)
