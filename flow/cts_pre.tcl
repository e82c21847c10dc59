# CLOCK WIRES
# The platform estimates clock wires at M1-like resistance. The tree's trunks
# are routed on M5 and M6, so the tree builder sizes against M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net for the tree build and join
# a leaf of the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 930 "[llength $::sram_clock_pins] SRAM clock pins held out of the tree build."
