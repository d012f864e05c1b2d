source eco/common.tcl

# swaps that keep every footprint
# A buffer on a thin path becomes the delay cell of its width (BUFx2 to
# HB2xp67, BUFx3 to HB3xp67, BUFx4 to HB4xp67), and a logic cell or the
# launching register goes one threshold-voltage flavour slower. Each round
# takes the move nearest the endpoint of every thin path that leaves setup
# room, makes all of them, and times again. OpenSTA mistimes a design that is
# queried between single replacements, so a round only ever replaces in one
# batch. Moves that leave an endpoint under the setup floor are undone.
set slower {SL L L R}
set delay_cell {BUFx2 HB2xp67 BUFx3 HB3xp67 BUFx4 HB4xp67}
set changed {}

proc move_for {inst} {
  set master [get_property $inst ref_name]
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master - base current]} {
    return ""
  }
  if {[dict exists $::delay_cell $base]} {
    return [list [dict get $::delay_cell $base]_ASAP7_75t_R 60]
  }
  if {$current eq "R"} {
    return ""
  }
  return [list ${base}_ASAP7_75t_[dict get $::slower $current] 25]
}

report_slack before
set thin [thin_endpoints]
puts "[llength $thin] endpoints under $hold_target ps"
write_thin $thin $reports/eco_thin.rpt

for {set round 1} {$round <= 4 && [llength $thin] > 0} {incr round} {
  set batch {}
  foreach item $thin {
    lassign $item endpoint slack cells
    foreach name $cells {
      if {[dict exists $batch $name]} {
        break
      }
      set inst [get_cells $name]
      set move [move_for $inst]
      if {$move eq ""} {
        continue
      }
      lassign $move target allowance
      if {[cell_setup_slack $inst] >= $setup_floor + $allowance} {
        dict set batch $name [list [get_property $inst ref_name] $target]
        break
      }
    }
  }
  dict for {name change} $batch {
    replace_cell [get_cells $name] [lindex $change 1]
  }

  set undone {}
  foreach cells [setup_misses] {
    foreach name $cells {
      if {[dict exists $batch $name] && ![dict exists $undone $name]} {
        dict set undone $name 1
      }
    }
  }
  dict for {name -} $undone {
    replace_cell [get_cells $name] [lindex [dict get $batch $name] 0]
    dict unset batch $name
  }
  dict for {name change} $batch {
    if {![dict exists $changed $name]} {
      dict set changed $name [lindex $change 0]
    }
  }

  set thin [thin_endpoints]
  puts [format "round %d: %d moves, %d undone for setup, %d endpoints under %s ps" \
    $round [dict size $batch] [dict size $undone] [llength $thin] $hold_target]
  report_slack "round $round"
  if {[dict size $batch] == 0} {
    break
  }
}

set report [open $reports/eco_swaps.rpt w]
dict for {name master} $changed {
  puts $report "$name $master [get_property [get_cells $name] ref_name]"
}
close $report
write_thin $thin $reports/eco_thin_after_swaps.rpt
puts "eco: [dict size $changed] cells changed, [llength $thin] endpoints under $hold_target ps"
check_placement -verbose
write_db $::env(OUTPUT)
