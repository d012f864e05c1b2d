source eco/common.tcl

# hold buffers
# Each endpoint that is still thin gets a buffer in front of its pin alone,
# placed at the pin, and the buffer grows into ever slower delay cells over
# the rounds until the endpoint meets the target. As in the swaps, a round
# changes the netlist in one batch and times again, and a step that leaves an
# endpoint under the setup floor is taken back.
set steps {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set buffers {}
set serial 0

proc own_buffer {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set name [get_full_name [get_cells -of_objects $driver]]
  expr {[dict exists $::buffers $name] ? $name : ""}
}

global_route -start_incremental
report_slack before
set thin [thin_endpoints]
puts "[llength $thin] endpoints under $hold_target ps after the swaps"
for {set round 1} {$round <= 6 && [llength $thin] > 0} {incr round} {
  set grown {}
  set inserted {}
  foreach item $thin {
    lassign $item endpoint slack cells
    set pin [endpoint_pin $endpoint]
    set buffer [own_buffer $pin]
    if {[get_property $pin slack_max] < $setup_floor + 30} {
      continue
    }
    if {$buffer eq ""} {
      lappend inserted $pin
    } else {
      set step [lsearch -exact $steps [get_property [get_cells $buffer] ref_name]]
      if {$step < [llength $steps] - 1} {
        dict set grown $buffer $step
      }
    }
  }
  if {[llength $inserted] == 0 && [dict size $grown] == 0} {
    break
  }

  foreach pin $inserted {
    set location [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
    set x [expr {[lindex $location 0] / double($dbu)}]
    set y [expr {[lindex $location 1] / double($dbu)}]
    set name eco_hold_[incr serial]
    insert_buffer -buffer_cell [lindex $steps 0] -load_pins $pin -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set buffers [get_full_name [get_cells -of_objects $driver]] 1
  }
  dict for {buffer step} $grown {
    replace_cell [get_cells $buffer] [lindex $steps [expr {$step + 1}]]
  }

  set undone 0
  foreach cells [setup_misses] {
    foreach name $cells {
      if {[dict exists $grown $name]} {
        replace_cell [get_cells $name] [lindex $steps [dict get $grown $name]]
        dict unset grown $name
        incr undone
      }
    }
  }

  set thin [thin_endpoints]
  puts [format "round %d: %d buffers inserted, %d grown, %d taken back, %d endpoints under %s ps" \
    $round [llength $inserted] [dict size $grown] $undone [llength $thin] $hold_target]
  report_slack "round $round"
}

set report [open $reports/eco_buffers.rpt w]
dict for {name -} $buffers {
  puts $report "$name [get_property [get_cells $name] ref_name]"
}
close $report
write_thin $thin $reports/eco_thin_after_buffers.rpt
puts "eco: [dict size $buffers] hold buffers, [llength $thin] endpoints under $hold_target ps"

# legalization
# Every cell of the released layout is locked, so that only the new buffers
# move into free sites.
set new_cells {}
dict for {name -} $buffers {
  lappend new_cells [sta::sta_to_db_inst [get_cells $name]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a delay cell loses its old wires, so that the router takes it
# afresh from the new guides: those of the new buffers, and those of the
# buffers that the swaps turned into delay cells of other pin shapes.
set rerouted 0
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]] && [lsearch -exact $new_cells $inst] < 0} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets lose their wires"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect
write_db $::env(OUTPUT)
