# Aubisque-PSO

Aubisque-PSO is a two-head pulse-on-position trigger controller for galvo micromachining, on IHP SG13G2 at 117.5 MHz. It sits between two galvo servo drives and a pulse-picked laser. For each head it reads X and Y position frames, estimates position, velocity and acceleration, steps a target along line and arc records held in SRAM, solves the time at which the spot crosses the target, and fires a gate with a 6-bit fine code for an external delay line, so the pulse pitch holds while the mirrors accelerate. The chip has eight SRAM macros in a 71-pad ring.

![Routed layout P17: segment memories along the north edge with their channels closed to placement, log memories in the south corners, head 0 cells red (east), head 1 cells green (west), other cells yellow, pads grey; fill and decap left out](runs/layout_routed.png)

The picture is run P17 after detailed routing and finish (`make picture` on its final database). The three channels between the segment memory pairs are closed to placement except a 15 um strip beside each memory's pins, which holds its tie cells, pin diodes and clock buffer, and so are the strips between the outer memories and the core's east and west edges.

## Status

Not signed off. RTL is frozen at commit f42e9f7, with two changes since a267418, each from a report: each head reads its own copy of the time base, which loads and counts with the registers' copy (P15's worst setup paths started at the one shared count), and the feedback receiver takes a start only after 26 cycles of idle line and holds off starts for 55 cycles after a repeated bad frame (a receiver woken inside a frame could stay out of step on a constant position). On 9c1809c the bench passes (13 of 13 items, eight runs, every pulse equal to the model), the mutants pass (29 of 30 caught, 19 of 20 in control logic) and coverage passes (99.77% of lines, 98.32% of branches), through the sign-off command.

Run P17 (RTL f42e9f7, flow of commit 105680c, `runs/route_p17.rst`) is the frozen RTL placed, routed with 0 router violations and 0 antenna nets, and finished with the fill of e104028. Its finish was built with `make final -o build/flow/routed.odb`, since the tree stage's scripts had changed after its tree was built. A partial sign-off on it (`signoff run --only parasitics,slack,electrical,routing,clocks,antenna`, configuration of commit b87f9fb) reads:
- setup in func mode at the slow corner -0.939 ns, 308 of 23,163 endpoints, TNS -55.1 ns (P15: -1.078 ns, 579, -127.5 ns); the time base no longer appears, and the worst paths end at the segment memories' inputs and in the dividers and solvers
- the window's early edge missed at every corner (slow -2.253 ns, 12 of 13 endpoints; typical -0.878 ns; fast -0.045 ns), because P17 placed the gate flop beside its pad while it also feeds the scheduler; the flow no longer does this (commit 490ac04)
- the window's late edge met, and the scan-mode input hold that P15 missed met, with the wider hold margin on input paths
- routing passes, with every port pin on Metal5: the top-layer miss of P15 is gone
- antenna and clocks pass; electrical: 29 slew and 44 capacitance misses at the slow corner (P15: 61 and 45), `spi_miso`'s pad at 10.25 pF
- own checks on P17's final database: scan shift through all four chains, four-state reset, clock insertion 2.762 ns slow and 1.254 ns fast, clock skew 0.584 ns slow and 0.303 ns fast (limit 0.6 ns, now met), utilization 52.4% at the floorplan and 62.8% at the end, decap share 11.8%, spares 124.0 um: pass; decap spread fails (one tile at 0.5%)

Power and IR also pass on P17 (120.8 mW; 1.240% on VDD and 1.192% on VSS, limit 1.6%). The rest of the whole run (DRC, LVS and the function checks on the netlist) has not run on P17, so P15's whole run (`runs/route_p15.rst`) is still the last one: LVS clean, IR 1.27% and 1.23%, power 125.5 mW, and DRC faults that came from the fill script (fixed in e104028 and seen clean on a refill of P15) and Metal2 under 25% in twelve 800 um windows.

