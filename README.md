# lufira-gcr

lufira-gcr is a two-channel ghost and reflection canceller for an analog-HD
coax video receiver: a flat hard macro, `lufira_gcr`, on IHP SG13G2 at
160 MHz, with about 100,000 cells and eight two-port SRAMs. Each channel
removes post-echoes from its 10-bit samples with a 36-tap feedback filter
whose far tap groups are placed by a correlating echo estimator and refined
by a sign-sign LMS tracker. Corrected video leaves exactly five cycles after
each sample. From release 4.0 one layout serves two speed grades: the
specification's 160 MHz and a fast grade at 180 MHz. Release 4.2 corrects
seven rules seen at the ports and times the register port's crossings for
hold in scan shift, on a new layout.

![layout of release 4.2, run L10](doc/img/layout.png)

## Releases

| Release | What | Commit | Sign-off |
|---|---|---|---|
| 1.0 | first layout (L6) | `0a18e30`, signed off at `eb296c4` | G2: SIGNOFF PASS with every own check (`runs/release_1_0.rst`) |
| 1.1 | functional ECO of L6: `STATUS` at the line start | `5bbdfdb` | G3: SIGNOFF PASS with `--release`, every own check (`runs/release_1_1.rst`) |
| 2.0 | new layout (L7): the 1.1 correction in the RTL, unit clock gating, spare cells, decap | `cefc89c` (`09585e7` signed off) | G6: SIGNOFF PASS with every own check; R4: `--release` (`runs/release_2_0.rst`) |
| 2.1 | metal-only ECO of L7 on its spare cells: error counters cleared by a write, map revision 2 | `15378e7` (`505960f` signed off) | G7: SIGNOFF PASS with `--release`, every own check (`runs/release_2_1.rst`) |
| 3.0 | new layout (L8): 2.1's function in the RTL, area and power recovered, new spare mix with spare flops on the chains | `796f82a` (`e72a665` signed off) | R6: SIGNOFF PASS with `--record`; R7: `--release`; G8: SIGNOFF PASS with every own check (`runs/release_3_0.rst`) |
| 4.0 | new layout (L9) closed at 5.555 ns: two speed grades, output edges bounded, refitted wire estimates | `ffeab07` (`57765a6` signed off) | R8: standard grade SIGNOFF PASS with `--record`; G9: standard grade SIGNOFF PASS with `--release` and every own check; R10: fast grade SIGNOFF OPEN with two listed checks; R11: `--release` again (`runs/release_4_0.rst`) |
| 4.2 | new layout (L10): the estimate abandon on an `EST_EN` clear, sync runs and line timing through flywheel starts, the peak analysis, the register port under a core reset, scan-shift hold of the crossings | main (`f38c160` signed off) | R12: standard grade SIGNOFF PASS with `--record`; G10: `make signoff` on a clean clone, standard grade with `--release` and every own check, fast grade with `--record` (`runs/release_4_2.rst`) |

