# lufira-gcr

lufira-gcr is a two-channel ghost and reflection canceller for an analog-HD
coax video receiver: a flat hard macro, `lufira_gcr`, on IHP SG13G2 at
160 MHz, with about 100,000 cells and eight two-port SRAMs. Each channel
removes post-echoes from its 10-bit samples with a 36-tap feedback filter
whose far tap groups are placed by a correlating echo estimator and refined
by a sign-sign LMS tracker. Corrected video leaves exactly five cycles after
each sample.

![layout of run L6](doc/img/layout.png)

## Status

Release 1.0 is the layout of run L6, built from commit `0a18e30`: `make
signoff` on a clean checkout gave SIGNOFF PASS with every own check, and
again as run G2 at commit `eb296c4` with the power window
(`runs/release_1_0.rst`). Its sources are frozen, and `make final` still
rebuilds it bit for bit.

Release 1.1 is a functional ECO of L6 (run E1, `runs/release_1_1.rst`): the
running bit and pass field of `STATUS` now change with the sample that
starts a line, as specified. The patch in `eco/` changes three register
inputs; the ECO adds 196 cells, removes 119 and moves none, and keeps pins,
outline, placement and clock tree. Run G3, `make signoff` on a clean clone
of commit `2bd6217`, rebuilt L6 and the ECO bit for bit and gave SIGNOFF
PASS for both configurations, release 1.1's (`signoff/lufira_gcr_1_1.toml`)
with `--release`, and every own check of both passed. Run R3 recorded
release 1.1's figures in `runs/signoff.csv`. The figures below are G3's
unless named otherwise; the picture is L6, which the ECO changes by 0.2%
of its cells.

| Target | Required | Release 1.1 | Run |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 checks, with `--release` (release 1.0: 29); the clone had no lock to compare, `signoff lock` passes in the checkout | G3 |
| Core clock setup, 1.08 V, 125 C, 5% OCV | 6.25 ns | +0.187 ns (release 1.0: +0.496 ns) | G3 |
| Hold, fast corner | 50 ps uncertainty | +0.048 ns (release 1.0: +0.049 ns) | G3 |
| ECO bounds from the cone | added 209, removed 119, moved 0, rerouted 1160 | 196, 119, 0, 679 | G3 |
| Frozen | ports, pins, pin order, outline, placement, clock tree | 0 changes, 119 listed removals | G3 |
| `STATUS` at a line start | 0 of 1216 reads differ | 0 at RTL and on the routed netlist (release 1.0: 10) | E1, G3 (`make status-eco`) |
| Cells, outline | about 100,000; 2257.92 x 1508.22 um | 101,390 synthesized; outline unchanged | G3 |
| Throughput and latency | 148,500 ksps, five cycles | met in every bench run | G3 |
| Coverage and mutants | 90% lines and branches; mutant bars | lines 99.9%, branches 99.7%; 29 of 30, control 20 of 20 (mutant 94 proved equivalent) | G3 |
| Power, workload window, typical | none | 133.4 mW | G3 |
| Static IR drop, electromigration | 0.5% block share; LEF limits | 0.135%; worst item 0.210 of its limit | G3, own check |
| Clock tree transition | 0.30 ns | 109 ps typical; tree unchanged from L6 | G3 |
| Views | LEF unchanged; models agree with the block | LEF equal to 1.0's; models within 25.6 ps | G3, `make views-checks-1.1` |
| Ghost residual | specification, section 6.2 | six of six cases on release 1.0 (P2); the ECO changes no filter path | P2 |

## Open

- Release 1.0 keeps the `STATUS` miss (`signoff/pending`, `make status-listed`).
- Mutant 14 survives every run and is argued and proved formally, not
  tested (`runs/mutant_13.rst`). Mutant 94's check proof runs close to a
  fixed CPU limit ('tool:' row in `signoff/pending`, `runs/mutant_94.rst`).
- The equivalence tool proves release 1.1 in two steps (patched RTL to its
  netlist, then the sign-off equiv check to the layout); the direct proof
  left 12 points undecided in its time budget.
- The power window overstates the estimator and selector work 62.5 times
  against a real field; power is zero-delay at the typical corner and IR
  drop static.
- The timing models leave out shift mode; the scan DEF has not been read by
  a test tool; the timer ignores the clock-path transition limit, which
  `make clock-tree` checks.

More detail: `runs/README.rst` (every run), `doc/integration.rst`
(views, release 1.1 changes, known limitations).

## Building

The tools needed are the installed sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools of `tools/README.rst`,
OpenROAD-flow-scripts, OpenSTA, SymbiYosys and the IHP SG13G2 kit.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make final` | release 1.0 from the frozen sources: synthesis to GDS |
| `make eco` | release 1.1: patched copy, its synthesis, the cone, the ECO stages on release 1.0's routed database, GDS |
| `make signoff` | both releases, both configurations' whole sign-off runs and every own check |
| `make bench`, `make eco-bench` | lock, design and bench of each configuration |
| `make status-eco` | the status run on the patched RTL and the ECO's netlist |
| `make eco-checks` | release 1.1's own checks: frozen exceptions, status run, floorplan, flow, gate-level, EM, enable nets, clock tree, power by unit, equivalence |
| `make views`, `make views-1.0` | hand-off views of release 1.1 (`build/views_1_1`) and of release 1.0 (`build/views`) |
| `make views-checks-1.1`, `make views-lef-compare`, `make views-model-compare` | read-back and Liberty checks of release 1.1, and its LEF and models against release 1.0 |
| `make check-flow`, `make check-floorplan`, `make gate-checks`, `make own-checks` | release 1.0's own checks |

CI runs `.ci/run`: release 1.0's flow and checks, then release 1.1's lock,
design and bench, the ECO, its status run and its frozen exceptions.
