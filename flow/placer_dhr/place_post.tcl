source [file join [file dirname [info script]] .. scan_stitch.tcl]

# TEST MODE NET
# Mission mode holds test_mode low by case analysis, so the repair after
# placement leaves its net alone. The net runs from the north edge to the
# word clock's test mux beside the PHY, and unbuffered it reached 2.27 ns of
# slew there (R13). It is repaired here with the case analysis lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
