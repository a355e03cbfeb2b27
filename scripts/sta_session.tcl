# Timing session of one corner on a database, for the own timing checks
# Environment: OWN_CORNER (slow or fast), OWN_ODB, OWN_SDC, OWN_SPEF (all optional)

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [setting OWN_CORNER slow]
set database [setting OWN_ODB build/asrc/results/6_final.odb]
set sdc [setting OWN_SDC flow/asrc_func.sdc]

# Liberty of the corner
# The standard cells are the kit's copy, as in the flow and the sign-off timing, unless
# OWN_CELL_LIBERTY names another folder. The SRAM views are the platform's.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cells [setting OWN_CELL_LIBERTY $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib]
switch $corner {
    slow { set conditions {1p08V_125C 1p08V_125C} }
    fast { set conditions {1p32V_m40C 1p32V_m55C} }
    default { fail "unknown corner $corner" }
}
lassign $conditions cell_condition sram_condition
set views [list $cells/sg13g2_stdcell_${corner}_$cell_condition.lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend views $kit/${sram}_${corner}_$sram_condition.lib
}
foreach view $views {
    if {![file exists $view]} {
        fail "missing Liberty $view"
    }
    read_liberty $view
}

# Database
foreach input [list $database $sdc] {
    if {![file exists $input]} {
        fail "missing input $input"
    }
}
read_db $database
set block [ord::get_db_block]

# Clock tree
# The tree is taken as built when the clk port drives only buffers and inverters.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail "no clk port net in $database"
}
set root_sinks 0
set root_buffers 0
foreach iterm [[$clock_port getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    incr root_sinks
    if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        incr root_buffers
    }
}
set tree_built [expr {$root_sinks > 0 && $root_sinks == $root_buffers}]
if {$tree_built} {
    set ::clock_tree_built 1
}

# Parasitics
# A SPEF counts only when it is newer than the database, so that a stale extraction is never read.
# OWN_SIGNOFF names the sign-off run whose extraction comes first.
set spef [setting OWN_SPEF ""]
if {$spef ne "" && ![file exists $spef]} {
    fail "missing SPEF $spef"
}
if {$spef eq ""} {
    set candidates [glob -nocomplain [setting OWN_SIGNOFF build/signoff/asrc]/parasitics/${corner}*.spef]
    lappend candidates [file dirname [file dirname $database]]/views/asrc_$corner.spef [file rootname $database].spef
    foreach candidate $candidates {
        if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $database]} {
            set spef $candidate
            break
        }
    }
}
if {$spef eq ""} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    read_spef $spef
    set parasitics "from $spef"
}

# Constraints
# Loads set in the SDC are timed wrongly until the parasitics are read again.
read_sdc $sdc
if {$spef eq ""} {
    estimate_parasitics -placement
} else {
    read_spef $spef
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
    set clocks "propagated through the tree"
} else {
    set clocks "ideal, no clock tree"
}
puts "corner $corner, [file tail $database], [file tail $sdc], parasitics $parasitics, clocks $clocks"
puts "standard cells from [lindex $views 0]"

# Clock pins of the registers and macros, and the late rising arrival at each
# Spare registers (names starting with OWN_SPARE_PREFIX) have their clock tied off, so they
# are left out and counted. Any other pin without a finite arrival fails the check.
proc clocked_pins {} {
    set prefix [setting OWN_SPARE_PREFIX ""]
    set pins {}
    set spares 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        if {$prefix ne "" && [string first $prefix $name] == 0} {
            incr spares
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "no clock arrival at $name"
        }
        lappend pins [list $pin $arrival]
    }
    if {$spares} {
        puts "$spares spare registers left out, their clock pins tied off"
    }
    return $pins
}
