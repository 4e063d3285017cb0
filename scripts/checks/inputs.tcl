# Inputs named by the environment

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
            error "$name is not set"
        }
    }
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "missing input: $path"
    }
    return $path
}

# Every missing file is named at once, so that one absent input does not hide another.
proc require_files {paths} {
    set missing {}
    foreach path $paths {
        if {![file isfile $path] || [file size $path] == 0} {
            lappend missing $path
        }
    }
    if {[llength $missing]} {
        error "missing input: [join $missing {, }]"
    }
}
