# One line a path for the worst setup endpoints: slack, launch and capture points, and logic depth, the cells
# between the launching flop, SRAM or port and the capturing one.
proc write_path_summary {file count} {
  set handle [open $file w]
  puts $handle [format "%-9s %-6s %-60s %s" slack_ps depth launch capture]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set pins [lreverse [[$path_end path] pins]]
    set launch ""
    set cells {}
    foreach pin $pins {
      set name [get_full_name $pin]
      set port [regexp {^[^/]+$} $name]
      set leaf [lindex [split $name /] end]
      if {$launch eq ""} {
        if {$leaf in {QN Q} || [string match rd_out* $leaf] || [string match rdata_out* $leaf] || ($port && $name ni {core_clk ring_clk})} {
          set launch $name
        }
        continue
      }
      if {!$port} { lappend cells [join [lrange [split $name /] 0 end-1] /] }
    }
    set depth [expr {[llength [lsort -unique $cells]] - 1}]
    puts $handle [format "%-9.1f %-6d %-60s %s" [expr {[$path_end slack] * 1e12}] $depth $launch [get_full_name [lindex $pins end]]]
  }
  close $handle
}
