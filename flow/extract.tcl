source flow/platform.tcl
read_db $::env(INPUT)
source $platform_dir/setRC.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF.
# OpenRCX exits cleanly without a SPEF when a model is missing, so an old
# file is removed first and a missing one stops the stage.
file delete -force $::env(OUTPUT)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT)
if {![file exists $::env(OUTPUT)] || [file size $::env(OUTPUT)] == 0} {
  error "extraction wrote no SPEF"
}

# The date line is cleared, so that an unchanged layout gives the same file
# and the stages after it are not rerun for a new date.
set spef [open $::env(OUTPUT)]
set text [read $spef]
close $spef
regsub -line {^\*DATE .*$} $text {*DATE ""} text
set spef [open $::env(OUTPUT) w]
puts -nonewline $spef $text
close $spef
