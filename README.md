# Aubisque-PSO

Aubisque-PSO is a two-head pulse-on-position trigger controller for galvo micromachining, on IHP SG13G2 at 117.5 MHz. It sits between two galvo servo drives and a pulse-picked laser. For each head it reads X and Y position frames, estimates position, velocity and acceleration, steps a target along line and arc records held in SRAM, solves the time at which the spot crosses the target, and fires a gate with a 6-bit fine code for an external delay line, so the pulse pitch holds while the mirrors accelerate. The chip has eight SRAM macros in a 71-pad ring.

LAYOUT_PICTURE

## Status

STATUS_TEXT

## Targets and results

TARGETS_TABLE

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test, the bench and mutants through the sign-off command, synthesis through global placement, the early sign-off on the placed database and the floorplan check. Other targets:

| target | what it does |
|---|---|
| `make bench` | bench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make mutants` | mutant runs |
| `make cases` | regenerates the bench's expected values in `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | flow stages, each saved under `build/flow/` and rerun when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan check on the placed database |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Tools

The project needs the `signoff` command (the sign-off, configured in `signoff/`), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3.11 and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` checks for them and installs the Debian packages it needs.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: pins, registers, transfers and the measurement methods
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `runs/`: the run table and the records of runs that decided something
