set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set level $::env(LEVEL)
set errors {}

proc complain {text} {
  lappend ::errors $text
  puts "error: $text"
}

proc collect {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  set text [sta::redirect_string_end]
  puts -nonewline $text
  return $text
}

proc findings {label text} {
  foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} {
      complain "$label: [string trim $line]"
    }
  }
}

# views at the slow corner
suppress_msg 1212
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
  read_liberty $::env(MACRO_LIBS)/$macro.lib
}
if {[info exists ::env(ENGINE_VIEWS)]} {
  read_liberty $::env(ENGINE_VIEWS)/bpd_engine_ss.lib
}

findings "link $::env(NETLIST)" [collect {
  read_verilog $::env(NETLIST)
  link_design $level
}]

# parasitics
# Every message of the SPEF reader fails the check: a net it cannot find in
# the netlist is a SPEF of another netlist.
findings "read_spef $::env(SPEF)" [collect {read_spef $::env(SPEF)}]

# unannotated drivers
# A driver is explained only when its net has no load, so that the
# extractor had no wire to write: an output left open (a clock-tree load
# cell, an engine status pin the top does not use) or an input port that
# drives nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
set partial 0
set explained {}
set section ""
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
    set section full
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    set section partial
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq "partial"} {
    complain "partially annotated driver $name"
    continue
  }
  if {$section ne "full"} {
    complain "unread line of the annotation report: $line"
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    complain "unannotated driver $name is not in the netlist"
    continue
  }
  set kind [regsub -all {\d+} $name N]
  if {$net eq "" || $net eq "NULL"} {
    dict incr explained "output left open: $kind"
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports] == 0} {
    dict incr explained "net without a load: $kind"
  } else {
    complain "unannotated driver $name has [expr {[llength $loads] + [llength $ports]}] loads"
  }
}
if {![regexp {Found \d+ unannotated drivers} $report] || ![regexp {Found \d+ partially unannotated} $report]} {
  complain "the annotation report has no count of unannotated drivers"
}

puts "$level: $unannotated unannotated and $partial partially annotated drivers"
dict for {reason count} $explained {
  puts "  $count explained: $reason"
}
if {[llength $errors] > 0} {
  puts "HANDOFF SPEF FAIL ($level): [llength $errors] errors"
  exit 1
}
puts "HANDOFF SPEF PASS ($level)"
