# Aubisque-PSO

Aubisque-PSO is a two-head pulse-on-position trigger controller for galvo micromachining, on IHP SG13G2 at 117.5 MHz. It sits between two galvo servo drives and a pulse-picked laser. For each head it reads X and Y position frames, estimates position, velocity and acceleration, steps a target along line and arc records held in SRAM, solves the time at which the spot crosses the target, and fires a gate with a 6-bit fine code for an external delay line, so the pulse pitch holds while the mirrors accelerate. The chip has eight SRAM macros in a 71-pad ring.

![Placed layout: segment memories along the north edge, log memories in the south corners, head 0 flops red (east), head 1 flops green (west), other cells yellow, pads grey](runs/layout_placed.png)

The picture is run P8 after placement and timing repair (`make picture`). Standard cells fill the channels between the segment memory pairs, beside the memories' pins.

## Status

Not signed off. The RTL, its reference model and the self-checking bench are complete, the bench passes and catches 28 of 30 mutants. The flow runs through placement with timing repair, and the clock tree and its repair have run once. Global routing overflows in the segment-memory band, so no routed database, GDS or full sign-off run exists yet. RTL is not frozen.

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`) and review table (`doc/design_review.rst`)
- bit-accurate reference model with its self-test (`model/`), and the generated expected values (`tests/cases/`)
- RTL of every unit, two multipliers a head
- bench: seven runs through `signoff run --only lock,design,bench`; every pulse matches the model to 1/64 cycle
- mutants: 28 of 30 caught over all modules, 19 of 20 in control logic
- coverage: 99.8% of lines and 98.3% of branches, in CI
- floorplan, pad ring, power grid, scan replacement and stitching, placement with timing repair, and the floorplan check in CI
- placed timing within 5% of the period (see the table below for the run)
- crossings and netlist structure pass on the placed netlist, with every crossing listed in `signoff/aubisque.toml`

Open:
- size: 122,760 logic cells against the 102,000 that sign-off allows (1.5 times the planned 68,000); the synthesis that keeps the adders fast costs about 20% of them (`runs/synthesis_depth.rst`)
- global routing: overflow over and between the segment SRAMs, which block Metal1 to Metal4, so detailed routing, fill, the GDS and the full sign-off run in both modes have not run
- hold in scan mode: seg_data, seg_valid and spi_cs_n missed hold against clk by up to 1.49 ns on the clock-tree database of P8; the flow's constraints now expose these paths to hold repair, which has not run on them yet
- clock insertion reaches 3.76 ns at the slow corner against the 3.5 ns cap
- the project's own checks for the routed layout (scan shift, four-state reset, clock insertion and skew, utilization, decap, spares) exist with their bad-input cases, but have not run on a final database
- accuracy claims of the specification that the model's self-test does not meet, listed in `model/known_misses.txt`: arc end point against the true arc (6.7 counts after 256 steps), rounding build-up on arcs (1.02 counts), arc entry point (7.6 times the stated bound), crossing time at constant velocity and at the largest acceleration (1.4/64 and 1.9/64 cycle against 1/64), Newton step far ahead at low speed, the dropped delta-squared term (3.3 counts against 0.4), and a feedback receiver that wakes inside a frame and can stay out of step with a position that does not change
- two surviving mutants: the divider's dividend leading-zero bit 5, which matters only for dividends below 16 whose lost precision the Newton step repairs, and a segment SRAM read enable held on during writes, which no read can observe because reads never share a cycle with a write

Gate and fine-code skew into 10 pF is judged by the sign-off command's timing check, which holds the fine code to a +/-1.5 ns window around the forwarded strobe at the pins, so the project has no script of its own for it. The design is one level, so flat timing is the sign-off's own.

## Targets and results

Bench figures are from commit 5354356. Flow figures name their run in `runs/runs.rst`; placed timing is at the slow corner with ideal clocks, after the flow's repair.

| target | limit | measured | status |
|---|---|---|---|
| solve interval times multipliers | at most 72 | 26 x 2 = 52 | met |
| feedback latency beyond two solve intervals | at most 16 cycles | 63 - 52 = 11 | met |
| multipliers | 2 to 4 | 2 | met |
| logic cells | at most 1.5 x 68,000 | 122,760 (commit 14c7bf9) | over |
| start utilization | 52% on the scan-inserted netlist | 52.0% (P8) | met |
| placed WNS, slow corner | no worse than -0.43 ns | -0.149 ns, TNS -0.7 ns (P9, commit a4e6bff) | met |
| clock insertion, skew | 3.5 ns, 0.6 ns | 2.32 to 3.76 ns after the tree (P8), skew not measured on a routed database | open |
| static IR drop at peak | 1.6% | not run | open |
| decap | at least 10% of cell area | 11.9% inserted at global route (P8) | open until routed |
| spares within 150 um of every flop | yes | 235 groups, farthest flop 152.1 um (P8, clock tree) | open |
| antenna, DRC, LVS, density | clean | not routed | open |

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test, the bench, the mutants and coverage through the sign-off command, synthesis through placement with timing repair, the early sign-off on the placed database, and the floorplan check with its bad-input case, and ends with a line of passed and failed steps. It took 67 minutes on a clean clone at commit a4e6bff, 56 of them in the place step (synthesis, floorplan, placement and its timing repair), with 8 steps passed and none failed. Other targets:

| target | what it does |
|---|---|
| `make bench` | bench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make mutants`, `make coverage` | mutant and coverage runs |
| `make cases` | regenerates the bench's expected values in `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | flow stages, each saved under `build/flow/` and rerun when its inputs' content changes |
| `make cts`, `make groute`, `make route`, `make final` | the layout stages after placement, to the filled GDS |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make checks` | the project's own sign-off checks on the final database; `make check-NAME-bad` runs each on its damaged copy, where it must fail |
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
