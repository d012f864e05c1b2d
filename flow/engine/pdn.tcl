source flow/platform.tcl
read_db $::env(INPUT)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# standard cell grid
# The M6 straps are the block's supply pins. The drop from them to the
# rails is about 0.4% of the supply at 4.2 uA/um2 with M5 every 10.8 um and
# M6 every 5.4 um, inside the engine's 0.7% share. The wide M5 pitch leaves
# tracks for the posterior buses that cross the macro row.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files
# Each macro gets two M5 straps a net of its own, because the core pitch
# does not put both nets over every 8.36 um macro.
define_pdn_grid -name macros -voltage_domains Core -macro \
  -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 1.88 -pitch 4.0 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $::env(OUTPUT)
