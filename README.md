# lufira-gcr

lufira-gcr is a two-channel ghost and reflection canceller for an analog-HD
coax video receiver: a flat hard macro, `lufira_gcr`, on IHP SG13G2 at
160 MHz, with about 100,000 cells and eight two-port SRAMs. Each channel
removes post-echoes from its 10-bit samples with a 36-tap feedback filter
whose far tap groups are placed by a correlating echo estimator and refined
by a sign-sign LMS tracker. Corrected video leaves exactly five cycles after
each sample. From release 4.0 one layout serves two speed grades: the
specification's 160 MHz and a fast grade at 180 MHz. Release 4.3 replaced
the estimator's peak analysis; release 4.4 mends three faults of its rules,
so that one echo on sync pulses of 53 to 127 samples, echo pairs at the
places of one dark-region chain and three echoes within one sync width are
placed where they lie, on a new layout; release 4.5 mends four more:
two echoes of one sign near one trailing edge, two echoes at the places
of one dark-region chain, an echo pair in the dark region on broad sync
pulses, and one echo left of the dark region at `TAPS` 4 and 5, again on
a new layout.

![layout of release 4.5, run L13](doc/img/layout.png)

## Releases

| Release | What | Commit | Sign-off |
|---|---|---|---|
| 1.0 | first layout (L6) | `0a18e30`, signed off at `eb296c4` | G2: SIGNOFF PASS with every own check (`runs/release_1_0.rst`) |
| 1.1 | functional ECO of L6: `STATUS` at the line start | `5bbdfdb` | G3: SIGNOFF PASS with `--release`, every own check (`runs/release_1_1.rst`) |
| 2.0 | new layout (L7): the 1.1 correction in the RTL, unit clock gating, spare cells, decap | `cefc89c` (`09585e7` signed off) | G6: SIGNOFF PASS with every own check; R4: `--release` (`runs/release_2_0.rst`) |
| 2.1 | metal-only ECO of L7 on its spare cells: error counters cleared by a write, map revision 2 | `15378e7` (`505960f` signed off) | G7: SIGNOFF PASS with `--release`, every own check (`runs/release_2_1.rst`) |
| 3.0 | new layout (L8): 2.1's function in the RTL, area and power recovered, new spare mix with spare flops on the chains | `796f82a` (`e72a665` signed off) | R6: SIGNOFF PASS with `--record`; R7: `--release`; G8: SIGNOFF PASS with every own check (`runs/release_3_0.rst`) |
| 4.0 | new layout (L9) closed at 5.555 ns: two speed grades, output edges bounded, refitted wire estimates | `ffeab07` (`57765a6` signed off) | R8: standard grade SIGNOFF PASS with `--record`; G9: standard grade SIGNOFF PASS with `--release` and every own check; R10: fast grade SIGNOFF OPEN with two listed checks; R11: `--release` again (`runs/release_4_0.rst`) |
| 4.2 | new layout (L10): the estimate abandon on an `EST_EN` clear, sync runs and line timing through flywheel starts, the peak analysis, the register port under a core reset, scan-shift hold of the crossings | `7711627` (`f38c160` signed off) | R12: standard grade SIGNOFF PASS with `--record`; G10: `make signoff` on a clean clone, standard grade with `--release` and every own check, fast grade with `--record` (`runs/release_4_2.rst`) |
| 4.3 | new layout (L11): the peak analysis on the falling edges, with every trailing edge removed before the search; echoes between two samples start both taps; each word's errors counted once | `a0f14f7` (`b4d0ee6` signed off) | R13: standard grade SIGNOFF PASS with `--record`; R15: fast grade SIGNOFF OPEN with its two listed checks, `--record`; G11: the standard half of `make signoff` on a clean clone of `b4d0ee6`, with `--release` (`runs/release_4_3.rst`) |
| 4.4 | new layout (L12): the dark region from its own words where no echo lies near the window and the chain disagrees; the mark of a trailing edge left without a triangle | `c235889` (`9b0c3e8` signed off) | R16: standard grade SIGNOFF PASS with `--record`; G12: `make signoff` as one command on a clean clone of `9b0c3e8`, standard grade SIGNOFF PASS with `--release` and every own check, fast grade SIGNOFF OPEN with its two listed checks, `--record` (`runs/release_4_4.rst`) |
| 4.5 | new layout (L13): rule 5's held test by the peak's own sign; the chain agrees only with every place small; with no chain place the sync trailing edge's flank mirrored from the main peak's side; the latest triangle's falling side in the dark region | main (`3d21b42` signed off) | R17: standard grade SIGNOFF PASS with `--record`; G13: `make signoff` as one command on a clean clone of `3d21b42`, standard grade SIGNOFF PASS with `--release` and every own check, fast grade SIGNOFF OPEN with its two listed checks, `--record` (`runs/release_4_5.rst`) |

