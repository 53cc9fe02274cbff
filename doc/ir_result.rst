Static IR drop
==============

The core grid has Metal1 rails, Metal5 straps over the rows, and TopMetal1 and TopMetal2 straps over the core, joined by a ring on the top metals to the six VDD and six VSS pads. The sign-off command's ``ir`` check solves the static drop of each supply net at the power of the workload, with the grid fed only at the pads and the pads' own current left out.

Result
------

The figures are those of the last whole sign-off run, on P15's final database (RTL of commit a267418, layout of commit 2297295, configuration of commit 80d6c09), as given in the P15 run record ("P15: the frozen RTL routed, filled and signed off", sections "Sign-off" and "Whole run to its end"). The check passed on both nets.

.. list-table::
   :header-rows: 1

   * - net
     - drop at the peak window
     - at 1.25 times that power
     - limit at the peak window
   * - VDD
     - 1.27%
     - 1.59%
     - 1.6%
   * - VSS
     - 1.23%
     - 1.54%
     - 1.6%

The power behind these figures is 125.5 mW at the typical corner (1.20 V, 25 C), which is also the corner whose supply the percentages refer to. At 1.20 V, 1.27% is about 15.2 mV.

Peak window
-----------

The bench's workload run prints the window in which both heads solve at full rate, the segment port streams records and both logs are written. The sign-off takes its power over that window only, from ``bench_peak_start_ns`` to ``bench_peak_end_ns``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - ``bench_peak_start_ns``
     - 109,010 ns
     - ``make bench`` at commit f363411 (RTL of commit 8b70dd6), and the sign-off record of P15's whole run
   * - ``bench_peak_end_ns``
     - 135,354 ns
     - the same
   * - window
     - 26,344 ns, about 3,096 cycles of ``clk``
     - derived

The time base copies added in commit 8b70dd6 did not move the window, so P15's drop was taken over the same 26.3 us as the current RTL's.

The 1.25 factor
---------------

The requirement is a static drop of at most 2% on each net at 1.25 times the peak workload. A static drop is the grid's resistance times the cells' currents, and every current scales with the power, so the drop at 1.25 times the peak power is 1.25 times the drop at the peak power. The limit is therefore applied as 2% / 1.25 = 1.6% at the peak power itself, which is the ``ir_drop_pct`` of the locked limits. The sign-off measures the drop at the peak power and holds it to 1.6%, and the two middle columns above are the same figures scaled by 1.25. VDD keeps 0.33 points of margin, about a fifth of the limit.

Not available
-------------

P15's reports no longer exist, and no layout since has been routed to the end. These items wait for the next whole run:

- where the worst drop lies on each net, which the check writes per segment and pin (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the run's folder)
- the drop in millivolts as the check reports it (``ir_drop_mv``), and both figures for the current RTL and layout (P17), whose repair and port pins differ from P15's
- current density on the straps and vias, which the check does not judge
