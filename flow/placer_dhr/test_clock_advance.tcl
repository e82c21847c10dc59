# TEST CLOCK ADVANCE
# In func the test clock mux's core_clk input is cut by case analysis, but
# the tree builder still balances the word-clock flops behind it as core_clk
# sinks, against the insertion that it aims at before the top's delay chain
# exists. It put 20 delay buffers (660 ps) ahead of the mux, so in shift the
# word-clock flops were clocked 690 ps after the mean of the top's registers
# and the scan input of their chain missed hold by 200.4 ps at SS (R20). The
# mux input takes its clock from earlier in that chain, one buffer a step,
# until the word-clock flops see core_clk at the mean arrival in shift, as
# the port budgets of scan_in[15] and scan_out[15] count it. Uses slow_arrival
# and top_mean of clock_align.tcl.
set block [ord::get_db_block]

proc test_clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# The flops on the mux's output tree, through its buffers.
proc word_clock_flops {net} {
  set flops {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[word_clock_flops [$output getNet]]
        }
      }
    } elseif {[[$term getMTerm] getName] eq "CLK"} {
      lappend flops $term
    }
  }
  return $flops
}

proc word_clock_shift_mean {flops} {
  set sum 0.0
  foreach term $flops {
    set sum [expr {$sum + [slow_arrival [get_pins [[$term getInst] getName]/CLK]]}]
  }
  return [expr {$sum / [llength $flops]}]
}

# The mux's cells, and the delay buffer chain that ends at one of their inputs.
set mux_cells {}
foreach inst [$block getInsts] {
  if {[string match u_word_clock_mux/* [$inst getName]] && ![string match *buf* [$inst getName]]
      && ![string match BUF* [[$inst getMaster] getName]]} {
    lappend mux_cells $inst
  }
}
set chain_end NULL
set mux_output NULL
foreach inst $mux_cells {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set net [$term getNet]
      if {$net ne "NULL" && [llength [word_clock_flops $net]] > 0} {
        set mux_output $net
      }
      continue
    }
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    set driver [test_clock_driver [$term getNet]]
    while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      if {[string match *delaybuf* [$driver getName]]} {
        set chain_end $driver
        break
      }
      set driver [test_clock_driver [[$driver findITerm A] getNet]]
    }
  }
}
if {$mux_output eq "NULL"} {
  utl::error FLW 992 "No flop found behind the test clock mux."
}
set flops [word_clock_flops $mux_output]

set reference [top_mean]
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set excess [expr {[word_clock_shift_mean $flops] - $reference}]
utl::info FLW 993 "In shift the [llength $flops] word-clock flops see core_clk [format %+.1f [sta::time_sta_ui $excess]] ps from the top's mean."

set steps 0
while {$chain_end ne "NULL" && [string match *delaybuf* [$chain_end getName]]} {
  set name [$chain_end getName]
  set step [sta::time_ui_sta [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]]
  if {$excess < $step / 2} break
  set earlier_net [[$chain_end findITerm A] getNet]
  set later_net [[$chain_end findITerm Y] getNet]
  foreach term [$later_net getITerms] {
    if {![$term isInputSignal]} continue
    $term disconnect
    $term connect $earlier_net
  }
  odb::dbInst_destroy $chain_end
  odb::dbNet_destroy $later_net
  set excess [expr {$excess - $step}]
  incr steps
  set chain_end [test_clock_driver $earlier_net]
  if {$chain_end eq "NULL"} break
}

estimate_parasitics -placement
set excess [expr {[word_clock_shift_mean $flops] - $reference}]
set_case_analysis 0 [get_ports test_mode]
utl::info FLW 994 "Test clock advanced by $steps delay buffers; in shift the word-clock flops now see core_clk [format %+.1f [sta::time_sta_ui $excess]] ps from the top's mean."
