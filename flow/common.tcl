set lib_dir $::env(LIB_DIR)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# the fast RVT view has arcs that the slow one lacks, on cells the flow never uses
suppress_message STA 1111

set corners {}
if { [info exists ::env(STA_CORNERS)] } {
  set corners $::env(STA_CORNERS)
}
if { $corners != "" } {
  define_corners {*}[string tolower $corners]
}
foreach corner $corners {
  # cell libraries first, so that their units (ps, fF) are the session's
  foreach lib [lsort [glob $lib_dir/$corner/*.lib]] {
    read_liberty -corner [string tolower $corner] $lib
  }
}

if { [info exists input_db] } {
  read_db $input_db
} else {
  read_lef $lib_dir/tech.lef
  foreach lef [lsort [glob $lib_dir/lef/*.lef]] {
    read_lef $lef
  }
}

proc read_constraints { path } {
  tee -variable messages [list read_sdc $path]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
  if { $unmatched > 0 } {
    error "$unmatched constraint(s) in $path match nothing"
  }
}

proc check_constraints { report } {
  tee -file $report {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
  set handle [open $report]
  set text [read $handle]
  close $handle
  if { [regexp -line {^Warning: There (are|is) \d+ unconstrained endpoints?} $text] \
       || [regexp -line {^Warning: There (are|is) \d+ unclocked register} $text] \
       || [regexp -line {^Warning: There (are|is) \d+ combinational loops?} $text] } {
    error "check_setup failed, see $report"
  }
}

# every supply pin on a net of its kind, and every macro supply pin under a via
proc check_supplies {} {
  set block [ord::get_db_block]
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type != "POWER" && $type != "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  # vias that land on M4, the layer of the macro supply pins
  foreach net [$block getNets] {
    if { [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
      continue
    }
    set landings([$net getName]) {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getTechVia]
        if { $via == "NULL" } {
          set via [$sbox getBlockVia]
        }
        if { [[$via getBottomLayer] getName] == "M4" } {
          lappend landings([$net getName]) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0 || $net == "NULL" } {
        continue
      }
      set reached 0
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer pin
        foreach via $landings([$net getName]) {
          lassign $via x0 y0 x1 y1
          if { $x0 < [$pin xMax] && $x1 > [$pin xMin] && $y0 < [$pin yMax] && $y1 > [$pin yMin] } {
            set reached 1
            break
          }
        }
        if { $reached } {
          break
        }
      }
      if { !$reached } {
        puts "macro supply pin without a via: [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if { $unconnected > 0 } {
    error "$unconnected unconnected supply pins"
  }
}

# every macro placed and fixed inside the core, on the manufacturing grid, clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set illegal 0
  foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if { [lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0 } {
      puts "macro [$inst getName] is [$inst getPlacementStatus]"
      incr illegal
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "macro [$inst getName] is outside the core"
      incr illegal
    }
    if { $x % $grid != 0 || $y % $grid != 0 } {
      puts "macro [$inst getName] is off the manufacturing grid"
      incr illegal
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      set b [$second getBBox]
      if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        puts "macros [$first getName] and [$second getName] overlap"
        incr illegal
      }
    }
  }
  if { $illegal > 0 } {
    error "$illegal illegal macro placements"
  }
}
