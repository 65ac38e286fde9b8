# MODE
# Memory BIST runs at speed on the functional clocks with bist_en held high.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_en]

source constraints/pienza_stw_mission.sdc
