source flow/platform.tcl
read_db $::env(INPUT)
source $platform_dir/setRC.tcl
source $::env(SETTINGS)
set block [ord::get_db_block]
set reports [file dirname $::env(OUTPUT)]/reports

# detailed route of the new and unwired nets
# On a routed block read back from disk the router can stop with DRT-1231 on
# a pin of a net that the ECO did not touch. That net loses its wires too,
# and the router runs again, at most three times.
set_routing_layers -signal $signal_layers -clock $clock_layers
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt == 3 || $pins eq ""} {
    error "detailed route failed on attempt $attempt: $message"
  }
  foreach {- name} $pins {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set term [$inst findITerm [string range $name [expr {$split + 1}] end]]
    set net [$term getNet]
    puts "attempt $attempt: [$net getName] rerouted for pin $name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

check_antennas -report_file $reports/eco_route_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area
write_db $::env(OUTPUT)