Each earlier release rebuilds at its commit: `git checkout COMMIT`, then
`make final` builds its layout and `make signoff` signs it off (release
1.1: `make eco` at `5bbdfdb`; release 2.1: `make eco-metal` at `15378e7`,
on release 2.0's layout). The scripts and patches of those ECOs stay in
`eco/` and `tools/eco.mk`, outside `make final` and CI. Main builds
release 4.5 (`make final`), and `make signoff` signs it off at both
grades. The outline, pins and pin order are those of release 1.1 in every
release; release 4.5's abstract equals release 3.0's but for the pins'
antenna lines, which follow the new routing (`make views-lef-compare`).

## Release 4.5 against its targets

The figures are from run R17, the whole sign-off run of L13 at the
standard grade with `--record` on a clean clone of `3baeb5d`, and from
G13, `make signoff` as one command on a clean clone of `3d21b42` (the
layout, the standard grade's run with `--release` beside the own checks,
the late own checks, then the fast grade's run with `--record` and its
own checks). The sweeps ran on the RTL of `3baeb5d` in main's build. CI
figures are those of the landing run.

| Target | Required | Standard grade, 6.25 ns | Fast grade, 5.555 ns | Run |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `--record` (R17); SIGNOFF PASS, 30 checks with `--release`, record 18 of 18 (G13) | SIGNOFF OPEN: coverage and mutants listed, since the locked bench's counter-clear run can't align its register clock phase at 5.555 ns; every other check passes (G13, `--record`, 27 checks) | R17, G13 |
| Own checks | every one | all pass, L13 rebuilt bit for bit (DEF `784bd19b`); `eco-spares-map` listed (reach) | enable nets, clock tree, counter-clear run at 5.555 ns with its faults: pass | G13 |
| Corrected rules | each case of the report fails on release 4.4 and passes | 46 runs pass on the RTL (`make corrected-rtl`), 38 on L13's routed netlist (the eight runs that need `TAPS` 4 or 5 run on the RTL alone); 10 of the 11 new runs of release 4.5 fail on release 4.4's RTL and model, while `sel_left_4`, whose echo release 4.4 places, and the 35 earlier runs pass there; release 4.4's 7 runs still fail on release 4.3's RTL | the same design | `make corrected`, `make corrected-release-4-4`, `-4-3`, `-4-2`, `-4-0` |
| Release 4.5's sets on the model's placements: held, places, darkpair, left, and release 4.4's wide and pairs, every case | every echo placed, nothing else | 96,820 cases, none not placed; release 4.4's model misses 9,986 of held, 232 of places, 2,828 of darkpair and 436 of left | the same design | `make selector-sweeps-model`, `-fault` |
| The same sets in the testbench, every 8th run | at most the larger of -30 dB and the residual model of section 6.2 | 5,566 cases, none missed; nearest its limit -31.4 dB against -29.3 dB | the same design | `make selector-sweep-SET SWEEP_SAMPLE=8` |
| Three echoes within one width, 120 random sets | none that release 4.2 brings to its limit is lost | 102 sets reach the limit (release 4.4: 100, release 4.2: 83); none lost | the same design | `make selector-sweep-triples` |
| Release 4.3's sweep: single echoes at delays 28 to 62 and 80 to 96, pulses of 44 and 44.5 samples | the same | 832 cases, none missed; worst -31.4 dB against -29.3 dB | the same design | `make selector-sweep` (G13) |
| Cell area | at most 1,720,000 um2 (release 4.4: 1,716,000) | 1,703,060 um2 | the same layout | R17 |
| Power, workload window, typical | at most 102.4 mW; fast grade at most 115 mW | 99.31 mW | 111.74 mW | R17, G13 |
| Setup, 1.08 V, 125 C, 5% OCV | met; standard grade at least +0.20 ns | +0.831 ns | +0.136 ns (release 4.4: +0.208 ns; worst path: channel 0's estimator SRAM read capture) | R17, G13 |
| Hold, fast corner | 50 ps uncertainty | +0.078 ns | +0.078 ns | R17, G13 |
| Scan shift hold of the register port crossings | met at the fast corner | +0.186 ns towards `core_clk` (26 endpoints), +0.698 ns towards `reg_clk` (93) | shift has one period | `make shift-crossings` (G13) |
| Output port edges, slow corner | at most 0.35 ns into the locked loads | video 0.215, register 0.294, scan 0.275 ns | the same | `make enable-nets` (G13) |
| Throughput | at least 148,500 ksps | 148,500 ksps | 167,050 ksps | R17, G13 |
| Bench, status and counter-clear runs | pass on RTL and routed netlist | all pass | the twelve runs and the status run pass; the counter-clear run passes with a longer phase wait (`make counter-clear-fast`), the locked bench's is listed | R17, G13 |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | lines 98.0%, branches 97.5%; 28 of 30 and 19 of 20, survivors 14, 22 and 95 (R17, and G13 with `--release`, which counts the design's own bench alone); with `sel_side_1` among the extra runs 29 of 30, survivors 14 and 95 (M6) | listed: the counter-clear run stops these checks before they count | R17, G13 |
| Die | 3,405,500 um2 | 3,405,440 um2, outline, pins and pin order of release 1.1 | the same | R17 |

## Open

- `make signoff` ran as one command for release 4.5 (G13, 3 hours 4 minutes
  on a clean clone of `3d21b42`).
- The fast grade signs off as SIGNOFF OPEN, not PASS: the locked bench's
  counter-clear run waits at most 64 register clock edges for a phase
  window that at 5.555 ns can take about 290 to reach, so the fast
  grade's coverage and mutant checks are listed in `signoff/pending`;
  `make counter-clear-fast` runs the test at 5.555 ns with a longer wait
  and passes on the RTL and the routed netlist.
- Release 2.1's change does not map onto the spares within the
  metal-only ECO's reach of 350 um: one nor2b_1 of it finds no free spare
  within that reach on L13, so `eco-spares-map` stays listed in
  `signoff/pending` (at 450 um: 119 spares, 2 stand-ins, largest
  350 um; G13).
- The peak analysis of the specification, section 5.4, keeps limits of
  its own (design review, section 8, X5 to X9). The mirror that takes the
  sync trailing edge's flank from the main peak's side on pulses of 86
  samples or more also takes an echo at delays up to about 17 that lies
  on that side: of 30,000 random echo pairs on the model's placements, 10
  that release 4.4 placed are lost (9 of this kind), and of 20,000 random
  sets of three, 9 (against 370 pairs and 678 sets more placed). With
  `TAPS` of 7 or less and the mirror in use, rule 6 finds no echo on the
  main peak's flank. An echo two or three lags from a trailing edge of its
  own sign and smaller than the edge's flank there (+0.12 beside +0.2) is
  still held, and its trailing edge resolved as a false echo (3 of the
  120 random sets of three echoes on the model). A second echo within six
  lags after an echo left of the seam takes the first one's side, and a
  fourth resolved peak within one width takes the third's mark. Two
  echoes of opposite sign three or four samples apart nearly cancel: the
  rules place one paired group between them and a false group one width
  later (-7.8 dB for +-0.12 four samples apart on pulses of 100 samples,
  run `sel_side_1`, which checks the rules' placement and not the
  residual; release 4.4 places them the same way). The
  triangles model a sync trailing edge of one sample, so with sloped sync
  edges the rules placed every echo in 88 of 100 random sets of
  correlator sums (a figure of an earlier release, not run again), and a half-sample echo starts
  about 8% low on each of its two taps, which the tracker closes.
- Echoes strong enough to break the broad pulses are not estimated: the
  broad lines are then not recognized, so the field has no eligible lines
  (one echo of gain 0.55 at delay 200 in the test picture; 15 of the 120
  random sets of three echoes, those whose gains sum to half the sync or
  more, where `EST_DONE` and `EST_FAILED` stay 0; release 4.2 behaves the
  same).
- The testbench's sweeps of release 4.5 (`make selector-sweeps-4-5`,
  with release 4.4's `selector-sweep-wide` and `-pairs`) ran every 8th
  run of each set's list, 2,783 runs in 67 minutes with six jobs: the
  model's placements cover every case of the sets, but the residual of
  the cases between was not measured. No sweep of the testbench is part
  of `make signoff` or CI; the model's sweeps are in `make signoff`.
- A build with `TAPS` of 7 or less, which has the flank logic, is not
  laid out or closed at 5.555 ns: synthesis's estimate of the selector
  alone at `TAPS` 4 has a worst slack of -1.52 ns against -0.79 ns at
  `TAPS` 9 (release 4.3: -1.59 and -0.97 ns), and only `TAPS` 9, which
  closes in the layout, is delivered.
- The reference model takes `PEAK_SHIFT` at the selection line, while
  the specification, section 5.7, and the RTL take it when pass 0 is
  read, so the two would disagree if `PEAK_SHIFT` were written during an
  estimate. No run of the testbench does that; random runs found it.
- Repair chooses differently from one layout to the next: release 4.5's
  first layout, L13a, stood 2,700 um2 over the cell area goal, and L13
  leaves 16,940 um2 under it; the selector alone grew by about 10,000
  um2 from release 4.4, most of it the dark region's side, which at
  `TAPS` 9 decides a placement only for echo pairs that the rules do
  not resolve (design review, row X9).
- At the fast grade the SRAM read capture is the worst path: the 256x32
  SRAM's clock to read data (5.35 ns in its Liberty) is most of the
  period, and the SRAM clock lead only trades it against the inputs'
  setup.
- Mutant 14 survives every run and is argued and proved formally, not
  tested (`runs/mutant_13.rst`). Mutant 95 (release 4.2's 94) stopped
  undecided under the mutant check's CPU limit in R17 again, and `make
  mutant-proof` proves it equivalent ('tool:' row in `signoff/pending`).
  Mutant 22, bit 14 of the dark region's side slope inverted, survived
  R17; `sel_side_1` now kills it (`make corrected-side-mutant`) and is
  among the bench's extra runs, with which the sign-off's mutant check
  catches it (run M6, not `--release`); at `--release` the sign-off
  counts the design's own bench alone, which already holds the twelve
  runs it allows, so G13 still names mutant 22 a survivor.
- Power is zero-delay at the typical corner over a window that overstates
  the estimator and selector work 62.5 times; IR drop is static, and the
  decap size is a charge estimate.
- `scan_mode` is timed in neither mode, and the scan DEF has not been read
  by a test tool.

More detail: `runs/README.rst` (every run), `runs/release_4_5.rst`,
`doc/integration.rst` (views, changes by release, known limitations),
`doc/design_review.rst`.

## Building

The tools needed are the installed sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools of `tools/README.rst`,
OpenROAD-flow-scripts, OpenSTA, SymbiYosys and the IHP SG13G2 kit.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make final` | release 4.5: synthesis to GDS, closed at 5.555 ns |
| `make signoff` | both grades' whole sign-off runs and every own check; `SIGNOFF_FLAGS` (standard grade) and `SIGNOFF_FAST_FLAGS` (fast grade) pass `--release` or `--record` on |
| `make signoff-fast`, `make bench-fast`, `make enable-nets-fast` | the fast grade alone: its sign-off run and own checks, its bench, its enable nets |
| `make bench`, `make function` | lock, design and bench; coverage and mutants |
| `make corrected`, `make corrected-release-4-4`, `-4-3`, `-4-2`, `-4-0` | the runs of the rules corrected in releases 4.2 to 4.5 on the RTL and the routed netlist (runs that need `TAPS` 4 or 5 on the RTL alone); on release 4.4's RTL and model, where the 10 runs of release 4.5 but `sel_left_4` must fail and the others pass; on release 4.3's, where the 7 runs of release 4.4 must fail; on release 4.2's, where the 13 runs of release 4.3 must fail; on release 4.0's RTL, where the 15 runs of release 4.2 must fail |
| `make corrected-side-mutant` | `sel_side_1` on a copy of the RTL with bit 14 of the dark region's side slope inverted, where it must fail |
| `make selector-sweep` | single echoes of +-0.12 and +-0.2 at delays 28 to 62 and 80 to 96, pulses of 44 and 44.5 samples, `TAPS` 9 and 4: 832 cases in 416 runs, each at most its residual limit |
| `make selector-sweeps`, `make selector-sweeps-4-5` | the testbench's sweeps of release 4.4 (`selector-sweep-wide`, `-pairs`, `-triples`: single echoes on pulses of 36 to 127 samples at `TAPS` 9 and 4, echo pairs one and two widths apart, 120 random sets of three echoes, also on release 4.2's RTL) and of release 4.5 (`-held`, `-places`, `-darkpair`, `-left`); `SWEEP_SAMPLE=n` keeps every n-th run; not part of `make signoff` or CI |
| `make selector-sweeps-model`, `make selector-sweeps-model-fault` | every case of the sets of releases 4.4 and 4.5 but the triples (96,820) on the model's peak analysis and placement, about 15 seconds; the same on release 4.4's model, which must miss cases |
| `make shift-crossings` | the register port crossings' hold in scan shift at the fast corner, with its fault |
| `make counter-clear`, `make gate-check`, `make reg-file-counters` | the counter-clear run on RTL and routed netlist, the unit gates over every run, the counter bench, each with its faults |
| `make check-flow`, `make check-floorplan`, `make gate-checks`, `make own-checks` | own checks of the layout |
| `make power-units`, `make slew-histogram` | power and repair-cell census by unit, reason and kind; slews over bounds |
| `make eco-spares-map` | release 2.1's change mapped onto the layout's spares, and the spares table with each spare flop's clock and gate |
| `make views`, `make views-lef-compare`, `make views-model-compare` | hand-off views in `build/views` (constraints for each grade), the abstract compared with release 3.0's, the models with 3.0's and 2.1's |
| `make grade-paths`, `make rc-fit`, `make rc-correlation` | a layout's near-critical paths by class at the fast period; the wire values fitted to the sign-off extraction, and the estimates set against it |
| `make eco-metal` | a metal-only change from a patch in `eco/` (none on main) |

CI runs `.ci/run`: lock, design and bench at both grades, coverage and
mutants, the flow through detailed routing and the own checks of the
layout, the enable-net report at both grades, the gate check, the counter
bench, the counter-clear run, the listed misses and the corrected-rule
runs.