P18 takes P17's placement through the tree and global route with the capture clock mend, which delays the clock pins of registers that capture failing paths earlier than their launch: tree stage -0.088 ns and TNS -0.2 ns (P17: -0.579, -7.6), global route -0.839 ns and TNS -16.0 ns (P17: -0.826, -32.0) at the global-route parasitics. P18 has not been routed.

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`)
- bit-accurate reference model with its self-test (53 tests pass, 8 listed misses in `model/known_misses.txt`), and the generated expected values (`tests/cases/`)
- RTL of every unit, two multipliers a head; frozen at commit f42e9f7
- bench: eight runs through `signoff run --only lock,design,bench`; every pulse matches the model to 1/64 cycle; a receiver run releases `rst_n` inside frames on constant positions and fails on the old receiver (no pulses, 16 to 17 bad frames against 0 to 2)
- mutants: 29 of 30 caught; the divider's leading-zero survivor is caught by a case with dividends of 1 to 31 (`lost_feedback_h0`)
- coverage and CI (16 minutes, stopping at the legalized global placement)
- floorplan in the frozen 3030 um outline, pad ring with a bond pad on every pad and port pins on Metal5, power grid, scan, placement with timing repair, tree stage with rebuffer chains removed and early leaves delayed, repair at global route without rebuffer chains (983 s on P17, against 4,941 s for the stock repair on P15)
- P17 routed and finished: 0 overflow, 0 router violations, 0 antenna nets; routing, antenna and clocks pass in sign-off; clock skew met in the own check
- hand-off: `make views` built all twelve views from P17's final database with sign-off's SPEF (GDS, LEF with antenna data, Liberty and SPEF at three corners, netlist with spares and supply pins, func and scan SDC; about 6 minutes), and its check fails on a copy without the LEF; pad table, spare map (242 groups, farthest flop 124.0 um) and IR note generated or written

Open (each miss has its row in `signoff/pending`):
- setup: -0.939 ns on P17 at the slow corner; the paths lose 0.2 to 0.6 ns to early capture clocks at global route, which the capture clock mend (P18) takes on, and the divider's radix-16 digit path stays near -0.55 ns without its skew
- fine-code window: early edge on P17 (-2.253 ns) from the moved gate flop; output registers that drive only their pads are the way to place the group beside the pads; the flow has returned to P15's placement of these flops (-0.058 ns on P15)
- electrical: 29 slew, 44 capacitance misses at the slow corner; `spi_miso`'s pad at 10.25 pF, since every tristate pad of the kit has tables that end at 10 pF and a pad pin of 0.25 pF or more; head 0's log memory outputs at 84.8 fF against 64 fF
- DRC: the fill faults of P15 have not been confirmed gone on a whole run; Metal2 under 25% in twelve 800 um windows, where the kit keeps Metal2 fill 1 um from transistors and the routed wires leave gaps too narrow for its 1 um fillers
- decap spread: one tile at the band's south edge at 0.5%
- no whole run on P17 (DRC, LVS, function checks on the netlist), no ECO on P17, P18 not routed; release 1.0 is not declared
- model misses: arc end point (6.7 counts after 256 steps), rounding build-up (1.02 counts), arc entry (7.6 times the bound), crossing time (1.4/64 and 1.9/64 cycle), Newton step far ahead at low speed, the dropped delta-squared term (3.3 counts), and a receiver that loses a third bad frame in a row to its hold-off (`test_receiver_rejects_bad_frames`); the specification states what the pins guarantee for each
- mutants: the segment memory's read enable held on during writes survives; the macro then writes through to its data output, but the stepper registers that output only in the cycle after one of its own reads, and a read never shares a cycle with a write, so no pin or register can see it

Gate and fine-code skew into 10 pF is judged by the sign-off command's timing check, which holds the fine code to a +/-1.5 ns window around the forwarded strobe at the pins, so the project has no script of its own for it. The design is one level, so flat timing is the sign-off's own.

## Targets and results

Bench figures are from commit 9c1809c. Flow figures name their run in `runs/runs.rst`; placed timing is at the slow corner with ideal clocks, after the flow's repair. Routed figures are P17's (RTL f42e9f7, flow 105680c), from the partial sign-off run and the own checks on its final database, except where P15's whole run is named.

| target | limit | measured | status |
|---|---|---|---|
| solve interval times multipliers | at most 72 | 26 x 2 = 52 | met |
| feedback latency beyond two solve intervals | at most 16 cycles | 63 - 52 = 11 | met |
| multipliers | 2 to 4 | 2 | met |
| logic cells | at most 245,000 | 122,522 (flat netlist of RTL 8b70dd6; P15: 122,440) | met |
| die area | at most 9,180,900 um2 (3030 um square) | 3030 x 3030 um (P17) | met |
| start utilization | 52% on the scan-inserted netlist | 52.4% of the core less macros, halos, channel and band-end keep-outs, in the frozen outline (P17) | met |
| placed WNS, slow corner | no worse than -0.43 ns | -0.142 ns, TNS -0.3 ns (P17) | met |
| clock insertion, skew | 3.5 ns, 0.6 ns | insertion 2.762 ns slow, 1.254 ns fast; skew 0.584 ns slow, 0.303 ns fast, with the three status-output flops that are clocked early on purpose set apart (P17, sign-off's SPEF) | met |
| static IR drop at peak | 1.6% | 1.240% on VDD, 1.192% on VSS at 120.8 mW, fed from the pads (P17, `signoff run --only power,ir`) | met |
| decap | at least 10% of cell area, spread | 11.8%; 1 of 159 tiles of 151.2 um under 5% (0.5%) (P17) | share met, spread open |
| spares within 150 um of every flop | yes | 242 groups, farthest flop 124.0 um (P17) | met |
| global route overflow | none | 0 (P17) | met |
| routed setup and hold, slow and fast | no negative slack | setup -0.939 ns, TNS -55.1 ns, 308 endpoints (func, slow); fine-code window early edge -2.253 ns slow, -0.878 ns typical, -0.045 ns fast; every other hold check and the scan-mode input hold met (P17) | open |
| router violations, antenna | none | 0 and 0 (P17) | met |
| port pins | Metal5 and below | every port pin on its pad's Metal5 pad pin (P17, routing check) | met |
| density | kit's rules | Metal2 under 25% in 12 windows of 800 um over the datapath, every other layer in range (P15; not run on P17) | open |
| DRC, LVS | clean | LVS clean (P15); DRC on P15: fill faults, fixed in e104028 and clean on a refill of P15, and the 12 density windows; not run on P17 | LVS met on P15, DRC open |

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test, the bench, the mutants and coverage through the sign-off command, synthesis through the legalized global placement (no timing repair), the early sign-off on that database, and the floorplan check with its bad-input cases, and ends with a line of passed and failed steps. It took 16 minutes on a clean clone of commit e7a46a4 with an empty HOME (model 13 s, bench 48 s, mutants 203 s, coverage 58 s, global placement 510 s, early sign-off 57 s, floorplan check 13 s, bad inputs 26 s), with 8 steps passed and none failed; an earlier run at 105680c, beside a detailed route on 12 threads, took 27 minutes. The flow runs on 4 threads unless `FLOW_CORES` says otherwise. Other targets:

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
