source flow/platform.tcl
read_db $::env(INPUT)
source $platform_dir/setRC.tcl
source $::env(SETTINGS)
source flow/read_sdc.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file dirname $::env(OUTPUT)]/reports

# port buffers after stitching
# scan_in[8] and scan_in[9] reach their chains only in placement, so every
# input that still meets a cell other than a buffer gets a buffer at its pin.
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
  set net [get_nets -quiet [get_name $port]]
  if {$net eq ""} {
    continue
  }
  set buffered 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    set box [[$block findBTerm [get_name $port]] getBBox]
    set name [string map {[ _ ] {}} [get_name $port]]_port
    insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_L -buffer_name $name -net_name $name \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    puts "[get_name $port] buffered at its pin"
  }
}

set engines [get_cells -filter "ref_name == bpd_engine"]
set rams [get_cells -filter "ref_name == fakeram_256x64"]
set engine_clocks [get_pins -of_objects $engines -filter "direction == input && is_clock"]
set ram_clocks [get_pins -of_objects $rams -filter "direction == input && is_clock"]

# block clock pins off the tree
# The engines and the window RAMs are taken off before the tree is built.
# The tree builder would put both on a macro branch of its own and pad the
# register branches with delay buffers of their own, which share nothing
# and so earn no reconvergence credit. The engines get a short branch from
# the die centre below, and the RAMs hang on the register tree.
set block_nets {}
foreach pin [concat $engine_clocks $ram_clocks] {
  set term [sta::sta_to_db_pin $pin]
  lappend block_nets [list $pin $term [$term getNet]]
  $term disconnect
}
set ram_nets [lrange $block_nets 4 end]

# clock trees
# clk_core's root is at the centre of the spine's registers, fed from the
# south pin up the channel. clk_in and tck get small trees of their own.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# engine branch
# A buffer at the die centre drives one buffer beside each engine's clock
# pin. The four pins lie symmetric about the centre, 94 um east or west and
# 23 um north or south of it.
set die [ord::get_die_area]
set centre [list [expr {([lindex $die 0] + [lindex $die 2]) / 2}] [expr {([lindex $die 1] + [lindex $die 3]) / 2}]]
set port_net [lindex [lindex $block_nets 0] 2]
set tree_loads [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"]
foreach entry [lrange $block_nets 0 3] {
  [lindex $entry 1] connect $port_net
}
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $engine_clocks -location $centre \
  -buffer_name clk_core_engines -net_name clk_core_engines
set engine_root [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects \
  [get_nets -of_objects [lindex $engine_clocks 0]] -filter "direction == output"]] -filter "direction == input"]
