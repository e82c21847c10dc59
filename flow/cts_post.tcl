# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# ungated register tree two levels above its leaves, the nearest such branch.
# Its clock then arrives about one buffer ahead of the flops, which the read
# path, the longer side of every SRAM path, takes as margin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# A level that sets SRAM_CLOCK_REPEAT gets repeaters of the same buffer,
# evenly along the way, on branches longer than that many um: the forward
# unit's SRAMs stand up to 218 um from their branch, and the unbuffered wire
# put the clock 390 ps late at its farthest SRAM (R22).
set repeat_distance 0
if {[info exists ::env(SRAM_CLOCK_REPEAT)] && $::env(SRAM_CLOCK_REPEAT) ne ""} {
  set repeat_distance [expr {$::env(SRAM_CLOCK_REPEAT) * $dbu}]
}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst root
  if {![dict exists $branches $root]} {
    utl::error FLW 931 "No tree buffer on $root for [$inst getName]"
  }
  set level [expr {max(1, [dict get $deepest $root] - 2)}]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach candidate [dict get $branches $root] {
    lassign $candidate depth branch
    if {$depth != $level} continue
    set box [$branch getBBox]
    set distance [expr {abs([$box xMin] - $px) + abs([$box yMin] - $py)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $branch
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 933 "No level $level buffer on $root for [$inst getName]"
  }

  # Repeaters along the branch, across first and then along.
  set source [output_net $best]
  set repeaters 0
  if {$repeat_distance > 0} {
    set repeaters [expr {int(ceil(double($best_distance) / $repeat_distance)) - 1}]
  }
  set box [$best getBBox]
  set bx [$box xMin]
  set by [$box yMin]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set along [expr {double($step) / ($repeaters + 1) * $best_distance}]
    set across [expr {abs($px - $bx)}]
    if {$along <= $across} {
      set rx [expr {round($bx + ($px > $bx ? $along : -$along))}]
      set ry $by
    } else {
      set rx $px
      set ry [expr {round($by + ($py > $by ? $along - $across : $across - $along))}]
    }
    set repeater [odb::dbInst_create $block $buffer_master "sram_clock_repeater_${index}_$step"]
    set repeated [odb::dbNet_create $block "sram_clock_${index}_$step"]
    $repeated setSigType CLOCK
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $repeated
    $repeater setLocation $rx $ry
    $repeater setPlacementStatus PLACED
    set source $repeated
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 "[$inst getName] clocked through [$buffer getName] from [$best getName] (level $level), [format %.1f [expr {double($best_distance) / $dbu}]] um away, $repeaters repeaters."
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
