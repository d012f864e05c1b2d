source flow/platform.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_verilog $::env(NETLIST)
link_design bpd_engine
source $platform_dir/setRC.tcl
source flow/read_sdc.tcl

# outline
# The first scan netlist's cells and macros took 6,535 um2 (4,335 of cells and
# 2,200 of macros), so 54% utilization needs a core of 12,100 um2. A 2:1 die
# of two engines, a 10 um channel and a 46 um spine gives W = 2H + 41, hence
# H = 68.58 um (254 rows) and W = 178.416 um, a multiple of 0.432 um so that
# the site, M3 and M5 grids repeat at every copy. The core is one row short
# of the outline at the north and south, since a rail on the edge loses its
# vias.
set width 178.416
set height 68.58
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "0 0.27 $width [expr {$height - 0.27}]" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# macro row
# The nine register files stand along the south edge in four mirrored pairs
# and one single, each pin edge facing a pin channel. The pairs sit back to
# back with only the row halo between them. The row starts on the first M4
# track pitch inside the core, so that the macro pins lie on M4 tracks.
set base 0.288
set halo 1.08
set backs [expr {2 * $halo}]
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
set banks [instances_of fakeregfile_64x64]
set messages [instances_of fakeregfile_128x64]
if {[llength $banks] != 7 || [llength $messages] != 2} {
  error "expected 7 fakeregfile_64x64 and 2 fakeregfile_128x64, found [llength $banks] and [llength $messages]"
}
set row [concat [lrange $banks 0 3] $messages [lrange $banks 4 6]]
set macro_width 8.36
set channel [expr {($width - 9 * $macro_width - 3 * $backs) / 5}]

proc snap {x} {
  return [expr {0.054 * floor($x / 0.054 + 1e-6)}]
}
set pair [expr {2 * $macro_width + $channel + $backs}]
foreach {left right} [lrange $row 0 7] index {0 1 2 3} {
  set x [expr {$index * $pair}]
  place_macro -macro_name $left -location "[snap $x] $base" -orientation MY
  place_macro -macro_name $right -location "[snap [expr {$x + $macro_width + $channel}]] $base" -orientation R0
}
place_macro -macro_name [lindex $row 8] -location "[snap [expr {$width - $macro_width}]] $base" -orientation R0

# pins
# Every port is on M5 along the north edge, grouped by interface in
# data-flow order, with the clock at the middle of the edge.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
set west [port_names {win_valid win_ready win_last win_data* cfg_*}]
set middle [port_names {clk_core rst_core_n}]
set east [port_names {cmt_* sts_* bist_* scan_en test_mode scan_in* scan_out*}]
set placed [llength [concat $west $middle $east]]
if {$placed != [llength [get_ports *]]} {
  error "pin plan covers $placed of [llength [get_ports *]] ports"
}

set track 0.048
set pitch [expr {$track * floor(0.8 * $width / $placed / $track)}]
set centre [expr {0.012 + $track * round(($width / 2 - 0.012) / $track)}]
set position [expr {$centre - $pitch * [llength $west]}]
foreach port [concat $west $middle $east] {
  place_pin -pin_name $port -layer M5 -location "$position [expr {$height - 0.12}]" \
    -pin_size {0.024 0.24} -force_to_die_boundary
  set position [expr {$position + $pitch}]
}

# rows, taps and ties
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]

# scan flops
source $::env(SCAN_SWAP)

report_design_area
write_db $::env(OUTPUT)
