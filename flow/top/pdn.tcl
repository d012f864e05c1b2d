source flow/platform.tcl
read_db $::env(INPUT)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# bump map
set die [ord::get_die_area]
set width [lindex $die 2]
set height [lindex $die 3]
set pitch 50.0
set bumps {}
set columns {}
set rows {}
set map [open $::env(BUMPS)]
gets $map
while {[gets $map line] >= 0} {
  lassign [split $line ,] name net column row x y pad
  if {$x - $pad / 2 < 0 || $x + $pad / 2 > $width || $y - $pad / 2 < 0 || $y + $pad / 2 > $height} {
    error "bump $name at ($x, $y) lies outside the $width x $height um die"
  }
  lappend bumps [list $name $net $x $y $pad]
  dict set columns $column $x
  dict set rows $row $y
}
close $map
if {[dict size $columns] != round($width / $pitch) || [dict size $rows] != round($height / $pitch)} {
  error "the bump map has [dict size $columns] x [dict size $rows] bumps and does not fit the die"
}
set first_column [dict get $columns 0]
set first_row [dict get $rows 0]

# standard cell grid
# Rails, M5 and M6 follow the engine's own grid, and M6 is joined to M7.
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.675
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# upper grid
# M7 runs over the engines and the spine. M8 pairs of 2 um straps (the M8
# width limit, with the 1 um spacing of wide M8) repeat every 6.25 um, one
# pair centred on each bump row. M8 carries the current across the bump
# rows, the direction in which the grid had the least metal: with pairs
# every 12.5 um the top's drop was 1.72% on VDD, and 1.20% with pairs every
# 6.25 um on the same layout (runs/longan_bpd_signoff.rst, third run). M9
# takes 2 um straps too (the deck's M9 width limit), VDD and VSS in turn,
# eight pairs to a bump pitch, so that every bump column sees the same
# straps. A pad centre falls midway between a VDD and a VSS strap, and each
# 16 um pad lies over three straps of its own net. Offsets count from the
# core's lower left corner to a strap's centre, and each layer is one
# stripe set, because pdngen drops one net of a layer whose nets come from
# separate sets.
set core_x0 0.0
set core_y0 0.27
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch [expr {$pitch / 8}] \
  -offset [expr {fmod($first_row - 1.5 - $core_y0, $pitch / 8)}] -starts_with POWER \
  -extend_to_boundary
set m9_pitch [expr {$pitch / 8}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$m9_pitch / 2 - 2.0}] -pitch $m9_pitch \
  -offset [expr {fmod($first_column - $m9_pitch / 4 - $core_x0, $m9_pitch) + $m9_pitch}] \
  -starts_with POWER -extend_to_boundary
# The default cut arrays between wide straps break the V6 and V8 spacing of
# the ASAP7 rules, so both connects get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# engines
# Their M6 straps are the block pins, met by the M7 straps above.
define_pdn_grid -name engines -voltage_domains Core -macro -cells bpd_engine
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.078 0.078}

# window RAM
define_pdn_grid -name rams -voltage_domains Core -macro -cells fakeram_256x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# power sources for sign-off
# Each bump feeds each of its own net's M9 straps under its pad at five
# points.
set block [ord::get_db_block]
set sources [dict create VDD {} VSS {}]
foreach bump $bumps {
  lassign $bump name net x y pad
  set half [expr {$pad / 2}]
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set left [expr {max([ord::dbu_to_microns [$box xMin]], $x - $half)}]
      set right [expr {min([ord::dbu_to_microns [$box xMax]], $x + $half)}]
      if {$right <= $left || [ord::dbu_to_microns [$box yMin]] > $y - $half
          || [ord::dbu_to_microns [$box yMax]] < $y + $half} {
        continue
      }
      set centre [expr {($left + $right) / 2}]
      foreach offset {-6 -3 0 3 6} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
      }
      set found 1
    }
  }
  if {!$found} {
    error "bump $name ($net) has no $net M9 strap under its pad"
  }
}
set toml [open [file dirname $::env(OUTPUT)]/power_sources.toml w]
puts $toml "# generated by flow/top/pdn.tcl from flow/bumps/longan_bpd.csv; the sign-off configuration includes the committed copy"
puts $toml "\[power\]"
dict for {net points} $sources {
  puts $toml "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $toml

write_db $::env(OUTPUT)
