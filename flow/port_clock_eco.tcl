# PORT REGISTER CLOCKS
# Sign-off holds every register on a port path within 5% of the period of the
# mean clock arrival, at every corner. The port registers are ungated, and the
# ungated leaves arrive about 80 ps after the mean at SS, which the gated
# trees set (R11). The port registers further out than PORT_CLOCK_LIMIT,
# grouped by their leaf, get a buffer of their own beside them, fed from the
# buffer up their branch whose output leads the mean by nearest PORT_CLOCK_LEAD
# at SS, which about pays for the new buffer and its wires. Expects timing
# with extracted parasitics; the new nets are routed with every other net.
set limit [sta::time_ui_sta $::env(PORT_CLOCK_LIMIT)]
set lead [sta::time_ui_sta $::env(PORT_CLOCK_LEAD)]
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

lassign [::clock_arrival::measure core_clk] clock_name latency means
if {![dict size $means]} {
  utl::error FLW 940 "No propagated clock tree to measure."
}
set slow [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]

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

# PORT REGISTERS
# Those at the end of a path from an input, or at the start of a path to an
# output.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set port_registers {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [[[$end vertex] pin] instance]] 1
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max \
               -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $name]} {
      dict set port_registers $name 1
      break
    }
  }
}
utl::info FLW 944 "[dict size $port_registers] port registers."

# GROUPS BY LEAF
set groups {}
dict for {pin corners} $latency {
  if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
  if {[worst_offset $corners $means] <= $limit} continue
  set leaf [driver_pin $pin]
  if {$leaf eq "" || ![string match BUF* [get_property [$leaf instance] ref_name]]} continue
  dict lappend groups [get_full_name $leaf] $pin
}

# NEW BUFFERS
set index 0
dict for {leaf_name pins} $groups {
  set tap ""
  set tap_error 0
  set driver [driver_pin [lindex $pins 0]]
  set leaf_pin $driver
  while {$driver ne "" && [string match BUF* [get_property [$driver instance] ref_name]]} {
    set arrival [::clock_arrival::at_vertex [lindex [$driver vertices] 0] rise 1]
    if {[dict exists $arrival core_clk $slow]} {
      set error [expr {abs([dict get $arrival core_clk $slow] - [dict get $means $slow] + $lead)}]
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

  # Behind a clock gate the whole leaf moves to the tap instead, so that
  # every register of a gated group keeps one clock net. Registers split
  # off a gated leaf (four of an FFT delay line in R14) left sign-off's
  # register comparison unable to pair that delay line.
  if {$driver ne "" && [string match ICG* [get_property [$driver instance] ref_name]]} {
    set leaf_input [sta::sta_to_db_pin [get_pins -of_objects [$leaf_pin instance] -filter "direction == input"]]
    if {$tap ne $leaf_pin} {
      $leaf_input disconnect
      $leaf_input connect [[sta::sta_to_db_pin $tap] getNet]
      utl::info FLW 945 "Gated leaf $leaf_name with [llength $pins] port registers fed from [get_full_name $tap]."
    }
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
global_connect
detailed_placement
utl::info FLW 943 "$index port register buffers."
