# Aubisque-PSO

Aubisque-PSO is a two-head pulse-on-position trigger controller for galvo micromachining, on IHP SG13G2 at 117.5 MHz. It sits between two galvo servo drives and a pulse-picked laser. For each head it reads X and Y position frames, estimates position, velocity and acceleration, steps a target along line and arc records held in SRAM, solves the time at which the spot crosses the target, and fires a gate with a 6-bit fine code for an external delay line, so the pulse pitch holds while the mirrors accelerate. The chip has eight SRAM macros in a 71-pad ring.

![Placed layout: segment memories along the north edge with their channels closed to placement, log memories in the south corners, head 0 flops red (east), head 1 flops green (west), other cells yellow, pads grey](runs/layout_placed.png)

The picture is run P15 after placement and timing repair (`make picture`). The three channels between the segment memory pairs are closed to placement except a 15 um strip beside each memory's pins, which holds its tie cells, pin diodes and clock buffer, and so are the strips between the outer memories and the core's east and west edges; at this scale the pin strips blur into the channels.

## Status

Not signed off. RTL is frozen at commit a267418. The RTL, its reference model and the self-checking bench are complete; on a267418 the bench passes (12 of 12 items), the mutants pass (28 of 30 caught) and coverage passes, through the sign-off command.

Run P15 (RTL a267418; floorplan and placement of 1c192fa, tree stage of 5fd1e96, routing and finish of 2297295) is the frozen RTL routed to a filled, sealed GDS with no router or antenna violation. A whole `signoff run` in both modes (func and scan, at the slow, typical and fast corners; `-j 10 --record`, configuration of commit 80d6c09) ran on it to the end, in 3 h 13 min (`runs/route_p15.rst`). Its verdict was FAIL, on two stale rows of `signoff/pending` only: LVS passed every item (0 opens, 0 shorts, 0 port and 0 device faults over 327,648 instances, 149,080 nets and 55 ports) under a row that still said it had not finished, and the record was written (`runs/signoff.csv`) under a row that said it was missing; both rows are gone. Open in that run: setup in func mode at the slow corner (-1.078 ns, TNS -127.5 ns), the fine-code window (up to 0.058 ns outside it at the slow corner), one scan-mode input hold (-0.053 ns at the fast corner), slew and capacitance on long core nets, the size, the port pins on TopMetal2, and DRC. DRC: the kit's main deck and density deck finished and found faults of the project's own fill script only (1,491,156 metal fillers off the 5 nm grid, 2,567 front-end fillers too close to the cells' wells and edge devices, 2 TopMetal2 fillers at the seal ring's chamfer) and Metal2 under 25% in twelve 800 um windows, where the routed wires leave gaps too narrow for any filler; five of the six parts of the kit's extra rules found nothing, and the sixth, the flat front-end rules, was stopped after 2 h 41 min without having printed a rule, so the command reported that deck as not run and judged no rule item. The configuration now leaves the extra rules out, as a release does above 10,000 cells.

Since P15 (each from a report of that run):
- the fill puts its cells on the 5 nm grid and keeps the front-end fill 1.55 um from the cells' outlines (`flow/scripts/fill.drc`, commit e104028). P15's unfilled GDS filled again with it (1,686 s) and put through `signoff run --only drc` leaves the main deck's well, front-end and back-end tables with no marker but the kit's Pad.fR at its own pads (872, which the command notes and does not count), so that the drc check's only miss is Metal2 density in the same 12 windows (5,342 s, extra rules left out); that refilled GDS is a copy made for the check, not the layout of the whole run
- the timing ECO reads the sign-off command's own SPEF of each corner, routes again the nets whose wires the router reads back as non-orthogonal (the DRT-1010 stop), and no longer runs design repair (`runs/eco_p15.rst`). On P15 the first such ECO came out at -1.883 ns through one buffer of its design repair; the third, with setup and hold repair only, routed to 0 violations and 0 antenna nets, and sign-off's timing on its database reads -1.0045 ns, 163 endpoints and TNS -44.05 ns (from -1.078 ns, 579 and -127.5 ns), with the window's early edge and the scan-mode hold now met and one late-edge miss left (-0.039 ns); its GDS was not made, so it has had no whole run
- the clock-tree check sets the registers listed under `[[timing.offset]]` apart: P15's skew then reads 0.675 ns at the slow corner (still over 0.6 ns) and 0.331 ns at the fast one.

