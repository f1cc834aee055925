# lufira-gcr

lufira-gcr is a two-channel ghost and reflection canceller for an analog-HD
coax video receiver: a flat hard macro, `lufira_gcr`, on IHP SG13G2 at
160 MHz, with about 100,000 cells and eight two-port SRAMs. Each channel
removes post-echoes from its 10-bit samples with a 36-tap feedback filter
whose far tap groups are placed by a correlating echo estimator and refined
by a sign-sign LMS tracker. Corrected video leaves exactly five cycles after
each sample.

![layout of release 2.0, run L7](doc/img/layout.png)

## Releases

| Release | What | Commit | Sign-off |
|---|---|---|---|
| 1.0 | first layout (L6) | `0a18e30`, signed off at `eb296c4` | G2: SIGNOFF PASS with every own check (`runs/release_1_0.rst`) |
| 1.1 | functional ECO of L6: `STATUS` at the line start | `5bbdfdb` | G3: SIGNOFF PASS with `--release`, every own check (`runs/release_1_1.rst`) |
| 2.0 | new layout (L7): the 1.1 correction in the RTL, unit clock gating, spare cells, decap | main (`09585e7` signed off) | G6: SIGNOFF PASS, 30 checks, with every own check; R4: `--release` SIGNOFF PASS (`runs/release_2_0.rst`) |

Releases 1.0 and 1.1 rebuild at their commits: `git checkout 5bbdfdb`, then
`make final` builds release 1.0, `make eco` release 1.1, and `make signoff`
signs off both. Main carries release 2.0. The outline, pins and pin order
are those of release 1.1, and its abstract equals release 1.1's
(`make views-lef-compare`).

## Release 2.0 against its targets

The figures are from run G4, a whole `make signoff --record` on a clean
clone of commit `91add13`, unless another run is named. Run G6, the same
on a clean clone of `09585e7`, rebuilt the layout bit for bit and gave
SIGNOFF PASS (30 checks, the record of G4's figures included) with every
own check. In G4 the LEF comparison still compared the pins' antenna lines
and failed on them; it leaves them out from `1d87fb7`
(`runs/release_2_0.rst`).

| Target | Required | Release 2.0 | Run |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 checks, lock and record included; with `--release` SIGNOFF PASS | G6, R4 |
| Core clock setup, 1.08 V, 125 C, 5% OCV | 6.25 ns | +0.382 ns (release 1.1: +0.187 ns) | G4 |
| Hold, fast corner | 50 ps uncertainty | +0.052 ns | G4 |
| Power, workload window, typical | at most 110 mW | 105.1 mW (release 1.1: 133.4 mW) | G4 |
| Unit gates exact | no gated register changes while closed | 0 changes in 13 runs; every group fails with a late enable | G4 (`make gate-check`) |
| `STATUS` at a line start | 0 of 1216 reads differ | 0 | G4 (`make status-listed`) |
| Cells, outline | about 100,000; 2257.92 x 1508.22 um | 101,791 synthesized; outline unchanged | G4 |
| Throughput and latency | 148,500 ksps, five cycles | met in every bench run | G4 |
| Coverage and mutants | 90% lines and branches; mutant bars | lines 99.9%, branches 99.5%; 28 of 30, control 19 of 20 | G4 |
| Static IR drop, electromigration | 0.5% block share; LEF limits | 0.133%; worst item 0.176 of its limit | G4, own check |
| Clock tree transition | 0.30 ns | 0.202 ns at slow; 105 ps typical at the sinks | G4 |
| Enable nets | no exception; slack and transition reported | en_q 0.25 ns transition at slow (L6: 1.25 ns), slack +0.82 ns | G4 (`make enable-nets`) |
| Spare cells | a change the size of release 1.1's cone in metal | 55 clusters, 3,190 cells | L7 |
| Views | models agree with the block; both modes | four models (func and shift, both corners) within 13.3 ps | G4 |
| Ghost residual | specification, section 6.2 | every case meets its residual and settling figures | G4 (`make performance-listed`) |

## Open

- Mutant 14 survives every run and is argued and proved formally, not
  tested (`runs/mutant_13.rst`). Mutant 94's proof in the sign-off command
  runs close to a fixed CPU limit ('tool:' row in `signoff/pending`).
  Mutant 28 survives the block's runs and is caught by the register file's
  counter bench (`make reg-file-counters`).
- Power is zero-delay at the typical corner over a window that overstates
  the estimator and selector work 62.5 times; IR drop is static, and the
  decap size is a charge estimate.
- The spare cells have not been used in a trial change, and the ECO stages
  in `eco/` add base-layer cells.
- `scan_en` is timed in neither mode, and the scan DEF has not been read by
  a test tool.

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
| `make signoff` | the whole sign-off run and every own check |
| `make bench`, `make function` | lock, design and bench; coverage and mutants |
| `make gate-check` | the unit gates against every bench run and the status run, with its late-enable fault |
| `make views` | hand-off views in `build/views` |
| `make check-flow`, `make check-floorplan`, `make gate-checks`, `make own-checks` | own checks of the layout |
| `make views-model-compare MODELS_BEFORE=DIR` | release 2.0's models against an earlier release's |

CI runs `.ci/run`: lock, design and bench, coverage and mutants, the flow
through detailed routing and the own checks of the layout, the gate check,
the counter bench and the listed misses.
