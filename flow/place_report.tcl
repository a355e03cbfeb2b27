# Placed timing of asrc in one sign-off mode and corner

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_RESULTS)/3_place.odb
read_sdc flow/asrc_$mode.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

puts "mode $mode corner $corner"
puts "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts "worst hold slack [sta::format_time [sta::worst_slack_cmd min] 3] ns"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary
report_checks -path_delay max -fields {fanout cap slew} -digits 3
