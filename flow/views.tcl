set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
set corner [string tolower $::env(STA_CORNERS)]
set out $::env(VIEWS_DIR)
file mkdir $out
set ::clock_tree_built 1

# mode sdc for the chip, flattened from the constraints as sign-off reads them
if { [info exists ::env(VIEWS_MODE)] } {
  set spef $out/vanth_mwl_$corner.spef
  if { ![file exists $spef] } {
    error "no parasitics at $spef"
  }
  read_spef $spef
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/vanth_mwl_$::env(VIEWS_MODE).sdc
  exit
}

# parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/vanth_mwl_$corner.spef

# extract_parasitics leaves the timer without wires, so the written spef is read back; the sdc comes
# after it for the port budgets' mean clock arrival, and the spef once more for the loads the sdc sets
read_spef $out/vanth_mwl_$corner.spef
# the timing views leave the port drivers to the chip, so the sdc skips them here
set ::views_without_driver 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $out/vanth_mwl_$corner.spef

# write_timing_model counts the source latency into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/vanth_mwl_$corner.lib

if { $corner == "ss" } {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/vanth_mwl.v
  write_abstract_lef -bloat_occupied_layers $out/vanth_mwl.lef
}
