# the clock pin slew limit is judged at TT, so the pins are read there; ECO_CLOCK_SLEW_PS sits
# under the limit to leave room for the route that follows

# a pin's worst slew at one corner, read from report_slews, or an error if none is printed
proc corner_slew { pin corner } {
  tee -quiet -variable text [list report_slews -scenes $corner -digits 3 $pin]
  set worst ""
  foreach line [split $text "\n"] {
    # the line starts with the pin's name, then rise and fall as min:max
    foreach value [regexp -all -inline {\d+\.\d+} [string range $line [string first " " $line] end]] {
      if { $worst == "" || $value > $worst } {
        set worst $value
      }
    }
  }
  if { $worst == "" } {
    error "eco: no slew printed for [get_full_name $pin] at $corner:\n$text"
  }
  return $worst
}

proc clock_slew_repair { report } {
  set block [ord::get_db_block]
  set target $::env(ECO_CLOCK_SLEW_PS)
  set handle [open $report w]
  puts $handle "clock pins over $target ps at tt, by net (slew in ps, location in um)"
  set checked 0
  set slow_pins 0
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set slow {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      # clock pins of registers and macros; the tree's own buffers, inverters and gates are not
      if { [regexp {^(BUF|INV|ICG|HB|CKINV)} [$master getName]] } {
        continue
      }
      set pin [get_pins -quiet [$iterm getName]]
      if { $pin == "" } {
        continue
      }
      incr checked
      # the worst corner's slew bounds the typical one, so only pins over the target there are read at tt
      if { [get_property $pin slew_max] <= $target } {
        continue
      }
      set slew [corner_slew $pin tt]
      if { $slew > $target } {
        lappend slow [list $iterm $pin $slew]
      }
    }
    if { [llength $slow] == 0 } {
      continue
    }
    set x 0
    set y 0
    set pins {}
    foreach entry $slow {
      lassign $entry iterm pin slew
      lassign [[$iterm getInst] getLocation] ix iy
      set x [expr { $x + $ix }]
      set y [expr { $y + $iy }]
      lappend pins $pin
      puts $handle "  [$net getName] [get_full_name $pin] $slew"
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr { $x / double([llength $slow]) / $dbu }]
    set y [expr { $y / double([llength $slow]) / $dbu }]
    set name eco_clkbuf_$count
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name eco_clknet_$count
    # the new buffer is the driver of the slow pins' new net (insert_buffer may add a number to
    # the names that it is given)
    set new_net [[lindex $slow 0 0] getNet]
    set inst NULL
    foreach iterm [$new_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
      }
    }
    if { $new_net == "NULL" || [$new_net getName] == [$net getName] || $inst == "NULL" \
           || [[$inst getMaster] getName] != $::env(ECO_CLOCK_BUFFER) } {
      error "eco: insert_buffer made no buffer on [$net getName]"
    }
    $new_net setSigType CLOCK
    puts $handle "  -> [$inst getName] ($::env(ECO_CLOCK_BUFFER)) at [format %.2f $x] [format %.2f $y] um, [llength $slow] pins, net [$new_net getName]"
    incr slow_pins [llength $slow]
    incr count
  }
  puts $handle "clock pins checked: $checked"
  puts $handle "clock pins over the target: $slow_pins"
  puts $handle "clock buffers inserted: $count"
  close $handle
  puts "eco: $slow_pins clock pins over $target ps at tt, $count clock buffers inserted"
  if { $checked == 0 } {
    error "eco: no register or macro clock pin found on a clock net"
  }
}
