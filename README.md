# Placer-DHR

Placer-DHR finds the focus depth of a digital hologram. A 128x128 window of
12-bit pixels arrives each frame on a four-lane sensor link through a receive
PHY. The forward unit transforms it into a 64x64 sideband spectrum, four plane
engines back-propagate that spectrum to four depths at a time, and the top's
controller runs a six-pass golden-section search over depth, ranking planes by
their exact normalized variance. One result record per frame leaves on a
64-bit valid/ready link. The design is built in ASAP7 at 1.0625 GHz, with a
forward-unit partition, four copies of a plane-engine partition, 40 SRAMs and
a PHY black box.

![placer_dhr with its ECO routed whole on its kept guides, run R50 (commit 22149eb); R51 and R52 change only cell flavors](runs/images/r50_placer_dhr_eco.png)

**Status: not signed off, and release 1.0 has not been made.** Every level
gives SIGNOFF PASS: the plane engine (28 groups, setup +15.6 ps, hold
+3.9 ps at FF) in R49 (runs/r49_eco_pixel_ready.rst), and the forward unit
(29 groups, setup +4.5 ps, hold +2.7 ps at FF) and the top (29 groups,
setup +4.3 ps at SS, hold +3.5 ps at FF, port skew 46.4 ps against
47.05 ps), both with ECO pixel_ready, in R54
(runs/r54_forward_clock_branch.rst). The forward unit's ECO clears
`pixel_ready` in the cycle after a frame's last pixel and in the first
cycle of a core reset (R52), puts strap pairs at the rail ends that lie
more than half a strap pitch past its last via stack (R53), routes the
tree net to its latest registers on M5 and M6 at twice the spacing, with
delay buffers ahead of the four scan inputs that those registers would
reach too early (R54), is routed whole again on its placement, and has its
setup repaired by threshold flavors on the routed wires. The project's
exact-current IR passes at every level and in the sums over the levels.
The top's layout is R50's route, on the guides that its database keeps,
with two steps after it that change only cell flavors: RVT gates ahead of
the read pointer's first synchronizer stage for the capture cycle's hold
(R51), and SLVT leaf buffers for the stations' control registers (R52).
The design is not signed off, because two of the project's own checks
fail. Flat timing fails 8 of 89 items (the station and engine spread,
43.6 ps at SS against 30 ps, and the partitions' own clock insertion,
204.7 to 207.8 ps against 200 ps), and the partitions' clock insertion
fails its own check too. Both stand in signoff/pending. R54 starts from
R49's forward timing-ECO layout and R52's routed top, so no single
`make signoff` has given these figures. `make handoff` built the hand-off
set from R54's forward unit and top and R49's engine, and its check passes
on all 42 files. Top figures that R54 did not measure are those of R44 and
R47 (on R38's partitions), as each row names. The layout and sign-off
figures come from commit dab722a.

Two changes to the top come from trials on R44's databases and are in R45:

- R46 (commit fdd5bf9): the k-th port-leaf repeater on one tap stands k
  times two rows along its way, so the repeaters of the strip's worst VSS
  drop (2.152% in R44) no longer share rails. A PDNSim probe of R44's layout
  with the repeaters at those rows gives 1.52%.
- R47 (commit cdc66da): the top's ECO measures the partitions' registers
  against the top's mean again on the extracted parasitics and puts delay
  buffers ahead of the earlier side. The tree build's placement estimate
  makes the partitions' branch 51 to 76 ps slower than it routes, so R44's
  partitions stood 64.8 ps before the top. On R44's base the ECO's three
  buffers take flat timing from 14 to 10 failed items of 89, the station
  and engine spread from 121.3 to 53.9 ps at SS (47.5 ps at FF, against
  30 ps), and hold from `result_ready` from -16.4 ps to a pass, and the
  command's timing groups pass (setup +6.4 ps, hold +6.5 ps at FF).

Flat timing still fails on that spread (43.6 ps at SS in R54) and on the
partitions' own clock insertion (204.7 to 207.8 ps against the
specification's 200 ps).

The PHY's VDD comes across its halo from the core grid, so that M8 and M9
over it carry only VDDA and VSS (commit f64b6ee). The command's IR puts the
worst drop in the strip, not at the PHY, and the project's checks of M8 and
M9 over the PHY's footprint and halo and of signal wires over it pass on
R41's routed top. RTL
changes after the freeze are listed below. Layout figures come from the runs
named (runs/index.rst), function figures from the CI run named in the table.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| bench, 12 runs on the RTL | all pass | all pass at every level; every frame record's search cycles compared with the model's | CI, commit 8e10cfe |
| longest six-pass search (bench_frame_cycles) | at most 53,125 cycles | 51,034 | CI, commit 8e10cfe, workload run |
| mutants caught, all / control | 85% / 70% | top 100% / 90%, engine 93% / 85%, forward 97% / 80% (93% / 80% by the top's bench alone) | CI, commit 8e10cfe (forward survivors 27, 90, 91, 105, 108; top survivors 100, 110; R54's sign-offs at commit dab722a the same) |
| RTL coverage, lines / branches | 90% / 90% | top 98.3% / 96.0%, engine 100% / 100%, forward 97.5% / 93.7% | R54's sign-offs of the ECO configurations at commit dab722a (top, forward unit), CI (engine) |
| no unknown control output after reset (Icarus) | none | none in 839 cycles | tests/xcheck, CI |
| plane engine, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +15.6 ps, hold +3.9 ps at FF, port skew 12.8 ps, from a clean checkout | R49, the frozen RTL (R45 `make signoff` of commit 8b284e7 the same; R38 at commit aa7765a the same; R31 at commit 1022604: +15.9 ps, +7.2 ps, 24.1 ps; R25, R23, R21, R19, R18, R16, R10: SIGNOFF PASS with the stock trees) |
| forward unit setup at SS, sign-off | at least 0 | +4.5 ps into FFT stage 1's multiplier, after the ECO's setup step (-0.5 ps before it; one capture register in LVT) | R54, ECO pixel_ready with the latest clock branch on M5 and M6 (R53: +0.7 ps; R49: +0.5 ps into FFT stage 3's multiplier; R45's frozen forward unit: +4.3 ps; R25: -24.4 ps inside FFT stage 3's multiplier) |
| forward unit hold, sign-off | at least 0 | +2.7 ps at FF, `pixel_data[0]` into its port register | R54, ECO pixel_ready (R53: +1.3 ps; R52: +1.4 ps; R49: +1.7 ps; R45: +2.8 ps; R23: -4.3 ps at TT) |
| forward unit port registers near the mean clock arrival | at most 47 ps | 26.2 ps at FF (23.6 ps at SS), none of 179 over | R54, ECO pixel_ready (R53: 26.6 ps; R49: 23.3 ps; R45: 26.2 ps; R25: 84.3 ps at SS, 33 of 179 over) |
| forward unit clock slew | at most 60 ps | passes on every clock pin (41.1 ps at TT) | R54, ECO pixel_ready (R53: 44.7 ps; R45 and R42 pass; R38: 121.75 ps at TT on one of 7,245 clock pins, a register on a second-level tree net) |
| forward unit, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, with the frozen check against the timing ECO's layout (13 cells added, 9 given another flavor, none moved or removed) | R54, ECO pixel_ready's configuration (R53: 9 added, 32 given another flavor; R49: 1 cell added; R45, the frozen configuration: 28 passed; R38: SIGNOFF OPEN at commit 95d14c9 on that clock pin) |
| forward unit register comparison with the RTL | pass | passes, with the ECO's RTL, and equivalence with the ECO's resynthesized netlist | R54, ECO pixel_ready (R53 to R49, R45, R38, R25, R23, R22 the same; R14 to R21: 459 registers behind the delay lines) |
| placed setup at SS, every level | at least -47 ps | engine -12.8 ps, forward unit -36.1 ps, top +19.8 ps | R45 `make signoff`, commit 8b284e7 (R38 the same; R31 the same for the partitions; R25: top +13.1 ps) |
| top, routed to GDS | 0 violations | 0 detailed-route violations after the ECO's whole route on the kept guides, GDS merged with the forward unit's ECO layout; the command's DRC passes on 415 of the 2,072 windows, LVS passes | R54 on R50's route, variant pixel_ready (R53 to R50 the same; R49 the same after a fresh global route; R44, commit cda15e8, ECO variant, the same; R38: the ECO stopped on 267 routing violations) |
| top setup and hold, final (sign-off) | at least 0 | setup +4.3 ps at SS from the forward unit's `pixel_ready` into `u_tracker/half_state[0][1]`; hold +3.5 ps at FF into `u_sequencer/read_issued/SI` | R54, variant pixel_ready (R53: setup +2.7 ps, the same path; R52: +4.5 ps at SS into `u_ranking/focus_nv[21]`; R51 and R50: setup +4.7 ps, hold +9.7 ps at FF; R49 after a fresh global route: setup -30.1 ps at SS, hold -4.3 ps at FF; R44: setup -0.19 ps at SS, hold +6.1 ps at FF) |
| top, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, with the engine's and the forward unit's sign-offs passing (levels) | R54, ECO pixel_ready's configuration (R53 to R50 SIGNOFF PASS, R52 on its second run, its first failed on levels alone; R49: SIGNOFF FAIL on slack, clocks and electrical) |
| scan flush of the top's 16 chains with the partitions | all pass | 25,391 flops, all 16 chains pass (chain 15: the 608 word-clock flops) | R54, variant pixel_ready with the forward unit's ECO netlist (R53 to R49, R44 and R41 the same; R23: 25,297 flops) |
| flat timing, inter-level groups | at least 0; stations and engines within 30 ps | setup and hold of the broadcast, spectrum, sums and controls pass at SS, TT and FF (setup +4.5 ps at SS from the forward unit's `pixel_ready`, hold +3.5 ps at FF); capture-cycle hold +2.2 ps at FF; spread 43.6 ps at SS, 40.0 ps at TT, 39.7 ps at FF; own insertion 204.7 to 207.8 ps; 8 of 89 items fail | R54, variant pixel_ready, `scripts/flat_timing.py` (R53: 8 of 89, the same spread, own insertion 204.7 to 213.7 ps, setup +3.7 ps; R51: 8 of 89, spread 67.1 ps at SS; R50: 10 of 89, capture-cycle hold -1.7 ps at FF; R47 on R44's base: 10 of 89, spread 53.9 ps at SS; R44: 14 of 89) |
| top port registers near the mean clock arrival | at most 47 ps | 46.4 ps at SS (`u_result/result_data[13]`), none of 74 over | R54, sign-off (R53 and R52 the same; R51 and R50: 46.3 ps; R49: 48.6 ps, 6 of 74 over; R23: 72.6 ps) |
| top setup and hold at SS, global routing | at least 0, no overflow | setup +0.8 ps, hold +25.1 ps in the stage report, overflow 0 | R44 (R38 built again at commit 9bbfbf7: +0.6 ps and +13.3 ps; R38's own tree: -73.3 ps) |
| top hold in shift at SS, global routing | at least 0 | worst +51.5 ps; scan_in[15] +539.7 ps | R21 trial on R20's placement, commit 96bfd69 (R20 sign-off: -200.4 ps at scan_in[15]) |
| top register clock latency at SS | balanced with the partitions' registers | top registers 686.7 to 906.6 ps, partitions' registers 662.5 to 961.6 ps | R20, flat timing (R17: 663.7 to 967.6 and 594.8 to 952.0 ps) |
| exact-current IR, partitions at workload power | 1% each | engine 0.88% / 0.92%, forward 0.41% / 0.45% (VDD / VSS; VDD 2.57 mV), both pass | R54, the forward unit with ECO pixel_ready, R49 the engine (R53 the same; R52's forward unit: 6.67 mV, 1.06% / 1.01%; R45 `make signoff` of commit 8b284e7: forward 1.05% / 1.01%; R23: engine 0.81% / 0.84%, forward 0.89% / 0.92%) |
| top clock slew | at most 60 ps | passes on every clock pin (32.5 ps at TT) | R54, variant pixel_ready (R53 to R50 the same; R49: 37.3 ps; R44 passes; R41: 87.0 ps at TT on 37 of 3,658 pins; R23: 111.2 ps) |
| top IR drop, sign-off (command's currents) | 2% | VDD 1.399%, VSS 1.542% (at `sram_clock_buffer_10`), VDDA 0.254%, all pass | R54, variant pixel_ready (R53 and R52 the same; R51 and R50: VSS 1.541%; R44: VSS 2.152% at a port-leaf repeater beside a spectrum SRAM; R23: VDD 3.35% at the PHY) |
| top IR drop, exact currents (own script) | 2% at the top, 3% summed; VDDA 2% | VDD 1.28% (at `sram_clock_repeater_9_1`), VSS 1.63% (at `sram_clock_buffer_10`); VDDA 0.25% (0.087 ohm at 18 mA); summed with the partitions VDD 1.82%, VSS 1.70%; M8 and M9 over the PHY carry only VDDA and VSS, no signal wire over it | R54, variant pixel_ready, `scripts/ir_exact.py`, with R54's forward unit and R49's engine (R53 the same; R52: sums VDD 1.89%, VSS 1.72%; R44 on R38's partitions: VDD 2.10%, VSS 2.38%) |
| scan flush of every chain | all pass | engine 2 x 1,811, forward 3 x 1,811 + 1,812 pass | R18 netlists (R10, R14 the same) |
| partition clock insertion at SS | under 200 ps | own insertion in flat timing: engines 204.7 to 204.8 ps, forward unit 207.8 ps | R54 flat timing, with the forward unit's latest clock branch on M5 and M6 (R53: forward unit 213.7 ps; R52: 211.5 ps; R49 to R51: 210.7 ps; R23: 412.4 and 524.7 ps own insertion) |
| SLVT share of cells | at most 28% | engine 19.2%, forward 22.7%, top 18.0% | R10, top R20 |
| engine utilization, start | 52% | 51.9% (52.8% final) | R10 |
| forward unit utilization, start | 50% | 49.9% (51.3% final) | R10 |
| IR drop in a partition (sign-off, ideal supply at the M6 pins) | 1% | passes at both partitions | R10 |
| engine cells (synthesis) | estimate 22,000; bar 66,000 | 33,306 | R10 |
| forward unit cells (synthesis) | estimate 20,000; bar 60,000 | 55,885 | R22 (R16: 56,203) |
| global-route overflow, detailed-route violations | 0 | 0 and 0 at both partitions | R10 |
| die outline at RTL freeze | 1.5:1 | 554.04 x 369.36 um (1.500) | R12 |
| channels between partitions | at most 12 um | 11.88 and 11.99 um | R12 |

`SAMPLE_WIDTH` is 10, the accepted width nearest the engine's estimate (R01).
The partitions are 1.5 and 2.8 times their estimates even so. Their
multipliers and FFT delay lines are most of it, and nothing was cut or padded
to meet the estimates.

## RTL freeze

The RTL is frozen at commit f632be4 (the register station on the parser's
write, DR-17). Later RTL changes need a reason from a report, a review or a
failing test. Four have been made since: the receive slice between the FIFO
and the parser (DR-18, commit a34e877), for the take loop's -68.5 ps at the
top's placement (R13), the registered `S2` of the variance numerator
(commit 5ac3b06), for the -120.3 ps from the plane select into the divider at
the top's placement (R15), packed delay lines in the forward unit's FFT
stages (commit 9ca27dc), for the register comparison with the RTL, which
failed on 459 registers whose names synthesis had changed when it took the
unpacked lines for memories (R21, R22), and the variance unit's load without
a select or compare over the engines (DR-29, commit ea8889a), for the
-30.7 ps into its dark flag at the top's sign-off (R23, R32). At freeze the engine measures 127.98 x 165.24 um
and the forward unit 152.82 x 259.2 um (R10), and the die that their
utilizations give is 554.04 x 369.36 um.

## ECO pixel_ready

ECO pixel_ready makes the forward unit take a pixel in every cycle in which
`pixel_valid` and `pixel_ready` are both 1 and in no other, outside a reset,
as the interface states and the bench at its own ports checks. It is an ECO
on the signed-off layouts, so `rtl/` keeps the frozen RTL and make rebuilds
the frozen databases from it:

- `eco/forward_unit_pixel_ready.patch` registers `pixel_valid` with
  `pixel_ready`, and clears `pixel_ready` in the cycle after the frame's
  last transfer and in the first cycle of a core reset. `make eco-rtl`
  applies it to a copy of `rtl/` in `build/eco/pixel_ready/rtl`, which the
  ECO's synthesis, the benches, mutants, coverage and the four-state
  simulation read.
- `eco/forward_unit_pixel_ready.tcl` (`make pixel-ready-forward_unit`) adds
  nine gates on the forward unit's timing-ECO layout, in filler sites
  nearest their pins, puts a strap pair half a pitch nearer every rail end
  that lies more than half a strap pitch past its last via stack, and
  routes the block again on the unchanged placement. The tree net to the
  latest registers is routed on M5 and M6 at twice the spacing, and the
  scan inputs that its registers reach with under 12 ps of hold at FF take
  a delay buffer. `flow/setup_vt_swap.tcl` then repairs the setup that the
  route leaves by giving cells on the failing paths a faster flavor of
  their own cell, and a failing path's capture register the next flavor
  where its gates have none left.
- The top's layout is unchanged. `make pixel-ready-placer_dhr` copies it as
  the variant pixel_ready, merges the forward unit's ECO layout into its GDS
  and writes its views from the forward unit's ECO views.
- `signoff/forward_unit_pixel_ready.toml` signs the forward unit's ECO off
  with the same limits, a `[frozen]` table against its timing-ECO layout
  and goals on the cells added and moved. `signoff/placer_dhr_pixel_ready.toml`
  signs the top off with it, with no frozen table, since the top's database
  is a copy. `make signoff` runs them in place of the frozen configurations.
- R49's layouts (commit 1ad2aae) carry only the first change. Its patch and
  script are those of that commit. R53's layouts, without the branch route
  and its delay buffers, are those of commit 6769fc4.

## Open items

`signoff/pending` lists every open check with its figure. In short:

- Top (R54). The command passes it with setup +4.3 ps at SS, hold +3.5 ps
  at FF and port skew 46.4 ps against 47.05 ps, so the port skew has
  0.7 ps to spare, setup 4.3 ps and hold 3.5 ps.
- Flat timing of R54 fails 8 of 89 items: the station and engine spread
  (43.6 ps at SS, 40.0 ps at TT, 39.7 ps at FF against 30 ps; R51 67.1 ps
  at SS, R44 121.3 ps) and the partitions' own insertion (204.7 to
  207.8 ps). The ECO aligns the levels' means on the base route's
  parasitics, and R50's whole route then moved the spread by 13.1 ps at SS.
  The leaf buffers of the stations' control registers in SLVT take back
  23.5 ps of it at SS (R52). At SS the spread left is from `u_plane1`'s
  short branch of the engines' tree to the west station's data registers
  and `u_plane2` and `u_plane3`; faster flavors on those branches cut it to
  36.3 ps in a trial but took flat timing's hold at FF to -0.3 ps. About
  17 ps of the levels' offset stays at FF (DR-35). The capture cycle's hold
  at the read pointer's synchronizer passes by 2.2 ps at FF, from the RVT
  gates that the ECO puts ahead of it; no flow step times that mode.
- The top's clock tree. Commit 9bbfbf7 gives each moved result-link leaf
  and each SRAM branch a repeater beside its tap (R40), and R43 moves each
  last tree buffer that drives registers only to them, which took the
  worst clock slew at TT from 85.3 to 29.0 ps after the tree build. The
  tree builder's own third-level buffers still drive up to 21 loads over
  about 120 by 60 um.
- Forward unit (R54, ECO pixel_ready on R45's layout). The tree step moves
  the register that the tree builder hung on a branch net to a leaf, and
  every clock check passes. The command gives SIGNOFF PASS, with 4.5 ps of
  setup and 2.7 ps of hold to spare. Its own insertion, 160.0 to 263.3 ps
  from `core_clk` in the final layout checks, is over the 200 ps target
  (below). The tightest paths are the FFT multipliers', launched on the stage
  gates' trees behind delay buffers and captured on the datapath gate's,
  and the timing ECO advances three stage gates by one or two delay
  buffers (setup -19.0 ps before it, +4.3 ps after). ECO pixel_ready routes
  the whole block again on the same placement, which left -0.5 ps at the
  final report in R54 (R53: -17.1 ps); the setup step then gives 8 cells a
  faster flavor and the one capture register whose path had no faster gate
  left an LVT flop. The route also moves the own insertion (213.7 ps in
  R53's flat timing, 211.5 ps in R52's, 210.7 ps in R49's) through the
  long region-gate branch that ends on the FFT stage-2 multiplier's
  registers, so R54's ECO routes that branch's net on M5 and M6 at twice
  the spacing (207.8 ps). A route of only the ECO's gates' nets over the
  other wires stopped on a scan pin about 100 um from the gate (DRT-1231,
  R49), and a route of the branch net alone over R53's wires on another
  (R54).
- The top's ECO routes incrementally first. When the router stops on a pin
  without an access point, the make target routes every net again in a new
  session, on the guides that the database keeps (commit 22149eb), and then
  once more incrementally. In R45 each incremental session stopped on one
  more flop's scan or data pin (seed_sampled[10]/SE, entry_word[44]/SE,
  kz_data[52]/SI, sample[16]/D), and R49's first session stopped on
  seed_sampled[10]/SE again. A whole route from a fresh global route (R49)
  took a pass-control net over 303 um of M3 and missed timing; on the kept
  guides (R50) it routed clean in 106 minutes in the router, against 67 for
  R49's. A second run in the same session would start from the first one's
  partial routes, so each route runs in a new session. In R41 the third
  incremental session routed clean, in R44 the first.
- Shift mode holds `scan_en` at 1, so no sign-off mode times the paths from
  `scan_en` to the SE pins; the flow repairs their hold with `scan_en` free.
- The partitions' own clock insertion at SS is over the specification's
  200 ps: flat timing of R54 gives 204.7 to 204.8 ps in the engines and 207.8 ps in the forward unit (R53: 213.7 ps; R49 to R51: 210.7 ps; R44: 212.0 ps; R23: 412.4 and 524.7 ps). The last tree level
  and its leaves (about 95 ps in the engine) and the gate with its driver
  are the largest terms. Three attempts have missed the target: the planned
  trees of R26, R36's trees without the tree builder's buffers ahead of the
  gates, and R36's trials of a stronger, moved or split last-level buffer
  (specification, section Partition clock trees).
- The forward unit's surviving mutants 27, 90, 91, 105, 108 and the
  engine's 2, 6, 95, 98, 109 change outputs that the top never uses, by the
  arguments in doc/verification.rst. Mutant 27 rests on bounds and numerical
  searches, not a proof.
- The PHY LEF blocks M1 to M6 over the PHY. M7 is left open for its supply
  straps, so the rule of no signal wire over the PHY rests on the top's own
  blockages and on the final layout check.
- On the machine of R38 the partitions ran from RTL through sign-off in
  2 hours 42 minutes (04:31 to 07:13), the forward unit's detailed routing in
  33 minutes and its ECO in 56 (R31, on the former machine: 1 hour 48
  minutes for the forward unit's detailed routing alone). The top then took 14 minutes to placement, 12 to global routing and 59 to detailed routing. With three runs side by side (R41, R42, R44) the top's detailed routing took 70 minutes, its ECO 1 hour 34 minutes and its sign-off at `-j 8` 54 minutes; memory peaked at 46 of 47 GB, and the kernel ended one of the forward unit's detailed routes (18.6 GB), which then ran again.
- The partitions' planned clock trees (R26) were reviewed against the
  requirements (doc/design_review.rst, DR-21 to DR-28). The review finds the
  200 ps insertion still missed by the plan's own sums, and a risk to the
  result link's output budget as the top's branch lengthens; DR-21 is done
  in part (R36) and the others are open.
- The top repairs in its own hooks instead of renaming the flow's
  `repair_timing_helper`, applies sign-off's crossing bounds in the flow,
  and has an ECO stage whose variant stands as its layout (R41 and R44
route it clean; R38's stopped on 267 violations after a second route in
one session). The
  variance unit's registers of R32 (DR-29) assume, as the specification's
  pass sequence gives, that no sums are captured while planes are loaded,
  which no assertion checks.
- The partitions' timing views carry their OCV, tables over the input slew
  and the clock pin's slew (R33), and the top's constraints derate the
  views' arcs by 10% on the early side, since the views give each
  clock-to-output arc its latest path. On R44's routed top, flat timing and
timing on the views agree on the setup miss, but flat timing finds hold
misses from `result_ready` at FF and TT that the views do not show. Flat
timing counts the result link's budget from the register nearest the mean
of all registers, the partitions' included (an engine or forward-unit
register), and the views from the top's own (`u_result/result_data[45]` in
R41). The partitions' registers stood about 60 ps before the top's at every
corner there, and with the levels aligned in the ECO (R47) that hold passes
in flat timing too (+5.9 ps at FF).

## Layout

| path | content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, verification notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | case files written by `model/make_cases.py` |
| `tests/xcheck/` | four-state reset simulation (Icarus) |
| `tb/` | self-checking testbench and the PHY's simulation model |
| `constraints/` | SDC by level and mode |
| `views/` | PHY LEF and Liberty, written by `views/rx_phy_views.py` |
| `flow/` | ORFS configurations, Tcl hooks, ECO stage and floorplan generators |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run records, layout pictures and `signoff.csv` |
| `scripts/` | layout checks, scan flush, flat timing, exact-current IR, CI steps |

`design.json` and `designs/*.json` are written by `scripts/design_json.py`.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, OpenSTA, Python 3
with NumPy, and ImageMagick for the run pictures.

## Commands

| command | what it does |
|---|---|
| `make model-test` | the model's self-checks |
| `make cases-check` | regenerates the case files and fails if they change |
| `make bench-CONFIG` | `signoff run --only lock,design,bench` on one configuration (`make bench`: the engine's and the ECO's) |
| `make mutants-CONFIG` | mutants and coverage on one configuration |
| `make bench-forward-ports` | the bench at the forward unit's own ports, on the ECO's RTL |
| `make xcheck` | the four-state reset simulation |
| `make place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL` | the flow to a stage, with a report of each stage in `build/LEVEL` |
| `make eco-forward_unit`, `make eco-placer_dhr` | timing ECO on the routed forward unit and top (variant eco) |
| `make eco-rtl`, `make pixel-ready-forward_unit`, `make pixel-ready-placer_dhr` | ECO pixel_ready: the ECO's RTL copy, and the forward unit's and the top's variant pixel_ready, which stand as their layouts |
| `make views-LEVEL` | LEF and Liberty at three corners |
| `make handoff` | every level's hand-off set in `build/handoff` from a finished run, checked file by file (`make handoff-negative`: the check on a damaged copy, where it must fail) |
| `make scan`, `make ir`, `make flat-timing`, `make check-final` | the project's own sign-off scripts on the final data |
| `make flat-timing-negative`, `make -f flow/flow.mk eco-route-check-negative` | flat timing's check on saved bad records, and the ECO's routing check on a planted M3 corner spacing; each must fail |
| `make signoff` | every level from RTL to GDS, the command at each level and the scripts |
| `make ci` | the CI steps, as `.ci/run` calls them |

The test command is `make ci` (through `.ci/run`). It runs the model and case
checks, lock, design, bench, mutants and coverage on the engine's and the
ECO's configurations (and the frozen configurations' benches), the bench at
the forward unit's ports, the four-state simulation, the flow through placement of the plane engine with the
floorplan and scan check (and that check on a bad configuration, where it must
fail), a scan flush of the engine's placed chains (and of a cut chain, which
must fail), a negative case of the shift exception proof, and `signoff run
--early` at every level. `.ci/run` of commit 8e10cfe passed all 22 steps in 24 minutes, run from a clean clone with an empty HOME.
`build/` is a link to a folder outside the checkout and is not committed.
