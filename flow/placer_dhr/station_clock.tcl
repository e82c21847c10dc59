# STATION CONTROL CLOCK
# The valid and first registers of each broadcast station are clocked from a
# leaf of the top's register tree, not through the station's data clock gate,
# and after the whole route the east pair stood 28 ps after its station's data
# registers at SS (R51 flat timing: 621.9 ps against 593.8 ps), which set the
# station and engine spread. The leaf buffer of each pair takes its SLVT
# flavor. The flavors share footprint and pins, so the routed wires stay as
# they are.
source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]

# LEAVES
# A leaf drives a handful of registers; a larger load means that the tree has
# changed and the swap would move more than the stations' control.
set leaves {}
foreach side {west east} {
  foreach register {valid first} {
    set name "u_controller/u_station_$side/${register}\$_SDFF_PP0_"
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      utl::error FLW 1076 "The register $name is missing from the layout."
    }
    set net [[$flop findITerm CLK] getNet]
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers [$term getInst]
      }
    }
    if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
      utl::error FLW 1077 "$name/CLK is not driven by one clock buffer."
    }
    set leaf [lindex $drivers 0]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks > 6} {
      utl::error FLW 1078 "[$leaf getName] ahead of $name drives $sinks pins, not a leaf of a few registers."
    }
    dict set leaves [$leaf getName] $leaf
  }
}

# SWAP
set swapped 0
dict for {name leaf} $leaves {
  set cell [[$leaf getMaster] getName]
  if {[string match {*_ASAP7_75t_SL} $cell]} {
    utl::info FLW 1079 "$name is already $cell."
    continue
  }
  if {![regsub {_ASAP7_75t_(R|L)$} $cell {_ASAP7_75t_SL} target]} {
    utl::error FLW 1080 "$name is a $cell, which has no SLVT flavor by name."
  }
  set master [[ord::get_db] findMaster $target]
  if {$master eq "NULL"} {
    utl::error FLW 1081 "No master $target for $name."
  }
  $leaf swapMaster $master
  utl::info FLW 1082 "$name: $cell to $target ahead of the stations' valid and first registers."
  incr swapped
}
utl::info FLW 1083 "[dict size $leaves] leaf buffers, $swapped swapped to SLVT."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
