# ECO DETAILED ROUTING
# Sourced at the end of the ECO, or run on its own on the database that a
# stopped route left behind.
if {![info exists block]} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  set flow_dir [file dirname [info script]]
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_db $::env(RESULTS_DIR)/6_eco_unrouted.odb
  read_sdc $::env(FLOW_SDC)
}
set block [ord::get_db_block]
set retry_mark $::env(RESULTS_DIR)/6_eco_route_retry
file delete $retry_mark

# WHOLE ROUTE
# With ECO_FULL_ROUTE set, every net loses its wires and is routed again in
# detail on the guides that the database keeps: the base flow's global routes,
# and the ECO's incremental ones for the nets that it changed. The make target
# takes this way after the incremental route has stopped on a pin, since in
# R45 four incremental routes stopped, each on another flop's pin, where the
# base flow's route of nearly the same placement had not. The guides stay
# because a fresh global route (R49) took the pass-control net from place8122
# to place8121 over 303 um of M3 and M2 where the base had 145 um of M7, and
# its slew reached 883 ps.
if {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  utl::info FLW 1042 "Whole route of the ECO's placement on the kept guides: $cleared nets lose their wires."
}

# Every net to be routed needs its guides.
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  utl::error FLW 1043 "$unguided nets to route have no global route guides."
}

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# The access points that the database keeps were found before the repair
# moved and resized cells, so they are found again ahead of the router, as
# the forward unit's ECO does ahead of its global route.
pin_access
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set log [utl::teeStringEnd]

# A pin without an access point: every net on its cell loses its wires, the
# database is written again, and the session ends, so that the make target
# routes in a new one. The database does not hold the failed route's wires.
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error $message
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      utl::warn FLW 1031 "No access point at $pin: net [$net getName] routed again."
    }
  }
  orfs_write_db $::env(RESULTS_DIR)/6_eco_unrouted.odb
  close [open $retry_mark w]
  utl::error FLW 1034 "The ECO's detailed routing stopped on a pin; it runs again in a new session."
}

# ANTENNAS
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

# ROUTING CHECKS
# The variant stands only with clean routing.
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]
set routed [design_is_routed -verbose]
utl::info FLW 1032 "ECO routing: $violations DRC violations, $antenna_nets antenna nets, [expr {$routed ? "every net routed" : "nets unrouted"}]."
if {$violations || $antenna_nets || !$routed} {
  utl::error FLW 1033 "The ECO's routing is not clean."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
