# lufira-gcr

lufira-gcr is a two-channel ghost and reflection canceller for an analog-HD
coax video receiver: a flat hard macro, `lufira_gcr`, on IHP SG13G2 at
160 MHz, with about 100,000 cells and eight two-port SRAMs. Each channel
removes post-echoes from its 10-bit samples with a 36-tap feedback filter
whose far tap groups are placed by a correlating echo estimator and refined
by a sign-sign LMS tracker. Corrected video leaves exactly five cycles after
each sample.

![layout of release 3.0, run L8](doc/img/layout.png)

## Releases

| Release | What | Commit | Sign-off |
|---|---|---|---|
| 1.0 | first layout (L6) | `0a18e30`, signed off at `eb296c4` | G2: SIGNOFF PASS with every own check (`runs/release_1_0.rst`) |
| 1.1 | functional ECO of L6: `STATUS` at the line start | `5bbdfdb` | G3: SIGNOFF PASS with `--release`, every own check (`runs/release_1_1.rst`) |
| 2.0 | new layout (L7): the 1.1 correction in the RTL, unit clock gating, spare cells, decap | `cefc89c` (`09585e7` signed off) | G6: SIGNOFF PASS with every own check; R4: `--release` (`runs/release_2_0.rst`) |
| 2.1 | metal-only ECO of L7 on its spare cells: error counters cleared by a write, map revision 2 | `15378e7` (`505960f` signed off) | G7: SIGNOFF PASS with `--release`, every own check (`runs/release_2_1.rst`) |
| 3.0 | new layout (L8): 2.1's function in the RTL, area and power recovered, new spare mix with spare flops on the chains | main (`e72a665` signed off) | R6: SIGNOFF PASS with `--record`; R7: `--release`; G8: SIGNOFF PASS with every own check (`runs/release_3_0.rst`) |

Each earlier release rebuilds at its commit: `git checkout COMMIT`, then
`make final` builds its layout and `make signoff` signs it off (release
1.1: `make eco` at `5bbdfdb`; release 2.1: `make eco-metal` at `15378e7`,
on release 2.0's layout). Main builds release 3.0 (`make final`) and
`make signoff` signs it off. The outline, pins and pin order are those of
release 1.1 in every release; release 3.0's abstract equals release 2.1's
but for the pins' antenna lines, which follow the new routing
(`make views-lef-compare`).

## Release 3.0 against its targets

The figures are from run R6, the whole sign-off run of L8 in the project's
build with `--record` at commit `1e3a8ea`, R7, the `--release` run at
`000f39b`, and G8, a whole `make signoff` on a clean clone of `e72a665`,
where named. CI (`.ci/run`) passed 16 of 16 steps in 17.4 minutes on a
clean clone of `1e3a8ea` with an empty HOME.

| Target | Required | Release 3.0 | Run |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS, `--release` | SIGNOFF PASS, 29 checks, with `--record` (R6); SIGNOFF PASS, 30 checks, with `--release` against the record (R7) | R6, R7 |
| Own checks | every one | all pass; L8 rebuilt bit for bit on the clean clone | G8 |
| Cell area | at most 1,720,000 um2 (release 2.1: 1,853,074) | 1,675,811 um2 | R6 |
| Power, workload window, typical | at most 101 mW (release 2.1: 105.10) | 100.39 mW | R6 |
| Core clock setup, 1.08 V, 125 C, 5% OCV | at least +0.20 ns at 6.25 ns | +0.476 ns (worst `core_clk` path +0.494 ns) | R6 |
| Hold, fast corner | 50 ps uncertainty | +0.029 ns | R6 |
| Die | 3,405,500 um2 | 3,405,440 um2, outline, pins and pin order of release 2.1 | R6, `make views-lef-compare` |
| Enable and broadcast nets, SRAM inputs, gate enables | 0.35 ns, no exception | worst 0.338 ns (SRAM inputs), setup +0.637 ns or more | `make enable-nets` on R6 |
| Bench, status and counter-clear runs | pass on RTL and routed netlist | 16 of 16 and 24 of 24 | R6 |
| Coverage and mutants | release 2.1's bars | lines 99.9%, branches 99.5%; survivors 14, 28, 94 as in 2.1 | R6 |
| Spares | mix from release 2.1, flops on chains | 3,905 cells in 55 clusters; 2.1's change maps onto 119 with one stand-in | `make eco-spares-map` |

## Open

- Mutant 14 survives every run and is argued and proved formally, not
  tested (`runs/mutant_13.rst`). Mutant 94's proof in the sign-off command
  runs close to a fixed CPU limit ('tool:' row in `signoff/pending`).
  Mutant 28 survives the block's runs and is caught by the register file's
  counter bench (`make reg-file-counters`).
- The video outputs leave with edges of up to 1.12 ns into 50 fF at the
  slow corner (0.12 ns in release 2.1): the nets into the output ports
  lost the 0.35 ns bound with the other data nets. The port budgets pass;
  the fix, those nets under the bound, needs a new layout
  (`doc/integration.rst`, section 16).
- A metal-only change on release 3.0's spares was mapped, not built, so
  its timing on L8 is unchecked; holding masks in such a change is not
  built either (`runs/release_3_0.rst`).
- Power is zero-delay at the typical corner over a window that overstates
  the estimator and selector work 62.5 times; IR drop is static, and the
  decap size is a charge estimate.
- `scan_mode` is timed in neither mode, and the scan DEF has not been read
  by a test tool.

More detail: `runs/README.rst` (every run), `runs/release_3_0.rst`,
`doc/integration.rst` (views, changes by release, known limitations),
`doc/design_review.rst`.

## Building

The tools needed are the installed sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools of `tools/README.rst`,
OpenROAD-flow-scripts, OpenSTA, SymbiYosys and the IHP SG13G2 kit.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make final` | release 3.0: synthesis to GDS |
| `make signoff` | the whole sign-off run and every own check; `SIGNOFF_FLAGS=--release` or `--record` pass on |
| `make bench`, `make function` | lock, design and bench; coverage and mutants |
| `make counter-clear`, `make gate-check`, `make reg-file-counters` | the counter-clear run on RTL and routed netlist, the unit gates over every run, the counter bench, each with its faults |
| `make check-flow`, `make check-floorplan`, `make gate-checks`, `make own-checks` | own checks of the layout |
| `make power-units`, `make slew-histogram` | power and repair-cell census by unit, reason and kind; slews over bounds |
| `make eco-spares-map` | release 2.1's change mapped onto the layout's spares, and the spares table |
| `make views`, `make views-lef-compare`, `make views-model-compare` | hand-off views in `build/views`, compared with release 2.1's |
| `make eco-metal` | a metal-only change from a patch in `eco/` (none on main) |

CI runs `.ci/run`: lock, design and bench, coverage and mutants, the flow
through detailed routing and the own checks of the layout, the enable-net
report, the gate check, the counter bench, the counter-clear run, the
listed misses and the spare mapping.
