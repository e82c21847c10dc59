# CLOCK GATES
# Locked for the tree build only.
foreach inst [expr {[info exists ::clock_gate_cells] ? $::clock_gate_cells : {}}] {
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] port_registers.tcl]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# Root net and depth of a tree buffer; an empty root for a buffer behind a gate.
proc tree_position {inst} {
  set depth 1
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $depth]
    }
    if {![string match BUFx* [[$driver getMaster] getName]]} {
      return [list "" 0]
    }
    incr depth
    set net [[$driver findITerm A] getNet]
  }
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# An SRAM's own clock branch from a tree buffer: repeaters every
# repeat_distance dbu, across first and then along, and a buffer beside the
# clock pin. The first repeater stands beside the tree buffer, so that the
# branch's wire loads no tree net: hung on a gate's delay chain, an SRAM
# branch without it made that gate's registers 20 ps later (R36 engine).
# At a level that sets CLOCK_REPEATER_SPREAD (um), the first repeater stands
# that far along the branch, at most half way.
# Returns the new cells and the branch's length in dbu.
proc sram_branch {block master inst tap repeat_distance index} {
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$tap getBBox]
  set bx [$box xMin]
  set by [$box yMin]
  set distance [expr {abs($bx - $px) + abs($by - $py)}]
  set repeaters 0
  if {$repeat_distance > 0} {
    set repeaters [expr {max(1, int(ceil(double($distance) / $repeat_distance)))}]
  }
  set cells {}
  set source [output_net $tap]
  set first_step 0
  if {[info exists ::env(CLOCK_REPEATER_SPREAD)]} {
    set first_step [expr {min($::env(CLOCK_REPEATER_SPREAD) * [$block getDbUnitsPerMicron], $distance / 2.0)}]
  }
  for {set step 1} {$step <= $repeaters} {incr step} {
    set along [expr {max($first_step, double($step - 1) / $repeaters * $distance)}]
    set across [expr {abs($px - $bx)}]
    if {$along <= $across} {
      set rx [expr {round($bx + ($px > $bx ? $along : -$along))}]
      set ry $by
    } else {
      set rx $px
      set ry [expr {round($by + ($py > $by ? $along - $across : $across - $along))}]
    }
    set repeater [odb::dbInst_create $block $master "sram_clock_repeater_${index}_$step"]
    set repeated [odb::dbNet_create $block "sram_clock_${index}_$step"]
    $repeated setSigType CLOCK
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $repeated
    $repeater setLocation $rx $ry
    $repeater setPlacementStatus PLACED
    lappend cells $repeater
    set source $repeated
  }
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  lappend cells $buffer
  return [list $cells $distance]
}

# A level that sets SRAM_CLOCK_REPEAT gets repeaters on SRAM branches longer
# than that many um: the forward unit's SRAMs stand up to 218 um from their
# branch, and the unbuffered wire put the clock 390 ps late at its farthest
# SRAM (R22).
set repeat_distance 0
if {[info exists ::env(SRAM_CLOCK_REPEAT)] && $::env(SRAM_CLOCK_REPEAT) ne ""} {
  set repeat_distance [expr {$::env(SRAM_CLOCK_REPEAT) * $dbu}]
}

# Loads of a net that a tree buffer drives, by kind: tree buffers, dummy
# loads, register clock pins and anything else. Empty for other nets.
proc tree_loads {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} {
    return {}
  }
  set loads [dict create driver $driver buffers {} dummies {} registers {} others {}]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {$inst eq $driver || ![$term isInputSignal]} continue
    if {[string match clkbuf* [$inst getName]]} {
      dict lappend loads buffers $inst
    } elseif {[string match clkload* [$inst getName]]} {
      dict lappend loads dummies $inst
    } elseif {[string match *DF* [[$inst getMaster] getName]]} {
      dict lappend loads registers $term
    } else {
      dict lappend loads others $term
    }
  }
  return $loads
}

