# Scan flop swap of the top's own flops: SE on scan_en, SI open until stitching

source [file dirname [info script]]/read_design.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> suffix]} {
    if {[string match DFF* $master_name]} {
      lappend left [$inst getName]
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDFH$suffix]
  if {$twin eq "NULL"} {
    lappend left [$inst getName]
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "$name.plain"
  set scan [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan flops: $swapped swapped"
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 9]"
}

global_connect
write_db $::env(RESULTS_DIR)/4_scan_swap.odb
