# clocks
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en is held high in shift mode, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# scan_mode is held high in shift mode, so the reset synchronizers pass their port straight through
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have only a typical view, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# core ports and scan chains 0 to 6
set core_ports {wr_* cpl_* task_* launch_* ras_*
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set core_inputs [get_ports -filter "direction == input" $core_ports]
set core_outputs [get_ports -filter "direction == output" $core_ports]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# apb and scan chain 7
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata* scan_in[7]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[7]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets
# rst_n reaches the core registers through the bypassed synchronizer. It is asynchronous to the tester's clock and gets the shift period less the 4 ns port budget.
set_max_delay -ignore_clock_latency 6000 -from [get_ports rst_n]
# asynchronous input, no hold check
set_false_path -hold -from [get_ports rst_n]
# presetn reaches the apb registers through the bypassed synchronizer. It is asynchronous to the tester's clock and gets the shift period less the 4 ns port budget.
set_max_delay -ignore_clock_latency 6000 -from [get_ports presetn]
# asynchronous input, no hold check
set_false_path -hold -from [get_ports presetn]

# crossings between core_clk and apb_clk
set synchronizers [get_pins {u_apb_regs.u_sync_*.stage1*/D}]
set control_set [get_cells {u_apb_regs.transfer*}]
set snapshot [get_cells {u_apb_regs.snapshot_core*}]
# handshake toggles and reset states enter two-flop synchronizers, with the functional bound of 1.25 ns
set_max_delay -ignore_clock_latency 1250 -from [get_clocks apb_clk] -to $synchronizers
# unrelated clocks, no hold check
set_false_path -hold -from [get_clocks apb_clk] -to $synchronizers
# handshake toggles and reset states enter two-flop synchronizers, with the functional bound of 1.25 ns
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to $synchronizers
# unrelated clocks, no hold check
set_false_path -hold -from [get_clocks core_clk] -to $synchronizers
# the control set is held until the acknowledge and loaded only after the request toggle has passed two synchronizer stages, with the functional bound
set_max_delay -ignore_clock_latency 1250 -from $control_set -to [get_clocks core_clk]
# held data between unrelated clocks, no hold check
set_false_path -hold -from $control_set -to [get_clocks core_clk]
# the snapshot is held until the next request and copied only after the acknowledge toggle has passed two synchronizer stages, with the functional bound
set_max_delay -ignore_clock_latency 1250 -from $snapshot -to [get_clocks apb_clk]
# held data between unrelated clocks, no hold check
set_false_path -hold -from $snapshot -to [get_clocks apb_clk]
