P14: rebuilt to the tree, stopped at global routing
===================================================

P13's databases and reports (``runs/route_p13.rst``) no longer exist, so the layout was built again from the committed files. P14 takes the RTL of commit a267418 (``spi_miso`` launched from the rising edge in test mode) through the floorplan and placement of commit 5f20cc3 (every pad bonded; the stitcher's scan-out muxes on ``scan_en``) and the tree and global-route stages of commits 2a0cd2a to 98ce979 (reset trees, decap by tile, the fine-code window left to sign-off in the flow, the ECO stage). It stopped at global routing, which overflowed; the cause and its fix are below. No stage after global routing ran, so this run has no sign-off figures.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4 min
     - 197,205 cells, 54,534 of them ABC buffers
   * - floorplan
     - 3 min
     - core 2222.88 x 2222.64 um, die 2944 um, start utilization 52.0%; 71 pads, each with its bond pad
   * - placement with repair (4 threads)
     - 70 min
     - slow WNS -0.428 ns (gate -0.43 ns), TNS -2.0 ns, fast hold -0.201 ns, 141,497 cells, 1.911 mm2
   * - clock tree, reset trees and repair (12 threads)
     - 2,210 s, 1,533 s of it in repair
     - 147,296 cells (2,845 clock, 3,338 repair, 2,250 spare), slow WNS -0.724 ns (``irq``), TNS -9.1 ns, hold 0.049 ns fast; insertion 2.417 to 3.560 ns at placement parasitics; 250 spare groups, farthest flop 136.2 um
   * - global route
     - stopped
     - overflow at both ends of the memory band, below

Reset trees
-----------

The tree stage replaced the fanout-repair buffers of the three asynchronous reset nets with 64 loads or more by trees of equal depth (``flow/scripts/reset_tree.tcl``)::

  reset_tree: _120739_, 9404 loads, 1672 repair buffers removed, 1348 tree buffers in 5 levels
  reset_tree: _122333_, 179 loads, 30 repair buffers removed, 28 tree buffers in 3 levels
  reset_tree: _122422_, 68 loads, 12 repair buffers removed, 13 tree buffers in 3 levels

On the tree database at the slow corner alone (func mode, placement parasitics), the worst recovery slack is +4.67 ns; P13 missed recovery by 0.44 ns after routing, through chains of up to ten buf_1 and buf_2. Before the tree stage, on the placed database with ideal clocks, the core reset's latest arrival at a register fell from 7.81 ns through nine buffers to 3.26 ns through five levels.

Fine-code window
----------------

The flow no longer repairs the window in its two-corner session (``flow/scripts/post_cts.tcl``). Timed at the slow corner alone on the tree database, the window's late edge holds for all twelve pins (+0.10 to +1.12 ns), and head 0's early edge too (+0.22 to +0.64 ns), but head 1's fine code leaves up to 0.55 ns before the early edge. Its gate flop is clocked 0.51 ns after the fine-code flops, and the gate passes ``gate & ~test_mode`` (an inverter and a nor2_2) and a wire buffer before its pad, 1.0 ns in all; the pads themselves rise in 4.89 ns and fall in 3.94 ns into 10 pF. ``flow/scripts/window_balance.tcl``, on the same database, centres each pin with delay cells ahead of its pad::

  window_balance: head1_fine[0] 0.518 -0.098 -> 0.344 0.369 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  window_balance: head1_fine[1] 0.342 -0.018 -> 0.209 0.192 sg13g2_buf_1
  window_balance: head1_fine[2] 0.591 -0.311 -> 0.285 0.474 sg13g2_dlygate4sd3_1
  window_balance: head1_fine[3] 0.879 -0.439 -> 0.397 0.371 sg13g2_dlygate4sd3_1 sg13g2_buf_1
  window_balance: head1_fine[4] 1.117 -0.550 -> 0.365 0.437 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  window_balance: head1_fine[5] 0.483 -0.282 -> 0.221 0.521 sg13g2_dlygate4sd3_1

