source flow/platform.tcl
read_db $::env(INPUT)
source $platform_dir/setRC.tcl
source flow/read_sdc.tcl
estimate_parasitics -placement

# abstract
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

# timing view of this session's corner
write_timing_model -library_name bpd_engine_$::env(CORNERS) -cell_name bpd_engine $::env(OUTPUT)
