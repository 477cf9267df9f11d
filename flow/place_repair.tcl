set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(REPORTS_DIR)

check_constraints $reports/place_check_setup.txt
global_connect
check_supplies
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout, all in the base flavour
set_dont_use $::env(PLACE_DONT_USE)
set_dont_use *_ASAP7_75t_SL
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
improve_placement

# SLVT only where setup needs it, to stay inside the leakage share
unset_dont_use *_ASAP7_75t_SL
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# results
estimate_parasitics -placement
tee -file $reports/place_timing.txt {report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1}
tee -file $reports/place_hold.txt {report_checks -path_delay min -group_path_count 5 -digits 1}
tee -file $reports/place_summary.txt {report_worst_slack -max -digits 1}
tee -append -file $reports/place_summary.txt {report_tns -digits 1}
tee -append -file $reports/place_summary.txt {report_worst_slack -min -digits 1}
tee -append -file $reports/place_summary.txt {report_check_types -max_slew -max_capacitance -max_fanout}
tee -append -file $reports/place_summary.txt {report_design_area}
tee -file $reports/place_cells.txt {report_cell_usage -verbose}

write_db $::env(OUTPUT_DB)
