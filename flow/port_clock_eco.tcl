# PORT REGISTER CLOCKS
# Sign-off holds every register on a port path within 5% of the period of the
# mean clock arrival, at every corner. The partitions' tree step centres their
# port registers on the mean (cts_post.tcl), so in the forward unit's ECO this
# step is a trim for those that repair and routing moved further out; at the
# top, whose ungated leaves arrive late, it is the fix (R11, R22). The port
# registers further out than PORT_CLOCK_LIMIT are grouped by their leaf. A
# group behind a clock gate, or any group at a level that sets
# PORT_CLOCK_MOVE_LEAVES, moves with its whole leaf: the leaf buffer takes its
# input from the buffer up its branch that gives back the group's offset.
# Another group gets a buffer of its own beside it, fed from the buffer up its
# branch whose output leads the mean by nearest PORT_CLOCK_LEAD at SS. A gate
# whose port registers are still late then takes its clock from further up its
# delay chain (R22: the input slots' registers 90 ps after the mean).
#
# The first pass measures on the parasitics at hand. Repair and routing then
# move the arrivals (R22: the forward unit's gated trees came out 35 to 95 ps
# earlier after its ECO than in the routed database that the step had
# measured), so a second pass (::port_clock_pass trim), measured again, moves
# each new buffer's input, each late leaf and each late gate once more. It
# only moves pins, and lists the nets that they leave or join in
# ::clock_touched_nets. The top runs both passes after its tree build, ahead
# of its repair; the forward unit's ECO runs the first pass only, since the
# second, run after the ECO's routing without a repair after it, left hold
# misses at the registers that it moved (R24 trial).
source [file join [file dirname [info script]] port_registers.tcl]

if {![info exists ::port_clock_pass]} {
  set ::port_clock_pass first
}
if {![info exists ::port_leaf_repeaters]} {
  set ::port_leaf_repeaters 0
}
set limit [sta::time_ui_sta $::env(PORT_CLOCK_LIMIT)]
set lead [sta::time_ui_sta $::env(PORT_CLOCK_LEAD)]
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

lassign [::clock_arrival::measure core_clk] clock_name latency means
if {![dict size $means]} {
  utl::error FLW 940 "No propagated clock tree to measure."
}
set slow [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]
set ::port_clock_name $clock_name
set ::port_clock_slow $slow

proc worst_offset {corners means} {
  set worst 0.0
  dict for {corner time} $corners {
    set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
  }
  return $worst
}

proc driver_pin {pin} {
  foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $candidate direction] eq "output"} {
      return $candidate
    }
  }
  return ""
}

# The latency of a clock pin at SS.
proc slow_arrival {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival $::port_clock_name $::port_clock_slow]} {
    return ""
  }
  return [dict get $arrival $::port_clock_name $::port_clock_slow]
}

