# Power grid: M1 and M2 rails, M5 and M6 straps, macro pins on M4; the M6 straps are the pins

source [file join [file dirname [info script]] load.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Tag macros
# A tag macro draws 2.5 mW from a footprint of 8.4 x 28 um, and with the banks'
# straps its supply had the worst static drop of the partition (0.48% of VDD in
# run P7). Its straps stand at half the banks' pitch, so each M4 bar and M6 strap
# has twice the crossings. Wider straps served as well for the drop, but their
# generated V4 arrays leave M4 pads 0.096 um tall, which breaks M4.W.3.
define_pdn_grid -name tag_macros -voltage_domains CORE -macro -cells $tag_macro \
    -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid tag_macros -layer M5 -width $tag_m5_width -spacing $tag_m5_spacing \
    -pitch $tag_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid tag_macros -layers {M4 M5}
add_pdn_connect -grid tag_macros -layers {M5 M6}

# Other macros
# Each macro gets M5 straps of its own at a fifth of the core pitch, which drop
# onto its M4 supply bars and rise to the core's M6 straps. With the core's M5
# straps alone a tag macro was crossed only once or twice, and the worst static
# drop of the partition sat there. The straps start clear of the pin edge.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Supply check
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    error "$open_pins supply pins are not connected"
}
check_power_grid -net VDD -error_file $::env(REPORTS)/pdn_vdd.rpt
check_power_grid -net VSS -error_file $::env(REPORTS)/pdn_vss.rpt

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
