# Drivers of loaded nets without parasitics, or with parasitics that miss some loads

# Outputs that drive nothing (an adder's unused carry) have no wire and are left out.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match Found* $pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $pin_name]
    }
    if {![llength $pin]} {
        error "report_parasitic_annotation names $pin_name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $pin_name
    }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_total]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_total]} {
    error "report_parasitic_annotation printed no count"
}
puts "drivers without parasitics: $unannotated_total, in part: $partial_total; [llength $unannotated] of them with loads"
