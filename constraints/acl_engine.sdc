# ============================================================================
# acl_engine.sdc  Engine constraints for the flow, test inputs free
# ============================================================================

# The flow copies this file away from its folder, so the functional file is found by the flow's variable.
source $::env(CONSTRAINTS_DIR)/acl_engine_func.sdc

# scan_en and test_mode are left free here, so the shift paths from each scan output to the next scan input
# get hold repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan_en and test_mode change only between shift and capture, at the 10 ns shift period, so their paths get that
# bound, whichever clock captures them, while their hold stays at the launch edge.
set_max_delay 10000 -from [get_ports {scan_en test_mode}]

# The clock pins need a sharper edge than the cells' own limit: sign-off holds
# them to 60 ps at the typical corner, and the APB gates' leaves came out at
# 68 ps, so the trees are built and repaired to 50 ps.
set_max_transition 50 -clock_path [get_clocks {clk pclk}]
