Adder depth in synthesis
========================

P6 left the multiplier's final adder, the estimator's accumulators and the solver's sums about 4 ns short after a trial repair, and each of those paths was a chain of about forty NAND gates, the depth of a ripple adder. Runs sA to sD and P7 found why and changed the synthesis script.

Cause
-----

The adders leave Yosys as Kogge-Stone prefix trees. Two ABC passes then remap them:

- the generic ABC pass inside ``synth``, which works for area before any cell is known
- the library mapping, one ABC run over the whole chip, whose mapper recovers area on every path up to the longest arrival it sees

One long cone anywhere therefore sets the budget for every adder. A test netlist, the 24 by 16 multiplier beside an unrelated 32-bit triple product, showed it at the slow corner without wires:

.. list-table::
   :header-rows: 1

   * - synthesis of the test netlist
     - multiplier final adder (ns)
   * - multiplier alone, stock steps
     - 2.9
   * - with the long cone, stock steps
     - 6.0
   * - with the long cone, no generic ABC pass
     - 4.8
   * - with the long cone, no generic ABC pass, multiplier mapped in its own ABC run
     - 1.6

On the chip (variant sA, no generic ABC pass, one library run) ABC's own timing put the longest path at 22.9 ns, from the stepper's ``read_stage`` through a net with 200 loads.

Fix
---

``flow/scripts/synth.tcl`` follows the stock steps with two changes. ``SYNTH_ARGS = -noabc`` skips the generic pass, and ``SYNTH_ABC_GROUPS`` names the source files whose logic ABC maps in runs of its own, ahead of one run for the rest: the multiplier with the head's operand selects, the solver with the divider, the stepper, the estimator with its serial multipliers, and the scheduler. A group that selects nothing stops synthesis.

Trials, each through global placement before timing repair (slow corner, ideal clocks):

.. list-table::
   :header-rows: 1

   * - variant
     - synthesis
     - logic cells
     - WNS (ns)
     - TNS (ns)
     - cell area (mm2)
   * - P6
     - stock steps
     - 102,784
     - -11.63
     - -30,928
     - 1.642
   * - sB
     - no generic pass, five ABC groups
     - 123,002
     - -7.77
     - -24,417
     - 1.891
   * - sD
     - as sB, with fraig, scorr and dc2 ahead of each mapping
     - 110,240
     - -10.04
     - -33,558
     - 1.767

Logic cells count every cell but buffers and ties, pads and SRAMs included. sD saved area but lost the adders again, so the flow keeps sB's script. The price is about 20% more logic cells than P6.

Timing repair at placement
--------------------------

The paths left in sB were high-fanout controls buffered with sg13g2_buf_1 trees, which the stock placement never sizes for timing. Placement now ends with ``flow/scripts/place_repair.tcl``. On P7's database one ``repair_timing -setup`` reached -1.48 ns, but its worst path ran through 26 rebuffer cells in series. Rounds that remove each rebuffer driven by another and repair again went on improving:

.. list-table::
   :header-rows: 1

   * - P7, repair
     - WNS (ns)
     - TNS (ns)
     - run time (s)
   * - before repair
     - -10.27
     - -26,863
     -
   * - round 1
     - -1.48
     - -1,559
     - not recorded
   * - round 2 (all rebuffers removed first)
     - -0.83
     - -542
     - 402
   * - round 3 (chained rebuffers removed first)
     - -0.68 (still improving when stopped)
     - -283
     - stopped after about 700

After round 2 the failing endpoints formed a wall near -0.8 ns across many units. The largest groups were the estimator's state registers, fed from a decode of its phase register through buffer trees, and the solver's c2 shift, clamped in front of a 66-bit shifter. Both were moved behind registers without changing a cycle (commit 14c7bf9). P8, with those changes and three rounds, reached -0.11 ns before legalization, but legalizing lost 0.8 ns on the divider, whose worst path ran through 33 rebuffer cells in series left by the last round. Removing the last round's 239 chained rebuffers, legalizing, and one repair by sizing alone, legalized again, gave -0.14 ns on P8's database.

P9 (commit a4e6bff, the CI run on a clean clone) is the flow with that last round: three rounds (-0.651, -0.227 and -0.110 ns), the last round's 239 chained rebuffers removed, and a sizing repair, for a placed WNS of -0.149 ns and TNS of -0.7 ns. The place step of that CI run, synthesis and floorplan included, took 56 minutes.

The fine codes are now bounded like their strobe before the tree is built. With an ideal strobe they showed -5.5 ns in every earlier run, which said nothing about the chip.
