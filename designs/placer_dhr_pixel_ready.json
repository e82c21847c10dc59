{
 "top": "placer_dhr",
 "files": [
  "build/eco/pixel_ready/rtl/placer_dhr_pkg.sv",
  "build/eco/pixel_ready/rtl/placer_dhr_twiddle_pkg.sv",
  "build/eco/pixel_ready/rtl/placer_dhr.sv",
  "build/eco/pixel_ready/rtl/rx_phy.sv",
  "build/eco/pixel_ready/rtl/clock_mux.sv",
  "build/eco/pixel_ready/rtl/synchronizer.sv",
  "build/eco/pixel_ready/rtl/reset_synchronizer.sv",
  "build/eco/pixel_ready/rtl/receive_fifo.sv",
  "build/eco/pixel_ready/rtl/receive_slice.sv",
  "build/eco/pixel_ready/rtl/link_parser.sv",
  "build/eco/pixel_ready/rtl/pixel_unpacker.sv",
  "build/eco/pixel_ready/rtl/register_file.sv",
  "build/eco/pixel_ready/rtl/frame_tracker.sv",
  "build/eco/pixel_ready/rtl/link_counters.sv",
  "build/eco/pixel_ready/rtl/result_link.sv",
  "build/eco/pixel_ready/rtl/focus_controller.sv",
  "build/eco/pixel_ready/rtl/spectrum_buffer.sv",
  "build/eco/pixel_ready/rtl/wavenumber_table.sv",
  "build/eco/pixel_ready/rtl/broadcast_sequencer.sv",
  "build/eco/pixel_ready/rtl/broadcast_station.sv",
  "build/eco/pixel_ready/rtl/plane_variance.sv",
  "build/eco/pixel_ready/rtl/restoring_divider.sv",
  "build/eco/pixel_ready/rtl/golden_section.sv",
  "build/eco/pixel_ready/rtl/plane_ranking.sv",
  "build/eco/pixel_ready/rtl/sram_256x64.sv",
  "build/eco/pixel_ready/rtl/forward_unit.sv",
  "build/eco/pixel_ready/rtl/forward_fft.sv",
  "build/eco/pixel_ready/rtl/forward_fft_stage.sv",
  "build/eco/pixel_ready/rtl/carrier_mixer.sv",
  "build/eco/pixel_ready/rtl/forward_corner_turn.sv",
  "build/eco/pixel_ready/rtl/plane_engine.sv",
  "build/eco/pixel_ready/rtl/engine_phasor.sv",
  "build/eco/pixel_ready/rtl/inverse_fft.sv",
  "build/eco/pixel_ready/rtl/inverse_fft_stage.sv",
  "build/eco/pixel_ready/rtl/engine_corner_turn.sv",
  "build/eco/pixel_ready/rtl/intensity_accumulator.sv",
  "build/eco/pixel_ready/rtl/sram_256x32.sv",
  "build/eco/pixel_ready/rtl/clock_gate.sv",
  "build/eco/pixel_ready/rtl/complex_multiplier.sv",
  "build/eco/pixel_ready/rtl/sram_256x128.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "placer_dhr_tb",
  "files": [
   "tb/phy_feed_pkg.sv",
   "tb/placer_dhr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+case=workload +pace=period",
   "+case=fast +pace=fast",
   "+case=back_to_back +pace=none",
   "+case=config +pace=period",
   "+case=core_reset +pace=period",
   "+case=link_reset +pace=period",
   "+case=resets +sweep=1",
   "+case=malformed +seed=2",
   "+case=backpressure +pace=period",
   "+case=overflow +word_ns=4",
   "+case=search +pace=period",
   "+case=dark +pace=period"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/placer_dhr_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_256x32",
  "rx_phy",
  "plane_engine",
  "forward_unit"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/placer_dhr/config.mk",
  "sdc": [
   "constraints/placer_dhr_func.sdc",
   "constraints/placer_dhr_shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_frame_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "link_rst_n",
   "active": "low",
   "sync": false
  }
 ]
}
