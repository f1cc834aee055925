# lufira-gcr

lufira-gcr is a two-channel ghost and reflection canceller for an analog-HD
coax video receiver: a flat hard macro, `lufira_gcr`, on IHP SG13G2 at
160 MHz, with about 100,000 cells and eight two-port SRAMs. Each channel
removes post-echoes from its 10-bit samples with a 36-tap feedback filter
whose far tap groups are placed by a correlating echo estimator and refined
by a sign-sign LMS tracker. Corrected video leaves exactly five cycles after
each sample. From release 4.0 one layout serves two speed grades: the
specification's 160 MHz and a fast grade at 180 MHz. Release 4.3 replaces
the estimator's peak analysis, so that echoes near the sync width, echo
pairs one width apart, sync pulses whose width lies between two samples
and, with `TAPS` of 7 or less, echoes near the main peak are placed where
they lie, on a new layout.

![layout of release 4.3, run L11](doc/img/layout.png)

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
| 4.3 | new layout (L11): the peak analysis on the falling edges, with every trailing edge removed before the search; echoes between two samples start both taps; each word's errors counted once | main (`b4d0ee6` signed off) | R13: standard grade SIGNOFF PASS with `--record`; R15: fast grade SIGNOFF OPEN with its two listed checks, `--record`; G11: the standard half of `make signoff` on a clean clone of `b4d0ee6`, with `--release` (`runs/release_4_3.rst`) |

