set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set reports $::env(REPORTS_DIR)

# the guides of the global route are in the database; run p7 reached its last two
# violations at the 7th iteration and spent 53 more on them, so the route stops at
# ROUTE_END_ITER and the ECO stage routes what is left
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 4 \
  -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1

# unfilled: the ECO stage repairs, routes again and fills
write_db $::env(OUTPUT_DB)
