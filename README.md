# Aubisque-PSO

Aubisque-PSO is a two-head pulse-on-position trigger controller for galvo micromachining, on IHP SG13G2 at 117.5 MHz. It sits between two galvo servo drives and a pulse-picked laser. For each head it reads X and Y position frames, estimates position, velocity and acceleration, steps a target along line and arc records held in SRAM, solves the time at which the spot crosses the target, and fires a gate with a 6-bit fine code for an external delay line, so the pulse pitch holds while the mirrors accelerate. The chip has eight SRAM macros in a 71-pad ring.

![Placed layout: segment memories along the north edge with their channels closed to placement, log memories in the south corners, head 0 flops red (east), head 1 flops green (west), other cells yellow, pads grey](runs/layout_placed.png)

The picture is run P15 after placement and timing repair (`make picture`). The three channels between the segment memory pairs are closed to placement except a 15 um strip beside each memory's pins, which holds its tie cells, pin diodes and clock buffer, and so are the strips between the outer memories and the core's east and west edges; at this scale the pin strips blur into the channels.

## Status

Not signed off. RTL is frozen at commit a267418. The RTL, its reference model and the self-checking bench are complete; on a267418 the bench passes (12 of 12 items), the mutants pass (28 of 30 caught) and coverage passes, through the sign-off command.

The flow has reached a routed, filled and sealed GDS once, run P13 (netlist of commit a4e6bff, floorplan of 6d233eb, clock tree to detailed routing of 87b2bd6), with no router or antenna violation. The sign-off command's checks ran on P13 as seven `--only` runs side by side; all but drc and lvs finished, and their misses stand in `signoff/pending` (`runs/route_p13.rst`). P13's databases and reports no longer exist, and the flow has changed since, so P13's figures below describe that run only.

