# Flow constraints, functional mode with test_mode and scan_en free
set test_inputs_free 1
source flow/asrc_func.sdc
