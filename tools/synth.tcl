# Synthesis of one level with gatesyn; make passes the settings in the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries: slow corner cells first, since the first sets the units; macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Cells that scan, the tree or the router cannot take. DFFHQx4 has no scan twin
# with the same polarity, so every flop must map to DFFHQNx* and swap to SDFHx*.
set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay one for one with the RTL, for the sign-off register check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)
foreach box $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $box
}
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/1_synth.stages

report_results > $out/1_synth.results.txt
report_cell_usage -flat > $out/1_synth.cells.txt
report_checks -path_count 20 > $out/1_synth.paths.txt
report_estimate > $out/1_synth.estimate.txt
write_netlist -flat $out/1_synth.v

# Cell count, with the SLVT share that the specification bounds at 35%
set total 0
set slvt 0
set usage [open $out/1_synth.cells.txt]
while {[gets $usage line] >= 0} {
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_(\S+))$} $line -> count cell vt]} {
        incr total $count
        if {$vt eq "SL"} {
            incr slvt $count
        }
    }
}
close $usage
set count [open $out/1_synth.count w]
puts $count "$top cells $total (library cells, macros and black boxes aside)"
puts $count [format "$top slvt_share %.1f%%" [expr {$total ? 100.0 * $slvt / $total : 0.0}]]
close $count
