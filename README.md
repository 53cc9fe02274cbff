# Aubisque-PSO

Aubisque-PSO is a two-head pulse-on-position trigger controller for galvo micromachining, on IHP SG13G2 at 117.5 MHz. It sits between two galvo servo drives and a pulse-picked laser. For each head it reads X and Y position frames, estimates position, velocity and acceleration, steps a target along line and arc records held in SRAM, solves the time at which the spot crosses the target, and fires a gate with a 6-bit fine code for an external delay line, so the pulse pitch holds while the mirrors accelerate. The chip has eight SRAM macros in a 71-pad ring.

![Placed layout: segment memories along the north edge with their channels closed to placement, log memories in the south corners, head 0 flops red (east), head 1 flops green (west), other cells yellow, pads grey](runs/layout_placed.png)

The picture is run P15 after placement and timing repair (`make picture`). The three channels between the segment memory pairs are closed to placement except a 15 um strip beside each memory's pins, which holds its tie cells, pin diodes and clock buffer, and so are the strips between the outer memories and the core's east and west edges; at this scale the pin strips blur into the channels.

## Status

Not signed off. RTL is frozen at commit a267418. The RTL, its reference model and the self-checking bench are complete; on a267418 the bench passes (12 of 12 items), the mutants pass (28 of 30 caught) and coverage passes, through the sign-off command.

Run P15 (RTL a267418; floorplan and placement of 1c192fa, tree stage of 5fd1e96, routing and finish of 2297295) is the frozen RTL routed to a filled, sealed GDS with no router or antenna violation, and the first layout that went through a whole `signoff run` in both modes (func and scan, at the slow, typical and fast corners), with the configuration of commit dc9df18 (`runs/route_p15.rst`). Its misses stand in `signoff/pending` with their figures and causes: setup in func mode at the slow corner (-1.078 ns, TNS -127.5 ns), the fine-code window (up to 0.058 ns outside it at the slow corner), one scan-mode input hold (-0.053 ns at the fast corner), slew and capacitance on long core nets, the size, and the port pins on TopMetal2. The run had not ended when this was committed: the kit's main DRC deck, its extra rules and density deck, Magic's extraction for LVS, and the checks queued behind them (mutants, rtl, goals, faults, levels, record) were still running, so DRC, LVS and the record are still open and no `runs/signoff.csv` exists. P15's run cleared four rows that P13 had left: the gate-level simulation of the final netlist, the grid's supply pins, recovery, and `spi_miso` in scan mode.

