yosys -import

set top $::env(DESIGN)
set corner_dir $::env(LIB_DIR)/$::env(SYNTH_CORNER)
set flavour $::env(SYNTH_FLAVOUR)VT
set seq_lib [glob $corner_dir/asap7sc7p5t_SEQ_${flavour}_*.lib]
set logic_libs {}
foreach group {AO OA SIMPLE INVBUF} {
  lappend logic_libs {*}[glob $corner_dir/asap7sc7p5t_${group}_${flavour}_*.lib]
}
set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $corner_dir/$macro.lib
}

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib [concat $logic_libs $seq_lib $macro_libs] {
  read_liberty -lib -overwrite $lib
}

read_slang -D SYNTHESIS --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# coarse synthesis, flat
synth -top $top -flatten -noabc -run :fine

# synchronizer instances, for the scan swap
yosys select -write $::env(OUT_DIR)/synchronizers.txt "t:\$scopeinfo" \
  "a:module=mwl_sync\$*" "a:module=mwl_reset_sync\$*" %u %i

synth -top $top -flatten -noabc -run fine:check
opt -purge

# readable register names
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints $::env(OUT_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
abc -D $::env(CLOCK_PERIOD_PS) {*}$liberty_args {*}$dont_use_args -constr $constraints

setundef -zero
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check -mapped
set stat_args $liberty_args
foreach lib [concat $seq_lib $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$stat_args
tee -q -o $::env(REPORTS_DIR)/synth_stat.json stat -json {*}$stat_args

set cells [llength [tee -q -s result.string select -list t:*]]
set buffers [llength [tee -q -s result.string select -list t:BUFx*]]
set handle [open $::env(REPORTS_DIR)/synth_cells.txt w]
puts $handle "cells $cells"
puts $handle "buffers $buffers"
puts $handle "cells_without_buffers [expr {$cells - $buffers}]"
close $handle

write_verilog -noattr -noexpr -nohex -nodec $::env(OUT_DIR)/synth.v