Each earlier release rebuilds at its commit: `git checkout COMMIT`, then
`make final` builds its layout and `make signoff` signs it off (release
1.1: `make eco` at `5bbdfdb`; release 2.1: `make eco-metal` at `15378e7`,
on release 2.0's layout). The scripts and patches of those ECOs stay in
`eco/` and `tools/eco.mk`, outside `make final` and CI. Main builds
release 4.2 (`make final`), and `make signoff` signs it off at both
grades. The outline, pins and pin order are those of release 1.1 in every
release; release 4.2's abstract equals release 3.0's but for the pins'
antenna lines, which follow the new routing (`make views-lef-compare`).

## Release 4.2 against its targets

The figures are from run R12, the whole sign-off run of L10 at the
standard grade with `--record` (commit `f38c160`), and from G10, a whole
`make signoff` on a clean clone of `f38c160`, which rebuilt L10 and ran
both grades (the standard grade with `--release` and every own check, the
fast grade with `--record`). CI figures are those of the landing run.

| Target | Required | Standard grade, 6.25 ns | Fast grade, 5.555 ns | Run |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `--record` (R12); SIGNOFF PASS, 30 checks with `--release`, record 18 of 18 (G10) | SIGNOFF OPEN: coverage and mutants listed, since the locked bench's counter-clear run can't align its register clock phase at 5.555 ns; every other check passes (G10) | R12, G10 |
| Own checks | every one | all pass, L10 rebuilt bit for bit (DEF `0dc6a231`) | enable nets, clock tree, liberty check, counter-clear and status runs at 5.555 ns | G10 |
| Corrected rules | each case of the defect report fails on release 4.0 and passes | 15 runs pass on the RTL, 14 on the routed netlist (`sel_near` needs `TAPS` 4); all 15 fail on release 4.0's RTL | the same design | `make corrected`, `make corrected-release-4-0` |
| Cell area | at most 1,720,000 um2 (release 4.0: 1,713,962) | 1,716,800 um2 | the same layout | R12 |
| Power, workload window, typical | at most 102.4 mW; fast grade at most 115 mW | 100.28 mW | 112.83 mW | R12, G10 |
| Setup, 1.08 V, 125 C, 5% OCV | met; standard grade at least +0.20 ns | +0.893 ns | +0.198 ns | R12, G10 |
| Hold, fast corner | 50 ps uncertainty | +0.081 ns | +0.081 ns | R12, G10 |
| Scan shift hold of the register port crossings | met at the fast corner | +0.217 ns towards `core_clk` (26 endpoints), +0.704 ns towards `reg_clk` (93); release 4.0: -0.416 ns, exempted | shift has one period | `make shift-crossings` |
| Output port edges, slow corner | at most 0.35 ns into the locked loads | video 0.235, register 0.287, scan 0.268 ns | the same | `make enable-nets` |
| Throughput | at least 148,500 ksps | 148,500 ksps | 167,049 ksps | R12, G10 |
| Bench, status and counter-clear runs | pass on RTL and routed netlist | all pass | the twelve runs and the status run pass; the counter-clear run passes with a longer phase wait (`make counter-clear-fast`), the locked bench's is listed | R12, G10, own checks |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | lines 99.8%, branches 98.9%; 29 of 30 and 19 of 20, survivors 14 and 94 | listed: the counter-clear run stops these checks before they count | R12 |
| Die | 3,405,500 um2 | 3,405,440 um2, outline, pins and pin order of release 1.1 | the same | R12 |

## Open

- The fast grade signs off as SIGNOFF OPEN, not PASS: the locked bench's
  counter-clear run waits at most 64 register clock edges for a phase
  window that at 5.555 ns can take about 290 to reach, so the fast
  grade's coverage and mutant checks are listed in `signoff/pending`;
  `make counter-clear-fast` runs the test at 5.555 ns with a longer wait
  and passes on the RTL and the routed netlist.
- The peak analysis of the specification, section 5.4, is exact for sync
  pulses of whole samples. The design review (section 6) shows five cases
  that it misplaces: sync widths between two samples, echo pairs whose
  sums cancel one width apart, an echo found at its trailing edge followed
  by another one width later, and, with `TAPS` of 7 or less, an echo at
  delay `Wc - k` seen again on the main peak's flank. No run of the
  testbench covers them, and release 4.2 does not mend them.
- An echo of the vertical sync strong enough to break the broad pulses
  (gain 0.55 at delay 200 in the test picture) no longer unlocks the
  detector, but the broad lines are then not recognized, so that field
  has no eligible lines and the echo is not estimated.
- The reference model takes `PEAK_SHIFT` at the selection line, while
  the specification, section 5.7, and the RTL take it when pass 0 is
  read, so the two would disagree if `PEAK_SHIFT` were written during an
  estimate. No run of the testbench does that; random runs found it.
- The cell area has 3,200 um2 left under its goal. Repair chooses
  differently from one layout to the next: two runs of one RTL differed by
  15,800 um2 of fanout buffers in units that did not change
  (`runs/release_4_2.rst`).
- At the fast grade the SRAM read capture is the worst path: the 256x32
  SRAM's clock to read data (5.35 ns in its Liberty) is most of the
  period, and the SRAM clock lead only trades it against the inputs'
  setup.
- Mutant 14 survives every run and is argued and proved formally, not
  tested (`runs/mutant_13.rst`). Mutant 94's proof in the sign-off command
  stopped undecided in R12 under its fixed CPU limit and decided it
  equivalent in one run of release 4.2 ('tool:' row in `signoff/pending`).
- Power is zero-delay at the typical corner over a window that overstates
  the estimator and selector work 62.5 times; IR drop is static, and the
  decap size is a charge estimate.
- `scan_mode` is timed in neither mode, and the scan DEF has not been read
  by a test tool.

More detail: `runs/README.rst` (every run), `runs/release_4_2.rst`,
`doc/integration.rst` (views, changes by release, known limitations),
`doc/design_review.rst`.

## Building

The tools needed are the installed sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools of `tools/README.rst`,
OpenROAD-flow-scripts, OpenSTA, SymbiYosys and the IHP SG13G2 kit.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make final` | release 4.2: synthesis to GDS, closed at 5.555 ns |
| `make signoff` | both grades' whole sign-off runs and every own check; `SIGNOFF_FLAGS` (standard grade) and `SIGNOFF_FAST_FLAGS` (fast grade) pass `--release` or `--record` on |
| `make signoff-fast`, `make bench-fast`, `make enable-nets-fast` | the fast grade alone: its sign-off run and own checks, its bench, its enable nets |
| `make bench`, `make function` | lock, design and bench; coverage and mutants |
| `make corrected`, `make corrected-release-4-0` | the runs of the rules corrected in release 4.2 on the RTL and the routed netlist, and on release 4.0's RTL, where each must fail |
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
