# TIMING ECO ON THE ROUTED TOP
# Repairs the slew, setup and hold misses left after routing, on the routed
# database's extracted parasitics and in mission mode as sign-off times it,
# and routes again only the nets whose pins changed or moved. The top's
# detailed routing takes 48 minutes at eleven threads (R23), so the wires of
# every other net stay. The result is the ECO variant's 6_1_fill.odb, from
# which the flow's final report and GDS merge run as usual.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
set flow_dir [file dirname [info script]]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join $flow_dir crossing_bounds.tcl]
set_case_analysis 0 [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# Pins and placement of every net as routed
proc net_pins {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
                      {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

set block [ord::get_db_block]
remove_fillers
set routed_pins [net_pins $block]
set routed_places [cell_places $block]

# LEVEL ALIGNMENT
# The tree build aligns the top's registers with the partitions' on placement
# parasitics. Routed, the partitions' branch of long repeated wires came out
# 51 to 76 ps faster than its estimate and the top's tree 10 ps faster, so
# the partitions' registers (pin arrival plus their view's insertion) stood
# 64.8 ps before the top's mean at SS where the tree build had left them
# 9.7 ps before it, and flat timing put the top's registers 59.6 ps after the
# partitions' (R44). Measured again here on the extracted parasitics, the
# earlier side gets delay buffers ahead of it: the partitions' branch at its
# root, or the top's tree at the port.
set ::clock_levels_extracted 1
source [file join $flow_dir clock_levels.tcl]

proc partition_mean {block} {
  set times [partition_times $block]
  return [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
}

set root [$block findInst partition_clock_root]
set port_net [[$block findBTerm core_clk] getNet]
set offset [expr {[top_mean] - [partition_mean $block]}]
utl::info FLW 1040 "Routed, the top's registers at [format %+.1f [sta::time_sta_ui $offset]] ps from the partitions' registers at SS."
if {abs($offset) > [sta::time_ui_sta 10]} {
  if {$offset > 0} {
    set movers [list [$root findITerm A]]
    set measure [list apply {{block} {partition_mean $block}} $block]
    set prefix partition_clock_delay
    set side "the partitions' branch"
  } else {
    set movers {}
    foreach term [$port_net getITerms] {
      if {[$term isInputSignal] && [$term getInst] ne $root} {
        lappend movers $term
      }
    }
    set measure top_mean
    set prefix top_clock_delay
    set side "the top's tree"
  }
  set box [$root getBBox]
  lassign [lengthen $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] $port_net $movers [expr {abs($offset)}] \
             $measure $prefix [$box xMin] [$box yMin]] count link_delay
  set offset [expr {[top_mean] - [partition_mean $block]}]
  utl::info FLW 1041 "$count delay buffers of [format %.1f [sta::time_sta_ui $link_delay]] ps ahead of $side; the top's registers now at [format %+.1f [sta::time_sta_ui $offset]] ps."
}

# REPAIR
# The incremental router works from the global routes that the database
# keeps, on the flow's routing layers. New nets take placement estimates, and
# every other net keeps its extracted parasitics until the repair changes it.
source [file join $flow_dir grt_pre.tcl]
if {![grt::have_routes]} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_base.rpt
}
est::set_parasitics_src placement
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Setup is repaired to a 5 ps margin here. Without one, the worst path read
# +0.1 ps before the ECO's routing and -0.19 ps after it at sign-off (R44).
set setup_margin 5
repair_timing -setup -setup_margin $setup_margin -verbose

# Hold is repaired with scan_en free, so that the scan paths of the shift
# mode are covered too.
#
# Flat timing counts the result link's budget from the mean arrival of all
# registers, the partitions' included, which at FF comes before the top's
# own: after a repair on the views with the 12 ps margin, hold from
# result_ready still missed by 1.3 ps at FF in flat timing (R41). That input
# arrives 20 ps earlier for this repair only.
unset_case_analysis [get_ports scan_en]
set result_ready [get_ports result_ready]
set_input_delay {*}[at_mean_arrival core_clk] -min -20 $result_ready
repair_timing -hold -setup_margin $setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $result_ready
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move and the routing of their neighbours stands.
set locked {}
set changed_cells 0
set changed_names {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $routed_places $name]
      && [dict get $routed_places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr changed_cells
    lappend changed_names $name
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE THE CHANGED NETS
# The repair's own edits leave no wires on the nets that they reconnect (none
# was left in a trial on the engine's routed database). A net whose pins only
# moved or changed their cell keeps its wires, which are removed here.
dict for {name pins} [net_pins $block] {
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# NEIGHBOURS OF THE CHANGED CELLS
# A new or moved cell can take the access point that a neighbour's routed pin
# used, and the router then stops on that pin (DRT-1231, R38). The nets on
# every cell within a micron across or a row above and below a changed cell
# therefore lose their wires too, so that the router reaches those pins
# afresh.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [$block micronsToDbu 1.0]
set rows {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || ![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  dict lappend rows [expr {[$box yMin] / $row_height}] $inst
}
set neighbour_nets {}
foreach name $changed_names {
  set box [[$block findInst $name] getBBox]
  set x_low [expr {[$box xMin] - $reach_x}]
  set x_high [expr {[$box xMax] + $reach_x}]
  set first_row [expr {[$box yMin] / $row_height - 1}]
  set last_row [expr {([$box yMax] - 1) / $row_height + 1}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    if {![dict exists $rows $row]} continue
    foreach inst [dict get $rows $row] {
      set other [$inst getBBox]
      if {[$other xMax] < $x_low || [$other xMin] > $x_high} continue
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set neighbour_nets [$net getName] $net
      }
    }
  }
}
set neighbour_wires 0
dict for {name net} $neighbour_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr neighbour_wires
  }
}
utl::info FLW 1035 "$neighbour_wires routed nets on cells beside the changed ones lose their wires."

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
utl::info FLW 1030 "$changed_cells cells new or changed by the repair, [llength $locked] kept in place; $unrouted nets to route."

# The router keeps its own copy of the design after a failed run, so a second
# run in the same session starts from the failed one's partial routes (R38:
# 267 violations left after 50 passes). A route that stops on a pin therefore
# ends the session, and the make target routes again in a new one from the
# database written here.
orfs_write_db $::env(RESULTS_DIR)/6_eco_unrouted.odb
source [file join $flow_dir eco_route.tcl]
