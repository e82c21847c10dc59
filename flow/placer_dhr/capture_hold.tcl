# CAPTURE-CYCLE HOLD
# In the capture cycle the read pointer's first synchronizer stage is clocked
# from core_clk through the word clock's test mux, later than the read_gray
# registers that feed it, and flat timing read -1.7 ps of hold at FF there
# (R50). No flow step times that mode, so the gate ahead of each of the four
# D pins takes the RVT flavor of its own cell. The flavors share footprint and
# pins, so the routed wires stay as they are.
source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![string match {u_receive_fifo/u_read_pointer_sync/stage_first*} [$inst getName]]} continue
  set net [[$inst findITerm D] getNet]
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    }
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 1071 "[$inst getName]/D has [llength $drivers] cell drivers."
  }
  set gate [lindex $drivers 0]
  set cell [[$gate getMaster] getName]
  if {[string match {*_ASAP7_75t_R} $cell]} {
    incr kept
    continue
  }
  if {![regsub {_ASAP7_75t_(SL|L)$} $cell {_ASAP7_75t_R} target]} {
    utl::error FLW 1072 "[$gate getName] is a $cell, which has no RVT flavor by name."
  }
  set master [[ord::get_db] findMaster $target]
  if {$master eq "NULL"} {
    utl::error FLW 1073 "No master $target for [$gate getName]."
  }
  $gate swapMaster $master
  utl::info FLW 1070 "[$gate getName]: $cell to $target ahead of [$inst getName]/D."
  incr swapped
}
if {$swapped + $kept != 4} {
  utl::error FLW 1074 "[expr {$swapped + $kept}] first-stage registers of the read pointer's synchronizer found, not 4."
}
utl::info FLW 1075 "$swapped gates swapped to RVT, $kept already RVT."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
