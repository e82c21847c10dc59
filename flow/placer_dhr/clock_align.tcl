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

source [file join [file dirname [info script]] clock_levels.tcl]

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
