source $::env(FLOW_DIR)/common.tcl
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]

# the DEF holds no dont-touch: unused spares and the tie nets that still feed them get it back
set handle [open $::env(RECORD)]
set record [read $handle]
close $handle
set used [regexp -all -inline {"name": "(spare_\d+_\d+)"} $record]
set used_names {}
foreach {all name} $used {
  lappend used_names $name
}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^spare_\d+_} $name] && [lsearch -exact $used_names $name] < 0 } {
    $inst setDoNotTouch 1
    incr kept
  }
}
set ties 0
foreach net [$block getNets] {
  if { ![regexp {^spare_\d+_(low|high)$} [$net getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $net setDoNotTouch 1
      incr ties
      break
    }
  }
}
puts "eco finish: dont-touch on $kept spare cells and $ties tie nets"

# the new cells and fillers sit on the rails, but a DEF carries no global connection rules
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog [file rootname $::env(OUTPUT_DB)].v
