yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit_lib $::env(ASAP7_LIB)
file mkdir $out

# kit and macro libraries
# Logic and flops map to LVT at the slow corner. Clock gates and ties are RVT, and SLVT is left for placement
# repair so that the 32% cap is spent only on paths that need it.
set seq_lib $kit_lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs {}
foreach part {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
    lappend logic_libs $kit_lib/asap7sc7p5t_$part.lib.gz
}
set gate_libs [list $kit_lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $kit_lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz]
set macro_libs [lsort [glob $::env(MACRO_LIB_DIR)/fake*.lib]]

set liberty_args {}
foreach lib [concat $logic_libs [list $seq_lib] $gate_libs $macro_libs] {
    read_liberty -lib $lib
    lappend liberty_args -liberty $lib
}

# cells kept out of mapping
# DFFHQx4 and DFFLQx4 have no scan twin, and the small xp cells crowd the pin tracks. With the latches barred,
# an inferred latch stays unmapped and stops the run at the final check.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# read the design
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach lib $macro_libs {
    lappend slang_args --blackboxed-module [file rootname [file tail $lib]]
}
foreach module $::env(SYNTH_BLACKBOX) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# read_slang passes a black box's genvars on to its instances as parameters, which no netlist reader accepts
foreach module $::env(SYNTH_BLACKBOX) {
    set text [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
        setparam -unset $name t:$module
    }
}

# coarse synthesis with hierarchy
synth -top $top -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# register names for equivalence
# Registers are named in their own module, ahead of flattening, so that each keeps its RTL name and not that of
# a port it drives.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# units kept for the count
# Each instance below the top is mapped once as a module of its own, to count its cells. The netlist is then
# mapped flat, which took about 6% fewer cells on the engine at the same slack, because ABC buffers and folds
# constants across the unit boundaries.
select -set units $top/c:* %M A:blackbox %d
setattr -mod -set keep_hierarchy 1 @units
flatten
opt_clean -purge
design -save units
set reset_map [file dirname [info script]]/reset_enable_map.v

set constraint_file $out/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel

set abc_libs {}
foreach lib $logic_libs {
    lappend abc_libs -liberty $lib
}

proc map_cells {} {
    global seq_lib abc_libs dont_use_args constraint_file reset_map

    # clock gates from register enables
    # A synchronous reset is folded into the data and the enable first, because clockgate takes only plain
    # enables. The reset then opens the gate, as it must. Groups under four bits keep a mux, which is smaller.
    techmap -map $reset_map
    opt_expr
    opt_merge
    techmap
    opt_clean
    clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
    dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_N_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
    dfflibmap -liberty $seq_lib {*}$dont_use_args
    opt

    # logic for delay
    setundef -zero
    abc -D $::env(SYNTH_DELAY_PS) -constr $constraint_file {*}$abc_libs {*}$dont_use_args
    opt_clean -purge

    # ties and pass-through buffers
    hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
    insbuf -buf BUFx2_ASAP7_75t_L A Y
}

map_cells
tee -o $out/synth_units.txt stat {*}$liberty_args

# flat netlist
design -load units
setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge
map_cells
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
