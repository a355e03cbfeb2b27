# Worst setup path of a database at one corner, and the slack of a given path
# OWN_CORNER=slow [OWN_FROM=PIN OWN_TO=PIN] openroad -no_init -exit scripts/worst_path.tcl

source [file join [file dirname [info script]] sta_session.tcl]

proc show {label ends} {
    if {![llength $ends]} {
        fail "no $label"
    }
    set end [lindex $ends 0]
    set start [get_full_name [[[$end path] start_path] pin]]
    puts "$label: slack [sta::format_time [$end slack] 3] ns from $start to [get_full_name [[$end path] pin]]"
}

show "worst setup path" [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]

# Either end can be a port
proc path_end {name} {
    set found [get_pins -quiet $name]
    if {![llength $found]} {
        set found [get_ports -quiet $name]
    }
    return $found
}

if {[setting OWN_FROM ""] ne ""} {
    set from [path_end $::env(OWN_FROM)]
    set to [path_end $::env(OWN_TO)]
    if {![llength $from] || ![llength $to]} {
        fail "path $::env(OWN_FROM) to $::env(OWN_TO) not found"
    }
    show "given path" [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
}
puts "PASS: worst setup path reported"
