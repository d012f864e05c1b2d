source flow/platform.tcl
read_db $::env(INPUT)
source $platform_dir/setRC.tcl
source $::env(SETTINGS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports

# targets in ps
# Hold is raised to the ECO's own target plus a margin, because sign-off and
# flat timing read a few ps less than this session. Setup is never taken
# below its floor.
set hold_target $::env(HOLD_TARGET)
set setup_floor $::env(SETUP_FLOOR)

# parasitics of the routed block
foreach name $corners {
  read_spef -corner $name $::env(SPEF)
}
set ::clock_tree_built 1

# Func times every hold check of the engine. Bist reads the same constraints,
# and shift differs only in the period and in scan_en, which no hold path of
# the engine passes.
set ::env(SIGNOFF_MODE) func
source flow/read_sdc.tcl
set_propagated_clock [all_clocks]

proc flavour {inst} {
  regsub {^.*_ASAP7_75t_} [get_property $inst ref_name] {}
}

# endpoints under the hold target, worst first, with the data cells of each
# path from the endpoint back to the launching register's clock pin
# The paths are read out in full before anything else is asked of the timer,
# which frees them on its next search.
proc thin_endpoints {} {
  set found {}
  foreach end [find_timing_paths -path_delay min -slack_max $::hold_target -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pins [[$end path] pins]
    set cells {}
    foreach pin [lrange $pins 1 end] {
      if {[get_property $pin is_register_clock]} {
        break
      }
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    lappend found [list [get_full_name [lindex $pins 0]] [expr {1e12 * [$end slack]}] $cells]
  }
  return [lsort -real -index 1 $found]
}

proc endpoint_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

proc report_slack {label} {
  foreach name $::corners {
    set setup [expr {1e12 * [sta::worst_slack_scene $name max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $name min]}]
    puts [format "%s: corner %s setup %.1f ps hold %.1f ps" $label $name $setup $hold]
  }
}

proc write_thin {thin path} {
  set report [open $path w]
  foreach item $thin {
    lassign $item endpoint slack cells
    puts $report [format "%8.1f %s" $slack $endpoint]
  }
  close $report
}

# endpoints whose setup slack lies under the floor, with the cells of each path
proc setup_misses {} {
  set found {}
  foreach end [find_timing_paths -path_delay max -slack_max $::setup_floor -group_path_count 100000 \
      -endpoint_path_count 1] {
    set cells {}
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    lappend found $cells
  }
  return $found
}

# worst setup slack over every pin of a cell but its clock
proc cell_setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
