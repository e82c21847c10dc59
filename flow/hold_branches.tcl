# HOLD BRANCHES
# A register that drives setup-critical logic or an output port can also
# drive hold-critical loads: an SRAM's write data, or the SI pin of the next
# flop on its scan chain, which is often on another gated tree. The hold
# repair pads the register's stem for those loads, and the logic pays: six
# buffers (190 ps) ahead of spectrum_data[0] and two (79 ps) ahead of the
# twiddle multipliers in R18's base layout. Here the hold buffers that stand
# on a stem shared with logic are taken out, and each such stem, and each net
# on the way back from an output port through buffers and inverters, hands
# its macro and SI loads to a buffer of its own. The hold repair that follows
# pads those branches alone. Logic loads stay on the stem.
set block [ord::get_db_block]
set branch_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend inputs $term
    }
  }
  return $inputs
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# A macro pin, an SI pin, or a repeater that leads to such pins alone.
proc hold_side {term} {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock] || [[$term getMTerm] getName] eq "SI"} {
    return 1
  }
  if {![is_repeater $inst]} {
    return 0
  }
  set net [output_net $inst]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    if {![hold_side $load]} {
      return 0
    }
  }
  return 1
}

# Moves the hold-side loads of net, all but keep, behind a new buffer at the
# driver; returns 1 if it did.
proc split_net {block master net keep index} {
  set others {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    if {$keep ne "NULL" && [$term getInst] eq $keep} continue
    if {[hold_side $term]} {
      lappend others $term
    }
  }
  set driver [net_driver $net]
  set rest [expr {[llength [$net getITerms]] - [llength $others] - 1 + [llength [$net getBTerms]]}]
  if {![llength $others] || $driver eq "NULL" || $rest == 0} {
    return 0
  }
  set buffer [odb::dbInst_create $block $master "hold_branch_buffer_$index"]
  set branch [odb::dbNet_create $block "hold_branch_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach term $others {
    $term disconnect
    $term connect $branch
  }
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}

# SHARED HOLD BUFFERS
# A hold buffer whose output leads to logic, with a register upstream
# through repeaters alone, stands on a shared stem.
set stems {}
set removed 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set out [output_net $inst]
  if {$out eq "NULL" || [llength [$out getBTerms]]} continue
  set logic 0
  foreach load [$out getITerms] {
    if {![$load isOutputSignal] && ![hold_side $load]} {
      set logic 1
    }
  }
  if {!$logic} continue
  set net [[lindex [single_input $inst] 0] getNet]
  set root NULL
  while {[set driver [net_driver $net]] ne "NULL"} {
    set driver_inst [$driver getInst]
    if {![is_repeater $driver_inst]} {
      set root $driver_inst
      break
    }
    set net [[lindex [single_input $driver_inst] 0] getNet]
  }
  if {$root eq "NULL" || ![string match SDF* [[$root getMaster] getName]]} continue
  set input [[lindex [single_input $inst] 0] getNet]
  foreach load [$out getITerms] {
    if {[$load isOutputSignal]} continue
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  dict set stems [$root getName] $root
  incr removed
}

# Each net of the stem, from the register's output through the repeaters
# that also lead to logic, is split.
set split_count 0
dict for {name register} $stems {
  set nets [list [output_net $register]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[split_net $block $branch_master $net NULL $split_count]} {
      incr split_count
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[is_repeater $inst] && [string match hold_branch_buffer* [$inst getName]] == 0} {
        set out [output_net $inst]
        if {$out ne "NULL" && ![llength [$out getBTerms]]} {
          lappend nets $out
        }
      }
    }
  }
}
utl::info FLW 961 "$removed hold buffers taken off stems shared with logic, [dict size $stems] registers, $split_count stems split."

# OUTPUT BRANCHES
set output_count 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} continue
  set net [$port getNet]
  set keep NULL
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    if {[llength [$net getBTerms]] + ($keep ne "NULL") == 1 &&
        [split_net $block $branch_master $net $keep $split_count]} {
      incr split_count
      incr output_count
    }
    set driver_inst [$driver getInst]
    set inputs [single_input $driver_inst]
    if {[llength $inputs] != 1 || ![is_repeater $driver_inst]} break
    set keep $driver_inst
    set net [[lindex $inputs 0] getNet]
  }
}
global_connect
utl::info FLW 960 "$output_count nets on output paths split from their macro and scan loads."
