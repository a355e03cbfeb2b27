# Scan chains stitched by placement, after global placement
# Each chain takes one horizontal band of flops, runs east along its lower half and back west
# along its upper half, so both ends come out near the west edge where its pins are.

set chain_count 8
set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set buffer_master [$db findMaster sg13g2_buf_2]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 910 "Port $name is missing."
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc inner_location {block name} {
    set bterm [$block findBTerm $name]
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    return [list $x $y]
}

proc add_buffer {block master name input output location} {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# Drives a port's net from its own buffer, so nothing else is left on it
proc take_output_port {block master name source} {
    set net [port_net $block $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $driver }
        }
    }
    set location [inner_location $block $name]
    return [add_buffer $block $master scan_out_buffer_[regsub -all {\D} $name ""] $source $net $location]
}

proc buffered_input {block master name buffer} {
    set net [port_net $block $name]
    set output [odb::dbNet_create $block ${buffer}_net]
    add_buffer $block $master $buffer $net $output [inner_location $block $name]
    return $output
}

proc q_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_q]
        $iterm connect $net
    }
    return $net
}

# Flops by place
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {![$inst isPlaced]} {
        utl::error FLW 911 "Scan flop [$inst getName] is not placed."
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < $chain_count} {
    utl::error FLW 912 "Only $total scan flops for $chain_count chains."
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

# Chain enable
set enable [buffered_input $block $buffer_master scan_en scan_en_buffer]

# Chains
set start 0
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set half [expr {$length / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach entry [concat $outward $inward] { lappend order [lindex $entry 0] }

    # A synchronizer's first stage may never end a chain, so the nearest other flop takes the end.
    # The reset pipeline's first stage samples rst_n straight from the pin and is kept off the end too.
    set last [expr {[llength $order] - 1}]
    set end $last
    while {$end >= 0 && [regexp {u_sync_fs_(in|out)[./]stage1_q|^reset_stage1} [[lindex $order $end] getName]]} {
        incr end -1
    }
    if {$end < 0} {
        utl::error FLW 913 "Chain $chain holds only synchronizer first stages."
    }
    if {$end != $last} {
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    }

    set previous [buffered_input $block $buffer_master scan_in\[$chain\] scan_in_buffer_$chain]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable
        set previous [q_net $block $inst]
    }
    take_output_port $block $buffer_master scan_out\[$chain\] $previous
    lappend report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}

set file [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
puts $file [join $report \n]
close $file
utl::info FLW 914 "Stitched $total scan flops into $chain_count chains."
