# SETUP BY THRESHOLD FLAVOR ON A ROUTED LAYOUT
# A whole route of an ECO moves the worst setup paths by a few picoseconds
# (R52: the forward unit's FFT stage-3 multiplier from +0.5 to -8.5 ps at the
# final report). Cells on the failing paths take a faster flavor of their own
# cell. The flavors share footprint and pins, which is checked here for every
# swap, so the routed wires stand. The repair is timed on parasitics extracted
# from those wires, in mission mode as sign-off times it. Registers, clock
# gates and clock buffers keep their cells. Extraction orders each net's wires
# again, which drops the router's patches and changes how the GDS merge draws
# some stubs (R52: four M2 stubs short by 6 nm, which LVS found), so the swaps
# are made on a second copy of the database as the router wrote it.
source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set libraries [expr {[info exists ::env(SLOW_LIB_FILES)] ? $::env(SLOW_LIB_FILES) : $::env(LIB_FILES)}]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_case_analysis 0 [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
set spef $::env(RESULTS_DIR)/6_vt_swap.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# REPAIR
# Each round takes the cells that drive a pin on a path below the margin one
# flavor faster, RVT to LVT and LVT to SLVT.
set margin [sta::time_ui_sta 5]
proc faster {cell} {
  if {[regsub {_ASAP7_75t_R$} $cell {_ASAP7_75t_L} target]} {
    return $target
  }
  if {[regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_SL} target]} {
    return $target
  }
  return ""
}

for {set round 1} {$round <= 4 && [sta::worst_slack_cmd max] < $margin} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -slack_max [sta::time_sta_ui $margin] \
                  -group_path_count 200 -endpoint_path_count 4] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      set db_inst [$block findInst $name]
      if {$db_inst eq "NULL" || [$db_inst isBlock]} continue
      set cell [[$db_inst getMaster] getName]
      if {[regexp {^(DFF|SDF|ICG|BUFx12f|BUFx16f|BUFx24)} $cell] || [string match clk* $name]} continue
      dict set cells $name $db_inst
    }
  }
  set count 0
  dict for {name db_inst} $cells {
    set target [faster [[$db_inst getMaster] getName]]
    if {$target eq ""} continue
    $db_inst swapMaster [[ord::get_db] findMaster $target]
    incr count
  }
  utl::info FLW 1088 "Round $round: $count cells one flavor faster, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps."
  if {!$count} break
}

# FOOTPRINT AND PINS
# A swapped cell must keep its size and the shapes of every pin, or the
# wires that reach them would no longer land on metal.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set swaps {}
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set after [$inst getMaster]
  if {$before eq $after} continue
  if {[$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]
      || [pin_shapes $before] ne [pin_shapes $after]} {
    utl::error FLW 1084 "[$inst getName]: [$before getName] and [$after getName] differ in footprint or pins."
  }
  utl::info FLW 1085 "[$inst getName]: [$before getName] to [$after getName]."
  dict set swaps [$inst getName] [$after getName]
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  utl::error FLW 1087 "The repair added or removed cells."
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ROUTED COPY
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
set routed_block [[$routed getChip] getBlock]
dict for {name master_name} $swaps {
  [$routed_block findInst $name] swapMaster [$routed findMaster $master_name]
}
utl::info FLW 1086 "[dict size $swaps] cells take a faster flavor of their own cell."
file delete $spef
odb::write_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
