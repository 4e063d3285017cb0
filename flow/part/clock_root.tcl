# The clock port that a clock pin reaches back to, through clock gates and buffers

proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "[$iterm getName]: clock passes $master [$driver getName]"
        }
    }
    return ""
}
