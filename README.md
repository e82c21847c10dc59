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

**Status: not signed off.** R20 (commits 6d6cf02 and later) carried the top
through routing and a whole sign-off run on the partitions of R19. Every
mission-mode hold check of the top passes there, as do LVS, DRC, the
crossings, the register comparison and the result link registers' distance
from the mean clock arrival. The top misses setup by 63.9 ps in the pixel
handshake with the forward unit, whose unpacker the placer put far from the
forward unit's pixel pins, and missed hold in shift by 200.4 ps at SS at the
head of the word-clock chain. R21 (commit 96bfd69) moves the test clock mux's
input up the tree so that the word-clock flops see the clock at the mean
arrival in shift: on R20's placement that hold check passes by 539.7 ps at
global routing, with the tree build's mission figures unchanged, and the
command's timing checks on the routed trial find no shift hold miss at SS. A trial
that put the link logic by the forward unit's pixel pins closed the
handshake with 506 ps to spare but drew the controller and the result link
away from the result pins, and was not kept. The forward unit's ECO meets
setup (+3.1 ps) and hold (+2.9 ps) at sign-off and passes every check but the
register comparison with the RTL (R20). The plane engine gives SIGNOFF PASS
(R19). No level but the engine is signed off; `signoff/pending` lists every
open check. RTL is frozen (see below). Layout figures come from the runs
named (runs/index.rst), function figures from the CI run named in the table.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| bench, 12 runs on the RTL | all pass | all pass at every level | CI, commit 5ca0131 |
| longest six-pass search (bench_frame_cycles) | at most 53,125 cycles | 51,034 | CI, commit 5ca0131, workload run |
| mutants caught, all / control | 85% / 70% | top 100% / 90%, engine 93% / 85%, forward 93% / 80% | mutant runs of commits f632be4 and eccb5a7 |
| RTL coverage, lines / branches | 90% / 90% | top 98.2% / 95.8%, engine 100% / 100%, forward 97.5% / 93.7% | CI |
| no unknown control output after reset (Icarus) | none | none in 839 cycles | tests/xcheck, CI |
| plane engine, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +7.8 ps, hold +5.4 ps, from a clean checkout | R21 `make signoff`, commit 7ec8a46 (R19, R18, R16, R10 the same) |
| forward unit setup at SS, sign-off | at least 0 | +3.1 ps | R20, commit da60b2b; R21 `make signoff` from a clean checkout the same (R20 without the setup pass after hold: -2.1 ps; R19: -14.4 ps) |
| forward unit hold, sign-off | at least 0 | +2.9 ps | R20 (R19: +3.8 ps; R18: -1.3 ps at FF) |
| forward unit port registers near the mean clock arrival | at most 47 ps | 32.9 ps at SS | R14 (R11: 110 ps) |
| forward unit register comparison with the RTL | pass | fails: 459 registers (stage 0 delay lines) | R20 (R19 and R20 without the setup pass after hold: pass; R14 to R18: 459) |
| placed setup at SS, every level | at least -47 ps | engine -12.8 ps, forward unit -36.3 ps, top -24.9 ps (forward unit's ECO views) | R21 `make signoff` from a clean clone, commit 7ec8a46 (top R18 the same; R17, base views: +17.2 ps) |
| top, routed to GDS | 0 violations | 0 detailed-route violations, GDS merged, DRC and LVS pass at sign-off | R20, commit 6d6cf02 (R17 the same) |
| top setup and hold, final (sign-off) | at least 0 | setup -63.9 ps at SS (pixel handshake, 53 endpoints); mission hold met at SS, TT and FF; shift hold -200.4 ps at SS at scan_in[15] | R20, commit 6d6cf02 (R17: -21.3 ps setup, -63.9 ps hold at SS, -91.7 ps at FF) |
| top setup and hold, final, forward unit's R20 views (timing checks alone) | at least 0 | setup -85.1 ps at SS (pixel handshake, 44 endpoints); hold -12.9 ps at FF on a scan link; shift hold met at SS | R21 trial, commit 96bfd69 |
| scan flush of the top's 16 chains with the partitions | all pass | 25,297 flops, all 16 chains pass (chain 15: the 608 word-clock flops) | R20 netlists (R17 the same) |
| flat timing, inter-level groups | at least 0; stations and engines within 30 ps | broadcast, spectrum, sums and controls pass at SS and FF; spread 52.4 ps at SS, 49.9 ps at FF; setup -119.2 ps into the forward unit's pixel input | R20 (R17: spread 109.9 and 102.2 ps) |
| top setup and hold at SS, global routing | at least 0, no overflow | overflow 0 (22% layer adjustment); after repair setup -16.7 ps (forward unit's pixel input), hold met at the 12 ps margin | R20, commit 6d6cf02 (R18: -205.6 and -54.2 ps) |
| top hold in shift at SS, global routing | at least 0 | worst +51.5 ps; scan_in[15] +539.7 ps | R21 trial on R20's placement, commit 96bfd69 (R20 sign-off: -200.4 ps at scan_in[15]) |
| top register clock latency at SS | balanced with the partitions' registers | top registers 686.7 to 906.6 ps, partitions' registers 662.5 to 961.6 ps | R20, flat timing (R17: 663.7 to 967.6 and 594.8 to 952.0 ps) |
| exact-current IR, partitions at workload power | 1% each | engine 0.81% / 0.84%, forward 0.91% / 0.94% (VDD / VSS) | R20 (R16, R18 the same) |
| top IR drop, sign-off (command's currents) | 2% | VDD 3.35% at the PHY; VSS and VDDA pass | R20 (R17: VSS 2.67%) |
| top IR drop, exact currents (own script) | 2% at the top, 3% summed; VDDA 2% | VDD 1.20%, VSS 1.53%, VDDA 0.31%; summed VDD 1.83%, VSS 1.70%; 298 instances of the power list missing, so the run fails | R20 (R17: VSS 3.04%) |
| scan flush of every chain | all pass | engine 2 x 1,811, forward 3 x 1,811 + 1,812 pass | R18 netlists (R10, R14 the same) |
| partition clock insertion at SS | under 200 ps | engine 412 ps, forward 548 ps (own insertion, flat timing) | R20 (R10: 316 to 448 and 327 to 573 ps, layout check) |
| SLVT share of cells | at most 28% | engine 19.2%, forward 22.7%, top 18.0% | R10, top R20 |
| engine utilization, start | 52% | 51.9% (52.8% final) | R10 |
| forward unit utilization, start | 50% | 49.9% (51.3% final) | R10 |
| IR drop in a partition (sign-off, ideal supply at the M6 pins) | 1% | passes at both partitions | R10 |
| engine cells (synthesis) | estimate 22,000; bar 66,000 | 33,306 | R10 |
| forward unit cells (synthesis) | estimate 20,000; bar 60,000 | 56,203 | R16 (R10: 56,211) |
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
failing test. Two have been made since: the receive slice between the FIFO
and the parser (DR-18, commit a34e877), for the take loop's -68.5 ps at the
top's placement (R13), and the registered `S2` of the variance numerator
(commit 5ac3b06), for the -120.3 ps from the plane select into the divider at
the top's placement (R15). At freeze the engine measures 127.98 x 165.24 um
and the forward unit 152.82 x 259.2 um (R10), and the die that their
utilizations give is 554.04 x 369.36 um.

## Open items

`signoff/pending` lists every open check with its figure. In short:

- Top (R20, on the forward unit's R19 ECO views). Setup misses by 63.9 ps
  at SS on 53 endpoints of the pixel handshake: the unpacker settled with
  the parser in the channel between the west engines and in the strip, so
  `pixel_ready` runs about 500 ps of wire from the forward unit's south edge
  and back; flat timing shows -119.2 ps in the other direction. With the
  slice, parser, unpacker, tracker and counters fenced together by the
  pixel pins (R21 trial) the handshake held by 506.2 ps after the tree
  build, but the placer drew the controller and the result link to the
  strip's south end, `result_ready` missed by 320 ps, and regions that hold
  them at the north end failed detailed placement; not kept. Shift hold
  missed by 200.4 ps at SS at `scan_in[15]`; the tree step now moves the
  test clock mux's input so that the word-clock flops sit at the mean arrival
  in shift (R21: +539.7 ps at global routing on R20's placement; the routed
  trial's timing checks find no shift hold miss at SS, but it has had no
  whole sign-off run, and it misses setup by 85.1 ps in the pixel handshake
  and hold by 12.9 ps at FF on a scan link). Two pins exceed the 320 ps slew limit, 34 clock pins of the
  spectrum write registers exceed 60 ps of clock slew at TT, and the station
  and engine spread is 52.4 ps against 30 ps. The top's hold repair placed
  6,226 hold buffers.
- VDD reaches the PHY's pins through core M8 straps over the PHY's east band,
  so M8 over the PHY carries VDD there, which the specification does not
  allow, and those straps do not hold the command's 18 mA to 2%. The PHY view's
  VDD pins need to move to its east edge, fed from the grid beside it.
- Forward unit (R20): setup and hold met, but the register comparison with
  the RTL fails on 459 registers behind FFT stage 0's delay lines, whose
  registers find no partner, as in R14 to R18. It passed on the variant
  without the setup pass after hold (-2.1 ps of setup); the cause is not
  known. The base flow's layout finishes at -45.0 ps. The top has not been
  run on these views.
- Shift mode holds `scan_en` at 1, so no sign-off mode times the paths from
  `scan_en` to the SE pins; the flow repairs their hold with `scan_en` free.
- The partitions' own clock insertion at SS is 412 ps (engine) and 548 ps
  (forward unit) in R20's flat timing, 2.1 and 2.7 times the specification's
  200 ps. The tree builder's delay buffers balance the ungated register tree
  against the gated FFT and datapath trees.
- The project's exact-current IR run of the top fails as a whole: 298
  instances of the sign-off power list are not found in the database,
  although every drop passes (R20).
- The forward unit's surviving mutants 20, 29, 90, 91, 105, 108 and the
  engine's 2, 6, 95, 98, 109 change outputs that the top never uses, by the
  arguments in doc/verification.rst. Mutant 29 rests on bounds and numerical
  searches, not a proof.
- The PHY LEF blocks M1 to M6 over the PHY. M7 is left open for its supply
  straps, so the rule of no signal wire over the PHY rests on the top's own
  blockages and on the final layout check.
- `make signoff` has not yet run whole in one go. Its first run from a clean
  clone (commit 19a041d) stopped at both partitions' floorplans, since its
  `-j` reached the flow's makefile. The run of commit 7ec8a46 (R21)
  rebuilt both partitions from RTL to sign-off with the figures of their last
  runs (engine SIGNOFF PASS, forward unit open on the register comparison
  only) and had taken the top through global routing when this was written;
  runs/r21_make_signoff.rst has the details. The lock check does not apply in
  a clone without the locked limits beside it.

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