# REGISTERS ON BRANCH NETS
# The tree builder hangs a register that forms a cluster of its own straight
# on the branch net above the leaves, which then sees that net's slew (R38
# forward unit: 121.75 ps at TT against 60 ps, on a net that drives ten leaf
# buffers). Each such register takes its clock from the nearest leaf buffer
# on the same net instead, one buffer later, as its neighbours do.
set moved_registers {}
foreach net [$block getNets] {
  set loads [tree_loads $net]
  if {![dict size $loads]} continue
  set leaves [dict get $loads buffers]
  if {![llength $leaves]} continue
  foreach term [dict get $loads registers] {
    lassign [[$term getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $term disconnect
    $term connect [output_net $best]
    lappend moved_registers "[[$term getInst] getName] to [$best getName]"
  }
}
if {[llength $moved_registers]} {
  utl::info FLW 1036 "[llength $moved_registers] registers on tree branch nets moved to a leaf: [join $moved_registers {, }]."
}

# LEAF BUFFERS AT THEIR REGISTERS
# The top's fixed tree levels leave the small gated trees' last buffers on
# the branch points, up to 50 um from the registers that they drive, and
# their wires slewed those clock pins to 86.3 ps at TT against 60 ps (R38
# top, spectrum write registers). A tree buffer that drives registers only
# moves to their centroid, with its dummy loads, when that lies more than
# CLOCK_LEAF_OFFSET um away. Its single input wire grows by as much as its
# output wire shrinks.
if {[info exists ::env(CLOCK_LEAF_OFFSET)]} {
  set leaf_offset [expr {$::env(CLOCK_LEAF_OFFSET) * $dbu}]
  set moved_leaves {}
  foreach net [$block getNets] {
    set loads [tree_loads $net]
    if {![dict size $loads] || [llength [dict get $loads buffers]] || [llength [dict get $loads others]]} continue
    set registers [dict get $loads registers]
    if {![llength $registers]} continue
    set sum_x 0
    set sum_y 0
    foreach term $registers {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $registers]}]
    set centre_y [expr {$sum_y / [llength $registers]}]
    set driver [dict get $loads driver]
    lassign [$driver getLocation] x y
    set offset [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$offset <= $leaf_offset} continue
    foreach inst [list $driver {*}[dict get $loads dummies]] {
      $inst setLocation $centre_x $centre_y
    }
    lappend moved_leaves [format "%s %.1f um" [$driver getName] [expr {double($offset) / $dbu}]]
  }
  if {[llength $moved_leaves]} {
    detailed_placement
    utl::info FLW 1037 "[llength $moved_leaves] tree buffers moved to the registers that they drive: [join $moved_leaves {, }]."
  }
}

