source flow/platform.tcl
read_db $::env(INPUT)
source $platform_dir/setRC.tcl
set reports [file dirname $::env(OUTPUT)]/reports
set stem [file rootname $::env(OUTPUT)]

# fill
# Decaps go first, then plain fillers close the gaps, so that every row is
# filled and the rails run unbroken for the deck. Each threshold-voltage
# flavour needs fillers of its own implant.
set fillers {}
foreach flavour {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend fillers DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# nets named like an instance
# Verilog keeps nets and instances in one name space, and insert_buffer can
# give a net its buffer's name, so such a net is renamed.
set block [ord::get_db_block]
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    puts "net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}

# databases before extraction
# extract_parasitics drops the router's patches, so the layout is written
# first.
write_db $::env(OUTPUT)
write_def $stem.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stem.v

# extraction
# OpenRCX exits cleanly without a SPEF when a model is missing, so an old
# file is removed first and a missing one stops the stage.
file delete -force $stem.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stem.spef
if {![file exists $stem.spef] || [file size $stem.spef] == 0} {
  error "extraction wrote no SPEF"
}

# The date line is cleared, so that an unchanged layout gives the same file
# and the stages after it are not rerun for a new date.
set spef [open $stem.spef]
set text [read $spef]
close $spef
regsub -line {^\*DATE .*$} $text {*DATE ""} text
set spef [open $stem.spef w]
puts -nonewline $spef $text
close $spef
foreach name $corners {
  read_spef -corner $name $stem.spef
}

# timing at each corner
# Only func is reported here. Bist times the same paths, and shift is left
# to sign-off, because OpenSTA passes no edge through a clock gate whose SE
# is held at 1 and the strict reading then stops on the untimed outputs.
set ::clock_tree_built 1
foreach mode {func} {
  set ::env(SIGNOFF_MODE) $mode
  source flow/read_sdc.tcl
  set_propagated_clock [all_clocks]
  foreach name $corners {
    set setup [expr {1e12 * [sta::worst_slack_scene $name max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $name min]}]
    puts [format "mode %s corner %s setup %.1f ps hold %.1f ps" $mode $name $setup $hold]
  }
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/final_${mode}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/final_${mode}_hold_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew
report_design_area
