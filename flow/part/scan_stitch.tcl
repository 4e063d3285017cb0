# Scan stitching by location: four chains on clk_core, one on clk_ring

source [file join [file dirname [info script]] load.tcl]

source [file join [file dirname [info script]] clock_root.tcl]

set flops {core {} ring {}}
set by_base [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_root [$inst findITerm CLK]] {
        clk_core { dict lappend flops core $inst }
        clk_ring { dict lappend flops ring $inst }
        default { error "[$inst getName] has no clock from a port" }
    }
    dict set by_base [regsub {\$[^.]*$} [$inst getName] ""] $inst
}

# Order by location
# The flops of a chain are cut into columns of equal count and walked up and down the
# columns in turn, so each chain starts and ends at the south of its strip.
proc serpentine {insts columns} {
    set placed [lmap inst $insts {
        set location [$inst getLocation]
        list $inst [lindex $location 0] [lindex $location 1]
    }]
    set placed [lsort -integer -index 1 $placed]
    set size [expr {int(ceil([llength $placed] / double($columns)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lrange $placed [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
        set slice [lsort -integer -index 2 $slice]
        if {$column % 2} {
            set slice [lreverse $slice]
        }
        lappend order {*}[lmap item $slice {lindex $item 0}]
    }
    return $order
}

proc strips {insts count} {
    set placed [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 0]}]]
    set size [expr {int(ceil([llength $placed] / double($count)))}]
    set groups {}
    for {set strip 0} {$strip < $count} {incr strip} {
        lappend groups [lmap item [lrange $placed [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]] {lindex $item 0}]
    }
    return $groups
}

# Synchronizers
# The second stage of a synchronizer follows its first stage in the chain, so that a
# chain never ends on a first stage and the pair stays together.
proc keep_pairs {order by_base} {
    set partner [dict create]
    foreach inst $order {
        set base [regsub {\$[^.]*$} [$inst getName] ""]
        if {[regexp {^(.*)\.meta(\\?\[\d+\\?\])?$} $base -> prefix bit]} {
            set second "$prefix.stable$bit"
            if {![dict exists $by_base $second]} {
                error "$base has no second stage $second"
            }
            dict set partner $inst [dict get $by_base $second]
        }
    }
    set seconds [dict values $partner]
    set paired {}
    foreach inst $order {
        if {$inst in $seconds} {
            continue
        }
        lappend paired $inst
        if {[dict exists $partner $inst]} {
            lappend paired [dict get $partner $inst]
        }
    }
    if {[llength $paired] != [llength $order]} {
        error "a synchronizer's stages fall into different chains"
    }
    return $paired
}

set chains {}
foreach strip [strips [dict get $flops core] $core_chains] {
    lappend chains [keep_pairs [serpentine $strip 8] $by_base]
}
lappend chains [keep_pairs [serpentine [dict get $flops ring] 2] $by_base]

# Wiring
# The scan outputs are tied low in the RTL; their ties go and the last flop drives them.
# Synthesis may put a buffer between the shared tie and the port: that buffer goes too, or
# its net keeps the port's name and a netlist written from the DEF gets two drivers.
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan"]
        $pin connect $net
    }
    return $net
}

set report [open $::env(REPORTS)/scan_chains.txt w]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tied
        }
    }
    $port connect $previous

    set domain [expr {$index == $ring_chain ? "clk_ring" : "clk_core"}]
    puts $report [format "chain %d %s %d flops, first %s, last %s" $index $domain [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
set report [open $::env(REPORTS)/scan_chains.txt]
puts [read $report]
close $report

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
