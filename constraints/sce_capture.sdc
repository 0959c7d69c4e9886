# Capture mode sets test_mode with scan_en low, so the internal resets come
# from the ports and the flops take their functional inputs. Clocks and
# budgets follow in sce_test.sdc.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
