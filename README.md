# lufira-gcr

lufira-gcr is a two-channel ghost and reflection canceller for an analog-HD
coax video receiver: a flat hard macro, `lufira_gcr`, on IHP SG13G2 at
160 MHz, with about 100,000 cells and eight two-port SRAMs. Each channel
removes post-echoes from its 10-bit samples with a 32-tap feedback filter
whose far tap groups are placed by a correlating echo estimator and refined
by a sign-sign LMS tracker. Corrected video leaves exactly five cycles after
each sample.

![layout](doc/img/layout.png)

STATUS_TABLE

## Documents

- `doc/specification.rst`: function, number formats, pipeline, resets.
- `doc/interface.rst`: ports, register port, register map, concurrent requests.
- `doc/design_review.rst`: review findings, fixes and covering runs.
- `runs/`: the table of layout runs and a record of each run that decided something.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools and the step each one runs.

## Building

The tools needed are the installed sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD-flow-scripts and the IHP SG13G2 kit.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make bench` | `signoff run signoff/lufira_gcr.toml --only lock,design,bench` |
| `make function` | coverage and mutants by the sign-off command |
| `make final` | synthesis, floorplan, scan, placement, clock tree, routing, GDS |
| `make check-floorplan` | own check of the placed design against the floorplan and scan targets |
| `make check-flow` | own check of the layout's DRC, routing and slack against `signoff/pending` |
| `make early` | `signoff run --early` on the placed DEF |
| `make eqcheck` | equivalence of the final netlist with the RTL |
| `make signoff` | the whole flow and the whole sign-off run |

CI runs `.ci/run`, which calls the targets above in that order.
