# worst setup and hold slack of each corner appended to a report, and the worst slack of every
# endpoint within near ps of zero written to a table (corner, check, endpoint, slack in ps)
proc corner_slack_report { report table near } {
  set handle [open $report a]
  set rows [open $table w]
  foreach corner $::env(STA_CORNERS) {
    set corner [string tolower $corner]
    set line $corner
    foreach {check label} {max setup min hold} {
      set worst ""
      foreach path [find_timing_paths -scenes $corner -path_delay $check -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $near] {
        set slack [get_property $path slack]
        puts $rows [format "%s\t%s\t%s\t%.2f" $corner $label [get_full_name [get_property $path endpoint]] $slack]
        if { $worst == "" || $slack < $worst } {
          set worst $slack
        }
      }
      if { $worst == "" } {
        set worst [format ">%s" $near]
      } else {
        set worst [format %.1f $worst]
      }
      append line " $label $worst"
    }
    puts $handle "worst slack by corner: $line"
  }
  close $rows
  close $handle
}
