# the slew of every register and macro clock pin at one corner, one line a pin, so that the tree
# stage's estimate, the global route's and the routed extraction can be compared pin by pin
# (scripts/clock_slew_pins.py); exits with an error when a pin prints no slew or no pin is found
set corner [string tolower $::env(STA_CORNERS)]
set spef $::env(SPEF)
set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl

if { $spef == "placement" || $spef == "global_routing" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -$spef
} elseif { [file exists $spef] } {
  read_spef $spef
} else {
  error "no parasitics at $spef"
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# the worst of rise and fall, min and max, as report_slews prints them
proc pin_slew { pin } {
  tee -quiet -variable text [list report_slews -digits 3 $pin]
  set worst ""
  foreach line [split $text "\n"] {
    foreach value [regexp -all -inline {\d+\.\d+} [string range $line [string first " " $line] end]] {
      if { $worst == "" || $value > $worst } {
        set worst $value
      }
    }
  }
  if { $worst == "" } {
    error "no slew printed for [get_full_name $pin]:\n$text"
  }
  return $worst
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(REPORT) w]
puts $handle "# clock pin slew at $corner, parasitics: [file tail $spef], database: [file tail $input_db]"
puts $handle "# pin net driver slew_ps x_um y_um driver_distance_um"
set count 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    # clock pins of registers and macros, as the ECO's clock step selects them
    if { [regexp {^(BUF|INV|ICG|HB|CKINV)} [[$inst getMaster] getName]] } {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if { $pin == "" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr { (abs($x - $dx) + abs($y - $dy)) / double($dbu) }]
    puts $handle [format "%s %s %s %.3f %.2f %.2f %.1f" [$iterm getName] [$net getName] \
      [[$driver getInst] getName] [pin_slew $pin] [expr { $x / double($dbu) }] \
      [expr { $y / double($dbu) }] $distance]
    incr count
  }
}
puts $handle "# $count pins"
close $handle
if { $count == 0 } {
  error "no register or macro clock pin on a clock net"
}
puts "clock_slew_pins: $count pins written to $::env(REPORT)"
