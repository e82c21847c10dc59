# Placement estimates, unless the caller has read extracted parasitics.
proc level_parasitics {} {
  if {![info exists ::clock_levels_extracted]} {
    estimate_parasitics -placement
  }
}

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
  level_parasitics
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
  level_parasitics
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
