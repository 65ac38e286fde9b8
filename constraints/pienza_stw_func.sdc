# MODE
# Functional mode runs every domain on its own pin clock with BIST idle.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

source constraints/pienza_stw_mission.sdc