# PLANNED TREES
# Levels that place their clock gates (CLOCK_GATE_DRIVER) trim the trees and
# clock their SRAMs by arrival, on placement parasitics at SS.
if {[info exists ::env(CLOCK_GATE_DRIVER)]} {
  # ROOT BUFFERS
  # The tree builder takes the gates' clock pins as macro sinks and drives
  # them through an H-tree of its own, which every gated register waits for
  # although the gates stand beside the pin (R26: two levels and 36 ps in the
  # engine, three and 55 ps in the forward unit). Those buffers and their
  # dummy loads are removed, and the pin drives what they drove. The delay
  # buffers lie below them and stay, so the trees keep their balance.
  set root_buffers {}
  foreach gate $::clock_gate_cells {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set driver [driver_of [[$gate findITerm CLK] getNet]]
    while {$driver ne "NULL"} {
      if {[string match clkbuf* [$driver getName]]} {
        dict set root_buffers [$driver getName] $driver
      }
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
  }
  dict for {name buffer} $root_buffers {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [output_net $buffer]
    foreach term [$output_net getITerms] {
      if {[$term getInst] eq $buffer} continue
      if {[string match clkload* [[$term getInst] getName]]} {
        odb::dbInst_destroy [$term getInst]
        continue
      }
      $term disconnect
      $term connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  utl::info FLW 969 "[dict size $root_buffers] tree buffers removed between the clock pin and the gates: [join [dict keys $root_buffers]]."

  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  lassign [::clock_arrival::measure core_clk] clock_name latency means
  set ::trim_corner [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]
  set mean [dict get $means $::trim_corner]

  # A clock pin's arrival at SS, empty where the clock does not reach it.
  proc arrival {pin} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found core_clk $::trim_corner]} {
      return ""
    }
    return [dict get $found core_clk $::trim_corner]
  }

  proc pin_driver {pin} {
    foreach candidate [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output"} {
        return $candidate
      }
    }
    return ""
  }

  # The pin under the first delay buffer above a register, through buffers
  # and gates; empty if there is none.
  proc chain_top {pin} {
    while {1} {
      set driver [pin_driver $pin]
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver instance]
      set master [get_property $inst ref_name]
      if {[string match delaybuf* [get_full_name $inst]]} {
        return $pin
      } elseif {[string match ICG* $master]} {
        set pin [get_pins [get_full_name $inst]/CLK]
      } elseif {[string match BUF* $master]} {
        set pin [get_pins -of_objects $inst -filter "direction == input"]
      } else {
        return ""
      }
    }
  }

  # PORT REGISTERS
  # In mission mode, as sign-off's port skew counts them.
  set_case_analysis 0 [get_ports scan_en]
  set port_registers [port_registers]
  unset_case_analysis [get_ports scan_en]

  # TREE TRIM
  # The tree builder pads every tree to the latest tree's average arrival,
  # with delay buffers sized on estimates. On R25's engine placement the
  # ungated tree came out 25 ps after the mean of all registers, and its port
  # registers up to 44 ps (trial D). Each tree behind delay buffers moves up
  # its delay chain, one buffer at a time, until its port registers, or
  # without any all its registers, centre on the mean; a buffer left without
  # loads goes. Trees that arrive early are left as they are.
  foreach pass {first second} {
    lassign [::clock_arrival::measure core_clk] clock_name latency means
    set mean [dict get $means $::trim_corner]
    set groups {}
    dict for {pin corners} $latency {
      set top [chain_top $pin]
      if {$top eq ""} continue
      set offset [expr {[dict get $corners $::trim_corner] - $mean}]
      set port [dict exists $port_registers [get_full_name [$pin instance]]]
      dict lappend groups [get_full_name $top] [list $offset $port]
    }
    dict for {top items} $groups {
      set offsets {}
      set port_offsets {}
      foreach item $items {
        lappend offsets [lindex $item 0]
        if {[lindex $item 1]} {
          lappend port_offsets [lindex $item 0]
        }
      }
      if {[llength $port_offsets]} {
        set shift [expr {([tcl::mathfunc::max {*}$port_offsets] + [tcl::mathfunc::min {*}$port_offsets]) / 2}]
      } else {
        set shift [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      }
      set top_pin [get_pins $top]
      set gained 0.0
      set steps 0
      while {1} {
        set driver [pin_driver $top_pin]
        if {$driver eq "" || ![string match delaybuf* [get_full_name [$driver instance]]]} break
        set input [get_pins -of_objects [$driver instance] -filter "direction == input"]
        set step [expr {[arrival $driver] - [arrival $input]}]
        if {$gained + $step / 2 > $shift} break
        set later_net [get_nets -of_objects $driver]
        set earlier_net [get_nets -of_objects $input]
        disconnect_pin $later_net $top_pin
        connect_pin $earlier_net $top_pin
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
      utl::info FLW 965 "$top: [llength $items] registers ([llength $port_offsets] on ports) [format %.1f [sta::time_sta_ui $shift]] ps from the mean; moved up $steps delay buffers, about [format %.1f [sta::time_sta_ui $gained]] ps ($pass pass)."
    }
    estimate_parasitics -placement
  }

  # SRAM CLOCKS BY ARRIVAL
  # Each SRAM's branch starts at the tree buffer, ahead of any gate, whose
  # arrival leaves the SRAM's clock SRAM_CLOCK_LEAD ps before the earliest
  # of its read registers, as estimated from the branch's length, then once
  # more from the arrival that the branch gives. The read path is the longer
  # side of every SRAM path. In R22 the forward unit's bank reads failed with
  # the SRAM clocks hung two levels above the leaves, 220 ps after their read
  # registers. The branches are hung after the trims, which move registers
  # but not the branches already hung (R26: the phasor table 79 ps ahead).
  set lead [sta::time_ui_sta $::env(SRAM_CLOCK_LEAD)]
  # First estimate of a branch: 20 ps for its buffer and 0.3 ps a um of
  # repeated M5 wire.
  set base_delay [sta::time_ui_sta 20]
  set per_um [sta::time_ui_sta 0.3]
  set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} continue
    lassign [tree_position $inst] root depth
    if {$root ne ""} {
      dict lappend taps $root $inst
    }
  }
  set index 0
  foreach entry $::sram_clock_pins {
    lassign $entry inst root
    set read_registers {}
    foreach term [$inst getITerms] {
      if {![string match rd_out* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
      set frontier [list [$term getNet]]
      set seen {}
      for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
          foreach sink [$net getITerms] {
            if {[$sink getIoType] ne "INPUT"} continue
            set cell [$sink getInst]
            if {$cell eq $inst || [dict exists $seen [$cell getName]]} continue
            dict set seen [$cell getName] 1
            if {[$cell findITerm CLK] ne "NULL" && ![string match ICG* [[$cell getMaster] getName]]} {
              dict set read_registers [$cell getName] 1
              continue
            }
            set output [output_net $cell]
            if {$output ne "NULL"} {
              lappend next $output
            }
          }
        }
        set frontier $next
      }
    }
    if {![dict size $read_registers]} {
      utl::error FLW 966 "No read register found behind [$inst getName]."
    }
    set earliest 1.0
    foreach name [dict keys $read_registers] {
      set register_arrival [arrival [get_pins $name/CLK]]
      if {$register_arrival ne ""} {
        set earliest [expr {min($earliest, $register_arrival)}]
      }
    }
    set target [expr {$earliest - $lead}]
    set pin_box [[$inst findITerm clk] getBBox]
    set correction 0.0
    set cells {}
    # Aimed 4 ps early and kept from 2 ps late to 10 ps early. Kept 10 ps
    # either side, one engine SRAM led by 1.8 ps at FF at global routing (R36).
    set aim [expr {$target - $base_delay / 5}]
    for {set round 0} {$round < 3} {incr round} {
      set best NULL
      set best_error 0
      foreach tap [dict get $taps $root] {
        set tap_arrival [arrival [get_pins [$tap getName]/Y]]
        if {$tap_arrival eq ""} continue
        set box [$tap getBBox]
        set distance [expr {double(abs([$box xMin] - [$pin_box xCenter]) + abs([$box yMin] - [$pin_box yCenter])) / $dbu}]
        set estimate [expr {$tap_arrival + $base_delay + $per_um * $distance + $correction}]
        if {$best eq "NULL" || abs($estimate - $aim) < $best_error} {
          set best $tap
          set best_error [expr {abs($estimate - $aim)}]
          set best_estimate $estimate
        }
      }
      foreach cell $cells {
        set net [output_net $cell]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
      }
      lassign [sram_branch $block $buffer_master $inst $best $repeat_distance $index] cells distance
      estimate_parasitics -placement
      set clock [arrival [get_pins [$inst getName]/clk]]
      if {$clock eq ""} {
        utl::error FLW 968 "No clock arrival at [$inst getName]/clk."
      }
      set correction [expr {$correction + $clock - $best_estimate}]
      if {$clock < $target + $base_delay / 10 && $clock > $target - $base_delay / 2} break
    }
    utl::info FLW 967 "[$inst getName] clock [format %.1f [sta::time_sta_ui $clock]] ps from [$best getName], [format %.1f [expr {double($distance) / $dbu}]] um, [expr {[llength $cells] - 1}] repeaters; read registers from [format %.1f [sta::time_sta_ui $earliest]] ps, target [format %.1f [sta::time_sta_ui $target]] ps."
    incr index
  }

  set ::sram_clock_pins {}
}

