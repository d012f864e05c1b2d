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

# derates as set
# Each cell-delay derate that the constraints set is recorded as well as applied, so that the factors that
# the macros carry can be reported below. One that is limited to rise, fall, clock or data paths, or that
# names anything but library cells, is applied but not recorded, so it counts for no macro.
rename set_timing_derate sta_set_timing_derate
set derates [dict create]
proc set_timing_derate {args} {
  set flags {}
  set values {}
  foreach word $args {
    if {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  set type_flags [lsearch -all -inline -regexp $flags {^-(cell_delay|net_delay|cell_check)$}]
  set cell_delay [expr {$type_flags eq "" || "-cell_delay" in $type_flags}]
  set partial [llength [lsearch -all -inline -regexp $flags {^-(rise|fall|clock|data)$}]]
  if {$cell_delay && !$partial} {
    set sides [lsearch -all -inline -regexp $flags {^-(early|late)$}]
    if {$sides eq ""} {
      set sides {-early -late}
    }
    set factor [lindex $values 0]
    set objects [lindex $values 1]
    set keys {}
    if {[llength $values] == 1} {
      lappend keys "*"
    } else {
      foreach object $objects {
        if {[sta::object_type $object] eq "LibertyCell"} {
          lappend keys [get_name $object]
        }
      }
    }
    foreach key $keys {
      foreach side $sides {
        dict set ::derates $key [string range $side 1 end] $factor
      }
    }
  }
  sta_set_timing_derate {*}$args
}

# constraints of the mode, after the clock tree
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
source $::env(TOP_SDC)

# the engine's macro derates
# The engine's constraints also name the engine's own ports and clock, so they are not sourced here. Each of
# their commands that derates cell delays of named library cells is applied as it stands there, so that the
# engine's macros carry the factors of the engine's own sign-off.
set source [open $::env(ENGINE_SDC)]
set engine_derates 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_timing_derate\s.*-cell_delay\s.*\[get_lib_cells\s} $line]} {
    eval $line
    incr engine_derates
  }
}
close $source
puts "engine macro derates $engine_derates"

set_propagated_clock [all_clocks]
set_cmd_units -time ns

# macro derates
# Every macro of either level has a typical view only. One line a macro master that the design instantiates
# gives its instances and the cell-delay factors that they carry, their own where set and the global ones
# otherwise.
set macros 0
foreach name [lsort -unique [lmap cell [get_lib_cells -quiet -filter "is_memory" */*] {get_name $cell}]] {
  set instances [llength [get_cells -quiet -hierarchical -filter "ref_name == $name" *]]
  if {$instances == 0} {
    continue
  }
  foreach side {early late} {
    set $side 1.0
    foreach key [list "*" $name] {
      if {[dict exists $derates $key $side]} {
        set $side [dict get $derates $key $side]
      }
    }
  }
  puts "macro derate $name instances $instances early $early late $late"
  incr macros
}
puts "macro derates reported $macros"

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
