# the same script serves openroad and sta, and only openroad reads the LEFs
set tool [expr {[llength [info commands read_lef]] ? "openroad" : "sta"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corners {ss tt ff}
set block bpd_engine
set errors {}

proc complain {text} {
  lappend ::errors $text
  puts "error: $text"
}

# Messages of the engine's views and of linking are collected, so that a
# warning there fails the check.
proc collect {script} {
  if {$::tool eq "openroad"} {
    utl::teeStringBegin
    uplevel 1 $script
    return [utl::teeStringEnd]
  }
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

if {$tool eq "openroad"} {
  suppress_message STA 1212
  set_thread_count 2
} else {
  suppress_msg 1212
}

# abstracts
if {$tool eq "openroad"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  findings "read_lef $::env(ENGINE_LEF)" [collect {read_lef $::env(ENGINE_LEF)}]
}

# timing views
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {R L SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $::env(MACRO_LIBS)/fakeram_256x64.lib
  set view $::env(ENGINE_VIEWS)/${block}_$corner.lib
  findings "read_liberty $view" [collect {read_liberty -corner $corner $view}]
}

# top netlist
set netlist $::env(NETLIST)
findings "link $netlist" [collect {
  read_verilog $netlist
  link_design longan_bpd
}]
set instances [get_cells -filter "ref_name == $block" *]
if {[llength $instances] == 0} {
  complain "$netlist has no instance of $block"
}
puts "$tool: [llength $instances] instances of $block in $netlist"

# pins of each view
proc pin_table {pins prefix} {
  set table {}
  foreach pin $pins {
    set name [string range [get_full_name $pin] [string length $prefix] end]
    dict set table $name [get_property $pin direction]
  }
  return $table
}

proc bit_pins {table} {
  dict filter $table script {name direction} {
    expr {![dict exists $table "$name\[0\]"]}
  }
}

set reference ""
foreach corner $corners {
  set cell [get_lib_cells -quiet ${block}_$corner/$block]
  if {$cell eq ""} {
    complain "no cell $block in library ${block}_$corner"
    continue
  }
  set pins [bit_pins [pin_table [get_lib_pins -of_objects $cell] ""]]
  set pins [dict map {name direction} $pins {
    set name [lindex [split $name /] end]
    set direction
  }]
  if {$reference eq ""} {
    set reference $pins
    set reference_corner $corner
  } elseif {$pins ne $reference} {
    complain "the pins of ${block}_$corner differ from those of ${block}_$reference_corner"
  }
}
if {$reference eq ""} {
  error "no Liberty view of $block to check"
}

# supply pins
# OpenSTA gives no access to voltage_map, voltage_name or the related
# pins, so these are read from the text of each view.
proc supply_pins {cell} {
  set pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      dict set pins [$port name] [get_property $port direction]
    }
  }
  $iterator finish
  return $pins
}

proc check_supply_text {path supplies} {
  set source [open $path]
  set text [read $source]
  close $source
  set voltages {}
  foreach {- name value} [regexp -all -inline {voltage_map\s*\(\s*(\w+)\s*,\s*([-+0-9.eE]+)\s*\)} $text] {
    dict set voltages $name $value
  }
  if {![regexp {nom_voltage\s*:\s*([-+0-9.eE]+)} $text - nominal]} {
    set nominal 0.7
  }
  set expected [dict create power $nominal ground 0.0]
  dict for {pin type} $supplies {
    set pattern [string map [list PIN $pin] {pg_pin\s*\(\s*"?PIN"?\s*\)\s*\{[^\}]*voltage_name\s*:\s*"?(\w+)"?}]
    if {![regexp $pattern $text - name]} {
      complain "[file tail $path]: pg_pin $pin has no voltage_name"
    } elseif {![dict exists $voltages $name]} {
      complain "[file tail $path]: pg_pin $pin has voltage_name $name, which no voltage_map names"
    } elseif {[dict get $voltages $name] != [dict get $expected $type]} {
      complain "[file tail $path]: $type pin $pin has voltage_name $name at [dict get $voltages $name] V,\
        not [dict get $expected $type] V"
    }
    set pattern [string map [list TYPE $type PIN $pin] {related_TYPE_pin\s*:\s*"?PIN"?\s*;}]
    set related [regexp -all $pattern $text]
    set signals [regexp -all {\mpin\s*\(} $text]
    if {$related != $signals} {
      complain "[file tail $path]: $related of $signals signal pins have related_${type}_pin $pin"
    }
  }
}

set reference_supplies ""
foreach corner $corners {
  set cell [get_lib_cells -quiet ${block}_$corner/$block]
  if {$cell eq ""} {
    continue
  }
  set supplies [supply_pins $cell]
  if {[lsort [dict values $supplies]] ne {ground power}} {
    complain "${block}_$corner has supply pins {$supplies}, not one power and one ground pg_pin"
    continue
  }
  check_supply_text $::env(ENGINE_VIEWS)/${block}_$corner.lib $supplies
  if {$reference_supplies eq ""} {
    set reference_supplies $supplies
    set supply_corner $corner
  } elseif {$supplies ne $reference_supplies} {
    complain "the supply pins of ${block}_$corner differ from those of ${block}_$supply_corner"
  }
}
puts "$tool: supply pins of $block: $reference_supplies"

if {$tool eq "openroad"} {
  set master [[ord::get_db] findMaster $block]
  if {$master ne "NULL"} {
    foreach mterm [$master getMTerms] {
      set type [string tolower [$mterm getSigType]]
      if {$type ni {power ground}} {
        continue
      }
      set name [$mterm getName]
      if {[dict exists $reference $name]} {
        complain "supply pin $name of the LEF is a plain $type pin in the Liberty views"
        set reference [dict remove $reference $name]
      } elseif {![dict exists $reference_supplies $name] || [dict get $reference_supplies $name] ne $type} {
        complain "$type pin $name of the LEF is not a $type pg_pin of the Liberty views"
      }
    }
  }
}

foreach instance $instances {
  set name [get_full_name $instance]
  set pins [bit_pins [pin_table [get_pins -of_objects $instance] "$name/"]]
  dict for {pin direction} $reference {
    if {![dict exists $pins $pin]} {
      complain "$name has no pin $pin, which the Liberty view has"
    } elseif {[dict get $pins $pin] ne $direction} {
      complain "$name/$pin is [dict get $pins $pin] in the netlist and $direction in the Liberty view"
    }
  }
  dict for {pin direction} $pins {
    if {![dict exists $reference $pin]} {
      complain "$name/$pin is not in the Liberty view"
    }
  }
}

if {$tool eq "openroad"} {
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    complain "no LEF macro $block"
  } else {
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
    dict for {pin direction} $reference {
      if {![dict exists $lef_pins $pin]} {
        complain "LEF macro $block has no pin $pin, which the Liberty view has"
      } elseif {[dict get $lef_pins $pin] ne $direction} {
        complain "$block/$pin is [dict get $lef_pins $pin] in the LEF and $direction in the Liberty view"
      }
    }
    dict for {pin direction} $lef_pins {
      if {![dict exists $reference $pin]} {
        complain "$block/$pin of the LEF is not in the Liberty view"
      }
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $block && ![[$inst getMaster] isBlock]} {
        complain "[$inst getName] is linked to a LEF macro that is not a block"
      }
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "%s: LEF macro %s with %d signal pins, %.3f x %.3f um" $tool $block [dict size $lef_pins] \
      [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
  }
}

# arcs at each corner
# Paths must end at the engine inputs and start at its outputs in every
# corner, so that each view times both sides of the boundary. A search
# frees the paths of the one before, so each is read at once.
proc boundary_paths {direction pins corner} {
  set paths [find_timing_paths $direction $pins -corner $corner -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      complain "a path $direction [get_full_name [lindex $pins 0]] at $corner has slack $slack"
    }
  }
  return [llength $paths]
}

findings "read_sdc $::env(SDC)" [collect {read_sdc $::env(SDC)}]
set counts {}
foreach corner $corners {
  set inputs 0
  set outputs 0
  foreach instance $instances {
    set name [get_full_name $instance]
    incr inputs [boundary_paths -to [get_pins -filter "direction == input" $name/*] $corner]
    incr outputs [boundary_paths -through [get_pins -filter "direction == output" $name/*] $corner]
  }
  puts [format "%s: corner %s, %d paths end at engine inputs, %d paths leave engine outputs" \
    $tool $corner $inputs $outputs]
  if {$inputs == 0 || $outputs == 0} {
    complain "the $corner view times no path into or out of $block"
  }
  lappend counts "$inputs $outputs"
}
if {[llength [lsort -unique $counts]] != 1} {
  complain "the corners time different numbers of boundary paths: $counts"
}

if {[llength $errors] > 0} {
  puts "HANDOFF VIEWS FAIL ($tool): [llength $errors] errors"
  exit 1
}
puts "HANDOFF VIEWS PASS ($tool)"
