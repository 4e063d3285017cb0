# Scan flop swap: every flop becomes its scan twin, with SE on scan_en and SI open until stitching

source [file join [file dirname [info script]] load.tcl]

array set twin $scan_pairs
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
set left {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists twin($master_name)]} {
        if {[string match DFF* $master_name] || [string match SDF* $master_name]} {
            lappend left [$inst getName]
        }
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "$name.plain"
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin($master_name)] $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    dict incr swapped $master_name
}

dict for {master count} $swapped {
    puts [format "%-24s -> %-22s %6d" $master $twin($master) $count]
}
if {[llength $left]} {
    error "flops without a scan twin: [lrange $left 0 9]"
}

global_connect
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
