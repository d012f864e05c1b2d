source eco/common.tcl

# swaps that keep every footprint
# A buffer on a thin path becomes the delay cell of its width (BUFx2 to
# HB2xp67, BUFx3 to HB3xp67, BUFx4 to HB4xp67), and a logic cell or the
# launching register goes one threshold-voltage flavour slower. Each round
# takes the move nearest the endpoint of every thin path that leaves setup
# room, makes all of them, and times again. OpenSTA mistimes a design that is
# queried between single replacements, so a round only ever replaces in one
# batch. Moves that leave an endpoint under the setup floor, or a pin of
# their nets over the slew ceiling, are undone and never tried again, so that
# the next round takes the next cell of the path.
# A delay cell has a weaker output than the buffer that it replaces: on a
# fanout buffer it broke the 320 ps slew limit at SS by up to 184 ps. The
# ceiling of 290 ps leaves 30 ps for the nets that the buffer stage routes
# again and for the final extraction.
set slower {SL L L R}
set delay_cell {BUFx2 HB2xp67 BUFx3 HB3xp67 BUFx4 HB4xp67}
set slew_ceiling $::env(SLEW_CEILING)
set changed {}
set banned {}

# worst slew over every pin of the nets that a cell touches
proc cell_net_slew {inst} {
  set worst 0
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach other [get_pins -of_objects $net] {
      set slew [get_property $other slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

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

for {set round 1} {$round <= 6 && [llength $thin] > 0} {incr round} {
  set batch {}
  foreach item $thin {
    lassign $item endpoint slack cells
    foreach name $cells {
      if {[dict exists $batch $name]} {
        break
      }
      if {[dict exists $banned $name]} {
        continue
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
  set slew_undone 0
  dict for {name -} $batch {
    if {![dict exists $undone $name] && [cell_net_slew [get_cells $name]] > $slew_ceiling} {
      dict set undone $name 1
      incr slew_undone
    }
  }
  dict for {name -} $undone {
    replace_cell [get_cells $name] [lindex [dict get $batch $name] 0]
    dict unset batch $name
    dict set banned $name 1
  }
  dict for {name change} $batch {
    if {![dict exists $changed $name]} {
      dict set changed $name [lindex $change 0]
    }
  }

  set thin [thin_endpoints]
  puts [format "round %d: %d moves, %d undone for setup, %d for slew, %d endpoints under %s ps" \
    $round [dict size $batch] [expr {[dict size $undone] - $slew_undone}] $slew_undone [llength $thin] \
    $hold_target]
  report_slack "round $round"
  if {[dict size $batch] == 0 && [dict size $undone] == 0} {
    break
  }
}

# Taking a move back can itself leave a slower neighbour behind, so the nets
# of every kept move are read once more, and the stage fails on any pin over
# the ceiling.
set over 0
dict for {name -} $changed {
  set slew [cell_net_slew [get_cells $name]]
  if {$slew > $slew_ceiling} {
    puts [format "eco: %s keeps a net at %.1f ps of slew" $name $slew]
    incr over
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$over > 0} {
  error "eco: $over kept moves leave a net over the slew ceiling of $slew_ceiling ps"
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
