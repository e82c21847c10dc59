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

![plane engine routed, run R10](runs/images/r10_plane_engine_final.png)

**Status: not signed off.** `make signoff` of commit 7ec8a46 (R21),
completed at commit f0f6c96, rebuilt every level from a clean clone to GDS and
ran the command at each level and the project's scripts. The plane engine
gives SIGNOFF PASS. The forward unit met setup and hold and failed only the
register comparison with the RTL. The top passed 23 checks, DRC, LVS and shift
hold at SS among them, and missed setup by 85.1 ps in the pixel handshake with
the forward unit, hold by 12.9 ps at FF on one scan link, clock slew on 21
pins, slew on 3 pins and VDD IR at the PHY. R22 (commits 9ca27dc and 154d032)
removes the causes of the register comparison's failure and of the
handshake's miss. Packed delay lines keep their registers' names, and the
register comparison passes. The pixel
pins move to the forward unit's east edge beside the link logic, and the top's
global routing on R22's forward unit ends with setup met (+0.6 ps, R21:
-94.3 ps). Routed on that forward unit, the top's timing checks find no miss
in the handshake; they find setup -30.7 ps inside the controller, hold
-18.5 ps at FF and port skew 72.6 ps at the result link. That forward unit
misses setup by 39.1 ps, hold by 4.3 ps at TT and its port skew limit, and
has one M3 spacing error, which the top's whole sign-off run on it (R22,
SIGNOFF FAIL, 22 passed) also reports. `signoff/pending` lists every
open check. RTL is frozen (see below). Layout figures come from the runs
named (runs/index.rst), function figures from the CI run named in the table.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| bench, 12 runs on the RTL | all pass | all pass at every level | CI, commit 5ca0131 |
| longest six-pass search (bench_frame_cycles) | at most 53,125 cycles | 51,034 | CI, commit 5ca0131, workload run |
| mutants caught, all / control | 85% / 70% | top 100% / 90%, engine 93% / 85%, forward 93% / 80% | mutant runs of commit 9ca27dc (top, forward unit) and eccb5a7 (engine) |
| RTL coverage, lines / branches | 90% / 90% | top 98.2% / 95.9%, engine 100% / 100%, forward 97.5% / 93.7% | runs of commit 9ca27dc (top, forward unit), CI (engine) |
| no unknown control output after reset (Icarus) | none | none in 839 cycles | tests/xcheck, CI |
| plane engine, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +7.8 ps, hold +5.4 ps, from a clean checkout | R21 `make signoff`, commit 7ec8a46 (R19, R18, R16, R10 the same) |
| forward unit setup at SS, sign-off | at least 0 | -39.1 ps (output budget at spectrum_address[8]); -38.9 ps on the corner-turn read | R22, commit 154d032 (R21 `make signoff` of commit 7ec8a46 and R20: +3.1 ps) |
| forward unit hold, sign-off | at least 0 | -4.3 ps at TT on pixel_data[10] | R22, commit 154d032 (R21 and R20: +2.9 ps) |
| forward unit port registers near the mean clock arrival | at most 47 ps | 91.8 ps at SS (171 of 179 over) | R22, commit 154d032 (R21: passes; R14: 32.9 ps) |
| forward unit register comparison with the RTL | pass | passes | R22, commit 154d032 (R14 to R21: 459 registers behind the delay lines) |
| placed setup at SS, every level | at least -47 ps | engine -12.8 ps, forward unit -36.3 ps, top -24.9 ps (forward unit's ECO views) | R21 `make signoff` from a clean clone, commit 7ec8a46 (top R18 the same; R17, base views: +17.2 ps) |
| top, routed to GDS | 0 violations | 0 detailed-route violations, GDS merged, DRC and LVS pass at sign-off | R21 `make signoff`, commit f0f6c96 (R20, R17 the same) |
| top setup and hold, final (sign-off) | at least 0 | setup -85.1 ps at SS (pixel handshake, 44 endpoints); hold -12.9 ps at FF and -6.2 ps at TT on one scan link; shift hold met at SS | R21 `make signoff`, commit f0f6c96 (R20: -63.9 ps setup, shift hold -200.4 ps at SS) |
| scan flush of the top's 16 chains with the partitions | all pass | 25,297 flops, all 16 chains pass (chain 15: the 608 word-clock flops) | R21 `make signoff` (R20, R17 the same) |
| flat timing, inter-level groups | at least 0; stations and engines within 30 ps | broadcast, spectrum, sums and controls pass at SS and FF; spread 46.4 ps at SS, 52.4 ps at FF; setup -317.3 ps into the forward unit's pixel input; 9 of 42 items fail | R21 `make signoff` (R20: spread 52.4 and 49.9 ps, -119.2 ps) |
| top setup and hold, final, forward unit's R22 views (timing checks alone) | at least 0 | setup -30.7 ps at SS (inside u_variance, 7 endpoints); hold -18.5 ps at FF at result_ready; no pixel handshake path fails | R22, commit 154d032 |
| top setup and hold at SS, global routing | at least 0, no overflow | overflow 0; after repair setup +0.6 ps, hold repair short of its 12 ps margin at -15.6 ps; stage report +0.5 ps and +11.4 ps | R22 on the forward unit's R22 views, commit 154d032 (R21 at commit f0f6c96: -94.3 ps at the pixel input) |
| top hold in shift at SS, global routing | at least 0 | worst +51.5 ps; scan_in[15] +539.7 ps | R21 trial on R20's placement, commit 96bfd69 (R20 sign-off: -200.4 ps at scan_in[15]) |
| top register clock latency at SS | balanced with the partitions' registers | top registers 686.7 to 906.6 ps, partitions' registers 662.5 to 961.6 ps | R20, flat timing (R17: 663.7 to 967.6 and 594.8 to 952.0 ps) |
| exact-current IR, partitions at workload power | 1% each | engine 0.81% / 0.84%, forward 0.91% / 0.94% (VDD / VSS) | R21 `make signoff` (R20, R18, R16 the same) |
| top IR drop, sign-off (command's currents) | 2% | VDD 3.35% at the PHY; VSS and VDDA pass | R21 `make signoff` (R20 the same; R17: VSS 2.67%) |
| top IR drop, exact currents (own script) | 2% at the top, 3% summed; VDDA 2% | VDD 1.11%, VSS 1.41%, VDDA 0.31%; summed VDD 1.83%, VSS 1.70%; passes | R21 `make signoff` layout with the lookup of commit 5bb9314 (R20: 298 instances not found, so the run failed) |
| scan flush of every chain | all pass | engine 2 x 1,811, forward 3 x 1,811 + 1,812 pass | R18 netlists (R10, R14 the same) |
| partition clock insertion at SS | under 200 ps | engine 412.5 ps, forward 547.6 ps (own insertion, flat timing) | R21 `make signoff` (R20 the same) |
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
failing test. Three have been made since: the receive slice between the FIFO
and the parser (DR-18, commit a34e877), for the take loop's -68.5 ps at the
top's placement (R13), the registered `S2` of the variance numerator
(commit 5ac3b06), for the -120.3 ps from the plane select into the divider at
the top's placement (R15), and packed delay lines in the forward unit's FFT
stages (commit 9ca27dc), for the register comparison with the RTL, which
failed on 459 registers whose names synthesis had changed when it took the
unpacked lines for memories (R21, R22). At freeze the engine measures 127.98 x 165.24 um
and the forward unit 152.82 x 259.2 um (R10), and the die that their
utilizations give is 554.04 x 369.36 um.

## Open items

`signoff/pending` lists every open check with its figure. In short:

- Top (R21 `make signoff`, completed at commit f0f6c96). Setup misses by
  85.1 ps at SS on 44 endpoints of the pixel handshake: the unpacker settled
  with the parser in the channel between the west engines, some 280 um from
  the forward unit's pixel pins on its south edge; flat timing shows
  -317.3 ps into the forward unit's pixel register. R22 moves those pins to
  the forward unit's east edge below the channel (DR-20); on a trial
  placement the unpacker then sits 67 um from them, and the top routed on
  R22's forward unit misses no handshake path, but setup by 30.7 ps inside
  the controller's variance unit, hold by 18.5 ps at FF and port skew by
  72.6 ps at the result link (timing checks alone; flat timing 11 of 42 fail,
  with the station and engine spread at 95.7 ps). Hold misses by 12.9 ps at FF on one scan link
  into the unpacker, which the flow's hold repair left at its 12 ps margin at
  global routing; the top has no ECO stage on its routed database yet. Three
  pins exceed the 320 ps slew limit, 21 clock pins of the spectrum write
  registers exceed 60 ps of clock slew at TT, and the station and engine
  spread is 46.4 ps at SS and 52.4 ps at FF against 30 ps. Shift hold at SS
  passes.
- VDD reaches the PHY's pins through core M8 straps over the PHY's east band,
  so M8 over the PHY carries VDD there, which the specification does not
  allow, and those straps do not hold the command's 18 mA to 2%. The PHY view's
  VDD pins need to move to its east edge, fed from the grid beside it.
- Forward unit. R21's layout meets setup (+3.1 ps) and hold (+2.9 ps) but
  fails the register comparison with the RTL on 459 registers: synthesis took
  the FFT stages' unpacked delay lines for memories, widened them and renamed
  their registers. Commit 9ca27dc packs the lines, and the comparison passes
  on the synthesized netlist and on R22's layout. That layout misses setup
  by 39.1 ps (the spectrum address output and the corner-turn read), hold by
  4.3 ps at TT on a pixel input, the 47 ps port skew limit (91.8 ps), and has
  one M3 corner spacing error after the ECO's routing (runs/r22_forward_pins.rst).
- Shift mode holds `scan_en` at 1, so no sign-off mode times the paths from
  `scan_en` to the SE pins; the flow repairs their hold with `scan_en` free.
- The partitions' own clock insertion at SS is 412 ps (engine) and 548 ps
  (forward unit) in R20's flat timing, 2.1 and 2.7 times the specification's
  200 ps. The tree builder's delay buffers balance the ungated register tree
  against the gated FFT and datapath trees.
- The forward unit's surviving mutants 19, 27, 90, 91, 105, 108 and the
  engine's 2, 6, 95, 98, 109 change outputs that the top never uses, by the
  arguments in doc/verification.rst. Mutant 27 rests on bounds and numerical
  searches, not a proof.
- The PHY LEF blocks M1 to M6 over the PHY. M7 is left open for its supply
  straps, so the rule of no signal wire over the PHY rests on the top's own
  blockages and on the final layout check.
- `make signoff` has not yet run whole in one go. The run of commit 7ec8a46
  (R21) rebuilt both partitions from RTL to sign-off in a clean clone and
  took the top into detailed routing before it was stopped; the clone was
  then updated to commit f0f6c96, which changes only the top's tree step and
  shift constraints, and the remaining steps were run as targets of their own
  (runs/r21_make_signoff.rst). In one go the target would take about 6 hours
  40 minutes at R21's thread counts; the forward unit, its long pole, runs at
  eight threads from commit 9ca27dc on. The lock check does not apply in a
  clone without the locked limits beside it.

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
| `make bench-LEVEL` | `signoff run --only lock,design,bench` at one level |
| `make mutants-LEVEL` | mutants and coverage at one level |
| `make xcheck` | the four-state reset simulation |
| `make place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL` | the flow to a stage, with a report of each stage in `build/LEVEL` |
| `make eco-forward_unit` | timing ECO on the routed forward unit (variant eco) |
| `make views-LEVEL`, `handoff-LEVEL` | LEF and Liberty at three corners; the hand-off set in `build/handoff` |
| `make scan`, `make ir`, `make flat-timing`, `make check-final` | the project's own sign-off scripts on the final data |
| `make signoff` | every level from RTL to GDS, the command at each level and the scripts |
| `make ci` | the CI steps, as `.ci/run` calls them |

The test command is `make ci` (through `.ci/run`). It runs the model and case
checks, lock, design, bench, mutants and coverage at every level, the
four-state simulation, the flow through placement of the plane engine with the
floorplan and scan check (and that check on a bad configuration, where it must
fail), a scan flush of the engine's placed chains (and of a cut chain, which
must fail), a negative case of the shift exception proof, and `signoff run
--early` at every level. On a clean clone of commit 0a0e0c3 it ended with
`ci: 15 passed, 2 failed` in 24 minutes: the top's synthesis looked for the
forward unit's ECO views, which CI does not build. Commit c4601e0 synthesizes
the top on CI's base-variant abstracts, and both steps then passed when run
again alone in that clone; the whole CI has not run on it.
`build/` is a link to a folder outside the checkout and is not committed.
