# the result when the ECO's route stops: the routed database as it was, filled
set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
set reports $::env(REPORTS_DIR)
set handle [open $reports/eco_changes.txt a]
puts $handle "ECO stage stopped before it wrote a database (logs/eco.log tells where); the final database is the routed database, filled, without the ECO's changes"
close $handle
source $::env(FLOW_DIR)/fill_write.tcl
