read_db $::env(DATABASE)
source $::env(SETTINGS)
set level $::env(LEVEL)
set block [ord::get_db_block]
set findings 0

proc finding {check message} {
  global findings
  puts "FAIL $check: $message"
  incr findings
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set halo 1.08
set tolerance 0.01

# instances by kind
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] || [$master isEndCap]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {![$inst isPlaced]} {
    finding placement "[$inst getName] is not placed"
  }
}

# utilization
# The engine is sized for 54% of cells and macros over the core. Placement
# repair may add a few points, and anything outside 50% to 60% means the
# outline no longer fits the netlist.
if {$level eq "bpd_engine"} {
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
  if {$utilization < 50.0 || $utilization > 60.0} {
    finding utilization [format "%.1f%% is outside 50%% to 60%%" $utilization]
  }
}

# macro legality
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax]
      || [$box yMax] > [$die yMax]} {
    finding "macro placement" "[$macro getName] reaches outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    finding "macro placement" "[$macro getName] is off the manufacturing grid"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    finding "macro placement" "[$macro getName] is not fixed"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {[$other getName] > [$macro getName] && [$box xMax] > [$next xMin] && [$next xMax] > [$box xMin]
        && [$box yMax] > [$next yMin] && [$next yMax] > [$box yMin]} {
      finding "macro placement" "[$macro getName] overlaps [$other getName]"
    }
  }
}

# keep-outs
# No standard cell may stand within the halo of a macro or an engine.
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[um [$box xMin]] - $halo + $tolerance}]
  set y0 [expr {[um [$box yMin]] - $halo + $tolerance}]
  set x1 [expr {[um [$box xMax]] + $halo - $tolerance}]
  set y1 [expr {[um [$box yMax]] + $halo - $tolerance}]
  set inside {}
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[um [$cell xMax]] > $x0 && [um [$cell xMin]] < $x1 && [um [$cell yMax]] > $y0
        && [um [$cell yMin]] < $y1} {
      lappend inside [$inst getName]
    }
  }
  if {[llength $inside] > 0} {
    finding keep-out "[llength $inside] cells lie within $halo um of [$macro getName],\
      among them [join [lrange $inside 0 2] {, }]"
  }
}

# pin sides
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1 tolerance
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      if {$y1 >= $die_y1 - $tolerance} {
        lappend sides north
      } elseif {$y0 <= $die_y0 + $tolerance} {
        lappend sides south
      } elseif {$x0 <= $die_x0 + $tolerance} {
        lappend sides west
      } elseif {$x1 >= $die_x1 - $tolerance} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

if {$level eq "bpd_engine"} {
  set sides {* north}
} else {
  set sides {
    {scan_* test_mode clk_in rst_in_n s_axis_* tck tms tdi tdo trst_n} west
    {m_axis_*} east
    {clk_core rst_core_n} south
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {patterns side} $sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set actual [pin_side $bterm]
  if {$actual ne $expected} {
    finding "pin side" "$name is on '$actual', expected $expected"
  }
}

# clock entry
set clock_x [lindex [pin_centre [$block findBTerm clk_core]] 0]
if {$level eq "bpd_engine"} {
  set middle [expr {($die_x0 + $die_x1) / 2}]
  if {abs($clock_x - $middle) > 2.0} {
    finding "pin side" "clk_core is [format %.1f [expr {$clock_x - $middle}]] um from the middle of the edge"
  }
}

# macro placement
# Engine: every register file stands on the south edge of the core, upright
# or mirrored in y, with a pin channel of at least 10 um in front of its pin
# edge. All but an odd one stand in mirrored pairs that face each other
# across their channel.
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    return [list west [um [$box xMin]]]
  }
  return [list east [um [$box xMax]]]
}

