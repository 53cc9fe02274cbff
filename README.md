# Aubisque-PSO

Aubisque-PSO is a two-head pulse-on-position trigger controller for galvo micromachining, on IHP SG13G2 at 117.5 MHz. It sits between two galvo servo drives and a pulse-picked laser. For each head it reads X and Y position frames, estimates position, velocity and acceleration, steps a target along line and arc records held in SRAM, solves the time at which the spot crosses the target, and fires a gate with a 6-bit fine code for an external delay line, so the pulse pitch holds while the mirrors accelerate. The chip has eight SRAM macros in a 71-pad ring.

![Placed layout: segment memories along the north edge with their channels closed to placement, log memories in the south corners, head 0 flops red (east), head 1 flops green (west), other cells yellow, pads grey](runs/layout_placed.png)

The picture is run P13 after placement and timing repair (`make picture`). The three channels between the segment memory pairs are closed to placement except a 15 um strip beside each memory's pins, which holds its tie cells, pin diodes and clock buffer; at this scale those strips blur into the channel.

## Status

Not signed off. The RTL, its reference model and the self-checking bench are complete, the bench passes and catches 28 of 30 mutants. The flow runs from the RTL through placement, the clock tree and global routing; global routing of P13 ends with no overflow. Detailed routing, fill, the GDS and the full sign-off run in both modes have not completed on it, so routed timing, DRC, LVS, antenna, IR drop and density are not measured. RTL is not frozen: these runs call for RTL changes that are not made yet, each listed under Open with the report behind it (the gate output taken from a flop after its test-mode AND, spi_miso launched on the rising edge in test mode, and a shorter divisor-mantissa-to-remainder path in the divider).

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`) and review table (`doc/design_review.rst`)
- bit-accurate reference model with its self-test (`model/`), and the generated expected values (`tests/cases/`)
- RTL of every unit, two multipliers a head
- bench: seven runs through `signoff run --only lock,design,bench`; every pulse matches the model to 1/64 cycle
- mutants: 28 of 30 caught over all modules, 19 of 20 in control logic
- coverage: 99.8% of lines and 98.3% of branches, in CI
- floorplan, pad ring, power grid, scan replacement and stitching, placement with timing repair, and the floorplan check in CI
- the segment-memory band routes: channels of 200 um closed to placement but for the pin strips, core grown to keep 52% utilization of the placeable area; global routing of P13 has no overflow (`runs/route_band.rst`)
- clock tree with the plan's trunk, late branches and clock gates moved up the tree, SRAM clock pins on the register tree; spares on a 120 um grid, farthest flop 129.8 um from a spare (P13)
- placed timing within 5% of the period (P13: -0.145 ns)
- crossings and netlist structure pass on the placed netlist, with every crossing listed in `signoff/aubisque.toml`
- `make signoff`: builds to the filled GDS, then runs the sign-off command, the own checks and their bad inputs

Open:
- size: 122,760 logic cells against the 102,000 that sign-off allows (1.5 times the planned 68,000); the synthesis that keeps the adders fast costs about 20% of them (`runs/synthesis_depth.rst`)
- detailed routing, fill, the GDS and the full sign-off run in both modes: not completed on P13
- slow-corner setup after the tree, one corner at a time with parasitics estimated from placement (P13, global-route database): -0.61 ns on the irq output, -0.50 ns inside head 1's divider (divisor mantissa to remainder), -0.35 ns from the time base to head 0's solver, -0.31 ns on head0_busy
- fine-code window at the slow corner: the fine code leaves up to 0.98 ns too early against its strobe (P13, same session), because the gate output passes an AND with test_mode (an inverter and a nor2_2) that the fine code does not; delay on the fine-code outputs, which have up to 1.6 ns of setup margin there, is the planned fix
- scan mode, slow corner: spi_miso misses the tester's 12 ns output budget by 1.86 ns, since it is launched by a falling-edge flop half a 40 ns cycle before the budget's edge
- clock skew at the slow corner: registers' clock arrivals spread 0.66 ns against the 0.6 ns limit after the tree (P13, parasitics estimated from placement); insertion 3.15 ns at most, within the 3.5 ns cap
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
| start utilization | 52% on the scan-inserted netlist | 51.9% of the core less macros, halos and channel keep-outs (P13) | met |
| placed WNS, slow corner | no worse than -0.43 ns | -0.145 ns, TNS -1.0 ns (P13, commit 6d233eb) | met |
| clock insertion, skew | 3.5 ns, 0.6 ns | 2.50 to 3.15 ns after the tree, skew 0.66 ns (P13, slow corner, parasitics estimated from placement); not measured on a routed database | open |
| static IR drop at peak | 1.6% | not run | open |
| decap | at least 10% of cell area | 11.7% inserted at global route (P13) | open until routed |
| spares within 150 um of every flop | yes | 249 groups, farthest flop 129.8 um (P13, global route) | open until routed |
| global route overflow | none | 0 (P13) | met |
| antenna, DRC, LVS, density | clean | not routed | open |

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test, the bench, the mutants and coverage through the sign-off command, synthesis through placement with timing repair, the early sign-off on the placed database, and the floorplan check with its bad-input case, and ends with a line of passed and failed steps. It took 64 minutes on a clean clone at commit c97d98f, 56 of them in the place step (synthesis, floorplan, placement and its timing repair), with 8 steps passed and none failed. Other targets:

| target | what it does |
|---|---|
| `make bench` | bench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make mutants`, `make coverage` | mutant and coverage runs |
| `make cases` | regenerates the bench's expected values in `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | flow stages, each saved under `build/flow/` and rerun when its inputs' content changes |
| `make cts`, `make groute`, `make route`, `make final` | the layout stages after placement, to the filled GDS |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make checks` | the project's own sign-off checks on the final database; `make checks-bad` (or `make check-NAME-bad` for one) runs each on its damaged copy, where it must fail |
| `make signoff` | builds to the filled GDS, then runs `signoff run signoff/aubisque.toml`, `make checks` and `make checks-bad`, and fails if any of them fails |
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
