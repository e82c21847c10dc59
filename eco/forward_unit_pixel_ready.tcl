# ECO PIXEL_READY ON THE FORWARD UNIT'S ROUTED LAYOUT
# pixel_valid is registered with pixel_ready, as eco/forward_unit_pixel_ready.patch
# writes it: one AND2 ahead of the D pin of pixel_valid_q, fed by the D pin's
# net and by the true output of the pixel_ready register. The gate takes the
# filler sites nearest that D pin, every other cell stays where it is, and
# the block is routed again on that placement. The result is the variant's
# 6_1_fill.odb, from which the flow's final report and GDS merge run as usual.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_case_analysis 0 [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $source_dir/6_final.spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set db [ord::get_db]

# Driver of a net: {cell INST}, {port NAME} or {}
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [list cell [$term getInst]]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port [$port getName]]
    }
  }
  return {}
}

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  return other
}

# REGISTERS
# Registers keep their synthesized names through scan insertion and repair.
set valid_flop [$block findInst {pixel_valid_q$_DFF_P_}]
set ready_flop [$block findInst {pixel_ready$_SDFF_PP0_}]
if {$valid_flop eq "NULL" || $ready_flop eq "NULL"} {
  utl::error FLW 1050 "The pixel_valid_q or pixel_ready register is missing from the layout."
}
set d_term [$valid_flop findITerm D]
set valid_net [$d_term getNet]

# The D pin must see pixel_valid itself: its net is the port's, or reached
# from it through buffers alone.
set net $valid_net
while 1 {
  lassign [net_driver $net] kind inst
  if {$kind eq ""} {
    utl::error FLW 1051 "Net [$net getName] ahead of pixel_valid_q has no driver."
  }
  if {$kind eq "port"} {
    if {$inst ne "pixel_valid"} {
      utl::error FLW 1052 "pixel_valid_q is fed from port $inst, not pixel_valid."
    }
    break
  }
  if {[cell_kind $inst] ne "buffer"} {
    utl::error FLW 1053 "pixel_valid_q is fed through [$inst getName] ([[$inst getMaster] getName]), not through buffers alone."
  }
  set net [[$inst findITerm A] getNet]
}

# The gate takes the register's true output: the net of the first inverter
# after its QN on the way to the pixel_ready port, through buffers.
set qn_net [[$ready_flop findITerm QN] getNet]
set net [[$block findBTerm pixel_ready] getNet]
set ready_net NULL
while 1 {
  lassign [net_driver $net] kind inst
  if {$kind ne "cell"} {
    utl::error FLW 1054 "The pixel_ready port is not driven from its register."
  }
  set input [[$inst findITerm A] getNet]
  switch [cell_kind $inst] {
    buffer {}
    inverter {
      if {$input ne $qn_net} {
        utl::error FLW 1055 "Inverter [$inst getName] ahead of pixel_ready is not fed by the register."
      }
      set ready_net $net
      break
    }
    default {
      utl::error FLW 1056 "pixel_ready is driven through [$inst getName] ([[$inst getMaster] getName])."
    }
  }
  set net $input
}
utl::info FLW 1057 "pixel_valid_q D net [$valid_net getName], pixel_ready register's true output [$ready_net getName]."

# PLACE
# The fillers nearest the D pin, within three rows, that hold the gate's
# width in one unbroken run of sites.
set master [$db findMaster AND2x2_ASAP7_75t_R]
set width [$master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_masters $::env(FILL_CELLS)
set pin_x [[$d_term getBBox] xCenter]
set pin_y [[$d_term getBBox] yCenter]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} continue
  lassign [$inst getLocation] x y
  if {abs($y - $pin_y) > 3 * $row_height} continue
  dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set best {}
dict for {y cells} $fillers {
  set cells [lsort -integer -index 0 $cells]
  set run {}
  foreach cell [concat $cells [list {-1 -1 NULL}]] {
    lassign $cell x_low x_high inst
    if {[llength $run] && $x_low == [lindex $run end 1]} {
      lappend run $cell
      continue
    }
    # A finished run: the gate's site nearest the pin within it
    if {[llength $run]} {
      set start [lindex $run 0 0]
      set end [lindex $run end 1]
      if {$end - $start >= $width} {
        set x [expr {$pin_x - $width / 2}]
        set x [expr {max($start, min($x, $end - $width))}]
        set x [expr {$start + (($x - $start) / $site_width) * $site_width}]
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $row_height / 2 - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $x $y $run]
        }
      }
    }
    set run {}
    if {$inst ne "NULL"} {
      set run [list $cell]
    }
  }
}
if {![llength $best]} {
  utl::error FLW 1058 "No run of filler sites within three rows of pixel_valid_q holds the gate."
}
lassign $best distance gate_x gate_y run
set removed {}
foreach cell $run {
  lassign $cell x_low x_high inst
  if {$x_high <= $gate_x || $x_low >= $gate_x + $width} continue
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
set orient R0
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $gate_y} {
    set orient [$row getOrient]
  }
}

# CONNECT
set gate [odb::dbInst_create $block $master pixel_valid_ready_gate]
$gate setOrient $orient
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED
set gated_net [odb::dbNet_create $block pixel_valid_ready]
$d_term disconnect
$d_term connect $gated_net
[$gate findITerm A] connect $valid_net
[$gate findITerm B] connect $ready_net
[$gate findITerm Y] connect $gated_net
global_connect
utl::info FLW 1059 "Gate [$gate getName] at ([format %.3f [$block dbuToMicrons $gate_x]], [format %.3f [$block dbuToMicrons $gate_y]]) $orient, [format %.2f [$block dbuToMicrons $distance]] um from the D pin, in place of [llength $removed] fillers: [join $removed { }]"
check_placement -verbose

# REROUTE
# Every signal net loses its wires and the block is routed again from global
# routing on the unchanged placement, as the timing ECO routes it. A route of
# only the gate's nets and its neighbours' over the other wires stopped on the
# SE pin of an FFT delay-line register that the ECO had not touched, which had
# no access point left (DRT-1231, R49).
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
utl::info FLW 1060 "$cleared nets lose their wires and are routed again."
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Global-route parasitics now stand in for every net, so only the gate's own
# paths are read here.
estimate_parasitics -global_routing
report_checks -through [get_pins pixel_valid_ready_gate/Y] -path_delay max -digits 1
report_checks -through [get_pins pixel_valid_ready_gate/Y] -path_delay min -digits 1

# DETAILED ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
source [file join $flow_dir eco_route_check.tcl]
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]
if {$antenna_nets} {
  utl::error FLW 1061 "$antenna_nets nets break the antenna rules after the ECO's routing."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
