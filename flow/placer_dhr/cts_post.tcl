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

# PORT REGISTER CLOCKS
# The result link's registers sat on the ungated tree's leaves 61 to 73 ps
# after the mean of the top's registers, and port skew was 72.6 ps against
# 47.05 ps, with hold -18.5 ps at FF from result_ready (R22). The
# partitions' port clock step (port_clock_eco.tcl) runs here on placement
# parasitics, moving leaves only (PORT_CLOCK_MOVE_LEAVES): its first pass
# moves each late group's leaf up its branch, and its second pass, measured
# again, moves the leaves that are still late.
if {[info exists ::env(PORT_CLOCK_LIMIT)]} {
  set port_clock_script [file join [file dirname [info script]] .. port_clock_eco.tcl]
  estimate_parasitics -placement
  set ::port_clock_pass first
  source $port_clock_script
  estimate_parasitics -placement
  set ::port_clock_pass trim
  source $port_clock_script
}

estimate_parasitics -placement
repair_timing_helper

# The joint repair stops after 3,000 hold iterations on a chain head fed from
# a scan input. A pass for hold alone from there takes the worst hold miss
# from -81.3 to -27.9 ps (R20).
repair_timing_helper -hold
detailed_placement
check_placement -verbose