# The clock gate above a register's clock pin, through buffers; empty if none.
proc gate_above {pin} {
  set driver [driver_pin $pin]
  while {$driver ne ""} {
    set master [get_property [$driver instance] ref_name]
    if {[string match ICG* $master]} {
      return [$driver instance]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set driver [driver_pin [get_pins -of_objects [$driver instance] -filter "direction == input"]]
  }
  return ""
}

# Moves a gate's clock pin up the buffers that drive it, one at a time, while
# the next step brings the gain nearer to shift; a buffer left without loads
# goes. Returns the steps and the gain.
proc advance_gate {gate shift} {
  set clock_pin [get_pins [get_full_name $gate]/CLK]
  set steps 0
  set gained 0.0
  while {1} {
    set driver [driver_pin $clock_pin]
    if {$driver eq "" || ![string match BUF* [get_property [$driver instance] ref_name]]} break
    set input [get_pins -of_objects [$driver instance] -filter "direction == input"]
    set step [expr {[slow_arrival $driver] - [slow_arrival $input]}]
    if {$gained + $step / 2 > $shift} break
    set later_net [get_nets -of_objects $driver]
    set earlier_net [get_nets -of_objects $input]
    disconnect_pin $later_net $clock_pin
    connect_pin $earlier_net $clock_pin
    lappend ::clock_touched_nets [[sta::sta_to_db_net $later_net] getName] \
      [[sta::sta_to_db_net $earlier_net] getName]
    if {[llength [get_pins -of_objects $later_net]] == 1} {
      set buffer [get_full_name [$driver instance]]
      disconnect_pin $later_net $driver
      disconnect_pin $earlier_net $input
      delete_net $later_net
      delete_instance [get_cells $buffer]
    }
    set gained [expr {$gained + $step}]
    incr steps
  }
  return [list $steps $gained]
}

# Port registers behind each gate, with their offsets from the mean at SS
# less any gain already made; gates whose latest port register is more than
# the limit after the mean advance by the middle of their registers' offsets.
proc advance_gates {latency means port_registers limit gains} {
  set offsets {}
  dict for {pin corners} $latency {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    set gate [gate_above $pin]
    if {$gate eq ""} continue
    set offset [expr {[dict get $corners $::port_clock_slow] - [dict get $means $::port_clock_slow]}]
    set name [get_full_name $pin]
    if {[dict exists $gains $name]} {
      set offset [expr {$offset - [dict get $gains $name]}]
    }
    dict lappend offsets [get_full_name $gate] $offset
  }
  dict for {gate values} $offsets {
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    if {$latest <= $limit} continue
    set shift [expr {($latest + $earliest) / 2}]
    lassign [advance_gate [get_cells $gate] $shift] steps gained
    utl::info FLW 946 "$gate: [llength $values] port registers [format %.1f [sta::time_sta_ui $earliest]] to [format %.1f [sta::time_sta_ui $latest]] ps from the mean; clock advanced by $steps buffers, about [format %.1f [sta::time_sta_ui $gained]] ps."
  }
}

# Late port registers grouped by the leaf buffer that drives them.
proc late_groups {latency means port_registers limit} {
  set groups {}
  dict for {pin corners} $latency {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    if {[worst_offset $corners $means] <= $limit} continue
    set leaf [driver_pin $pin]
    if {$leaf eq "" || ![string match BUF* [get_property [$leaf instance] ref_name]]} continue
    dict lappend groups [get_full_name $leaf] $pin
  }
  return $groups
}

# The middle of a group's offsets from the mean at SS.
proc group_shift {pins latency means} {
  set values {}
  foreach pin $pins {
    lappend values [expr {[dict get $latency $pin $::port_clock_slow] - [dict get $means $::port_clock_slow]}]
  }
  return [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
}

# Moves a buffer's input pin from its driver up the branch, to the buffer
# whose arrival is nearest the driver's less shift. Returns the gain, the new
# driver and the old one, or nothing where the driver stays.
proc retap {input shift} {
  set parent [driver_pin $input]
  if {$parent eq "" || ![string match BUF* [get_property [$parent instance] ref_name]]} {
    return {}
  }
  set target [expr {[slow_arrival $parent] - $shift}]
  set best $parent
  set best_error [expr {abs($shift)}]
  set driver [driver_pin [get_pins -of_objects [$parent instance] -filter "direction == input"]]
  while {$driver ne "" && [string match BUF* [get_property [$driver instance] ref_name]]} {
    set error [expr {abs([slow_arrival $driver] - $target)}]
    if {$error < $best_error} {
      set best $driver
      set best_error $error
    }
    set driver [driver_pin [get_pins -of_objects [$driver instance] -filter "direction == input"]]
  }
  if {$best eq $parent} {
    return {}
  }
  set gain [expr {[slow_arrival $parent] - [slow_arrival $best]}]
  set parent_net [get_nets -of_objects $parent]
  set best_net [get_nets -of_objects $best]
  disconnect_pin $parent_net $input
  connect_pin $best_net $input
  lappend ::clock_touched_nets [[sta::sta_to_db_net $parent_net] getName] \
    [[sta::sta_to_db_net $best_net] getName]
  return [list $gain [get_full_name $best] [get_full_name $parent]]
}

# Moves a whole leaf buffer's input up its branch by shift, so that every
# register on the leaf keeps one clock net: registers split off a gated leaf
# (four of an FFT delay line in R14) left sign-off's register comparison
# unable to pair that delay line. Returns the gain.
#
# At a level that sets PORT_CLOCK_LEAF_REPEATER (ps), the moved leaf takes
# its clock through a repeater of its own beside the new tap, so that the
# wire to the leaf loads no tree net, and the tap is chosen that much earlier.
# Moved straight onto a tree buffer, nine leaves of the result link slowed
# that buffer and every leaf below it: the first pass left them 65 to 76 ps
# after the mean where they had been 45 to 56 ps, the second moved them two
# levels up, and their inputs slewed to 660 ps (R38 top, after the tree
# build). A repeater that a later pass leaves without loads goes. At a level
# that sets CLOCK_REPEATER_SPREAD, the k-th repeater on one tap stands k
# times two rows along the way to its leaf, across the rows first and at most
# half way, so that repeaters on one tap draw their current from different
# rails. Stepped 5 um along the rows, eight of the ten result-link repeaters
# went into the spectrum SRAM beside their tap and were legalized back to the
# row end, where the top's worst VSS drop lay (2.152%, R44).
proc move_leaf {leaf_pin shift} {
  set input [get_pins -of_objects [$leaf_pin instance] -filter "direction == input"]
  set repeater_delay 0.0
  if {[info exists ::env(PORT_CLOCK_LEAF_REPEATER)]} {
    set repeater_delay [sta::time_ui_sta $::env(PORT_CLOCK_LEAF_REPEATER)]
  }
  set old_driver [driver_pin $input]
  set moved [retap $input [expr {$shift + $repeater_delay}]]
  if {![llength $moved]} {
    return 0.0
  }
  lassign $moved gain best
  set gain [expr {$gain - $repeater_delay}]
  if {$repeater_delay > 0} {
    set block [ord::get_db_block]
    set tap_net [sta::sta_to_db_net [get_nets -of_objects [get_pins $best]]]
    set tap_inst [sta::sta_to_db_inst [[get_pins $best] instance]]
    set index [incr ::port_leaf_repeaters]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] "port_leaf_repeater_$index"]
    set net [odb::dbNet_create $block "port_leaf_clock_$index"]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $tap_net
    [$repeater findITerm Y] connect $net
    set leaf_term [sta::sta_to_db_pin $input]
    $leaf_term disconnect
    $leaf_term connect $net
    lassign [$tap_inst getLocation] x y
    if {[info exists ::env(CLOCK_REPEATER_SPREAD)]} {
      set order 0
      foreach term [$tap_net getITerms] {
        if {[string match port_leaf_repeater_* [[$term getInst] getName]]} {
          incr order
        }
      }
      lassign [[sta::sta_to_db_inst [$leaf_pin instance]] getLocation] leaf_x leaf_y
      set step [expr {min($order * 2 * [[$repeater getMaster] getHeight],
                          (abs($leaf_x - $x) + abs($leaf_y - $y)) / 2)}]
      set across [expr {min($step, abs($leaf_y - $y))}]
      set y [expr {$y + ($leaf_y > $y ? $across : -$across)}]
      set x [expr {$x + ($leaf_x > $x ? $step - $across : $across - $step)}]
    }
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    lappend ::clock_touched_nets [$net getName]
    set best "[$repeater getName]/Y"
  }
  if {$old_driver ne "" && [string match port_leaf_repeater_* [get_full_name [$old_driver instance]]]} {
    set old_net [get_nets -of_objects $old_driver]
    if {[llength [get_pins -of_objects $old_net]] == 1} {
      set old_inst [sta::sta_to_db_inst [$old_driver instance]]
      set old_db_net [sta::sta_to_db_net $old_net]
      odb::dbInst_destroy $old_inst
      odb::dbNet_destroy $old_db_net
    }
  }
  utl::info FLW 945 "Leaf [get_full_name [$leaf_pin instance]], its port registers [format %.1f [sta::time_sta_ui $shift]] ps off the mean at their middle: fed from $best, about [format %.1f [sta::time_sta_ui $gain]] ps earlier."
  return $gain
}

