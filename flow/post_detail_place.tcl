source flow/flow_checks.tcl

# Supplies of the repair buffers
global_connect
check_supplies
check_constraints "detailed placement"
