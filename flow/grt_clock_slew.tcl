# clock pin slew at global route. The tree stage bounds each register and macro clock pin at
# CTS_CLOCK_SLEW_PS on placement parasitics, but a leaf net that the global router detours
# around the vertex macro columns keeps nothing of that estimate: in run p16 two pins estimated
# at 25.4 ps routed at 114.9 ps. On global-route parasitics the same pins read 114.2 ps, and
# over all 9,409 clock pins the routed slew was at most 1.27 times the global route's
# (scripts/clock_slew_pins.py), so pins over GRT_CLOCK_SLEW_PS = 50 / 1.27 at TT are moved to
# a copy of their buffer driver here, where the route that follows still sees them.
# Needs eco_clock_slew.tcl (corner_slew) and global-route parasitics.

# the register and macro clock pins over the bound, by net: a list of {net iterms}
proc grt_slow_clock_pins { bound } {
  set block [ord::get_db_block]
  set result {}
  set ::grt_clock_checked 0
  set ::grt_clock_worst 0
  set ::grt_clock_worst_pin none
  set ::grt_clock_worst_ss 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set slow {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [regexp {^(BUF|INV|ICG|HB)} [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      set pin [get_pins -quiet [$iterm getName]]
      if { $pin == "" || !([get_property $pin is_register_clock] || [[[$iterm getInst] getMaster] isBlock]) } {
        continue
      }
      incr ::grt_clock_checked
      set worst_corner [get_property $pin slew_max]
      if { $worst_corner > $::grt_clock_worst_ss } {
        set ::grt_clock_worst_ss $worst_corner
      }
      # the worst corner's slew bounds the typical one, so only pins over the bound there are read at tt
      if { $worst_corner <= $bound } {
        continue
      }
      set slew [corner_slew $pin tt]
      if { $slew > $::grt_clock_worst } {
        set ::grt_clock_worst $slew
        set ::grt_clock_worst_pin [$iterm getName]
      }
      if { $slew > $bound } {
        lappend slow $iterm
      }
    }
    if { [llength $slow] > 0 } {
      lappend result [list $net $slow]
    }
  }
  if { $::grt_clock_checked == 0 } {
    error "grt: no register or macro clock pin found on a clock net"
  }
  return $result
}

# moves each net's slow pins to a copy of the net's buffer driver, placed at their centre and fed
# from the driver's own input, so that no stage is added (behind a clock gate the copy hangs on
# the slow net and is one stage more). The pins lose their detour and come earlier, and the
# driver's input net is routed again. Returns the number of copies; with insert 0 it only reports.
proc grt_clock_slew_step { bound buffer_master pass report insert } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if { $master == "NULL" } {
    error "grt: no cell $buffer_master"
  }
  set inserted 0
  foreach entry [grt_slow_clock_pins $bound] {
    lassign $entry net slow
    if { !$insert } {
      foreach iterm $slow {
        puts $report "$pass: [$net getName] [$iterm getName] over $bound ps at tt"
      }
      continue
    }
    set x 0
    set y 0
    foreach iterm $slow {
      lassign [$iterm getAvgXY] found ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set source $net
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [string match "BUF*" [[[$driver getInst] getMaster] getName]] } {
      set source [[[$driver getInst] findITerm A] getNet]
    }
    set name clkbuf_grt_${pass}_$inserted
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {int($x / [llength $slow])}] [expr {int($y / [llength $slow])}]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block clknet_grt_${pass}_$inserted]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $new_net
    set names {}
    foreach iterm $slow {
      lappend names [$iterm getName]
      $iterm connect $new_net
    }
    puts $report "pass $pass: [$net getName], [llength $slow] pins -> $name: [join $names { }]"
    if { $source != $net && [llength [$net getITerms]] == 1 } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
    incr inserted
  }
  puts $report [format "pass %s: %d clock pins checked, worst %.1f ps over all corners; of the pins over it there, worst %.1f ps at tt (%s); %d buffers inserted" \
    $pass $::grt_clock_checked $::grt_clock_worst_ss $::grt_clock_worst $::grt_clock_worst_pin $inserted]
  return $inserted
}
