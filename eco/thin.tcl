source eco/common.tcl

# thin endpoints of a routed engine, by pin
# Counts the endpoints under 20, 15 and 10 ps of hold at FF in func mode on
# the database and extraction given, grouped by the endpoint's pin, and writes
# the 20 thinnest. The ECO record compares release 1.0's routed engine with
# the ECO's final one by this table.
set classes {SI D wdata_in raddr_in waddr_in wen_in ren_in}
set counts {}
set thin [thin_endpoints]
foreach item $thin {
  lassign $item endpoint slack
  regsub {\[\d+\]$} [lindex [split $endpoint /] end] {} pin
  if {[lsearch -exact $classes $pin] < 0} {
    set pin other
  }
  foreach limit {20 15 10} {
    if {$slack < $limit} {
      dict incr counts "$pin $limit"
    }
  }
}
set report [open $::env(OUTPUT) w]
puts $report [format "%-10s %8s %8s %8s" pin "<20 ps" "<15 ps" "<10 ps"]
foreach pin [concat $classes other] {
  set row [format "%-10s" $pin]
  foreach limit {20 15 10} {
    append row [format " %8d" [expr {[dict exists $counts "$pin $limit"] ? [dict get $counts "$pin $limit"] : 0}]]
  }
  puts $report $row
}
puts $report [format "%-10s %8d" all [llength $thin]]
puts $report "thinnest:"
foreach item [lrange $thin 0 19] {
  lassign $item endpoint slack
  puts $report [format "%8.1f %s" $slack $endpoint]
}
close $report
report_slack thin
