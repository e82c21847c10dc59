# TOP: AFTER THE TREE BUILD
# The partitions' branches, the top's delay chain and the test clock are set
# first, so that the levels' common step (SRAM clock pins, port budgets
# against the mean arrival, repair) runs on the final clock nets. The clock
# steps measure with the sign-off procedures that the SDC would otherwise
# bring in only with the common step.
set flow_dir [file dirname [info script]]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source [file join $flow_dir clock_align.tcl]
source [file join $flow_dir test_clock_advance.tcl]
source [file join $flow_dir .. cts_post.tcl]

# PORT REGISTER CLOCKS
# The result link's registers sat on the ungated tree's leaves 61 to 73 ps
# after the mean of the top's registers, and port skew was 72.6 ps against
# 47.05 ps, with hold -18.5 ps at FF from result_ready (R22). The
# partitions' port clock step (port_clock_eco.tcl) runs here on placement
# parasitics, moving leaves only (PORT_CLOCK_MOVE_LEAVES): its first pass
# moves each late group's leaf up its branch, and its second pass, measured
# again, moves the leaves that are still late. It follows the common step,
# because that step hangs each SRAM on a branch two levels above the leaves,
# and run ahead of it the step left leaves at that level, from which four of
# the eight spectrum SRAMs took their clock (R28 trial).
if {[info exists ::env(PORT_CLOCK_LIMIT)]} {
  set port_clock_script [file join $flow_dir .. port_clock_eco.tcl]
  estimate_parasitics -placement
  set ::port_clock_pass first
  source $port_clock_script
  estimate_parasitics -placement
  set ::port_clock_pass trim
  source $port_clock_script
}

# CROSSINGS AND SECOND REPAIR
# The common step read the SDC again, which takes the two clocks as
# asynchronous, so its repair left the crossings untimed, and the port
# registers' leaves moved after it. With the crossings bounded, a setup pass
# and a hold pass follow. The joint repair also stops after its hold
# iterations on a chain head fed from a scan input, and a hold pass from
# there took the worst hold miss from -81.3 to -27.9 ps (R20).
source [file join $flow_dir crossing_bounds.tcl]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# REPEATER RAILS
# After legalization, port-leaf repeaters of one tap on the same rail within
# one M5 strap pitch (5.4 um) are listed, since they draw their current from
# one stretch of it.
set block [ord::get_db_block]
set strap_pitch [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set repeaters_by_tap {}
foreach inst [$block getInsts] {
  if {[string match port_leaf_repeater_* [$inst getName]]} {
    dict lappend repeaters_by_tap [[[$inst findITerm A] getNet] getName] $inst
  }
}
set shared 0
dict for {tap_net repeaters} $repeaters_by_tap {
  foreach first $repeaters {
    foreach second $repeaters {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      lassign [$first getLocation] x0 y0
      lassign [$second getLocation] x1 y1
      if {abs($y0 - $y1) <= [[$first getMaster] getHeight] && abs($x0 - $x1) < $strap_pitch} {
        utl::warn FLW 1038 "[$first getName] and [$second getName] on $tap_net share a rail stretch."
        incr shared
      }
    }
  }
}
utl::info FLW 1039 "[dict size $repeaters_by_tap] taps of port-leaf repeaters, $shared pairs on a shared rail stretch."
