# clocks
create_clock -name core_clk -period 1250 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en is held low in functional mode, so every scan flop takes its D input
set_case_analysis 0 [get_ports scan_en]
# scan_mode is held low in functional mode, which keeps the reset synchronizers in the reset path
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
# the block's own timing views are written without the port drivers
if { ![info exists ::views_without_driver] } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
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

# write and completion ports
set write_inputs [get_ports {wr_valid* wr_prim* wr_addr* wr_data* cpl_valid* cpl_desc* cpl_vcount* cpl_pcount*}]
set write_outputs [get_ports {wr_ready* cpl_ready*}]
set_input_delay {*}$core -max 600 $write_inputs
set_input_delay {*}$core -min 0 $write_inputs
set_output_delay {*}$core -max 600 $write_outputs
set_output_delay {*}$core -min 0 $write_outputs

# task port
set task_inputs [get_ports {task_valid task_data*}]
set task_outputs [get_ports task_ready]
set_input_delay {*}$core -max 500 $task_inputs
set_input_delay {*}$core -min 0 $task_inputs
set_output_delay {*}$core -max 500 $task_outputs
set_output_delay {*}$core -min 0 $task_outputs

# launch port
set launch_inputs [get_ports launch_ready]
set launch_outputs [get_ports {launch_valid launch_data*}]
set_input_delay {*}$core -max 560 $launch_inputs
set_input_delay {*}$core -min 0 $launch_inputs
set_output_delay {*}$core -max 560 $launch_outputs
set_output_delay {*}$core -min 0 $launch_outputs

# raster streams
set raster_inputs [get_ports {ras_vtx_ready ras_prim_ready}]
set raster_outputs [get_ports {ras_vtx_valid ras_vtx_data* ras_vtx_pos* ras_vtx_last ras_prim_valid ras_prim_data* ras_prim_last}]
set_input_delay {*}$core -max 440 $raster_inputs
set_input_delay {*}$core -min 0 $raster_inputs
set_output_delay {*}$core -max 440 $raster_outputs
set_output_delay {*}$core -min 0 $raster_outputs

# apb
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan chains
# the chains are stitched after global placement, and until then scan_in is unread and scan_out tied low
set chain_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in*}] -filter "direction == input"]
if {[llength $chain_loads] > 0} {
    # scan_en is held low, so scan_in reaches only scan inputs that no flop selects. One core period bounds it here, and shift mode times it against its clock.
    set_max_delay 1250 -from [get_ports scan_in*]
    # scan_out shows the last flop of each chain, which nothing functional reads. One core period bounds it here, and shift mode times it against its clock.
    set_max_delay 1250 -to [get_ports scan_out*]
}

# resets
# rst_n is asserted asynchronously and released through u_core_reset. One core period lets its assertion reach the gated ready and valid outputs before the next edge.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
# asynchronous input, no hold check
set_false_path -hold -from [get_ports rst_n]
# presetn is asserted asynchronously and released through u_apb_reset. It gets one apb period, because the apb outputs already take 4 ns of it.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# asynchronous input, no hold check
set_false_path -hold -from [get_ports presetn]

# crossings between core_clk and apb_clk
set synchronizers [get_pins {u_apb_regs.u_sync_*.stage1*/D}]
set control_set [get_cells {u_apb_regs.transfer*}]
set snapshot [get_cells {u_apb_regs.snapshot_core*}]
# handshake toggles and reset states enter two-flop synchronizers, bounded to one core period like the data that they qualify
set_max_delay -ignore_clock_latency 1250 -from [get_clocks apb_clk] -to $synchronizers
# unrelated clocks, no hold check
set_false_path -hold -from [get_clocks apb_clk] -to $synchronizers
# handshake toggles and reset states enter two-flop synchronizers, bounded to one core period like the data that they qualify
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to $synchronizers
# unrelated clocks, no hold check
set_false_path -hold -from [get_clocks core_clk] -to $synchronizers
# the control set is held from its send until the acknowledge, and the core side loads it only after the request toggle has passed two synchronizer stages
set_max_delay -ignore_clock_latency 1250 -from $control_set -to [get_clocks core_clk]
# held data between unrelated clocks, no hold check
set_false_path -hold -from $control_set -to [get_clocks core_clk]
# the snapshot is held until the next request, and the apb side copies it only after the acknowledge toggle has passed two synchronizer stages
set_max_delay -ignore_clock_latency 1250 -from $snapshot -to [get_clocks apb_clk]
# held data between unrelated clocks, no hold check
set_false_path -hold -from $snapshot -to [get_clocks apb_clk]
