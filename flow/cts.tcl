source flow/platform.tcl
read_db $::env(INPUT)
source $platform_dir/setRC.tcl
source $::env(SETTINGS)
source flow/read_sdc.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# macro clock pins off the tree
# The tree builder would give the register files a macro tree of their own,
# clocked well before the flops that talk to them. Their clock pins are
# taken off before the tree is built and hung on its leaves afterwards.
set macro_clocks {}
foreach cell [get_cells *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      set term [sta::sta_to_db_pin $pin]
      lappend macro_clocks [list $term [$term getNet]]
      $term disconnect
    }
  }
}
puts "register file clock pins taken off the tree: [llength $macro_clocks]"

# clock tree
# Clock wires are estimated on M5, which the tree uses for its trunks, in
# place of the platform's average over all layers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# macro clock pins onto the leaves
# Each register file takes the nearest leaf net that hangs below its own
# clock gate, so that it sees the insertion delay of the flops around it.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
        incr buffers
      }
    }
    if {$buffers == 0 || [llength [$net getITerms]] > $buffers + 1} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getLocation]
    }
  }
  return {0 0}
}

set leaves_of {}
foreach entry $macro_clocks {
  lassign $entry term root
  set root_name [$root getName]
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [tree_leaves $root]
  }
  lassign [[$term getInst] getLocation] macro_x macro_y
  set box [[$term getInst] getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves_of $root_name] {
    lassign [leaf_driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $term connect $best
  puts "[[$term getInst] getName]/[[$term getMTerm] getName] on [$best getName]"
}

# legalize the tree
detailed_placement

# constraints on the built tree
# Port budgets now count from the registers' mean arrival, so the SDC is
# read again with the tree in place.
set ::clock_tree_built 1
source flow/read_sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports [file dirname $::env(OUTPUT)]/reports
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt

# repair at both corners
repair_clock_nets
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 12 -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# timing per corner
estimate_parasitics -placement
foreach name $corners {
  set setup [expr {1e12 * [sta::worst_slack_scene $name max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $name min]}]
  puts [format "corner %s setup %.1f ps hold %.1f ps" $name $setup $hold]
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold_paths.rpt
report_clock_skew
report_design_area

write_db $::env(OUTPUT)