Since P13 the RTL and flow carry the fixes its sign-off called for (the last RTL change, `spi_miso`'s test-mode launch; scan-out muxes on `scan_en`; every pad bonded; reset trees; decap by tile; the fine-code window left to sign-off in the flow and balanced in an ECO stage). Run P14 rebuilt the layout with them and stopped at global routing, which overflowed at both ends of the memory band because placement had put logic behind the outer memories (`runs/route_p14.rst`). Run P15 closes those strips to placement and placed at -0.116 ns, TNS -0.6 ns (commit 1c192fa, core 2309.3 um, die 3030 um); its tree stage ended at -0.594 ns with six asynchronous-input synchronizers short of hold (up to -1.90 ns at the slow corner alone), and it routed globally with no overflow (`runs/route_p14.rst`); the global-route stage's repair and detailed routing were running when this was written. No layout with these fixes has reached detailed routing or sign-off yet, so a whole sign-off in both modes on a routed, filled GDS is still open.

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`) and review table (`doc/design_review.rst`)
- bit-accurate reference model with its self-test (`model/`), and the generated expected values (`tests/cases/`)
- RTL of every unit, two multipliers a head; frozen at commit a267418
- bench: seven runs through `signoff run --only lock,design,bench`; every pulse matches the model to 1/64 cycle
- mutants: 28 of 30 caught over all modules, 19 of 20 in control logic
- coverage: 99.8% of lines and 98.3% of branches, in CI
- floorplan, pad ring with a bond pad on every pad, power grid, scan replacement and stitching, placement with timing repair, and the floorplan check (with two bad inputs) in CI
- the segment-memory band routes globally on P13's placement (`runs/route_band.rst`); the band's ends are closed to placement since P15
- P13 routed: detailed routing to 0 violations, antenna repair to 0 violations, fill, seal ring and GDS merge
- sign-off on P13, passing: design, bench, coverage, mutants, goals, equiv, rtl, structure, crossings, placement, macros, antenna, power, corners, parasitics, clocks, sdc, constrained, exceptions, lock; hold in both modes at every corner
- own checks on P13's final database, passing: scan shift through all four chains, four-state reset, clock insertion (2.52 ns slow, 1.21 ns fast; cap 3.5 ns) and skew (0.48 ns slow, 0.27 ns fast; limit 0.6 ns), utilization (51.9% at the floorplan, 62.6% at the end), decap share (11.7%), spare distance (129.8 um; limit 150 um); each fails on its bad input
- `make signoff`: builds to the filled GDS, then runs the sign-off command, the own checks and their bad inputs
- `make eco`: a layout variant with a timing ECO on the routed database (repair on the router's extraction, fine-code window balanced by delay cells chosen at the slow corner alone, reroute of the changed nets); written and its window step tried on P14's tree database, not yet run on a routed database

Open (each sign-off miss of P13 has its row in `signoff/pending`, with what has changed since):
- a whole sign-off on a routed, filled GDS of the frozen RTL: P14 stopped at global routing; P15 routes globally with no overflow and goes on to detailed routing, the ECO and sign-off
- size: 122,760 logic cells against the 102,000 that sign-off allows (1.5 times the planned 68,000); the synthesis that keeps the adders fast costs about 20% of them (`runs/synthesis_depth.rst`)
- setup at the slow corner in func mode: -1.52 ns on P13 after routing (634 endpoints); on P14's tree database the worst path is the `irq` output at -0.72 ns (3.0 ns of clock insertion and the pad's 4.9 ns into 10 pF against the one-cycle bound on status outputs); the ECO stage has not run
- recovery: -0.44 ns on P13 through chains of repair buffers; +4.67 ns on P14's tree database with reset trees, not yet routed
- fine-code window: head 1 0.46 ns late on P13 after the flow's two-corner hold repair padded it; on P14's tree database 0.55 ns early at the slow corner alone; the ECO's window balance centres it on that database, not yet on a routed one
- scan mode: `spi_miso` 1.21 ns past the tester's budget on P13; +6.84 ns on P14's tree database after the RTL change, not yet routed
- hold at the asynchronous inputs' synchronizers: the flow's hold repair left the first stages of the start, abort and feedback synchronizers up to 1.90 ns short on P15's tree (the input delay of 0 ns against clk makes a hold check that a synchronizer does not need); a hold false path from those inputs, with its reason, is the fix and takes a new placement
- gatesim on the final netlist: P13's fine-code bits 0 and 1 followed the scan chain with `scan_en` low; the stitcher's muxes now use `scan_en`, not yet in a final netlist
- grid and ir: P13's spare group without supply is fixed in the tree stage's hook (commit cdc694e), not yet in a routed layout, so no drop figure exists
- routing: port pins lie on their bond pads on TopMetal2, and the router joined 23 of them to their pads on that layer on P13; with every port now pinned, up to 51 may show
- electrical: the output pads' slew into 10 pF is over Liberty's 1.2 ns pad limit, and on P13 114 core pins were over slew and up to 80 over 300 fF at the slow corner
- record: no `runs/signoff.csv`, since no whole run has completed
- density: eight 800 um Metal2 windows under 25% on P13; lighter Metal2 routing overflowed on P14, so this stays open
- drc and lvs: the main deck and LVS had not finished on P13's GDS; neither has passed on any layout
- decap spread (own check): 5 of 170 tiles under 5% on P13; decap is now placed by tile (worst tile 10.9% on P14's placed database, before routing)
- accuracy claims of the specification that the model's self-test does not meet, listed in `model/known_misses.txt`: arc end point against the true arc (6.7 counts after 256 steps), rounding build-up on arcs (1.02 counts), arc entry point (7.6 times the stated bound), crossing time at constant velocity and at the largest acceleration (1.4/64 and 1.9/64 cycle against 1/64), Newton step far ahead at low speed, the dropped delta-squared term (3.3 counts against 0.4), and a feedback receiver that wakes inside a frame and can stay out of step with a position that does not change
- two surviving mutants: the divider's dividend leading-zero bit 5, which matters only for dividends below 16 whose lost precision the Newton step repairs, and a segment SRAM read enable held on during writes, which no read can observe because reads never share a cycle with a write
- the band-end keep-outs cost die area: the core grows from 2222.9 to 2309.3 um and the die from 2944 to 3030 um to keep 52% utilization of the placeable area

Gate and fine-code skew into 10 pF is judged by the sign-off command's timing check, which holds the fine code to a +/-1.5 ns window around the forwarded strobe at the pins, so the project has no script of its own for it. The design is one level, so flat timing is the sign-off's own.

## Targets and results

Bench figures are from commit a267418 (the same as at 5354356). Flow figures name their run in `runs/runs.rst`; placed timing is at the slow corner with ideal clocks, after the flow's repair. P13's figures come from a flow that has changed since (see Status).

| target | limit | measured | status |
|---|---|---|---|
| solve interval times multipliers | at most 72 | 26 x 2 = 52 | met |
| feedback latency beyond two solve intervals | at most 16 cycles | 63 - 52 = 11 | met |
| multipliers | 2 to 4 | 2 | met |
| logic cells | at most 1.5 x 68,000 | 122,760 (commit 14c7bf9) | over |
| start utilization | 52% on the scan-inserted netlist | 52.0% of the core less macros, halos, channel and band-end keep-outs (P15) | met |
| placed WNS, slow corner | no worse than -0.43 ns | -0.116 ns, TNS -0.6 ns (P15, commit 1c192fa) | met |
| clock insertion, skew | 3.5 ns, 0.6 ns | 2.52 ns and 0.48 ns slow, 1.21 ns and 0.27 ns fast (P13 routed, flow's extraction) | met on P13 |
| static IR drop at peak | 1.6% | not measured: the analysis stopped on a spare group without supply (P13) | open |
| decap | at least 10% of cell area, spread | 11.7% (P13 routed), 5 of 170 tiles under 5%; 12.0% and no tile under 5% placed by tile (P14, before routing) | open until routed |
| spares within 150 um of every flop | yes | 249 groups, farthest flop 129.8 um (P13 routed); 250 groups, 136.2 um (P14 tree) | met on P13 |
| global route overflow | none | 0 (P13); about 830 gcells (P14); 0 (P15, before the stage's repair) | met on P15 |
| routed setup and hold, slow and fast | no negative slack | setup -1.52 ns (func, slow), hold met (P13) | open |
| router violations, antenna | none | 0 and 0 (P13) | met on P13 |
| density | kit's rules | global in range; 8 Metal2 windows under 25% (P13) | open |
| DRC, LVS | clean | not finished on P13's GDS | open |

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test, the bench, the mutants and coverage through the sign-off command, synthesis through placement with timing repair, the early sign-off on the placed database, and the floorplan check with its bad-input case, and ends with a line of passed and failed steps. It took 82 minutes on a clean clone at commit 1c192fa, 67 of them in the place step (synthesis, floorplan, placement and its timing repair), with 8 steps passed and none failed; its placement equals P15's (-0.116 ns, TNS -0.6 ns). Other targets:

| target | what it does |
|---|---|
| `make bench` | bench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make mutants`, `make coverage` | mutant and coverage runs |
| `make cases` | regenerates the bench's expected values in `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | flow stages, each saved under `build/flow/` and rerun when its inputs' content changes |
| `make cts`, `make groute`, `make route`, `make final` | the layout stages after placement, to the filled GDS |
| `make eco` | the timing ECO variant of the routed layout, finished to its own filled GDS under `build/flow/eco` (not run yet) |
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
