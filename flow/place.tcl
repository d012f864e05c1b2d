source flow/platform.tcl
read_db $::env(INPUT)
source $platform_dir/setRC.tcl
source $::env(SETTINGS)
source flow/read_sdc.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# global placement
global_placement -density $place_density -timing_driven

# scan chains
# Chains are stitched by location once the flops have their global places,
# so that repair and legalization see the final scan nets.
source $::env(SCAN_STITCH)

# electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# timing at the slow corner
# Repair ran on the flow's constraints, which time scan_en as data. The
# reports use the functional mode, as sign-off does.
set ::env(SIGNOFF_MODE) func
source flow/read_sdc.tcl
set reports [file dirname $::env(OUTPUT)]/reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

# congestion estimate
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt

write_db $::env(OUTPUT)
