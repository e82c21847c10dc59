R10: partitions on flat Booth and Kogge-Stone arithmetic, routed and signed off
===============================================================================

R09 showed that wrapped operators leave their paths untimed in the flow's
hierarchical database. Both partitions were rebuilt from synthesis with flat
arithmetic: ``SYNTH_OPERATIONS_ARGS = -booth -extra-map lcu_kogge_stone.v``,
no ``SWAP_ARITH_OPERATORS`` and no ``OPENROAD_HIERARCHICAL``. Every stage's
constraint check now reports no unconstrained endpoint. The same run carries
the pin plans that face the die's channels, the chains that open and close at
their ports, and each SRAM's own clock buffer.

Synthesis gives fewer cells than the wrapped operators did (engine 33,306
against 38,133, forward unit 56,211 against 66,756), so the forward unit is
now under its size bar of 60,000 and the outlines shrink (engine 127.98 x
165.24 um, forward unit 152.82 x 259.2 um).

The engine's whole sign-off run passed::

   SIGNOFF PASS plane_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: ... setup_slack_ns=0.007812 hold_slack_ns=0.005387 timed_endpoints=19483 power_mw=35.798

The forward unit's run leaves slack, electrical and clocks open::

   fail setup/func/SS: -0.045037 ns, u_fft.g_stage[3].u_stage.g_rotate.twiddle_imag[7]$_DFF_P_/QN
        to u_fft.g_stage[3].u_stage.g_rotate.u_multiplier.low[1][24]$_DFF_P_/D; 149 of 15606 endpoints miss
   fail output_setup/func/SS: -0.050532 ns, spectrum_done$_SDFF_PP0_/QN to spectrum_done; 46 of 145 endpoints miss
   fail hold/func/FF: -0.00715 ns, scan_in[0] to u_fft.g_stage[0].u_stage.count[5]$_SDFFE_PP0P_/SI
   fail slew/func/SS: 36 pins over; worst u_fft.g_stage[1].u_stage.delay_imag[0][141]$_DFF_P_/SE 0.3391 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.11204 ns (at most 0.04705), spectrum_write$_SDFF_PP0_/CLK at 0.5213, mean 0.4092
   fail slew/func/TT: 71.15 ps (at most 60), reset$_DFF_P_/CLK

The first stage of the twiddle multipliers and the unit's output ports miss by
up to 51 ps, the scan-enable tree is slow at 36 flops, and the port registers
sit on branches of the clock tree up to 112 ps from the mean arrival. The
setup, hold and slew misses go to the ECO stage on the routed database (R11).
Port skew needs a change of the clock tree and stays open.

.. list-table::
   :header-rows: 1

   * - figure
     - plane_engine
     - forward_unit
   * - synthesized cells
     - 33,306
     - 56,211
   * - setup at SS, flow / sign-off (ps)
     - +7.8 / +7.8
     - -45.0 / -45.0
   * - hold, sign-off (ps)
     - +5.4
     - -9.5 (SS), -7.2 (FF)
   * - global-route overflow
     - 0
     - 0
   * - detailed-route violations
     - 0
     - 0
   * - utilization, start / final
     - 51.9% / 52.8%
     - 49.9% / 51.3%
   * - SLVT share
     - 19.2%
     - 22.7%
   * - clock latency at registers, SS (ps)
     - 316 to 448
     - 327 to 573
   * - power at the workload (mW)
     - 35.8
     - 50.7

Clock insertion misses the specification's 200 ps in both, as in R09.

.. image:: images/r10_plane_engine_final.png

.. image:: images/r10_forward_unit_final.png
