# the same script serves openroad and sta, and only openroad reads the LEFs
set tool [expr {[llength [info commands read_lef]] ? "openroad" : "sta"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corners {ss tt ff}
set block bpd_engine
set top longan_bpd
set errors {}

proc complain {text} {
  lappend ::errors $text
  puts "error: $text"
}

# Messages of the hand-off views and of linking are collected, so that a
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
  foreach lef [list $::env(ENGINE_LEF) $::env(TOP_LEF)] {
    findings "read_lef $lef" [collect {read_lef $lef}]
  }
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
  foreach view [list $::env(ENGINE_VIEWS)/${block}_$corner.lib $::env(TOP_VIEWS)/${top}_$corner.lib] {
    findings "read_liberty $view" [collect {read_liberty -corner $corner $view}]
  }
}

# top netlist
set netlist $::env(NETLIST)
findings "link $netlist" [collect {
  read_verilog $netlist
  link_design $top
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

proc library_pins {level} {
  set reference ""
  foreach corner $::corners {
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      complain "no cell $level in library ${level}_$corner"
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
      complain "the pins of ${level}_$corner differ from those of ${level}_$reference_corner"
    }
  }
  if {$reference eq ""} {
    error "no Liberty view of $level to check"
  }
  return $reference
}

set reference [library_pins $block]
set top_reference [library_pins $top]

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

proc library_supplies {level views} {
  set reference ""
  foreach corner $::corners {
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      continue
    }
    set supplies [supply_pins $cell]
    if {[lsort [dict values $supplies]] ne {ground power}} {
      complain "${level}_$corner has supply pins {$supplies}, not one power and one ground pg_pin"
      continue
    }
    check_supply_text $views/${level}_$corner.lib $supplies
    if {$reference eq ""} {
      set reference $supplies
      set reference_corner $corner
    } elseif {$supplies ne $reference} {
      complain "the supply pins of ${level}_$corner differ from those of ${level}_$reference_corner"
    }
  }
  puts "$::tool: supply pins of $level: $reference"
  return $reference
}

set supplies [library_supplies $block $::env(ENGINE_VIEWS)]
set top_supplies [library_supplies $top $::env(TOP_VIEWS)]

# LEF against the Liberty views
# A supply that the views give as a plain pin is reported here and then
# left out of the pin comparisons, so that it is reported once.
proc check_lef {level reference supplies} {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    complain "no LEF macro $level"
    return $reference
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set type [string tolower [$mterm getSigType]]
    set name [$mterm getName]
    if {$type ni {power ground}} {
      dict set lef_pins $name [string tolower [$mterm getIoType]]
    } elseif {[dict exists $reference $name]} {
      complain "supply pin $name of the LEF is a plain $type pin in the Liberty views"
      set reference [dict remove $reference $name]
    } elseif {![dict exists $supplies $name] || [dict get $supplies $name] ne $type} {
      complain "$type pin $name of the LEF is not a $type pg_pin of the Liberty views"
    }
  }
  dict for {pin direction} $reference {
    if {![dict exists $lef_pins $pin]} {
      complain "LEF macro $level has no pin $pin, which the Liberty view has"
    } elseif {[dict get $lef_pins $pin] ne $direction} {
      complain "$level/$pin is [dict get $lef_pins $pin] in the LEF and $direction in the Liberty view"
    }
  }
  dict for {pin direction} $lef_pins {
    if {![dict exists $reference $pin]} {
      complain "$level/$pin of the LEF is not in the Liberty view"
    }
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "%s: LEF macro %s with %d signal pins, %.3f x %.3f um" $::tool $level [dict size $lef_pins] \
    [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
  return $reference
}

if {$tool eq "openroad"} {
  set reference [check_lef $block $reference $supplies]
  set top_reference [check_lef $top $top_reference $top_supplies]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $block && ![[$inst getMaster] isBlock]} {
      complain "[$inst getName] is linked to a LEF macro that is not a block"
    }
  }
}

# netlist against the Liberty views
proc check_netlist_pins {name reference pins} {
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

foreach instance $instances {
  set name [get_full_name $instance]
  check_netlist_pins $name $reference [bit_pins [pin_table [get_pins -of_objects $instance] "$name/"]]
}
set ports [bit_pins [pin_table [get_ports *] ""]]
check_netlist_pins $top $top_reference $ports
puts "$tool: [dict size $ports] ports of $top in $netlist, [dict size $top_reference] signal pins in its Liberty views"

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
