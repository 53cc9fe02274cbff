# Aubisque-PSO

Aubisque-PSO is a two-head pulse-on-position trigger controller for galvo micromachining, on IHP SG13G2 at 117.5 MHz. It sits between two galvo servo drives and a pulse-picked laser. For each head it reads X and Y position frames, estimates position, velocity and acceleration, steps a target along line and arc records held in SRAM, solves the time at which the spot crosses the target, and fires a gate with a 6-bit fine code for an external delay line, so the pulse pitch holds while the mirrors accelerate. The chip has eight SRAM macros in a 71-pad ring.

![Placed layout: segment memories along the north edge, log memories in the south corners, head 0 flops red (east), head 1 flops green (west), other cells yellow, pads grey](runs/layout_placed.png)

The picture is run P6 after global placement (`make picture`).

## Status

Not signed off. The RTL, its reference model and the self-checking bench are complete and the bench passes. The flow runs through global placement on the designed floorplan. Placed timing is far from closed, the design is nearly three times the estimated size, and no routing or full sign-off run has been done yet. RTL is not frozen.

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`) and review table (`doc/design_review.rst`), including the second review's four cases
- bit-accurate reference model with its self-test (`model/`), and the generated expected values (`tests/cases/`)
- RTL of every unit, two multipliers a head
- bench: seven runs through `signoff run --only lock,design,bench`; every pulse matches the model to 1/64 cycle
- floorplan, pad ring, power grid, scan replacement and stitching, global placement, and the floorplan check in CI

Open:
- placed timing: slow-corner WNS of -11.63 ns before repair and -5.5 ns after a trial timing repair, against the -0.43 ns allowed at placement; the remaining paths (wide carry chains, and the fine code outputs that are judged after the clock tree) are in `runs/place_timing.rst`
- size: about 96,000 logic cells against the 34,000 estimate, so the core is 2.03 mm and the die 2.75 mm, against the planned 1.67 mm and 2.39 mm
- mutants: see `signoff/pending`
- accuracy claims of the specification that the model's self-test does not meet, listed in `model/known_misses.txt`: arc end point against the true arc (6.7 counts after 256 steps), rounding build-up on arcs (1.02 counts), arc entry point (7.6 times the stated bound), crossing time at constant velocity and at the largest acceleration (1.4/64 and 1.9/64 cycle against 1/64), Newton step far ahead at low speed, the dropped delta-squared term (3.3 counts against 0.4), and a feedback receiver that wakes inside a frame and can stay out of step with a position that does not change
- clock tree, routing, fill, GDS, the full sign-off in both modes, and the project's own sign-off scripts (scan shift, four-state simulation, insertion and skew, decap, spares, gate and fine skew)

## Targets and results

Figures are from the bench at commit cbfb9b8 and from flow run P6 at commit fc6ff9c (`runs/runs.rst`). Timing figures are at global placement with ideal clocks, before any timing repair.

| target | limit | measured | status |
|---|---|---|---|
| solve interval times multipliers | at most 72 | 26 x 2 = 52 | met |
| feedback latency beyond two solve intervals | at most 16 cycles | 63 - 52 = 11 | met |
| multipliers | 2 to 4 | 2 | met |
| cells (estimate) | about 34,000 | about 96,000 logic cells | over |
| start utilization | 52% on the scan-inserted netlist | 51.9% | met |
| placed WNS, slow corner | no worse than -0.43 ns | -11.63 ns (-5.52 ns after a trial repair) | open |
| clock insertion, skew | 3.5 ns, 0.6 ns | not built | open |
| static IR drop at peak | 1.6% | not run | open |
| decap | at least 10% of cell area | not inserted | open |
| spares within 150 um of every flop | yes | not placed | open |
| antenna, DRC, LVS, density | clean | not routed | open |

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test, the bench and mutants through the sign-off command, synthesis through global placement, the early sign-off on the placed database, and the floorplan check with its bad-input case, and ends with a line of passed and failed steps. It took 21.5 minutes on a clean clone at commit f7194c7, 13.5 of them in the flow. Other targets:

| target | what it does |
|---|---|
| `make bench` | bench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make mutants` | mutant runs |
| `make cases` | regenerates the bench's expected values in `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | flow stages, each saved under `build/flow/` and rerun when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make model-test` | the model's self-test, with its listed misses |
| `make picture` | the layout picture from the placed database |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Tools

The project needs the `signoff` command (the sign-off, configured in `signoff/`), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3.11 and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` checks for them and installs the Debian packages it needs.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: pins, registers, transfers and the measurement methods
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `runs/`: the run table and the records of runs that decided something
