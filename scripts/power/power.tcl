# Standard-cell power of one level under each activity file, at the typical corner

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_MODULE)

# A netlist without parasitics is timed on pin loads alone, and its figures are estimates.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "POWER parasitics $::env(POWER_SPEF)"
} else {
  puts "POWER parasitics none"
}
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Macro pins that tell an access
set access_pins {fakeram_256x128 {ce_in} fakeregfile_64x64 {ren_in wen_in} fakeregfile_128x64 {ren_in wen_in}}

foreach {instance saif} $::env(POWER_ACTIVITY) {
  read_saif -scope $::env(POWER_MODULE) $saif
  puts "POWER instance $instance $saif"
  report_activity_annotation
  report_power -digits 4

  foreach macro [get_cells -filter "ref_name =~ fake*"] {
    set master [get_property $macro ref_name]
    foreach pin_name [dict get $access_pins $master] {
      set activity [get_property [get_pins [get_full_name $macro]/$pin_name] activity]
      puts "MACRO $instance [get_full_name $macro] $master $pin_name duty [lindex $activity 1] [lindex $activity 2]"
    }
  }
}
