# Shift mode sets test_mode and scan_en, so the internal resets come from the
# ports and every clock gate is open. Clocks and budgets follow in sce_test.sdc.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
