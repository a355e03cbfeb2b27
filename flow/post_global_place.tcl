source flow/flow_checks.tcl
source flow/scan_stitch.tcl

# Input buffers beside their pins
# buffer_ports leaves each input's buffer to the placer, which pulls it towards the loads. The
# timing model lumps the wire from the pin to that buffer into the pin's capacitance, and with
# the buffer of rst_n 540 um inside the die the model's hold arc was 0.011 ns optimistic.
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match input* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} {
        continue
    }
    $inst setLocation {*}[inner_location $block [$bterm getName]]
    incr moved
}
utl::info FLW 915 "$moved input buffers moved beside their pins."

check_constraints "global placement"
