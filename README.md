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

The design is signed off. Release 1.0 is the layout of run L6: `make
signoff` on a clean checkout of commit `0a18e30` rebuilt it from the RTL,
and the sign-off command gave SIGNOFF PASS with both goals and none open,
and every own check passed (`runs/release_1_0.rst`). On the same build,
`signoff run --release` also gave SIGNOFF PASS, with the record check
within 2% of the recorded figures. Since then the testbench has new
phases, and power is averaged over a steady window of the workload (the
specification, section 8.5). Run B1 ran the bench, gate-level, coverage,
mutant and power checks of the sign-off command with them on a clean
build of L6 at commit `c9a2a47`, and all passed. Run G2, `make signoff`
on a clean clone of commit `eb296c4`, then gave SIGNOFF PASS again, with
the record check within its bounds and every own check passing. The
figures below are from the release run and, for coverage, mutants and
power, from B1, all recorded in `runs/signoff.csv`; IR drop and
electromigration at the window's power are from G2. Commits after
`0a18e30` change no RTL, constraint or flow file, and commits after
`c9a2a47` leave the twelve sign-off runs of the testbench as B1 ran them.

The table gives the targets of the specification against the release
layout, run L6. "sign-off" figures come from the sign-off command's run in
`make signoff`, "own" figures from the project's own checks in the same
target (`runs/release_1_0.rst`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, none open; both goals pass; again with the power window, 29 passed, record included | L6, sign-off; G2 |
| Core clock, setup at 1.08 V, 125 C, 5% OCV | 6.25 ns, 190 ps uncertainty | +0.496 ns worst slack (func) | L6, sign-off |
| Hold at the fast corner | 50 ps uncertainty | +0.049 ns worst slack (both modes) | L6, sign-off |
| Register clock, scan shift | 37.037 ns, 40 ns | slack pass in both modes (shift setup +4.50 ns) | L6, sign-off |
| Port budgets | 2.5 ns in, 3.1 ns video out, 17 ns register port | constrained, sdc and slack pass; port skew 0.121 ns | L6, sign-off |
| Cells | about 100,000 | 101,471 at synthesis (`TAPS = 9`) | L6, sign-off |
| Outline | 1.5:1, 300 um keep-out, 62%, frozen at 2257.92 x 1508.22 um | 2257.92 x 1508.22 um (goal: at most 3,405,500 um2, 3,405,440), 0 objects in the keep-out, 61.8% | L6, sign-off and own floorplan check |
| Pin edges | samples west, video east, register port north | 0 of 123 pins on a wrong edge | L6, own floorplan check |
| Layers | Metal1 to TopMetal1 | 0 shapes on TopMetal2; routing check pass | L6 |
| Throughput | 148,500 ksps | 148,500 ksps (goal) | L6, sign-off bench |
| Latency and gaps | five cycles; random gaps equal to gap-free | every output exactly five cycles after its sample; 16,900 gapped outputs equal to the gap-free run | L6, sign-off bench (`gaps`) |
| Ghost residual and settling | specification, section 6.2 | six of six channel cases met, residual -33.7 to -46.4 dB against -30 dB | P2, L6 `make signoff` |
| Clock tree transition | 0.30 ns (specification, section 8.4) | worst 0.241 ns at slow; skew 0.259 ns; SRAM lead 0.48 to 0.61 ns (plan 0.5) | L6, own script |
| Power, workload, typical corner | none | 133.4 mW over the steady window, field 1 (113.2 mW over the whole run at release) | B1, sign-off; by unit in `runs/power_baseline.rst` |
| Static IR drop | 3% per rail, block share 0.5% | 0.135% worst rail at 133.4 mW (0.12% at the release's 113.2 mW), static, fed at the TopMetal1 pins | G2, sign-off |
| DC electromigration | technology LEF | worst item at 0.210 of its limit (Metal1, VSS), at 133.4 mW | G2, own script |
| Enable and broadcast nets | single-cycle, no exception, slack and transition reported | no exception; worst +0.775 ns setup, +0.108 ns hold, transition up to 1.25 ns (table below) | L6, own script |
| DRC and LVS | no violation | 0 DRC violations; LVS matches, SRAMs as black boxes | L6, sign-off |
| Coverage and mutants | 90% lines and branches; mutant bars | lines 99.9%, branches 99.7%; 29 of 30 caught (96.7%), control 20 of 20 (100%), mutant 94 proved equivalent; 19 of 20 in runs where that proof runs out of time | B1, sign-off; `runs/mutant_94.rst` |


The two deliverables of the requirements are shown on L6. The enable and
broadcast nets are timed as ordinary single-cycle paths, and no exception
of the constraints reaches any of them. The table gives the worst slack
and transition of each net class at both corners (`make own-checks`,
sign-off parasitics).

| Net class | Nets | Setup, slow (ns) | Hold, slow (ns) | Transition, slow (ns) | Setup, fast (ns) | Hold, fast (ns) | Transition, fast (ns) |
|---|---|---|---|---|---|---|---|
| `sample_en` | 2 | +2.394 | +0.460 | 0.332 | +3.131 | +0.115 | 0.115 |
| `en_q` channel 0 | 182 | +0.919 | +0.664 | 1.016 | +3.970 | +0.239 | 0.352 |
| `en_q` channel 1 | 199 | +0.874 | +0.975 | 1.248 | +3.950 | +0.347 | 0.432 |
| estimator broadcast, channel 0 | 131 | +0.880 | +0.445 | 0.312 | +3.918 | +0.152 | 0.137 |
| estimator broadcast, channel 1 | 120 | +0.836 | +0.507 | 0.308 | +3.913 | +0.176 | 0.131 |
| LMS error sign, channel 0 | 26 | +0.775 | +0.359 | 0.176 | +3.924 | +0.108 | 0.070 |
| LMS error sign, channel 1 | 24 | +0.842 | +0.449 | 0.143 | +3.924 | +0.140 | 0.060 |
| output fan-out, channel 0 | 26 | +0.914 | +0.465 | 0.261 | +3.960 | +0.147 | 0.102 |
| output fan-out, channel 1 | 25 | +0.966 | +0.600 | 0.382 | +3.992 | +0.211 | 0.137 |

The bench run `gaps` of the same sign-off run feeds one picture twice,
without gaps and with random enable gaps, and compares every output:
`gap-free pass: 16900 outputs`, `gapped pass: 16900 outputs equal`. Every
bench run checks in each cycle that `video_valid` is `sample_en` of exactly
five cycles earlier and that each output is the model's for its sample.

## Closed and open

Closed: the whole RTL at full size passes its testbench against the
reference model, with coverage and mutants in CI. The ghost runs show the
canceller's residual and settling against the figures derived in the
specification, section 6.2, for a near echo of both signs, far echoes and
both together, and all six channel cases meet them (run P2). Two RTL
changes after the freeze came from those runs, and the outline stayed as
frozen. The flow aims at the parasitics that sign-off extracts, and its
own timing agrees with sign-off within 0.006 ns on layout C1 and 0.019 ns
on L6 (`runs/flow_correlation.rst`).
The clock tree meets the specification's transition limit of 0.30 ns at
every pin, and `make clock-tree` reports insertion delay, skew, port
spread, SRAM lead, depth and gating (`runs/clock_tree.rst`). The hand-off
views are built by `make views` and read back or compared by their own
checks, each seen to fail on a damaged input.
Power is signed off over field 1 of the workload, where estimates,
placement and the LMS tracker run and no register is accessed, and the
specification, section 8.5, gives each unit's share of cycles there and
in a 1125-line field (`make window-shares`). `make power-units` splits the
sign-off power by unit and kind: of B1's 133.4 mW the filters take 77.5
mW, the shared selector 21.2 mW (17.2 mW in 2,635 flops clocked in every
cycle, while it works in 8.0% of the window's cycles), the estimators 13.8
mW and the shared clock tree 7.1 mW (`runs/power_baseline.rst`).

Open:

- Mutant 14, channel 0's segment A also reading its SRAM at length 2,
  survives every run. No port sequence shows it. A formal proof that the
  mutated segment equals the design's after two steady steps, and a proof
  that every length change holds the groups for 1024 steps, stand in for
  a test (`runs/mutant_13.rst`). The step from the segment to the ports
  is argued, not proved.
- Mutant 94 (channel 1's coefficient load register loaded in every cycle)
  changes no output, and no test can catch it. The sign-off command's own
  proof of it runs under a fixed CPU limit of 25 s and needs 21 to 25 s
  on this machine, so it decided in four runs and stayed undecided in
  three (among them a whole `make signoff` at 8 jobs and a mutant run
  alone), where the mutant counts as a survivor, 19 of 20 in the control
  draw against 20 of 20. This is listed in `signoff/pending` as a fault of
  the check ('tool:'), and `make mutant-proof` proves the mutant
  equivalent (`runs/mutant_94.rst`).
- The running bit and pass field of `STATUS` change one sample after a
  line start in the design and at the line start in the model, so a read
  right after a line start differs. The run `+test=status`, outside the
  twelve sign-off runs, reads every status and placement register after
  the first and second sample of each line of an estimate. 10 of its 1216
  reads differ, all of them `STATUS` at a line start, and it stays in as
  a listed miss (`make status-listed`, `signoff/pending`). It needs an RTL
  change after freeze, which the release layout does not carry.
- The window's field has 18 lines, so it holds the estimator, selector
  and placement work 62.5 times as often as a 1125-line field would, and
  the power figure overstates them. The real field's shares are derived
  from the window, not simulated, and rest on one seed.
- The ghost runs use one picture and one seed per case. On a near echo
  alone the near taps end about 4 LSB rms off, above the 2 LSB that the
  derived residual assumes, though the measured residual meets its figure.
- The sign-off rtl check rests some points on random cycles, and lists the
  registers that reset to 1 under `[[retimed]]`, since synthesis holds
  them inverted (the kit has no flop with a set). The equivalence tool
  proves the final netlist equal to the RTL from reset.
- The timing models leave out shift mode and model the resets as setup
  checks. The hand-off SDCs serve flat timing, and their read-back
  tolerance is the reference register's distance from the mean arrival
  plus 20 ps. The scan DEF has not been read by a test insertion tool.
- The timer ignores `set_max_transition -clock_path`, so the clock
  transition limit is held by `make clock-tree` alone. The typical corner
  of the tree was not reported.
- Power is read from a zero-delay run of the workload at the typical
  corner, so glitch power is left out, and the IR drop is static with
  ideal supplies at the TopMetal1 pins.
- Coverage misses the negative saturation of the video output, which the
  12-bit saturation of section 3.1 makes unreachable, and the scan-mode
  bypass of the reset synchronizers, which only the scan flush runs.

## Release 1.0

Release 1.0 is the layout of run L6, built from commit `0a18e30`
(RTL of `af0148d`, `TAPS = 9`, outline frozen at 2257.92 x 1508.22 um).
In a clean clone of that commit with an empty build folder, `make final`
rebuilt the layout (its DEF and netlist match the working build's bit for
bit), `make views` wrote the hand-off views, `make signoff
SIGNOFF_FLAGS="--record -j 8"` gave SIGNOFF PASS with every own check
passing, and `signoff run signoff/lufira_gcr.toml --release` on the same
build gave SIGNOFF PASS (29 checks passed, record included). The verdict
lines and the own check results are in `runs/release_1_0.rst`, and the
figures in `runs/signoff.csv`. `signoff/pending` was empty at the release
and now lists the two items found since (Closed and open).

The views are rebuilt by `make views` into `build/views`, and
`doc/integration.rst` describes each one and how it is checked:

| View | Files |
|---|---|
| layout | `lufira_gcr.gds` |
| abstract | `lufira_gcr.lef` (rectilinear by an `OVERLAP` obstruction, corner and TopMetal2 free) |
| timing models | `lufira_gcr_slow.lib`, `lufira_gcr_fast.lib` |
| parasitics | `lufira_gcr_slow.spef`, `lufira_gcr_fast.spef` (sign-off extraction) |
| netlist | `lufira_gcr.v` (routed, scan inserted) |
| constraints | `lufira_gcr_func.sdc`, `lufira_gcr_shift.sdc` (stand-alone, mean clock arrivals as figures) |
| scan | `lufira_gcr_scan.csv`, `lufira_gcr_scan.def` |

Commits after `0a18e30` add records, documents and own checks, the
testbench phases and the status run, and the power window of the
sign-off configuration; they change no RTL, constraint or flow file. Run
B1 on L6 with the testbench of `c9a2a47` is in `runs/release_1_0.rst`,
section 7.

## Documents

- `doc/specification.rst`: function, number formats, convergence, pipeline, resets, clocking, floorplan.
- `doc/interface.rst`: ports, register port, register map, concurrent requests.
- `doc/design_review.rst`: review findings, fixes and covering runs.
- `doc/integration.rst`: views, pins, supply, port timing, resets and modes, clock tree, abstract, timing models, hand-off constraints, scan chains and known limitations for the chip.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools and the step each one runs.

## Building

The tools needed are the installed sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD-flow-scripts, OpenSTA, SymbiYosys and the IHP
SG13G2 kit. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make bench` | `signoff run signoff/lufira_gcr.toml --only lock,design,bench` |
| `make function` | coverage and mutants by the sign-off command |
| `make performance` | the ghost runs: residual and settling against the specification (`make -k -j3`) |
| `make mutant-proof`, `make mutant-proof-fault` | formal proofs for mutants 14 and 94, and their fault runs |
| `make window-shares` | the workload with an activity monitor: each unit's share of the power window and of a 1125-line field |
| `make power-units` | the sign-off power report summed by unit and kind, with `make power-units-fault` |
| `make status-listed` | the `STATUS` run that stands as a listed miss, with `make status-listed-fault` |
| `make final` | synthesis, floorplan, scan, placement, clock tree, routing, GDS |
| `make check-floorplan` | own check of the placed design against the floorplan and scan targets |
| `make check-flow` | own check of the layout's DRC, routing and slack against `signoff/pending` |
| `make early` | `signoff run --early` on the placed DEF |
| `make equivalence` | equivalence of the final netlist with the RTL |
| `make gate-checks` | scan flush through every chain and the four-state reset test, with their fault runs |
| `make own-checks` | DC electromigration, enable and broadcast nets, clock tree transition and report, with fault runs |
| `make signoff` | the flow to GDS, the whole sign-off run and every own check (`SIGNOFF_FLAGS=--record` records the figures) |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty and SPEF (slow, fast), netlist, SDC (func, shift), scan chains |
| `make views-check`, `make liberty-check` | read-back of the abstract, hand-off SDCs and scan chains, and the Liberty comparison |
| `make image` | the layout picture above |

CI runs `.ci/run`: tool presence, bench, coverage and mutants, the flow
through detailed routing, the flow and floorplan checks, the early
sign-off, equivalence, the gate-level checks, the enable nets, the mutant
proofs, the window shares and the listed misses.
`make signoff` runs outside CI.
