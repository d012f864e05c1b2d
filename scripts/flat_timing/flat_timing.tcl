set corner $::env(CORNER)
set ::env(CORNERS) $corner

# The platform script is written for openroad, so two of its commands get their names in sta.
interp alias {} set_thread_count {} sta::set_thread_count
proc suppress_message {tool id} { suppress_msg $id }
source flow/platform.tcl

# both levels, linked flat
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design longan_bpd

set engines [get_cells -filter "ref_name == bpd_engine" *]
if {[llength $engines] != 4} {
  error "longan_bpd holds [llength $engines] instances of bpd_engine, expected 4"
}
puts "ENGINES [lsort [lmap engine $engines {get_full_name $engine}]]"

# parasitics
# The engine's SPEF is read once for each instance, below its own path.
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach engine $engines {
    read_spef -path [get_full_name $engine] $::env(ENGINE_SPEF)
  }
}

# Only a driver with loads needs parasitics, so an unused port is not counted.
if {$::env(TOP_SPEF) ne ""} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![string match " *" $line]} {
      continue
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no count of partial annotations"
  }
  puts "UNANNOTATED [llength $unannotated] PARTIAL $partial [lrange $unannotated 0 4]"
} else {
  puts "PARASITICS none"
}

# constraints of the mode, after the clock tree
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
source constraints/longan_bpd.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ns

# results
foreach {check side} {setup max hold min} {
  report_worst_slack -$side -digits 4
  report_tns -$side -digits 4
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $::env(OUTPUT)/$::env(MODE)_$corner.$check.rpt
}

# hold by level
# Every endpoint under 50 ps of hold is read and counted to the engine when it
# lies inside an engine instance, and to the top otherwise. A level with no
# endpoint under 50 ps prints "none".
set worst [dict create engine none top none]
foreach path [find_timing_paths -path_delay min -slack_max 0.050 -group_path_count 1000000 -endpoint_path_count 1] {
  set level [expr {[string match u_engine* [get_full_name [$path pin]]] ? "engine" : "top"}]
  set slack [expr {[$path slack] * 1e9}]
  if {[dict get $worst $level] eq "none" || $slack < [dict get $worst $level]} {
    dict set worst $level $slack
  }
}
puts "hold by level engine [dict get $worst engine] top [dict get $worst top]"
