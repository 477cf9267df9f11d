# Timing of the paths that layout revision 2 changes or taps, one corner a session: the changed
# paths' endpoints, and the worst path through each net that the change taps or adds, on a
# database and its extracted parasitics. Run on the base for the feasibility study and on the
# result for the ECO record.
#
# env: INPUT_DB, SPEF, SDC, STA_CORNERS (one corner), RECORD (the ECO record, for the net
# lists), NETS (the record's lists to time: tapped, or tapped and changed for the result),
# REPORT (tab-separated lines written)
set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
package require json
set ::clock_tree_built 1
if { [llength $::env(STA_CORNERS)] != 1 } {
  error "one corner a session, since several loaded give one corner's delays to another"
}
set corner [string tolower $::env(STA_CORNERS)]
read_spef $::env(SPEF)
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set handle [open $::env(RECORD)]
set record [json::json2dict [read $handle]]
close $handle
set nets {}
foreach list $::env(NETS) {
  foreach name [dict get $record nets_$list] {
    if { [lsearch -exact $nets $name] < 0 } {
      lappend nets $name
    }
  }
}

set endpoints {}
foreach bit {0 1} {
  lappend endpoints "prdata\[$bit\]\$_SDFF_PN0_/D"
}
foreach lane {0 1 2 3} {
  lappend endpoints "g_prim\[$lane\].u_bank.write_valid\$_SDFF_PN0_/D"
}

proc slack_of { paths } {
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc exact { name } {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

set out [open $::env(REPORT) w]
set missing 0
foreach endpoint $endpoints {
  set pins [get_pins -quiet [exact $endpoint]]
  if { [llength $pins] != 1 } {
    puts "study: no pin $endpoint"
    incr missing
    continue
  }
  set setup [slack_of [find_timing_paths -to $pins -path_delay max -group_path_count 1]]
  set hold [slack_of [find_timing_paths -to $pins -path_delay min -group_path_count 1]]
  puts $out "endpoint\t$endpoint\t$corner\t$setup\t$hold"
}
foreach name $nets {
  set net [get_nets -quiet [exact $name]]
  if { [llength $net] != 1 } {
    puts "study: no net $name"
    incr missing
    continue
  }
  set setup [slack_of [find_timing_paths -through $net -path_delay max -group_path_count 1]]
  set hold [slack_of [find_timing_paths -through $net -path_delay min -group_path_count 1]]
  puts $out "net\t$name\t$corner\t$setup\t$hold"
}
close $out
if { $missing > 0 } {
  error "$missing endpoints or nets not found"
}
