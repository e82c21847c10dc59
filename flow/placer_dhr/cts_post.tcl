# TOP: AFTER THE TREE BUILD
# The levels' common step hangs the SRAM clock pins on the register tree,
# reads the port budgets and repairs timing. At the top the repair waits
# until the partitions' branches and the top's delay chain are in place
# (clock_align.tcl), and then runs once on the final clock nets.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  utl::info FLW 950 "Repair deferred until the clock is aligned."
}
source [file join [file dirname [info script]] .. cts_post.tcl]
rename repair_timing_helper {}
rename flow_repair_timing_helper repair_timing_helper
source [file join [file dirname [info script]] clock_align.tcl]
source [file join [file dirname [info script]] test_clock_advance.tcl]

estimate_parasitics -placement
repair_timing_helper

# The joint repair stops after 3,000 hold iterations on a chain head fed from
# a scan input. A pass for hold alone from there takes the worst hold miss
# from -81.3 to -27.9 ps (R20).
repair_timing_helper -hold
detailed_placement
check_placement -verbose
