source [file join [file dirname [info script]] .. cts_pre.tcl]

# PARTITION BRANCH
# The partitions' clock pins leave the tree build and get a tree of their own:
# a trunk from the clock port down to the forward unit's pin row, a branch
# west to the forward unit, and a branch that splits north and south to the
# engine pin rows and then east and west to the four engines, so that the
# engines are reached over equal lengths. Repeaters stand every
# PARTITION_CLOCK_STEP um and the legalizer moves them off the macros. The
# tree joins the port after the top's tree is built, so that the tree builder
# neither hangs it on a leaf nor balances the top's registers against it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {$::env(PARTITION_CLOCK_STEP) * $dbu}]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set ::partition_clock_index 0

proc place_buffer {block master name x y} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A buffer at (x, y) fed from net; returns the net that it drives.
proc clock_buffer {block master net x y} {
  set name partition_clock_buffer_$::partition_clock_index
  incr ::partition_clock_index
  set buffer [place_buffer $block $master $name $x $y]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  if {$net ne "NULL"} {
    [$buffer findITerm A] connect $net
  }
  [$buffer findITerm Y] connect $out
  return $out
}

# Repeaters along a straight run from (x0, y0) to (x1, y1), the last at the
# end; returns the net at the end.
proc clock_run {block master net x0 y0 x1 y1 step} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set net [clock_buffer $block $master $net [expr {$x0 + ($x1 - $x0) * $fraction}] \
               [expr {$y0 + ($y1 - $y0) * $fraction}]]
  }
  return $net
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc pin_centre {inst} {
  set box [[$inst findITerm core_clk] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set forward NULL
set engines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$inst findITerm core_clk] eq "NULL"} continue
  [$inst findITerm core_clk] disconnect
  if {[$master getName] eq "forward_unit"} {
    set forward $inst
  } else {
    lappend engines $inst
  }
}
if {$forward eq "NULL" || [llength $engines] != 4} {
  utl::error FLW 934 "Expected the forward unit and four engines, found [llength $engines] engines."
}

# TRUNK
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMin]
lassign [pin_centre $forward] forward_x centre_y
set root_y [expr {$port_y - 2 * [$root_master getHeight]}]
set ::partition_clock_root [place_buffer $block $root_master partition_clock_root $port_x $root_y]
set root_net [odb::dbNet_create $block partition_clock]
$root_net setSigType CLOCK
[$::partition_clock_root findITerm Y] connect $root_net
set centre_net [clock_run $block $repeater_master $root_net $port_x $root_y $port_x $centre_y $step]

# FORWARD UNIT
set forward_net [clock_buffer $block $repeater_master $centre_net $port_x $centre_y]
set ::partition_forward_start [net_driver $forward_net]
set forward_net [clock_run $block $repeater_master $forward_net $port_x $centre_y $forward_x $centre_y $step]
[$forward findITerm core_clk] connect $forward_net

# ENGINES
# North and south pairs share a run each from the centre to their pin row.
set engine_net [clock_buffer $block $repeater_master $centre_net $port_x $centre_y]
set ::partition_engine_start [net_driver $engine_net]
foreach row {north south} {
  set pair {}
  foreach inst $engines {
    lassign [pin_centre $inst] x y
    if {($y > $centre_y) == ($row eq "north")} {
      lappend pair $inst
    }
  }
  if {[llength $pair] != 2} {
    utl::error FLW 935 "Expected two engines $row of the forward unit's pin row, found [llength $pair]."
  }
  set row_y [lindex [pin_centre [lindex $pair 0]] 1]
  set row_net [clock_run $block $repeater_master $engine_net $port_x $centre_y $port_x $row_y $step]
  foreach inst $pair {
    lassign [pin_centre $inst] x y
    set net [clock_buffer $block $repeater_master $row_net $port_x $row_y]
    set net [clock_run $block $repeater_master $net $port_x $row_y $x $y $step]
    [$inst findITerm core_clk] connect $net
  }
}
detailed_placement
utl::info FLW 936 "Partition clock tree of $::partition_clock_index buffers, repeaters every $::env(PARTITION_CLOCK_STEP) um."
