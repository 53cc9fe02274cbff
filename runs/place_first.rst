First placements of the full RTL
================================

Runs P1 to P3 took the whole chip, with both heads at two multipliers, from synthesis through global placement on the designed floorplan. They fixed the die size and showed the first timing problems.

Size
----

Synthesis gave about 201,700 cells, of which 105,800 were ABC buffers that the floorplan removes. The floorplan script reported::

  core_size: cells 1419741 um2 (1251640 mapped, 146328 scan, 21773 ties), macro keep-outs 1190994 um2
  core_size: core 1980.48 x 1980.72 um, die 2702 um, start utilization 52.0%
  scan_replace: 10081 sg13g2_sdfrbpq_1
  pdn_check: 1408 SRAM supply pin segments, 0 without a via

About 96,000 logic cells stand against the requirements' estimate of 34,000, so the core is 1.98 mm instead of the planned 1.67 mm, and the die 2.70 mm instead of 2.39 mm. The largest units per head are the crossing solver with its divider (about 11,000 cells), the state estimator (6,600 to 10,200 depending on the mapping, after a first reduction from 8,900 to 13,300), the path stepper (7,700) and the pulse scheduler (about 5,000). Two multipliers a head is the smallest count that meets both performance goals, so ``MULTIPLIERS`` is 2. Three gave 39,600 cells a head in a trial synthesis and four 41,500, against 37,800 for two.

Timing
------

The worst paths after global placement were, in P3::

  -12.560 u_core.u_head1.u_scheduler.oldest_tag -> u_core.u_head1.u_scheduler.entry_launch   (208 endpoints)
  -10.931 u_core.u_head1.u_solver.divide_second -> u_core.u_head1.u_solver.u_divider.dividend_normalized
  -10.221 u_core.u_head0.cycle -> u_core.u_head0.gen_multiplier[1].u_multiplier.sum
   -9.695 u_core.u_head1.u_stepper.position -> u_core.u_head1.u_stepper.current
   -6.032 u_core.u_head0.u_scheduler.fine -> head0_fine

Each was a structure that does not fit one 8.51 ns cycle:

- The scheduler checked a solver update against the oldest entry through the 8-way slot multiplexer of 96 target and tangent bits, then enabled the writes of every slot.
- The divider's input multiplexer between its two divisions sat in front of a 50-bit leading-zero count and shifter.
- The multiplier operand multiplexer of each head was decoded from the schedule counter in front of the Booth recoder.
- The stepper compared its path length against the record length with a ripple compare whose result loaded the 171-bit record.
- The fine code paths are measured against the forwarded strobe, which has no latency before the clock tree, and are not judged here.

The fixes are in run record ``place_timing.rst``.
