# Aubisque-PSO

Aubisque-PSO is a two-head pulse-on-position trigger controller for galvo micromachining, on IHP SG13G2 at 117.5 MHz. It sits between two galvo servo drives and a pulse-picked laser. For each head it reads X and Y position frames, estimates position, velocity and acceleration, steps a target along line and arc records held in SRAM, solves the time at which the spot crosses the target, and fires a gate with a 6-bit fine code for an external delay line, so the pulse pitch holds while the mirrors accelerate. The chip has eight SRAM macros in a 71-pad ring.

![Placed layout: segment memories along the north edge with their channels closed to placement, log memories in the south corners, head 0 flops red (east), head 1 flops green (west), other cells yellow, pads grey](runs/layout_placed.png)

The picture is run P13 after placement and timing repair (`make picture`). The three channels between the segment memory pairs are closed to placement except a 15 um strip beside each memory's pins, which holds its tie cells, pin diodes and clock buffer; at this scale those strips blur into the channel.

## Status

Not signed off. The RTL, its reference model and the self-checking bench are complete, the bench passes and catches 28 of 30 mutants. The flow runs from the RTL to a routed, filled and sealed GDS: run P13 (netlist of commit a4e6bff, floorplan of 6d233eb, clock tree to detailed routing of 87b2bd6) has no router violation and no antenna violation. The sign-off command's checks ran on it as seven `--only` runs side by side rather than one whole run (`runs/route_p13.rst`); all but drc and lvs had finished when this was written, and their misses stand in `signoff/pending`. RTL is not frozen: these runs call for RTL changes that are not made yet, each listed under Open with the report behind it.

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`) and review table (`doc/design_review.rst`)
- bit-accurate reference model with its self-test (`model/`), and the generated expected values (`tests/cases/`)
- RTL of every unit, two multipliers a head
- bench: seven runs through `signoff run --only lock,design,bench`; every pulse matches the model to 1/64 cycle
- mutants: 28 of 30 caught over all modules, 19 of 20 in control logic
- coverage: 99.8% of lines and 98.3% of branches, in CI
- floorplan, pad ring, power grid, scan replacement and stitching, placement with timing repair, and the floorplan check in CI
- the segment-memory band routes: channels of 200 um closed to placement but for the pin strips, core grown to keep 52% utilization of the placeable area; global routing with no overflow (`runs/route_band.rst`)
- P13 routed: detailed routing to 0 violations, antenna repair to 0 violations, fill, seal ring and GDS merge
- sign-off on P13, passing: design, bench, coverage, mutants, goals, equiv, rtl, structure, crossings, placement, macros, antenna, power, corners, parasitics, clocks, sdc, constrained, exceptions, lock; hold in both modes at every corner
- own checks on P13's final database, passing: scan shift through all four chains, four-state reset, clock insertion (2.52 ns slow, 1.21 ns fast; cap 3.5 ns) and skew (0.48 ns slow, 0.27 ns fast; limit 0.6 ns), utilization (51.9% at the floorplan, 62.6% at the end), decap share (11.7%), spare distance (129.8 um; limit 150 um); each fails on its bad input
- `make signoff`: builds to the filled GDS, then runs the sign-off command, the own checks and their bad inputs

Open (each sign-off miss has its row in `signoff/pending`):
- size: 122,760 logic cells against the 102,000 that sign-off allows (1.5 times the planned 68,000); the synthesis that keeps the adders fast costs about 20% of them (`runs/synthesis_depth.rst`)
- setup at the slow corner in func mode on P13: -1.52 ns, 634 endpoints, TNS -123.9 ns, worst from head 0's busy flop to the stepper; no timing ECO has run on the routed database
- recovery at the slow corner: -0.44 ns on 35 datapath registers, whose reset passes ten small fanout buffers from repair; the reset needs a buffer tree
- fine-code window: head 1's fine code misses setup against its strobe by 0.46 ns (slow) and 0.07 ns (typical), because the gate output passes an AND with test_mode that the fine code does not. RTL change called for: take the gate from a flop after the AND
- scan mode: spi_miso misses the tester's 12 ns output budget by 1.21 ns, since a falling-edge flop launches it. RTL change called for: launch it on the rising edge in test mode
- gatesim on the final netlist: in test mode with scan_en low, fine-code bits 0 and 1 follow the scan chain, where the RTL drives 0; the scan stitcher's output muxes must be selected by scan_en
- grid and ir: one spare group added by the tree stage after the supplies were connected has its supply pins on no net, so the drop analysis cannot run; the tree stage's hook is fixed (commit cdc694e), the layout not yet rebuilt
- routing: 23 port nets have TopMetal2 wire between pad and die edge, where the pad ring joins pads to bond pads
- electrical: the output pads' slew into 10 pF is over Liberty's 1.2 ns pad limit, and about 114 core pins are over slew and up to 80 over 300 fF at the slow corner
- record: no `runs/signoff.csv`, since no whole run has completed
- decap spread (own check): 5 of 170 tiles of 151.2 um hold under 5% decap, worst 2.1%, in dense logic by head 1's log memory
- density: every layer's global density is in range on P13's filled GDS (Metal2 36.0% against 35%), but eight 800 um windows hold Metal2 under 25%, where routed wires leave no room for a filler
- drc and lvs on P13's GDS: the density deck and the extra rules' first five parts had finished (only the eight Metal2 windows above), the main deck and lvs had not when this was written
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
| clock insertion, skew | 3.5 ns, 0.6 ns | 2.52 ns and 0.48 ns slow, 1.21 ns and 0.27 ns fast (P13 routed, flow's extraction) | met |
| static IR drop at peak | 1.6% | not measured: the analysis stops on a spare group without supply (P13) | open |
| decap | at least 10% of cell area, spread | 11.7% (P13 routed); 5 of 170 tiles under 5% | share met, spread open |
| spares within 150 um of every flop | yes | 249 groups, farthest flop 129.8 um (P13 routed) | met |
| global route overflow | none | 0 (P13) | met |
| routed setup and hold, slow and fast | no negative slack | setup -1.52 ns (func, slow), hold met (P13) | open |
| router violations, antenna | none | 0 and 0 (P13) | met |
| density | kit's rules | global in range; 8 Metal2 windows under 25% (P13) | open |
| DRC, LVS | clean | not finished on P13's GDS | open |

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
