set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set reports $::env(REPORTS_DIR)

# the guides of the global route are in the database
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 4 -verbose 1
write_db [file rootname $::env(OUTPUT_DB)]_unfilled.odb

# repair swaps some cells to SLVT, and each flavour's rows need their own fillers
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# the database and DEF are written before any extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog [file rootname $::env(OUTPUT_DB)].v

estimate_parasitics -global_routing
tee -file $reports/route_summary.txt {report_worst_slack -max -digits 1}
tee -append -file $reports/route_summary.txt {report_worst_slack -min -digits 1}
