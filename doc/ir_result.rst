Static IR drop
==============

The core grid has Metal1 rails, Metal5 straps over the rows, and TopMetal1 and TopMetal2 straps over the core, joined by a ring on the top metals to the six VDD and six VSS pads. The sign-off command's ``ir`` check solves the static drop of each supply net at the power of the workload, with the grid fed only at the pads and the pads' own current left out.

Result
------

The figures are those of the whole sign-off run on release 1.0, layout P17E (``signoff run signoff/aubisque.toml -D layout=eco -j 8 --record``, configuration of commit fe3f4e0): RTL of commit f42e9f7, P17's layout of commit 105680c with the timing ECO of commit 8ff29e7. The check passed on both nets.

.. list-table::
   :header-rows: 1

   * - net
     - drop at the peak window
     - at 1.25 times that power
     - limit at the peak window
     - worst point
   * - VDD
     - 1.250%, 15.0 mV
     - 1.56%
     - 1.6%
     - 2237.0, 582.6 um (clkbuf_leaf_509_clk_root_regs), in the core's south-east quarter, 224 um above the core's south edge
   * - VSS
     - 1.201%, 14.4 mV
     - 1.50%
     - 1.6%
     - 1747.4, 835.0 um (clkbuf_7_78__f_clk_root_regs), 475 um above the core's south edge

The power behind these figures is 121.9 mW at the typical corner (1.20 V, 25 C), which is also the corner whose supply the percentages refer to. The worst points lie where the rails are farthest from the pads along the straps, in the core's south half. Before the ECO, P17's own run (``--only power,ir``, layout of commit 105680c) read 1.240% on VDD at 1512.2, 634.5 um and 1.192% on VSS at the same point as P17E, at 120.8 mW (clock 58.2 mW, sequential 53.0 mW, switching 27.2 mW, macros 0.18 mW, pads 1.17 mW); P15's whole run read 1.27% and 1.23% at 125.5 mW.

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

The requirement is a static drop of at most 2% on each net at 1.25 times the peak workload. A static drop is the grid's resistance times the cells' currents, and every current scales with the power, so the drop at 1.25 times the peak power is 1.25 times the drop at the peak power. The limit is therefore applied as 2% / 1.25 = 1.6% at the peak power itself, which is the ``ir_drop_pct`` of the locked limits. The sign-off measures the drop at the peak power and holds it to 1.6%, and the two middle columns above are the same figures scaled by 1.25. VDD keeps 0.35 points of margin at the peak power, about a fifth of the limit.

Not judged
----------

Current density on the straps and vias is not judged by the check, and the pads' own current is left out of the drop.
