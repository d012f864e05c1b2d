# constraints
# Reading is strict. A name that matches nothing, an unclocked register, a
# loop or an endpoint that no constraint reaches stops the stage.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {not found|no valid objects} $sdc_messages]} {
  error "$::env(SDC) names objects that do not exist"
}
with_output_to_variable setup_problems {
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
}
if {$setup_problems ne ""} {
  error "check_setup on $::env(SDC):\n$setup_problems"
}

# unconstrained endpoints
# check_setup also lists endpoints that only a set_max_delay bounds, and
# endpoints that carry a constant: a tie cell, or an output of a hardened
# block with no arc into it, behind any buffers. Both are listed, and every
# other endpoint stops the stage.
proc constant_driver {net} {
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return 0
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match TIE* $master] || [llength [get_timing_edges -to $driver]] == 0} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
  return 0
}
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $report \n] {
  if {![string match "  *" $line]} {
    continue
  }
  set name [string trim $line]
  set endpoint [get_pins -quiet $name]
  if {$endpoint ne ""} {
    set net [get_nets -of_objects $endpoint]
  } else {
    set endpoint [get_ports $name]
    set net [get_nets -quiet $name]
  }
  sta::redirect_string_begin
  report_checks -to $endpoint -format end
  set path [sta::redirect_string_end]
  if {[constant_driver $net]} {
    puts "constant, not timed: $name"
  } elseif {![string match "*No paths found*" $path]} {
    puts "bounded by an exception only: $name"
  } else {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  error "unconstrained endpoints in $::env(SDC):\n  [join $unconstrained "\n  "]"
}
