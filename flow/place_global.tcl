set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# new scan flops need their supplies
global_connect
check_supplies
check_macros

# synthesis buffers go, repair_design buffers again from placement
set_dont_use $::env(PLACE_DONT_USE)
set_dont_use *_ASAP7_75t_SL
remove_buffers

set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability \
  -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# timing-driven placement adds buffers of its own
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