# SRAM CLOCK PINS
# At levels without a planned tree, each SRAM gets a buffer of its own beside
# its clock pin, fed from the ungated register tree two levels above its
# leaves, the nearest such branch. Its clock then arrives about one buffer
# ahead of the flops, which the read path, the longer side of every SRAM
# path, takes as margin.
set branches {}
set deepest {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  lassign [tree_position $inst] root depth
  if {$root eq ""} continue
  dict lappend branches $root [list $depth $inst]
  if {![dict exists $deepest $root] || [dict get $deepest $root] < $depth} {
    dict set deepest $root $depth
  }
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst root
  if {![dict exists $branches $root]} {
    utl::error FLW 931 "No tree buffer on $root for [$inst getName]"
  }
  set level [expr {max(1, [dict get $deepest $root] - 2)}]
  set pin_box [[$inst findITerm clk] getBBox]
  set best NULL
  set best_distance 0
  foreach candidate [dict get $branches $root] {
    lassign $candidate depth branch
    if {$depth != $level} continue
    set box [$branch getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xCenter]) + abs([$box yMin] - [$pin_box yCenter])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $branch
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 933 "No level $level buffer on $root for [$inst getName]"
  }
  lassign [sram_branch $block $buffer_master $inst $best $repeat_distance $index] cells distance
  utl::info FLW 932 "[$inst getName] clocked through sram_clock_buffer_$index from [$best getName] (level $level), [format %.1f [expr {double($distance) / $dbu}]] um away, [expr {[llength $cells] - 1}] repeaters."
  incr index
}
global_connect
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