foreach pin $engine_clocks {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set name [string map {/ _} [get_full_name $pin]]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pin -buffer_name $name -net_name $name \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

# The new nets inherit the tree's double-spacing rule. At an engine pin,
# which sits in a global-route cell that the engine blocks, that rule left
# the incremental global route with an overflow it could not remove, so the
# last stage to each engine pin routes with the default rule.
foreach pin $engine_clocks {
  [[sta::sta_to_db_pin $pin] getNet] setNonDefaultRule NULL
}

# window RAM clock pins onto the register tree
# Each RAM gets a leaf buffer of its own, driven from the net above the
# nearest leaf that clocks the top's flops. Its 25 fF clock pin would slow a
# shared leaf, and it is then clocked like the flops around it.
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc flop_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[is_buffer $inst]} {
        set output [$inst getFirstOutput]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$term getMTerm] getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock]
          && ![string match ICG* [[$inst getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops > 0 && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc input_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
}

foreach entry $ram_nets {
  lassign $entry pin term root
  set box [$term getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach net [flop_leaves $root] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[input_of $leaf_buffer] getNet]
  $term connect $parent
  set name [string map {/ _ . _} [get_full_name $pin]]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $pin -buffer_name ${name}_leaf \
    -net_name ${name}_leaf -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
  puts "[get_full_name $pin] on a leaf buffer of its own from [$parent getName]"
}

# leaf buffers onto their flops
# The tree builder leaves a leaf buffer where its branch ends, up to 40 um
# from the flops that it clocks, and after routing the far clock pins of
# such a leaf reached 66 ps at TT against a limit of 60 ps (13 flops of
# clknet_4_13__leaf_clk_core_regs, 50 um from their buffer). A leaf buffer
# more than 30 um from one of its clock pins is moved to the centre of its
# pins, so that the long wire comes ahead of it. Only those leaves move,
# because the longer wire on the branch above slows the other leaves there.
# A moved leaf with pins more than 20 um from that centre, such as a tck
# leaf with the tdo flop at the west edge, is split. Its far pins, or the
# far half of its pins along its longer side, go to a twin of the buffer
# fed from the same net, so that they keep the leaf's depth, and both
# halves are split again where needed.
proc centre {terms} {
  set x 0
  set y 0
  foreach term $terms {
    set box [$term getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  return [list [expr {round(double($x) / [llength $terms])}] [expr {round(double($y) / [llength $terms])}]]
}

proc place_at {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
    [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc distance {term point} {
  set box [$term getBBox]
  expr {abs([$box xCenter] - [lindex $point 0]) + abs([$box yCenter] - [lindex $point 1])}
}

set leaves {}
set pending {}
foreach clock {clk_core clk_in tck} {
  lappend pending [[$block findBTerm $clock] getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks {}
  set branches 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set output [$inst getFirstOutput]
    if {[is_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      incr branches
      lappend pending [$output getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      incr branches
    } else {
      lappend sinks $term
      if {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$branches == 0 && [llength $sinks] > 0 && $driver ne "NULL" && [is_buffer [$driver getInst]]} {
    lappend leaves [list $net $sinks]
  }
}

set queue {}
foreach leaf $leaves {
  lassign $leaf net sinks
  set box [[[$net getFirstOutput] getInst] getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach term $sinks {
    if {[distance $term $point] > [ord::microns_to_dbu 30]} {
      lappend queue $leaf
      break
    }
  }
}
set moved [llength $queue]
set twins 0
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net sinks
  set queue [lrange $queue 1 end]
  set buffer [[$net getFirstOutput] getInst]
  set point [centre $sinks]
  set near {}
  set far {}
  foreach term $sinks {
    if {[distance $term $point] > [ord::microns_to_dbu 20]} {
      lappend far $term
    } else {
      lappend near $term
    }
  }
  if {[llength $far] == 0} {
    place_at $buffer $point
    continue
  }
  if {[llength $near] == 0} {
    set keyed {}
    foreach term $sinks {
      set box [$term getBBox]
      lappend keyed [list [$box xCenter] [$box yCenter] $term]
    }
    set xs [lsort -integer -index 0 $keyed]
    set ys [lsort -integer -index 1 $keyed]
    set width [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
    set height [expr {[lindex $ys end 1] - [lindex $ys 0 1]}]
    if {$width > $height} {
      set sorted $xs
    } else {
      set sorted $ys
    }
    set half [expr {[llength $sorted] / 2}]
    set near {}
    set far {}
    foreach item [lrange $sorted 0 [expr {$half - 1}]] {
      lappend near [lindex $item 2]
    }
    foreach item [lrange $sorted $half end] {
      lappend far [lindex $item 2]
    }
  }
  incr twins
  set name clock_leaf_twin_$twins
  set twin [odb::dbInst_create $block [$buffer getMaster] $name]
  [$twin findITerm A] connect [[input_of $buffer] getNet]
  set twin_net [odb::dbNet_create $block $name]
  $twin_net setSigType CLOCK
  [$twin findITerm Y] connect $twin_net
  foreach term $far {
    $term disconnect
    $term connect $twin_net
  }
  lappend queue [list $net $near] [list $twin_net $far]
}
puts "$moved of [llength $leaves] leaf buffers moved onto their clock pins, $twins twins for spread pins"

# legalize the tree
detailed_placement

# constraints on the built tree
# Port budgets now count from the registers' mean arrival, so the SDC is
# read again with the tree in place.
set ::clock_tree_built 1
source flow/read_sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# engine insertion delay
# The view states the engine's own tree at its clock pin as min and max
# clock tree path. An engine's registers are clocked at its pin's latency
# plus that tree, and the top's registers must be clocked about as late.
proc view_tree {corner} {
  set view [open $::env(ENGINE_VIEWS)/bpd_engine_$corner.lib]
  set text [read $view]
  close $view
  set pin [string range $text [string first {pin("clk_core")} $text] end]
  foreach type {min max} {
    regexp "${type}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"" $pin -> delay
    lappend delays $delay
  }
  return $delays
}
lassign [view_tree ss] engine_tree_min engine_tree_max
set engine_tree [expr {($engine_tree_min + $engine_tree_max) / 2}]
puts [format "engine tree at SS from its view: %.1f to %.1f ps" $engine_tree_min $engine_tree_max]

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc register_latency {{clock clk_core}} {
  set latency {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[lsearch -exact $::engine_clocks $pin] < 0} {
      lappend latency [get_property $pin arrival_max_rise]
    }
  }
  return [lsort -real $latency]
}

# register trees against the gated branches
# The tree builder hangs a clock's ungated flops on a register tree of
# their own (the net CLOCK_regs) and balances it only coarsely against the
# branches behind the clock gates, about 130 ps short on clk_in. Buffers
# ahead of the register tree's top buffer take up the difference at SS.
proc tree_nets {root} {
  set nets [list [$root getName]]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [is_buffer [$term getInst]]} {
        set output [[$term getInst] getFirstOutput]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          lappend nets [[$output getNet] getName]
        }
      }
    }
  }
  return $nets
}

proc branch_means {clock} {
  set register_tree [tree_nets [[ord::get_db_block] findNet ${clock}_regs]]
  set ungated {}
  set gated {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[lsearch -exact $::engine_clocks $pin] >= 0} {
      continue
    }
    if {[get_full_name [get_nets -of_objects $pin]] in $register_tree} {
      lappend ungated [get_property $pin arrival_max_rise]
    } else {
      lappend gated [get_property $pin arrival_max_rise]
    }
  }
  return [list [mean $ungated] [mean $gated]]
}

foreach clock {clk_core clk_in tck} {
  set top_input [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets ${clock}_regs] \
    -filter "direction == output"]] -filter "direction == input"]
  set stage 25
  for {set count 0} {$count < 12} {incr count} {
    lassign [branch_means $clock] ungated gated
    if {$gated - $ungated < max(10, $stage / 2)} {
      break
    }
    set before $ungated
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $top_input -buffer_name ${clock}_regs_delay \
      -net_name ${clock}_regs_delay
    estimate_parasitics -placement
    set stage [expr {[lindex [branch_means $clock] 0] - $before}]
  }
  puts [format "%s: ungated flops at %.1f ps, gated at %.1f ps, %d delay buffers" $clock $ungated $gated $count]
}

# register tree delay
# The top's registers must be clocked as late as the engines' own, so a
# chain of buffers goes ahead of the whole register tree, where every top
# path shares it. It stands at the south pin, where the tree builder has
# fed both of its roots, so that the balance between them holds. Stages are
# added one at a time at SS. Should the registers already be later, the
# engine branch gets the delay.
set pin_box [[lindex [$port_net getBTerms] 0] getBBox]
set chain [list [ord::dbu_to_microns [$pin_box xCenter]] [expr {[ord::dbu_to_microns [$pin_box yMax]] + 2}]]
proc engine_effective {} {
  set latency {}
  foreach pin $::engine_clocks {
    lappend latency [expr {[get_property $pin arrival_max_rise] + $::engine_tree}]
  }
  return [mean $latency]
}
set stage 25
for {set count 0} {$count < 24} {incr count} {
  set early [expr {[engine_effective] - [mean [register_latency]]}]
  if {abs($early) < $stage / 2} {
    break
  }
  if {$early > 0} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $tree_loads -location $chain \
      -buffer_name clk_core_delay -net_name clk_core_delay
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $engine_root -location $centre \
      -buffer_name clk_core_engines_delay -net_name clk_core_engines_delay
  }
  estimate_parasitics -placement
  set stage [expr {max(10, abs([engine_effective] - [mean [register_latency]] - $early))}]
}
puts [format "register tree delay: %d stages, engines %.1f ps after the registers" $count \
  [expr {[engine_effective] - [mean [register_latency]]}]]

# window RAM clock earlier
# A RAM needs 50 ps of hold on its inputs, so its leaf buffer moves up the
# register tree, one level at a time, until the RAM is clocked at least
# 30 ps ahead of the registers' mean.
foreach entry $ram_nets {
  set pin [lindex $entry 0]
  for {set level 0} {$level < 3} {incr level} {
    if {[get_property $pin arrival_max_rise] < [mean [register_latency]] - 30} {
      break
    }
    set leaf_buffer [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set input [input_of [$leaf_buffer getInst]]
    set above [input_of [[[$input getNet] getFirstOutput] getInst]]
    $input disconnect
    $input connect [$above getNet]
    estimate_parasitics -placement
  }
  puts [format "%s: %.1f ps at SS, %d levels up" [get_full_name $pin] [get_property $pin arrival_max_rise] $level]
}

# legalize the new buffers
detailed_placement

# latency at the engine boundary
proc latency_report {} {
  foreach pin $::engine_clocks {
    puts [format "latency %s: %.1f ps at SS, %.1f ps early" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  foreach pin $::ram_clocks {
    puts [format "latency %s: %.1f ps at SS" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  foreach clock {clk_core clk_in tck} {
    set latency [register_latency $clock]
    puts [format "latency of %d %s registers at SS: %.1f to %.1f ps, mean %.1f ps" [llength $latency] $clock \
      [lindex $latency 0] [lindex $latency end] [mean $latency]]
  }
}
estimate_parasitics -placement
latency_report
set reports [file dirname $::env(OUTPUT)]/reports
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt

# repair at both corners
# repair_design passes over a net that case analysis holds constant, and
# every mode holds test_mode, so its port buffer drove the four engines and
# the reset bypass across the die at 403 ps. It is repaired here with the
# case lifted, once, since the later stages keep the case. The engines'
# views give their input pins no transition limit, and the far ones read up
# to 645 ps after extraction (test_mode, cfg_norm, scan_in), so the design
# is held to the kit's 320 ps for this repair. The repair keeps a quarter of
# the limit in hand, because the global route's estimate read the long
# scan_en branches in the frame accumulator at up to 342 ps after a repair
# without margin here.
repair_clock_nets
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
set_max_transition 320 [current_design]
repair_design -slew_margin 25

# Setup and hold are repaired in func, then hold once more in the flow mode
# for the scan paths, as in the global route stage. The estimated wires of
# long hops read up to 36 ps more hold slack at FF than the extracted ones
# (a scan hop into the core reset synchronizer, at +19.3 ps after global
# route, was -7.3 ps after extraction). With signal wires 0.6 times the
# platform's estimate at FF they read within 15 ps, so FF is estimated on
# those lighter wires from here on and hold is repaired to 20 ps. The
# margin takes more hold buffers than the default cap of a fifth of the
# cells.
set_wire_rc -corner ff -signal -resistance [expr {0.6 * 3.23151e-2}] -capacitance [expr {0.6 * 1.73323e-1}]
set hold_margin 20
set ::env(SIGNOFF_MODE) func
source flow/read_sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
set ::env(SIGNOFF_MODE) flow
source flow/read_sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 50
# optimize_mirroring is left out, because it flips other cells from run to
# run on the same input and so the top's layout did not repeat.
detailed_placement
check_placement -verbose

# supplies of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# timing per corner in func
set ::env(SIGNOFF_MODE) func
source flow/read_sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach name $corners {
  set setup [expr {1e12 * [sta::worst_slack_scene $name max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $name min]}]
  puts [format "corner %s setup %.1f ps hold %.1f ps" $name $setup $hold]
}
report_tns -digits 1
latency_report

# engine boundary
# Paths into the engines, and from the engines to the top's registers and
# to the ports, which the scan chains reach straight from an engine.
set engine_inputs [get_pins -of_objects $engines -filter "direction == input && !is_clock"]
foreach {delay check} {max setup min hold} {
  foreach {name scope} [list in [list -to $engine_inputs] out [list -from $engine_clocks -to [all_registers -data_pins]] \
      ports [list -from $engine_clocks -to [all_outputs]]] {
    set file $reports/cts_engine_${name}_$check.rpt
    report_checks -path_delay $delay {*}$scope -digits 1 > $file
    set report [open $file]
    regexp {(-?[0-9.]+)\s+slack} [read $report] -> slack
    close $report
    puts "engine boundary $name $check: $slack ps"
  }
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold_paths.rpt
report_clock_skew
report_design_area

write_db $::env(OUTPUT)
