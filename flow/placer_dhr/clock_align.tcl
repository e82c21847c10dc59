# PARTITION TREE AND TOP DELAY CHAIN
# The partitions' registers see the clock at their pin's arrival plus their
# view's own insertion. With the partitions among the tree's sinks the tree
# builder balanced the top's registers against them with delay buffers and
# overshot by hundreds of picoseconds (R18 at SS: top registers 1,298 ps,
# partition registers about 970 ps, gated result FIFO entries 800 ps). The
# partitions therefore have a tree of their own (cts_pre.tcl), which joins the
# clock port here. The engines' branch is then lengthened to the forward
# unit's registers, and a chain between the port and the top's tree brings
# the mean arrival at the top's registers to the partitions' registers, all
# measured at SS with placement parasitics.
set block [ord::get_db_block]
set link_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set tolerance [sta::time_ui_sta 10]

proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found core_clk]} {
    utl::error FLW 970 "No arrival of core_clk at [get_full_name $pin]."
  }
  set corners [dict get $found core_clk]
  set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
  return [dict get $corners $corner]
}

# The middle of a view's insertion at the slow corner.
proc view_insertion {master} {
  foreach lib $::env(ADDITIONAL_LIBS) {
    if {[file tail $lib] ne "${master}_slow.lib"} continue
    set text [read [set channel [open $lib]]]
    close $channel
    set times {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 971 "No ${kind}_clock_tree_path in $lib."
      }
      lappend times $value
    }
    return [sta::time_ui_sta [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]]
  }
  utl::error FLW 972 "No slow view of $master among the libraries."
}

# {instance seconds}: each partition's registers, its pin's arrival and its
# view's insertion.
proc partition_times {block} {
  estimate_parasitics -placement
  set times {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$inst findITerm core_clk] eq "NULL"} continue
    set pin_arrival [slow_arrival [get_pins [$inst getName]/core_clk]]
    dict set times [$inst getName] [expr {$pin_arrival + [view_insertion [$master getName]]}]
  }
  return $times
}

proc engine_mean {times} {
  set sum 0.0
  set count 0
  dict for {name time} $times {
    if {$name eq "u_forward"} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  return [expr {$sum / $count}]
}

# The mean arrival at the top's registers on core_clk, partitions and SRAMs
# left out, as sign-off counts it.
proc top_mean {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict size $means]} {
    utl::error FLW 975 "No register of the top on core_clk."
  }
  set corner [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]
  return [dict get $means $corner]
}

# Puts count new buffers at (x, y) between net and the pins in movers;
# returns the input pin of the buffer nearest net.
proc add_chain {block master net movers count prefix x y} {
  for {set index 0} {$index < $count} {incr index} {
    set name "${prefix}_$index"
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    foreach term $movers {
      $term disconnect
      $term connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set movers [list [$buffer findITerm A]]
  }
  return [lindex $movers 0]
}

# Lengthens the path from net to the pins in movers by links of measured
# delay until the value of measure has risen by about gap.
proc lengthen {block master net movers gap measure prefix x y} {
  set before [{*}$measure]
  set first [add_chain $block $master $net $movers 1 $prefix $x $y]
  set link_delay [expr {[{*}$measure] - $before}]
  if {$link_delay <= 0} {
    utl::error FLW 976 "A delay buffer behind [$net getName] did not delay it."
  }
  set count [expr {max(1, round($gap / $link_delay))}]
  if {$count > 1} {
    add_chain $block $master $net [list $first] [expr {$count - 1}] $prefix $x $y
  }
  detailed_placement
  return [list $count $link_delay]
}

# JOIN THE PORT
set port_net [[$block findBTerm core_clk] getNet]
[$::partition_clock_root findITerm A] connect $port_net
set_propagated_clock [all_clocks]

# ENGINES AGAINST THE FORWARD UNIT
# The forward unit's pin lies further out and its view's insertion is the
# longer, so the engines' branch is lengthened (or the forward unit's, if the
# engines are the later).
set times [partition_times $block]
set gap [expr {[dict get $times u_forward] - [engine_mean $times]}]
if {abs($gap) > $tolerance} {
  if {$gap > 0} {
    set start $::partition_engine_start
    set measure {engine_mean [partition_times $block]}
  } else {
    set start $::partition_forward_start
    set measure {dict get [partition_times $block] u_forward}
  }
  set net [[$start findITerm A] getNet]
  set box [$start getBBox]
  lassign [lengthen $block $link_master $net [list [$start findITerm A]] [expr {abs($gap)}] [list apply [list {block} $measure] $block] \
             partition_clock_pad [$box xMin] [$box yMin]] count link_delay
  utl::info FLW 977 "[expr {$gap > 0 ? "Engines'" : "Forward unit's"}] branch lengthened by $count buffers of [format %.1f [sta::time_sta_ui $link_delay]] ps for [format %.1f [sta::time_sta_ui [expr {abs($gap)}]]] ps."
}
set times [partition_times $block]
set target 0.0
dict for {name time} $times {
  utl::info FLW 978 "$name: registers at [format %.1f [sta::time_sta_ui $time]] ps."
  set target [expr {$target + $time / [dict size $times]}]
}

# TOP DELAY CHAIN
# Between the port and every other load of its net.
set offset [expr {[top_mean] - $target}]
utl::info FLW 979 "Partition registers at [format %.1f [sta::time_sta_ui $target]] ps, the top's registers at [format %+.1f [sta::time_sta_ui $offset]] ps from them."
if {$offset < -$tolerance} {
  set box [$::partition_clock_root getBBox]
  set movers {}
  foreach term [$port_net getITerms] {
    if {[$term isInputSignal] && [$term getInst] ne $::partition_clock_root} {
      lappend movers $term
    }
  }
  lassign [lengthen $block $link_master $port_net $movers [expr {-$offset}] top_mean \
             top_clock_delay [$box xMin] [$box yMin]] count link_delay
  set offset [expr {[top_mean] - $target}]
  utl::info FLW 980 "$count delay buffers between the clock port and the top's tree, [format %.1f [sta::time_sta_ui $link_delay]] ps each."
}
global_connect

set report [expr {abs($offset) > [sta::time_ui_sta 30] ? "utl::warn" : "utl::info"}]
$report FLW 981 "The top's registers at [format %+.1f [sta::time_sta_ui $offset]] ps from the partitions' registers at SS."
