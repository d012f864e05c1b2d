source flow/platform.tcl
read_db $::env(INPUT)
source $platform_dir/setRC.tcl
source $::env(SETTINGS)
set reports [file dirname $::env(OUTPUT)]/reports

# detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas
check_antennas -report_file $reports/route_antennas.rpt

if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area
write_db $::env(OUTPUT)
