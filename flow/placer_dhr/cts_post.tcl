# TOP: AFTER THE TREE BUILD
# The levels' common step hangs the SRAM clock pins on the register tree,
# reads the port budgets and repairs timing. At the top, the result link's
# registers hang on ungated leaves 113 ps after the mean clock arrival at SS
# (R17), against 47 ps, and the gated result FIFO entries that feed them then
# miss hold by 63.9 ps. So the repair waits until those port registers are
# clocked from a branch nearer the mean (the port register step that the
# forward unit's ECO uses), and then runs once on the final clock nets.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  utl::info FLW 950 "Repair deferred until the port registers are clocked."
}
source [file join [file dirname [info script]] .. cts_post.tcl]
rename repair_timing_helper {}
rename flow_repair_timing_helper repair_timing_helper
source [file join [file dirname [info script]] clock_align.tcl]

if {[info exists ::env(PORT_CLOCK_LIMIT)]} {
  estimate_parasitics -placement
  source [file join [file dirname [info script]] .. port_clock_eco.tcl]
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