if {$level eq "bpd_engine"} {
  set core_y0 [um [$core yMin]]
  set paired 0
  foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    if {$orient ni {R0 MY}} {
      finding "macro orientation" "$name is $orient, expected R0 or MY"
      continue
    }
    if {abs([um [[$macro getBBox] yMin]] - $core_y0) > 0.1} {
      finding "macro orientation" "$name does not stand on the south edge of the core"
    }
    lassign [pin_edge $macro] side edge
    set channel [expr {$side eq "west" ? $edge - $die_x0 : $die_x1 - $edge}]
    set facing ""
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set box [$other getBBox]
      if {$side eq "west" && [um [$box xMax]] <= $edge + $tolerance} {
        set gap [expr {$edge - [um [$box xMax]]}]
      } elseif {$side eq "east" && [um [$box xMin]] >= $edge - $tolerance} {
        set gap [expr {[um [$box xMin]] - $edge}]
      } else {
        continue
      }
      if {$gap < $channel} {
        set channel $gap
        set facing $other
      }
    }
    if {$channel < 10.0} {
      finding "macro orientation" [format "%s has a pin channel of %.2f um, expected 10 um or more" $name $channel]
    }
    if {$facing ne "" && [lindex [pin_edge $facing] 0] ne $side} {
      incr paired
    }
  }
  if {$paired != 2 * ([llength $macros] / 2)} {
    finding "macro orientation" "$paired of [llength $macros] register files face a partner across their channel"
  }
} else {
  # Top: engines in a 2 x 2 array, upright below and mirrored above, with a
  # channel of at most 12 um between left and right.
  set engines {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "bpd_engine"} {
      lappend engines $macro
    }
  }
  if {[llength $engines] != 4} {
    finding "macro orientation" "[llength $engines] engines, expected 4"
  }
  set middle [expr {($die_y0 + $die_y1) / 2}]
  set lower {}
  foreach engine $engines {
    set box [$engine getBBox]
    set expected [expr {[um [$box yMax]] <= $middle ? "R0" : "MX"}]
    if {[$engine getOrient] ne $expected} {
      finding "macro orientation" "[$engine getName] is [$engine getOrient], expected $expected"
    }
    if {$expected eq "R0"} {
      lappend lower [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
  if {[llength $lower] == 2} {
    set lower [lsort -real -index 0 $lower]
    set channel [expr {[lindex $lower 1 0] - [lindex $lower 0 1]}]
    puts [format "engine channel: %.3f um" $channel]
    if {$channel > 12.0 || $channel < 5.0} {
      finding channel [format "%.2f um between the lower engines, expected 5 to 12 um" $channel]
    }
    set clock_y [lindex [pin_centre [$block findBTerm clk_core]] 1]
    if {$clock_x < [lindex $lower 0 1] || $clock_x > [lindex $lower 1 0]} {
      finding "pin side" "clk_core does not enter in the channel between the lower engines"
    }
  }
}

# routing layers
# Signals stay on M2 to M6 in the engine and M2 to M7 at the top. Supplies
# stay on M6 and below in the engine, and M8 and M9 carry only supplies.
set top_signal [dict get {bpd_engine M6 longan_bpd M7} $level]
set top_supply [dict get {bpd_engine M6 longan_bpd M9} $level]
set tech [ord::get_db_tech]
set top_signal_level [[$tech findLayer $top_signal] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply] getRoutingLevel]
lassign [split $signal_layers -] low high
if {$high ne $top_signal} {
  finding "routing layers" "the flow routes signals on $signal_layers, expected up to $top_signal"
}
lassign [split $clock_layers -] low high
if {[[$tech findLayer $high] getRoutingLevel] > $top_signal_level} {
  finding "routing layers" "the flow routes clocks on $clock_layers, above $top_signal"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_level : $top_signal_level}]
      if {[$layer getRoutingLevel] > $limit} {
        finding "routing layers" "pin [$bterm getName] is on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_supply_level} {
        finding "routing layers" "[$net getName] has a special wire on [$layer getName]"
        break
      }
    }
  }
}

# scan
# Every flop is a mux-D scan flop with its enable on scan_en. Flops with an
# asynchronous reset have no scan twin in ASAP7 and are listed.
# Repair buffers scan_en, so each enable is traced back through buffers.
proc buffered_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {[buffered_source [[$inst findITerm SE] getNet]] ne $scan_enable} {
      finding scan "[$inst getName] has its scan enable off scan_en"
    }
  } elseif {[string match DFFASR* $master]} {
    puts "unscanned, asynchronous reset: [$inst getName]"
  } elseif {[string match DFF* $master] || [string match DH* $master] || [string match DL* $master]} {
    finding scan "[$inst getName] ($master) is not a scan flop"
  }
}
puts "scan flops: $scan_flops"

puts "check_floorplan $level: $findings findings"
if {$findings > 0} {
  exit 1
}
