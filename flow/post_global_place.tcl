source flow/flow_checks.tcl
source flow/scan_stitch.tcl
check_constraints "global placement"