P16 (commits 02b4409 and 02f1e4f: port pins on Metal5 over the pads' pad pins, a func-mode hold false path at the head pins, hold mending after the tree) has been placed, its tree built and globally routed (hold met at both corners after the tree: +0.018 ns fast); its detailed routing has not been run to the end.

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`) and review table (`doc/design_review.rst`)
- bit-accurate reference model with its self-test (`model/`), and the generated expected values (`tests/cases/`)
- RTL of every unit, two multipliers a head; frozen at commit a267418
- bench: seven runs through `signoff run --only lock,design,bench`; every pulse matches the model to 1/64 cycle
- mutants: 28 of 30 caught over all modules, 19 of 20 in control logic
- coverage: 99.8% of lines and 98.3% of branches, in CI
- floorplan, pad ring with a bond pad on every pad, power grid, scan replacement and stitching, placement with timing repair, and the floorplan check (with two bad inputs) in CI
- P15 routed: 0 overflow at global routing, 0 detailed-route violations after four iterations, 0 antenna violations after two repair rounds, fill, seal ring and GDS merge
- the whole sign-off run on P15's filled GDS in both modes, to its end; passing: lock, design, bench, coverage, mutants, structure, crossings, equiv, rtl, gatesim, placement, macros, grid, antenna, power (125.5 mW at the typical corner on the workload), ir (1.27% on VDD, 1.23% on VSS; limit 1.6%), corners, parasitics, clocks, sdc, constrained, exceptions, goals; LVS clean; hold in func mode at every corner; setup in both modes at the typical and fast corners and in scan mode at every corner
- own checks on P15's final database, passing: scan shift through all four chains, four-state reset, clock insertion (2.695 ns slow, 1.276 ns fast; cap 3.5 ns), clock skew at the fast corner (0.331 ns), utilization (52.0% at the floorplan, 62.7% at the end), decap share (11.8%), spare distance (125.2 um; limit 150 um); every bad input fails its check
- `make signoff`: builds to the filled GDS, then runs the sign-off command, the own checks and their bad inputs

Open (each sign-off miss has its row in `signoff/pending`):
- setup in func mode at the slow corner: -1.078 ns on P15, 579 of 22,962 endpoints, TNS -127.5 ns; the worst paths run from the time base into head 0's solver, through an o21ai_1 driving 153 fF (1.77 ns) after six chained rebuffer cells
- fine-code window on P15: bits 1 of both heads up to 0.041 ns past the late edge, head 1's bit 4 0.058 ns before the early edge, at the slow corner
- hold in scan mode at the fast corner: `seg_data[0]` into the segment receiver, -0.053 ns
- electrical: 61 core pins over slew (worst 4.25 ns against 2.51 ns) and 45 over capacitance at the slow corner, `spi_miso`'s pad at 10.25 pF against 10 pF
- routing: 51 port pins on their TopMetal2 bond pads (fixed on P16, not yet routed)
- DRC on P15's GDS: the fill faults above, and Metal2 density in twelve windows; with the new fill only the density windows remain, on a refilled copy that has not gone through a whole run
- own checks: clock skew 0.675 ns at the slow corner against 0.6 ns, with the listed offsets set apart (earliest register head 0's `partial_negated[38]` at 2.020 ns, latest 2.695 ns); decap spread, 1 of 159 tiles of 151.2 um under 5% (2.2% at 1570, 1871 um)
- the timing ECO's layout (ECO-3 on P15) has been judged on timing and electrical checks only; its GDS and whole run are still to come (see `runs/eco_p15.rst`)
- the rebuffer chains that repair at global route leaves (383 of P15's 1,639 rebuffer cells drive only the next one) are to be removed in the global-route stage; the ECO cannot remove them (GRT-0703)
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
| logic cells | at most 245,000 | 122,440 (P15, RTL a267418) | met |
| die area | at most 9,180,900 um2 (3030 um square) | 3030 x 3030 um (P15) | met |
| start utilization | 52% on the scan-inserted netlist | 52.0% of the core less macros, halos, channel and band-end keep-outs (P15) | met |
| placed WNS, slow corner | no worse than -0.43 ns | -0.116 ns, TNS -0.6 ns (P15, commit 1c192fa) | met |
| clock insertion, skew | 3.5 ns, 0.6 ns | insertion 2.695 ns slow, 1.276 ns fast; skew 0.675 ns slow, 0.331 ns fast, with the three status-output flops that are clocked early on purpose set apart (P15, flow's extraction, clock-tree check of commit 6ec3765) | insertion met, skew open at the slow corner |
| static IR drop at peak | 1.6% | 1.27% on VDD, 1.23% on VSS, fed from the pads (P15) | met |
| decap | at least 10% of cell area, spread | 11.8% (P15 routed), 1 of 159 tiles of 151.2 um under 5% (2.2%) | share met, spread open |
| spares within 150 um of every flop | yes | 243 groups, farthest flop 125.2 um (P15 routed) | met |
| global route overflow | none | 0 (P13); about 830 gcells (P14); 0 (P15) | met |
| routed setup and hold, slow and fast | no negative slack | setup -1.078 ns, TNS -127.5 ns (func, slow; func typical +2.637, fast +4.675; scan +3.514, +5.315, +6.246 ns); hold +0.178, +0.087, +0.039 ns in func, -0.053 ns in scan at the fast corner (one input); fine-code window up to 0.058 ns outside at the slow corner (P15, whole run) | open |
| router violations, antenna | none | 0 and 0 (P15) | met |
| density | kit's rules | Metal2 under 25% in 12 windows of 800 um over the datapath, every other layer in range (P15) | open |
| DRC, LVS | clean | LVS clean (P15, whole run); DRC: 1,491,156 metal fillers off the grid, 2,567 front-end fillers too close to cells, 2 TopMetal2 fillers, all from the project's fill, and the 12 density windows; the extra rules' flat front-end part stopped after 2 h 41 min (P15). With the fill of e104028 on P15's unfilled GDS: the 12 density windows only | LVS met, DRC open |

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test, the bench, the mutants and coverage through the sign-off command, synthesis through the legalized global placement (no timing repair), the early sign-off on that database, and the floorplan check with its bad-input cases, and ends with a line of passed and failed steps. It took 27 minutes on a clean clone of commit 105680c with an empty HOME, beside a detailed route on 12 threads (model 17 s, bench 73 s, mutants 345 s, coverage 83 s, global placement 945 s, early sign-off 93 s, floorplan check 19 s, bad inputs 44 s), with 8 steps passed and none failed. The flow runs on 4 threads unless `FLOW_CORES` says otherwise. Other targets:

| target | what it does |
|---|---|
| `make bench` | bench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make mutants`, `make coverage` | mutant and coverage runs |
| `make cases` | regenerates the bench's expected values in `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make global-place`, `make place` | flow stages, each saved under `build/flow/` and rerun when its inputs' content changes; `global-place` ends at the legalized global placement, `place` adds the timing repair |
| `make cts`, `make groute`, `make route`, `make final` | the layout stages after placement, to the filled GDS |
| `make eco` | the timing ECO variant of the routed layout, on the sign-off command's extraction of the finished base layout (`signoff run --only parasitics` first), finished to its own filled GDS under `build/flow/eco`; `signoff run signoff/aubisque.toml -D layout=eco` signs it off (`runs/eco_p15.rst`) |
| `make early` | `signoff run --early` on the legalized global placement |
| `make check-floorplan` | the floorplan and scan check on the legalized global placement |
| `make checks` | the project's own sign-off checks on the final database; `make checks-bad` (or `make check-NAME-bad` for one) runs each on its damaged copy, where it must fail |
| `make signoff` | builds to the filled GDS, then runs `signoff run signoff/aubisque.toml`, `make checks` and `make checks-bad`, and fails if any of them fails; when all pass it builds the views |
| `make views` | the hand-off views in `build/views/` from the final database (`FLOW_VARIANT=eco` for the ECO's): merged GDS, LEF abstract, Liberty at the three corners, netlist with supply pins, sign-off's SPEF at each corner, and the func and scan SDC; each view is checked for a body, and `make views-check-bad` shows the check failing |
| `make pad-table`, `make spare-map`, `make unit-cells` | regenerate `doc/pad_table.rst`, `doc/spare_map.rst` and the specification's cells-per-unit table from the database or a synthesis of their own |
| `make model-test` | the model's self-test, with its listed misses |
| `make picture` | the layout picture from the placed database |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Tools

The project needs the `signoff` command (the sign-off, configured in `signoff/`), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3.11 and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` checks for them and installs the Debian packages it needs.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: pins, registers, transfers and the measurement methods
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/integration.rst`: supplies, clocks, reset, test mode and scan, board loads, pin budgets, the fine-code window and the views
- `doc/pad_table.rst`, `doc/spare_map.rst` (generated), `doc/ir_result.rst`: the pads, the spare groups and the static drop
- `runs/`: the run table and the records of runs that decided something