# Leaves behind a gate move; at a level that sets PORT_CLOCK_MOVE_LEAVES,
# ungated leaves too.
proc leaf_moves {pins} {
  return [expr {[gate_above [lindex $pins 0]] ne "" || [info exists ::env(PORT_CLOCK_MOVE_LEAVES)]}]
}

set port_registers [port_registers]
utl::info FLW 944 "[dict size $port_registers] port registers."

# SECOND PASS
# Each new port buffer takes its input from the buffer up its branch whose
# arrival is nearest its present tap's less the middle of its registers'
# offsets (retap), leaves that move move again, and each gate whose port
# registers are still late advances again.
if {$::port_clock_pass eq "trim"} {
  set by_name {}
  dict for {pin corners} $latency {
    dict set by_name [get_full_name $pin] $corners
  }
  set moved 0
  foreach buffer [get_cells -quiet port_clock_buffer_*] {
    set output [get_pins [get_full_name $buffer]/Y]
    set input [get_pins [get_full_name $buffer]/A]
    set values {}
    foreach load [get_pins -of_objects [get_nets -of_objects $output]] {
      set name [get_full_name $load]
      if {![dict exists $by_name $name]} continue
      lappend values [expr {[dict get $by_name $name $slow] - [dict get $means $slow]}]
    }
    if {![llength $values]} continue
    set shift [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
    if {abs($shift) <= $limit / 4} continue
    set moved_to [retap $input $shift]
    if {![llength $moved_to]} continue
    lassign $moved_to gain best tap
    utl::info FLW 947 "[get_full_name $buffer]: [llength $values] port registers [format %.1f [sta::time_sta_ui $shift]] ps off the mean at their middle; input moved from $tap to $best."
    incr moved
  }
  set gains {}
  dict for {leaf_name pins} [late_groups $latency $means $port_registers $limit] {
    if {[string match port_clock_buffer_* $leaf_name] || ![leaf_moves $pins]} continue
    set gain [move_leaf [driver_pin [lindex $pins 0]] [group_shift $pins $latency $means]]
    foreach pin $pins {
      dict set gains [get_full_name $pin] $gain
    }
  }
  advance_gates $latency $means $port_registers $limit $gains
  global_connect
  utl::info FLW 948 "$moved port register buffers moved."

  # The result, measured once more; on extracted parasitics the moved pins
  # have no wire yet until their nets are routed again.
  lassign [::clock_arrival::measure core_clk] clock_name latency means
  set offsets {}
  dict for {pin corners} $latency {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    lappend offsets [list [expr {[dict get $corners $slow] - [dict get $means $slow]}] [get_full_name $pin]]
  }
  set offsets [lsort -real -index 0 $offsets]
  lassign [lindex $offsets 0] earliest earliest_pin
  lassign [lindex $offsets end] latest latest_pin
  utl::info FLW 939 "[llength $offsets] port registers from [format %.1f [sta::time_sta_ui $earliest]] ps ($earliest_pin) to [format %.1f [sta::time_sta_ui $latest]] ps ($latest_pin) off the mean at SS."
  return
}

# GROUPS BY LEAF
set groups [late_groups $latency $means $port_registers $limit]

# LEAF MOVES AND NEW BUFFERS
set index 0
set gains {}
dict for {leaf_name pins} $groups {
  set leaf_pin [driver_pin [lindex $pins 0]]
  if {[leaf_moves $pins]} {
    set gain [move_leaf $leaf_pin [group_shift $pins $latency $means]]
    foreach pin $pins {
      dict set gains [get_full_name $pin] $gain
    }
    continue
  }

  set tap ""
  set tap_error 0
  set driver $leaf_pin
  while {$driver ne "" && [string match BUF* [get_property [$driver instance] ref_name]]} {
    set arrival [slow_arrival $driver]
    if {$arrival ne ""} {
      set error [expr {abs($arrival - [dict get $means $slow] + $lead)}]
      if {$tap eq "" || $error < $tap_error} {
        set tap $driver
        set tap_error $error
      }
    }
    set driver [driver_pin [get_pins -of_objects [$driver instance] -filter "direction == input"]]
  }
  if {$tap eq ""} {
    utl::warn FLW 941 "No tree buffer above $leaf_name."
    continue
  }

  set x 0
  set y 0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "port_clock_buffer_$index"]
  set net [odb::dbNet_create $block "port_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[sta::sta_to_db_pin $tap] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 942 "[llength $pins] port registers on $leaf_name moved to [$buffer getName], fed from [get_full_name $tap]."
  incr index
}
utl::info FLW 943 "$index port register buffers."
advance_gates $latency $means $port_registers $limit $gains
global_connect
detailed_placement
