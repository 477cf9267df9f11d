# parasitics and slack of a routed database, in a session of its own, since
# extract_parasitics drops the router's patches from the database in memory;
# writes SPEF for the next session and a short slack report, and never writes a database
set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
# each corner reads the same wires, named for it, so that no corner falls back on another's
proc read_wires {} {
  foreach corner $::env(STA_CORNERS) {
    read_spef -corner [string tolower $corner] $::env(SPEF)
  }
}
# the SDC is read once the wires are annotated, so that the port budgets count from the mean
# clock arrival of the routed tree, as sign-off takes it; the SPEF is read again after the SDC,
# since a load that the SDC sets later is timed wrongly until then
read_wires
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_wires

set report $::env(REPORT)
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_tns -min -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -violators}
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -format end}
tee -append -file $report {report_checks -path_delay min -group_path_count 10 -format end}
tee -append -file $report {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
tee -append -file $report {report_checks -path_delay min -fields {slew cap fanout} -digits 1}

# worst slack of each corner, and the slack of every endpoint near it, for the correlation of
# the ECO's estimate with the extracted wires
source $::env(FLOW_DIR)/eco_slack.tcl
corner_slack_report $report [file rootname $report]_endpoints.tsv 50
