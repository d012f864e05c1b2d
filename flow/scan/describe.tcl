read_db $::env(INPUT)
set block [ord::get_db_block]
set level [$block getName]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

set ::clock_nets {}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
  if {$net ne "NULL" && [dict exists $::clock_nets [$net getName]]} {
    lassign [dict get $::clock_nets [$net getName]] port inverted
    return [list $port [expr {$inverted ? ($edge eq "rise" ? "fall" : "rise") : $edge}]]
  }
  set first $net
  set inverted 0
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      dict set ::clock_nets [$first getName] [list [[lindex $ports 0] getName] $inverted]
      return [list [[lindex $ports 0] getName] $edge]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match *BUF* $master] || [string match HB* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set inverted [expr {!$inverted}]
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  error "clock of [$inst getName] does not trace to a port"
}

# engine chains seen from the top
set engine_chains {}
if {[info exists ::env(ENGINE_CHAINS)]} {
  set file [open $::env(ENGINE_CHAINS)]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(even|odd)} $line -> \
        index clock edge flops shift parity]} {
      dict set engine_chains $index [list $clock $flops $shift [expr {$parity eq "odd"}]]
    }
  }
  close $file
}

# trace back from each scan output
# The walk passes buffers, delay cells (HB, which the hold ECO puts on scan
# paths) and inverters, counts one inversion for every QN and every inverter,
# and steps over an engine instance through the chain of the same index
# inside it.
set chains {}
set scanned {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    lappend outputs [$bterm getName]
  }
}
foreach port [lsort -dictionary $outputs] {
  regexp {\[(\d+)\]} $port -> index
  set net [[$block findBTerm $port] getNet]
  set items {}
  set inversions 0
  set start ""
  while {$start eq ""} {
    if {$net eq "NULL"} {
      error "$port: chain ends on an unconnected pin"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
          set start [$bterm getName]
        }
      }
      if {$start eq ""} {
        error "$port: chain is broken at net [$net getName]"
      }
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
      if {[dict exists $scanned [$cell getName]]} {
        error "$port: [$cell getName] is in two chains or a loop"
      }
      dict set scanned [$cell getName] $port
      lappend items [list flop $cell]
      incr inversions
      set net [[$cell findITerm SI] getNet]
    } elseif {[string match *BUF* $master] || [string match HB* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$cell findITerm A] getNet]
    } elseif {$master eq "bpd_engine"} {
      regexp {\[(\d+)\]} [[$driver getMTerm] getName] -> inner
      if {![dict exists $engine_chains $inner]} {
        error "$port passes [$cell getName] chain $inner, and the engine's description has no such chain"
      }
      lappend items [list engine $cell $inner]
      incr inversions [lindex [dict get $engine_chains $inner] 3]
      set net [[$cell findITerm scan_in\[$inner\]] getNet]
    } else {
      error "$port: chain passes $master [$cell getName]"
    }
  }
  set items [lreverse $items]

  # clock, edge order and synchronizer pairs
  set clocks {}
  set shift 0
  set wire 0
  set previous ""
  set flops 0
  for {set position 0} {$position < [llength $items]} {incr position} {
    set item [lindex $items $position]
    if {[lindex $item 0] eq "engine"} {
      lassign [dict get $engine_chains [lindex $item 2]] clock count cycles
      dict set clocks "$clock rise" 1
      incr flops $count
      incr shift $cycles
      set previous ""
      continue
    }
    set inst [lindex $item 1]
    set here [$inst getLocation]
    if {$previous ne ""} {
      incr wire [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
    set clock [clock_of $inst]
    dict set clocks $clock 1
    incr flops
    if {[lindex $clock 1] eq "rise"} {
      incr shift
    } elseif {$position != [llength $items] - 1} {
      error "$port: falling-edge flop [$inst getName] is not last"
    }
    if {[regexp {^(.*\.u_sync\w*)\.stage1(.*)$} [$inst getName] -> sync bit]} {
      set next [lindex $items [expr {$position + 1}]]
      if {[lindex $next 0] ne "flop" || [[lindex $next 1] getName] ne "$sync.stage2$bit"} {
        error "$port: first stage [$inst getName] is not followed by its second stage"
      }
    }
  }
  set clock_names [lsort -unique [lmap key [dict keys $clocks] {lindex $key 0}]]
  if {[llength $clock_names] != 1} {
    error "$port mixes clocks: $clock_names"
  }
  if {[llength $items] == 0} {
    error "$port is joined straight to $start"
  }
  set edges [lsort [lmap key [dict keys $clocks] {lindex $key 1}]]
  set parity [expr {$inversions % 2 ? "odd" : "even"}]
  dict set chains $index [list $start $port [lindex $clock_names 0] [join $edges ,] $flops $shift $parity $wire $items]
}

# flops left out
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    if {![dict exists $scanned [$inst getName]]} {
      error "[$inst getName] is in no chain"
    }
  } elseif {[string match DFFASR* $master]} {
    lappend unscanned [list $inst "asynchronous set and reset, which no ASAP7 scan flop has"]
  } elseif {[regexp {^(DFF|DH|DL|SDF)} $master]} {
    error "[$inst getName] ($master) is neither scanned nor explained"
  }
}

# description
set file [open $::env(OUTPUT) w]
puts $file "Scan chains of $level\n"
puts $file "Every hop goes from a QN output to the next SI, so each flop inverts the data."
puts $file "Shift is the delay in shift cycles from scan_in, applied before a rising edge, to scan_out,"
puts $file "strobed before the next rising edge. Even parity means scan_out repeats scan_in, odd means"
puts $file "it is inverted. Hops_um is the Manhattan distance between consecutive flops of the level's"
puts $file "own segment, placed cell to placed cell. Shift runs with scan_en = 1 and test_mode = 1.\n"
puts $file [format "%-5s  %-11s  %-12s  %-8s  %-9s  %6s  %6s  %-6s  %s" chain scan_in scan_out clock edges flops shift parity hops_um]
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] start port clock edges flops shift parity wire
  puts $file [format "%-5s  %-11s  %-12s  %-8s  %-9s  %6d  %6d  %-6s  %.0f" $index $start $port $clock $edges $flops $shift \
    $parity [expr {$wire / double([$block getDbUnitsPerMicron])}]]
}

foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] start port clock edges flops shift parity wire items
  puts $file "\nChain $index, $start to $port\n"
  set position 0
  foreach item $items {
    if {[lindex $item 0] eq "engine"} {
      lassign [dict get $engine_chains [lindex $item 2]] - count
      puts $file [format "%6s  %s chain %d (%d flops)" - [[lindex $item 1] getName] [lindex $item 2] $count]
      continue
    }
    set inst [lindex $item 1]
    lassign [$inst getLocation] x y
    incr position
    puts $file [format "%6d  %-48s  %-26s  %8.3f %8.3f" $position [plain [$inst getName]] \
      [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

puts $file "\nUnscanned flops ([llength $unscanned])\n"
foreach entry $unscanned {
  lassign $entry inst reason
  puts $file "  [plain [$inst getName]]  [[$inst getMaster] getName]  $reason"
}
close $file
puts "scan description of $level: [dict size $chains] chains, [dict size $scanned] flops, [llength $unscanned] unscanned"