(setup and hold slack in ns, before and after). The ECO stage runs it on the routed database with the router's extraction; that has not run yet. In scan mode at the slow corner ``spi_miso`` now has +6.84 ns against the tester's 12 ns budget (P13: -1.21 ns).

Global routing
--------------

With the Metal2 and Metal3 adjustments raised to 0.5 and 0.4, meant to leave Metal2 room for fill, the first pass overflowed and 20 extra iterations left about 630 gcells over capacity. The congestion reports put nearly all of it in horizontal gcells at x 2200 to 2400 um and y 1800 to 2600 um, with a smaller patch at x 600 um: over the outer segment memories (head 0's memory 0 spans x 2174 to 2366 um) and in the 217 um strip between each outer memory and the core edge. Back at P13's 0.3 on both layers the pattern was the same (829 gcells, total overflow 912, after 5 extra iterations), so the adjustments were not the cause.

Most of the overflowing gcells name wire buffers from repair, each driving one gate on the far side of a memory::

  net15921: _336780_/B (sg13g2_nand2_1) at 2417, 2101 um   wire15922/X (sg13g2_buf_4) at 2160, 2094 um
  net15846: _336525_/B (sg13g2_nand2_1) at 2416, 2082 um   wire15847/X (sg13g2_buf_4) at 2153, 2177 um
  net15807: _336472_/A1 (sg13g2_mux2_1) at 2387, 1969 um   wire15808/X (sg13g2_buf_4) at 2158, 2056 um

The buffers sit in the pin strip west of head 0's memory 0, whose pins face west, and the gates that read its data were placed in the strip east of it, behind the memory's back. Each such net crosses the memory horizontally, where Metal5 is the only free layer and the memory's supply via stacks leave most gcells no horizontal track (``runs/route_band.rst``). P13's placement had left those strips to other logic.

Fix, in the floorplan of the next run: the strips between the outer memories' halos and the core edges are closed to placement like the channels (``band_end_keepouts`` in ``flow/scripts/macro_plan.tcl``). The core grows so that cells keep 52% of the area placement may use: 2309.28 x 2309.58 um, a 3030 um die. The adjustments go back to P13's 0.3 on Metal2 and Metal3, so the eight Metal2 windows under 25% density on P13 stay open.

P15 (RTL a267418, floorplan and placement of commit 1c192fa) placed with both strips empty at -0.116 ns, TNS -0.6 ns and fast hold -0.189 ns with ideal clocks, against P14's -0.428 ns; the floorplan check passes on it. Its tree stage adds the status-output flops' early clocks (commit da30c77).

P15's tree stage (commit 5fd1e96, 2,437 s on 12 threads) ended at slow WNS -0.594 ns, TNS -12.4 ns, 147,357 cells and 243 spare groups (farthest flop 125.2 um); the status-output flops are clocked at 2.04 ns (irq) and 2.39 and 2.18 ns (busy) against a register mean of 3.05 ns. Its hold repair went once over 10,648 violating endpoints and left six: the first stages of the start, abort and feedback synchronizers, whose input pads reach them in 1.3 to 2.4 ns while their clock arrives at up to 3.47 ns (slow corner alone: -1.90 ns at head 1's start synchronizer; fast: -1.25 ns), and one scan input at -0.09 ns. The global-route stage's repair and the ECO take hold again. These inputs are asynchronous and each first stage is a synchronizer, so their hold check means nothing: a hold false path from them, with that reason, is the fix, and since it changes the constraints it takes a new placement.

P15's global routing (pin access 556 s, routing 158 s) ended with no overflow after 7 extra iterations, where P14's had about 830 gcells at the same adjustments; after 5 iterations 381 gcells were left, spread over the band's middle rather than its ends::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2         1031453        374597           36.32%             0 /  0 /  0
  Metal3         1258872        431861           34.31%             0 /  0 /  0
  Metal4         1258996        169037           13.43%             0 /  0 /  0
  Metal5         1534239         92278            6.01%             0 /  0 /  0
  Total          5083560       1067773           21.00%             0 /  0 /  0

The stage's repair, detailed routing and everything after it had not finished when this record was written.