Each earlier release rebuilds at its commit: `git checkout COMMIT`, then
`make final` builds its layout and `make signoff` signs it off (release
1.1: `make eco` at `5bbdfdb`; release 2.1: `make eco-metal` at `15378e7`,
on release 2.0's layout). The scripts and patches of those ECOs stay in
`eco/` and `tools/eco.mk`, outside `make final` and CI. Main builds
release 4.3 (`make final`), and `make signoff` signs it off at both
grades. The outline, pins and pin order are those of release 1.1 in every
release; release 4.3's abstract equals release 3.0's but for the pins'
antenna lines, which follow the new routing (`make views-lef-compare`).

## Release 4.3 against its targets

The figures are from run R13, the whole sign-off run of L11 at the
standard grade with `--record` on a clean clone of `6d890f5`, from R15,
the fast grade's run with `--record` and its own checks on a clean clone
of the same commit (L11 bit for bit), and from G11, the standard half of
`make signoff` on a clean clone of `b4d0ee6` (make's recipe for that
grade: the layout, the run with `--release`, and the own checks). CI
figures are those of the landing run.

| Target | Required | Standard grade, 6.25 ns | Fast grade, 5.555 ns | Run |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `--record` (R13); SIGNOFF PASS, 30 checks with `--release`, record 18 of 18 (G11) | SIGNOFF OPEN: coverage and mutants listed, since the locked bench's counter-clear run can't align its register clock phase at 5.555 ns; every other check passes (R15) | R13, G11, R15 |
| Own checks | every one | all pass, L11 rebuilt bit for bit (DEF `29574c9e`) | enable nets, clock tree, counter-clear run at 5.555 ns with its faults: pass | G11, R15 |
| Corrected rules | each case of the report fails on release 4.2 and passes | 28 runs pass on the RTL (`make corrected-rtl`), 24 on L11's routed netlist (`sel_near`, `sel_flank` 1 and 2 and `sel_narrow` need `TAPS` 4 and run on the RTL alone); the 13 new runs fail on release 4.2's RTL and model and its 15 own runs pass there | the same design | `make corrected`, `make corrected-release-4-2` |
| Single echoes of +-0.12 and +-0.2 at delays 28 to 62 and 80 to 96, pulses of 44 and 44.5 samples, `TAPS` 9 and 4 | at most the larger of -30 dB and the residual model of section 6.2 | 832 cases, none missed; worst -31.4 dB against -29.3 dB | the same design | `make selector-sweep` (G11) |
| Cell area | at most 1,720,000 um2 (release 4.2: 1,716,800) | 1,696,300 um2 | the same layout | R13 |
| Power, workload window, typical | at most 102.4 mW; fast grade at most 115 mW | 99.33 mW | 111.76 mW | R13, R15 |
| Setup, 1.08 V, 125 C, 5% OCV | met; standard grade at least +0.20 ns | +0.801 ns | +0.106 ns (release 4.2: +0.198 ns; worst path: channel 1's estimator SRAM read capture) | R13, R15 |
| Hold, fast corner | 50 ps uncertainty | +0.062 ns | +0.062 ns | R13, R15 |
| Scan shift hold of the register port crossings | met at the fast corner | +0.169 ns towards `core_clk` (26 endpoints), +0.722 ns towards `reg_clk` (93) | shift has one period | `make shift-crossings` |
| Output port edges, slow corner | at most 0.35 ns into the locked loads | video 0.229, register 0.284, scan 0.255 ns | the same | `make enable-nets` |
| Throughput | at least 148,500 ksps | 148,500 ksps | 167,049 ksps | R13, R15 |
| Bench, status and counter-clear runs | pass on RTL and routed netlist | all pass | the twelve runs and the status run pass; the counter-clear run passes with a longer phase wait (`make counter-clear-fast`), the locked bench's is listed | R13, G11, R15, own checks |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | lines 98.4%, branches 97.8%; 28 of 30 and 19 of 20, survivors 14, 29 and 95 | listed: the counter-clear run stops these checks before they count | R13 |
| Die | 3,405,500 um2 | 3,405,440 um2, outline, pins and pin order of release 1.1 | the same | R13 |

## Open

- `make signoff` did not run as one command for release 4.3: its standard
  half ran as G11 on a clean clone of `b4d0ee6`, and its fast half as R15
  on a clean clone of `6d890f5` (L11 bit for bit; the later commit
  changes only records), because the fast grade's first run, R14, was
  ended by the kernel when two sign-off runs' DRCs took all 48 GB, and one
  command would not have ended within the session
  (`runs/release_4_3.rst`).
- The fast grade signs off as SIGNOFF OPEN, not PASS: the locked bench's
  counter-clear run waits at most 64 register clock edges for a phase
  window that at 5.555 ns can take about 290 to reach, so the fast
  grade's coverage and mutant checks are listed in `signoff/pending`;
  `make counter-clear-fast` runs the test at 5.555 ns with a longer wait
  and passes on the RTL and the routed netlist.
- The peak analysis of the specification, section 5.4, has limits of its
  own: the dark region's chain sums assume at most one echo among a lag's
  three chain places and stop at the end of pass 0; the triangles model a
  sync trailing edge of one sample, so with sloped sync edges the rules
  placed every echo in 88 of 100 random sets of correlator sums (release
  4.2's rules: 90); at most two triangles are held within their reach; a
  half-sample echo starts about 8% low on each of its two taps, which the
  tracker closes. No testbench run covers two echoes in one chain.
- A build with `TAPS` of 7 or less, which has the flank logic, is not
  closed at 5.555 ns: synthesis's estimate of the selector alone misses
  it by 0.69 ns (release 4.2: 1.06 ns). Only `TAPS` 9 is laid out.
- An echo of the vertical sync strong enough to break the broad pulses
  (gain 0.55 at delay 200 in the test picture) no longer unlocks the
  detector, but the broad lines are then not recognized, so that field
  has no eligible lines and the echo is not estimated.
- The reference model takes `PEAK_SHIFT` at the selection line, while
  the specification, section 5.7, and the RTL take it when pass 0 is
  read, so the two would disagree if `PEAK_SHIFT` were written during an
  estimate. No run of the testbench does that; random runs found it.
- Repair chooses differently from one layout to the next: two runs of
  release 4.2's RTL differed by 15,800 um2 of fanout buffers in units that
  did not change (`runs/release_4_2.rst`). Release 4.3 leaves 23,700 um2
  under the cell area goal.
- At the fast grade the SRAM read capture is the worst path: the 256x32
  SRAM's clock to read data (5.35 ns in its Liberty) is most of the
  period, and the SRAM clock lead only trades it against the inputs'
  setup.
- Mutant 14 survives every run and is argued and proved formally, not
  tested (`runs/mutant_13.rst`). Mutant 29 (bit 8 of channel 0's
  `EST_DONE` counter stuck at 0) survives the block's runs, which finish
  fewer than 256 estimates, and fails the counter bench (`make
  reg-file-counters-fault`). Mutant 95 (release 4.2's 94) stopped
  undecided under the mutant check's CPU limit in R13, and `make
  mutant-proof` proves it equivalent ('tool:' row in `signoff/pending`).
- Power is zero-delay at the typical corner over a window that overstates
  the estimator and selector work 62.5 times; IR drop is static, and the
  decap size is a charge estimate.
- `scan_mode` is timed in neither mode, and the scan DEF has not been read
  by a test tool.

More detail: `runs/README.rst` (every run), `runs/release_4_3.rst`,
`doc/integration.rst` (views, changes by release, known limitations),
`doc/design_review.rst`.

## Building

The tools needed are the installed sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools of `tools/README.rst`,
OpenROAD-flow-scripts, OpenSTA, SymbiYosys and the IHP SG13G2 kit.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make final` | release 4.3: synthesis to GDS, closed at 5.555 ns |
| `make signoff` | both grades' whole sign-off runs and every own check; `SIGNOFF_FLAGS` (standard grade) and `SIGNOFF_FAST_FLAGS` (fast grade) pass `--release` or `--record` on |
| `make signoff-fast`, `make bench-fast`, `make enable-nets-fast` | the fast grade alone: its sign-off run and own checks, its bench, its enable nets |
| `make bench`, `make function` | lock, design and bench; coverage and mutants |
| `make corrected`, `make corrected-release-4-2`, `make corrected-release-4-0` | the runs of the rules corrected in releases 4.2 and 4.3 on the RTL and the routed netlist (runs that need `TAPS` 4 on the RTL alone); on release 4.2's RTL and model, where the 13 runs of release 4.3 must fail and the 15 of release 4.2 pass; on release 4.0's RTL, where the 15 runs of release 4.2 must fail |
| `make selector-sweep` | single echoes of +-0.12 and +-0.2 at delays 28 to 62 and 80 to 96, pulses of 44 and 44.5 samples, `TAPS` 9 and 4: 832 cases in 416 runs, each at most its residual limit |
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
