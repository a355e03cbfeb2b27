source flow/flow_checks.tcl
check_supplies -floorplanning
