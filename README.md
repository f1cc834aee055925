# lufira-gcr

lufira-gcr is a two-channel ghost and reflection canceller for an analog-HD
coax video receiver: a flat hard macro, `lufira_gcr`, on IHP SG13G2 at
160 MHz, with about 100,000 cells and eight two-port SRAMs. Each channel
removes post-echoes from its 10-bit samples with a 36-tap feedback filter
whose far tap groups are placed by a correlating echo estimator and refined
by a sign-sign LMS tracker. Corrected video leaves exactly five cycles after
each sample.

![layout of release 2.0, run L7, which release 2.1 changes in metal only](doc/img/layout.png)

## Releases

| Release | What | Commit | Sign-off |
|---|---|---|---|
| 1.0 | first layout (L6) | `0a18e30`, signed off at `eb296c4` | G2: SIGNOFF PASS with every own check (`runs/release_1_0.rst`) |
| 1.1 | functional ECO of L6: `STATUS` at the line start | `5bbdfdb` | G3: SIGNOFF PASS with `--release`, every own check (`runs/release_1_1.rst`) |
| 2.0 | new layout (L7): the 1.1 correction in the RTL, unit clock gating, spare cells, decap | `cefc89c` (`09585e7` signed off); main | G6: SIGNOFF PASS, 30 checks, with every own check; R4: `--release` SIGNOFF PASS (`runs/release_2_0.rst`); on main with `scan_en` timed: G7 |
| 2.1 | metal-only ECO of L7 on its spare cells: error counters cleared by a write, map revision 2 | main (`505960f` signed off) | G7: SIGNOFF PASS with `--release`, 31 checks, with every own check (`runs/release_2_1.rst`) |

Releases 1.0 and 1.1 rebuild at their commits: `git checkout 5bbdfdb`, then
`make final` builds release 1.0, `make eco` release 1.1, and `make signoff`
signs off both. Release 2.0 rebuilds at `cefc89c` in the same way
(`make final`, `make signoff`). Main builds release 2.0 (`make final`, L7
bit for bit) and release 2.1 on it (`make eco-metal`), and `make signoff`
signs off both. The outline, pins and pin order are those of release 1.1.
Release 2.0's abstract equals release 1.1's but for the pins' antenna
lines, which follow the new layout's routing (`make views-lef-compare`);
release 2.1's equals release 2.0's, antenna lines included
(`make views-lef-compare-2.1`).

## Release 2.1 against its targets

The figures are from run G7, a whole `make signoff` of both releases on a
clean clone of commit `505960f`, and R5, release 2.1's first whole sign-off
run, where named. Release 2.0's figures on main are in
`runs/release_2_0.rst` (G4, G6) and `runs/signoff.csv`.

| Target | Required | Release 2.1 | Run |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS, `--release` | SIGNOFF PASS, 31 checks, with `--release` and the record; release 2.0 on the same clone: SIGNOFF PASS, 29 checks | G7 |
| Metal only | no cell added, removed, moved or resized; base layers, pins, outline, clock tree frozen | 0, 0, 0, 0; `[frozen]` 6 of 6 | R5 |
| Rerouted nets | at most 944, from the cone | 400 (383 whose pins changed, 17 neighbours) | R5 |
| Masks | stated | 11: Metal1 to TopMetal1 with their vias; TopVia2, TopMetal2 and base layers unchanged | E2 |
| Spares | from release 2.0's | 189 of 3,190 in 11 clusters; table of those left in `runs/release_2_1_spares.txt` | E2 |
| Core clock setup, 1.08 V, 125 C, 5% OCV | 6.25 ns | +0.374 ns (release 2.0: +0.382 ns); counters +0.505 ns | R5 |
| Hold, fast corner | 50 ps uncertainty | +0.050 ns (release 2.0: +0.052 ns) | R5 |
| `scan_en` in shift | timed, port budget | setup +24.28 ns, hold +0.087 ns | L7, R5 |
| Power, workload window, typical | at most 110 mW | 105.10 mW | R5 |
| Counter clear | fails on 2.0, passes on 2.1 | `counter_clear` run: fails on release 2.0's RTL and netlist, passes on 2.1's | `make counter-clear` |
| Equivalence | routed netlist equals the patched RTL | equal in two steps (`make eco-equivalence`) | E2 |
| Unit gates exact | no gated register changes while closed | 0 changes in 14 runs; every group fails with a late enable | `make eco-gate-check` |
| Coverage and mutants | same bars as 2.0 | lines 99.9%, branches 99.5%; survivors 14, 28, 94 as in 2.0 | R5 |
| Views | LEF as 2.0's; models compared | LEF equal, antenna lines included; models within 29.3 ps of 2.0's | `make views-lef-compare-2.1`, `make views-model-compare-2.1` |

## Open

- Mutant 14 survives every run and is argued and proved formally, not
  tested (`runs/mutant_13.rst`). Mutant 94's proof in the sign-off command
  runs close to a fixed CPU limit ('tool:' row in `signoff/pending`).
  Mutant 28 survives the block's runs and is caught by the register file's
  counter bench (`make reg-file-counters`).
- Power is zero-delay at the typical corner over a window that overstates
  the estimator and selector work 62.5 times; IR drop is static, and the
  decap size is a charge estimate.
- Release 2.1 costs 11 masks: the router holds no mask, and lowering its
  top layer rerouted the whole block (`runs/release_2_1.rst`).
- `scan_mode` is timed in neither mode, and the scan DEF has not been read
  by a test tool.

More detail: `runs/README.rst` (every run), `doc/integration.rst` (views,
changes by release, known limitations), `doc/design_review.rst`.

## Building

The tools needed are the installed sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools of `tools/README.rst`,
OpenROAD-flow-scripts, OpenSTA, SymbiYosys and the IHP SG13G2 kit.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make final` | release 2.0: synthesis to GDS |
| `make eco-metal` | release 2.1: the patch of `eco/`, the cone, spare mapping, rewiring and routing on release 2.0's database |
| `make signoff` | both releases' whole sign-off runs and every own check |
| `make counter-clear`, `make eco-equivalence`, `make eco-checks` | release 2.1's own checks |
| `make views-2.1`, `make views-checks-2.1` | release 2.1's hand-off views in `build/views_2_1` and their checks |
| `make bench`, `make function` | lock, design and bench; coverage and mutants |
| `make gate-check` | the unit gates against every bench run and the status run, with its late-enable fault |
| `make views` | hand-off views in `build/views` |
| `make check-flow`, `make check-floorplan`, `make gate-checks`, `make own-checks` | own checks of the layout |
| `make views-model-compare MODELS_BEFORE=DIR` | release 2.0's models against an earlier release's |

CI runs `.ci/run`: lock, design and bench, coverage and mutants, the flow
through detailed routing and the own checks of the layout, the gate check,
the counter bench and the listed misses, and release 2.1's bench, ECO,
equivalence, counter-clear run and counter bench.
