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
placed where they lie, on a new layout.

![layout of release 4.4, run L12](doc/img/layout.png)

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
| 4.4 | new layout (L12): the dark region from its own words where no echo lies near the window and the chain disagrees; the mark of a trailing edge left without a triangle | main (`9b0c3e8` signed off) | R16: standard grade SIGNOFF PASS with `--record`; G12: `make signoff` as one command on a clean clone of `9b0c3e8`, standard grade SIGNOFF PASS with `--release` and every own check, fast grade SIGNOFF OPEN with its two listed checks, `--record` (`runs/release_4_4.rst`) |

Each earlier release rebuilds at its commit: `git checkout COMMIT`, then
`make final` builds its layout and `make signoff` signs it off (release
1.1: `make eco` at `5bbdfdb`; release 2.1: `make eco-metal` at `15378e7`,
on release 2.0's layout). The scripts and patches of those ECOs stay in
`eco/` and `tools/eco.mk`, outside `make final` and CI. Main builds
release 4.4 (`make final`), and `make signoff` signs it off at both
grades. The outline, pins and pin order are those of release 1.1 in every
release; release 4.4's abstract equals release 3.0's but for the pins'
antenna lines, which follow the new routing (`make views-lef-compare`).

## Release 4.4 against its targets

The figures are from run R16, the whole sign-off run of L12 at the
standard grade with `--record` on a clean clone of `ea4babb`, and from
G12, `make signoff` as one command on a clean clone of `9b0c3e8` (the
layout, the standard grade's run with `--release` beside the own checks,
the late own checks, then the fast grade's run with `--record` and its
own checks). CI figures are those of the landing run.

| Target | Required | Standard grade, 6.25 ns | Fast grade, 5.555 ns | Run |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `--record` (R16); SIGNOFF PASS, 30 checks with `--release`, record 18 of 18 (G12) | SIGNOFF OPEN: coverage and mutants listed, since the locked bench's counter-clear run can't align its register clock phase at 5.555 ns; every other check passes (G12, `--record`) | R16, G12 |
| Own checks | every one | all pass, L12 rebuilt bit for bit (DEF `c6ead29c`) | enable nets, clock tree, counter-clear run at 5.555 ns with its faults: pass | G12 |
| Corrected rules | each case of the report fails on release 4.3 and passes | 35 runs pass on the RTL (`make corrected-rtl`), 30 on L12's routed netlist (the five runs that need `TAPS` 4 run on the RTL alone); the 7 new runs fail on release 4.3's RTL and model, whose 28 earlier runs pass there; release 4.3's 13 runs still fail on release 4.2's RTL | the same design | `make corrected`, `make corrected-release-4-3`, `-4-2` |
| Single echoes of +-0.12 and +-0.2 at every delay from `W - 4` to 300, pulses of 36, 44, 53, 60, 80, 100 and 127 samples, `TAPS` 9 and 4 | at most the larger of -30 dB and the residual model of section 6.2 | 13,080 cases, none missed; nearest its limit -30.2 dB against -29.3 dB | the same design | `make selector-sweep-wide` |
| Pairs of +-0.12/+-0.12 and +-0.15/+-0.12 one and two widths apart, the first at delays 100 to 260, pulses of 44 samples, `TAPS` 9 | the same | 2,576 cases, none missed; worst -31.7 dB against -30 dB | the same design | `make selector-sweep-pairs` |
| Three echoes within one width, 120 random sets | none that release 4.2 brings to its limit is lost | 100 sets reach the limit, release 4.2: 83; none lost | the same design | `make selector-sweep-triples` |
| Release 4.3's sweep: single echoes at delays 28 to 62 and 80 to 96, pulses of 44 and 44.5 samples | the same | 832 cases, none missed; worst -31.4 dB against -29.3 dB | the same design | `make selector-sweep` (G12) |
| Cell area | at most 1,720,000 um2 (release 4.3: 1,696,300) | 1,716,000 um2 | the same layout | R16 |
| Power, workload window, typical | at most 102.4 mW; fast grade at most 115 mW | 100.34 mW | 112.90 mW | R16, G12 |
| Setup, 1.08 V, 125 C, 5% OCV | met; standard grade at least +0.20 ns | +0.903 ns | +0.208 ns (release 4.3: +0.106 ns; worst path: channel 1's estimator SRAM read capture) | R16, G12 |
| Hold, fast corner | 50 ps uncertainty | +0.086 ns | +0.086 ns | R16, G12 |
| Scan shift hold of the register port crossings | met at the fast corner | +0.222 ns towards `core_clk` (26 endpoints), +0.773 ns towards `reg_clk` (93) | shift has one period | `make shift-crossings` (G12) |
| Output port edges, slow corner | at most 0.35 ns into the locked loads | video 0.274, register 0.242, scan 0.273 ns | the same | `make enable-nets` (G12) |
| Throughput | at least 148,500 ksps | 148,500 ksps | 167,050 ksps | R16, G12 |
| Bench, status and counter-clear runs | pass on RTL and routed netlist | all pass | the twelve runs and the status run pass; the counter-clear run passes with a longer phase wait (`make counter-clear-fast`), the locked bench's is listed | R16, G12 |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | lines 97.9%, branches 97.2%; 29 of 30 and 19 of 20, survivors 14 and 95 | listed: the counter-clear run stops these checks before they count | R16 |
| Die | 3,405,500 um2 | 3,405,440 um2, outline, pins and pin order of release 1.1 | the same | R16 |

## Open

- `make signoff` ran as one command for release 4.4 (G12, 2 hours 19
  minutes on a clean clone of `9b0c3e8`), with the sweeps of `make
  selector-sweeps` at a lower priority beside its first hour.
- The fast grade signs off as SIGNOFF OPEN, not PASS: the locked bench's
  counter-clear run waits at most 64 register clock edges for a phase
  window that at 5.555 ns can take about 290 to reach, so the fast
  grade's coverage and mutant checks are listed in `signoff/pending`;
  `make counter-clear-fast` runs the test at 5.555 ns with a longer wait
  and passes on the RTL and the routed netlist.
- Release 2.1's change no longer maps onto the spares within the
  metal-only ECO's reach of 350 um: one nor2b_1 of it finds no free spare
  within that reach on L12, so `eco-spares-map` is listed in
  `signoff/pending` again (at 450 um: 119 spares, 3 stand-ins, largest
  370 um).
- The peak analysis of the specification, section 5.4, keeps limits of
  its own (design review, section 7, W4 to W6): an echo in the dark region
  near the window is misplaced when a second echo lies one width after it
  and no chain place in pass 0 tells them apart; a fourth resolved peak
  within one width takes the third's mark; with `TAPS` of 7 or less and
  pulses of 80 samples or more, an echo ten or eleven samples before the
  sync width can leave a false echo on the main peak's flank (12 of 616
  such single echoes in the reference, which release 4.3 placed). An echo
  that lies two or three lags from another echo's trailing edge, with the
  sign of that edge's triangle, is held rather than resolved, and its own
  trailing edge is then resolved as a false echo (5 of the 120 random sets
  of three echoes; release 4.2 misses them too). The triangles model a
  sync trailing edge of one sample, so with sloped sync edges the rules
  placed every echo in 88 of 100 random sets of correlator sums, and a
  half-sample echo starts about 8% low on each of its two taps, which the
  tracker closes.
- Echoes strong enough to break the broad pulses are not estimated: the
  broad lines are then not recognized, so the field has no eligible lines
  (one echo of gain 0.55 at delay 200 in the test picture; 15 of the 120
  random sets of three echoes, those whose gains sum to half the sync or
  more, where `EST_DONE` and `EST_FAILED` stay 0; release 4.2 behaves the
  same).
- `make selector-sweeps` (7,948 runs, 2 hours 22 minutes with 9 jobs beside
  the sign-off runs) is not part of `make signoff` or CI; its tables are
  in `runs/release_4_4.rst`.
- A build with `TAPS` of 7 or less, which has the flank logic, is not
  laid out or closed at 5.555 ns: synthesis's estimate of the selector
  alone at `TAPS` 4 has a worst slack of -1.52 ns against -0.79 ns at
  `TAPS` 9 (release 4.3: -1.59 and -0.97 ns), and only `TAPS` 9, which
  closes in the layout, is delivered.
- The reference model takes `PEAK_SHIFT` at the selection line, while
  the specification, section 5.7, and the RTL take it when pass 0 is
  read, so the two would disagree if `PEAK_SHIFT` were written during an
  estimate. No run of the testbench does that; random runs found it.
- Repair chooses differently from one layout to the next: the whole
  block's synthesis grew by 18,200 um2 from release 4.3 where the
  selector alone grew by 6,200 um2. Release 4.4 leaves 4,000 um2 under
  the cell area goal.
- At the fast grade the SRAM read capture is the worst path: the 256x32
  SRAM's clock to read data (5.35 ns in its Liberty) is most of the
  period, and the SRAM clock lead only trades it against the inputs'
  setup.
- Mutant 14 survives every run and is argued and proved formally, not
  tested (`runs/mutant_13.rst`). Mutant 95 (release 4.2's 94) stopped
  undecided under the mutant check's CPU limit in R16, and `make
  mutant-proof` proves it equivalent ('tool:' row in `signoff/pending`).
- Power is zero-delay at the typical corner over a window that overstates
  the estimator and selector work 62.5 times; IR drop is static, and the
  decap size is a charge estimate.
- `scan_mode` is timed in neither mode, and the scan DEF has not been read
  by a test tool.

More detail: `runs/README.rst` (every run), `runs/release_4_4.rst`,
`doc/integration.rst` (views, changes by release, known limitations),
`doc/design_review.rst`.

## Building

The tools needed are the installed sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools of `tools/README.rst`,
OpenROAD-flow-scripts, OpenSTA, SymbiYosys and the IHP SG13G2 kit.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make final` | release 4.4: synthesis to GDS, closed at 5.555 ns |
| `make signoff` | both grades' whole sign-off runs and every own check; `SIGNOFF_FLAGS` (standard grade) and `SIGNOFF_FAST_FLAGS` (fast grade) pass `--release` or `--record` on |
| `make signoff-fast`, `make bench-fast`, `make enable-nets-fast` | the fast grade alone: its sign-off run and own checks, its bench, its enable nets |
| `make bench`, `make function` | lock, design and bench; coverage and mutants |
| `make corrected`, `make corrected-release-4-3`, `make corrected-release-4-2`, `make corrected-release-4-0` | the runs of the rules corrected in releases 4.2, 4.3 and 4.4 on the RTL and the routed netlist (runs that need `TAPS` 4 on the RTL alone); on release 4.3's RTL and model, where the 7 runs of release 4.4 must fail and the 28 earlier runs pass; on release 4.2's, where the 13 runs of release 4.3 must fail and the 15 of release 4.2 pass; on release 4.0's RTL, where the 15 runs of release 4.2 must fail |
| `make selector-sweep` | single echoes of +-0.12 and +-0.2 at delays 28 to 62 and 80 to 96, pulses of 44 and 44.5 samples, `TAPS` 9 and 4: 832 cases in 416 runs, each at most its residual limit |
| `make selector-sweeps` | release 4.4's sweeps (`selector-sweep-wide`, `-pairs`, `-triples`): single echoes at every delay from `W - 4` to 300 on pulses of 36 to 127 samples at `TAPS` 9 and 4 (13,080 cases), echo pairs one and two widths apart (2,576), and 120 random sets of three echoes, also on release 4.2's RTL; not part of `make signoff` or CI |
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