After P15 the flow gained fixes that its reports called for, on the next layout, P16 (commits 02b4409 and 02f1e4f): every signal port's pin on Metal5 over its pad's own pad pin instead of on the TopMetal2 bond pad (the routing check's 51 nets above Metal5); a hold false path from the head pins in func mode only, since scan mode times them from the tester; and a hold-mending step after the tree and in the ECO (`flow/scripts/hold_mend.tcl`), since the tree stage's repair stalled on those pins' synchronizers. P16 has been placed, its tree built and globally routed (hold met at both corners after the tree: +0.018 ns fast); its detailed routing had not finished at this commit. The timing ECO (`make eco`) was run on P15's routed database for the first time and stopped in its detailed route (DRT-1010, non-orthogonal wire segments read back at SRAM pins), so no repaired layout exists yet.

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`) and review table (`doc/design_review.rst`)
- bit-accurate reference model with its self-test (`model/`), and the generated expected values (`tests/cases/`)
- RTL of every unit, two multipliers a head; frozen at commit a267418
- bench: seven runs through `signoff run --only lock,design,bench`; every pulse matches the model to 1/64 cycle
- mutants: 28 of 30 caught over all modules, 19 of 20 in control logic
- coverage: 99.8% of lines and 98.3% of branches, in CI
- floorplan, pad ring with a bond pad on every pad, power grid, scan replacement and stitching, placement with timing repair, and the floorplan check (with two bad inputs) in CI
- P15 routed: 0 overflow at global routing, 0 detailed-route violations after four iterations, 0 antenna violations after two repair rounds, fill, seal ring and GDS merge
- sign-off on P15's filled GDS in both modes (the whole run, `make signoff`'s command with `--record`; these checks ended before this commit), passing: lock, design, bench, coverage, structure, crossings, equiv, gatesim, placement, macros, grid, antenna, power, ir (1.27% on VDD, 1.23% on VSS; limit 1.6%), corners, parasitics, clocks, sdc, constrained, exceptions; hold in func mode at every corner
- own checks on P15's final database, passing: scan shift through all four chains (after the chain tracer learned that `spi_miso`'s test-mode mux is no scan-out mux), four-state reset, clock insertion (2.695 ns slow, 1.276 ns fast; cap 3.5 ns), utilization (52.0% at the floorplan, 62.7% at the end), decap share (11.8%), spare distance (125.2 um; limit 150 um); every bad input fails its check
- `make signoff`: builds to the filled GDS, then runs the sign-off command, the own checks and their bad inputs

Open (each sign-off miss has its row in `signoff/pending`):
- setup in func mode at the slow corner: -1.078 ns on P15, 579 of 22,962 endpoints, TNS -127.5 ns; the worst paths run from the time base into head 0's solver, through an o21ai_1 driving 153 fF (1.77 ns) after six chained rebuffer cells; the ECO that should repair it on the routed database stopped on DRT-1010
- fine-code window on P15: bits 1 of both heads up to 0.041 ns past the late edge, head 1's bit 4 0.058 ns before the early edge, at the slow corner
- hold in scan mode at the fast corner: `seg_data[0]` into the segment receiver, -0.053 ns
- electrical: 61 core pins over slew (worst 4.25 ns against 2.51 ns) and 45 over capacitance at the slow corner, `spi_miso`'s pad at 10.25 pF against 10 pF; the output pads' slew into 10 pF is no longer judged
- routing: 51 port pins on their TopMetal2 bond pads (fixed on P16, not yet routed)
- size: 122,760 logic cells against the 102,000 that sign-off allows (1.5 times the planned 68,000); the synthesis that keeps the adders fast costs about 20% of them (`runs/synthesis_depth.rst`)
- drc, lvs and the record: the main deck, the extra rules, the density deck (eight Metal2 windows under 25% on P13, with the fill's smaller shapes since) and Magic's extraction had not ended on P15's GDS when this was committed; neither DRC nor LVS has finished on any layout yet
- the checks queued behind them in P15's run (mutants, rtl, goals, faults, levels) had not run when this was committed; the mutants passed on a267418, and rtl and goals on P13
- own checks: clock skew 1.348 ns at the slow corner and 0.651 ns at the fast one against 0.6 ns, all of it from the irq and busy flops, which the tree stage clocks 1.3 ns early on purpose so that their pads meet the one-cycle bound (the sign-off's clock check takes them as listed offsets; the own check does not yet); decap spread, 1 of 159 tiles of 151.2 um under 5% (2.2% at 1570, 1871 um)
- the ECO variant (`make eco`): stopped on DRT-1010 on P15; the guide's remedy, destroying the wires of the nets named and routing them again, is not written yet
- accuracy claims of the specification that the model's self-test does not meet, listed in `model/known_misses.txt`: arc end point against the true arc (6.7 counts after 256 steps), rounding build-up on arcs (1.02 counts), arc entry point (7.6 times the stated bound), crossing time at constant velocity and at the largest acceleration (1.4/64 and 1.9/64 cycle against 1/64), Newton step far ahead at low speed, the dropped delta-squared term (3.3 counts against 0.4), and a feedback receiver that wakes inside a frame and can stay out of step with a position that does not change
- two surviving mutants: the divider's dividend leading-zero bit 5, which matters only for dividends below 16 whose lost precision the Newton step repairs, and a segment SRAM read enable held on during writes, which no read can observe because reads never share a cycle with a write
- the band-end keep-outs cost die area: the core grows from 2222.9 to 2309.3 um and the die from 2944 to 3030 um to keep 52% utilization of the placeable area

Gate and fine-code skew into 10 pF is judged by the sign-off command's timing check, which holds the fine code to a +/-1.5 ns window around the forwarded strobe at the pins, so the project has no script of its own for it. The design is one level, so flat timing is the sign-off's own.

## Targets and results

Bench figures are from commit a267418 (the same as at 5354356). Flow figures name their run in `runs/runs.rst`; placed timing is at the slow corner with ideal clocks, after the flow's repair. Routed figures are P15's (layout of commit 2297295), from the whole sign-off run and the own checks on its final database.

| target | limit | measured | status |
|---|---|---|---|
| solve interval times multipliers | at most 72 | 26 x 2 = 52 | met |
| feedback latency beyond two solve intervals | at most 16 cycles | 63 - 52 = 11 | met |
| multipliers | 2 to 4 | 2 | met |
| logic cells | at most 1.5 x 68,000 | 122,760 (commit 14c7bf9) | over |
| start utilization | 52% on the scan-inserted netlist | 52.0% of the core less macros, halos, channel and band-end keep-outs (P15) | met |
| placed WNS, slow corner | no worse than -0.43 ns | -0.116 ns, TNS -0.6 ns (P15, commit 1c192fa) | met |
| clock insertion, skew | 3.5 ns, 0.6 ns | insertion 2.695 ns slow, 1.276 ns fast; skew 1.348 ns slow, 0.651 ns fast, all of it from the three status-output flops clocked 1.3 ns early on purpose (P15, flow's extraction) | insertion met, skew open |
| static IR drop at peak | 1.6% | 1.27% on VDD, 1.23% on VSS, fed from the pads (P15) | met |
| decap | at least 10% of cell area, spread | 11.8% (P15 routed), 1 of 159 tiles of 151.2 um under 5% (2.2%) | share met, spread open |
| spares within 150 um of every flop | yes | 243 groups, farthest flop 125.2 um (P15 routed) | met |
| global route overflow | none | 0 (P13); about 830 gcells (P14); 0 (P15) | met |
| routed setup and hold, slow and fast | no negative slack | setup -1.078 ns, TNS -127.5 ns (func, slow); hold -0.053 ns (scan, fast, one input); fine-code window up to 0.058 ns outside (P15) | open |
| router violations, antenna | none | 0 and 0 (P15) | met |
| density | kit's rules | global in range; 8 Metal2 windows under 25% (P13); P15's not finished | open |
| DRC, LVS | clean | not finished on P13's or P15's GDS | open |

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
| `make eco` | the timing ECO variant of the routed layout, finished to its own filled GDS under `build/flow/eco`; `signoff run signoff/aubisque.toml -D layout=eco` signs it off (on P15 the ECO stopped in its detailed route, see Status) |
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
