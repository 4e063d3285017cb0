# Clock offset of each partition's registers from the top's, at SS
# A partition's registers see its clock pin's arrival plus the clock tree path that its
# slow timing view gives. The cluster budgets count both sides from the mean arrival at
# the top's own registers, and allow 30 ps between them. Late arrivals are used on
# both sides, so the derate largely cancels.

source [file join [file dirname [info script]] .. .. scripts checks clock_latency.tcl]

proc top_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match u_part* [get_full_name $pin]]} {
      continue
    }
    if {[lsearch -exact [get_property [get_property $pin clocks] name] clk_core] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "[get_full_name $pin] has no clock arrival"
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    error "no top register on clk_core"
  }
  return [expr {$total / $count}]
}

proc partition_offset {index reference} {
  set pin [get_pins u_part${index}/clk_core]
  set arrival [get_property $pin arrival_max_rise]
  set inside [view_tree_path $::env(PART_LIB) clk_core $pin max]
  return [expr {$arrival + $inside - $reference}]
}
