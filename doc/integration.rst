Aubisque-PSO integration notes
==============================

Aubisque-PSO is one flat chip on IHP SG13G2: a 3030 um square die with a ring of 71 pads, each with a 70 um bond pad on TopMetal2 outside it, inside the kit's seal ring. These notes give what a board, package or test engineer needs beside the interface note, which remains the reference for pin behaviour and protocols. Figures name the run that produced them. Release 1.0 is layout P17E: the current RTL and floorplan as routed in P17, with the timing ECO on its routed database, taken through a whole sign-off run. It is not signed off; its open items are listed at the end.

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1

   * - net
     - pads
     - nominal
     - sign-off corners
   * - ``VDD``, ``VSS``
     - 6 and 6, at least one of each on every side
     - 1.20 V
     - 1.08 V, 1.20 V, 1.32 V
   * - ``IOVDD``, ``IOVSS``
     - 4 and 4
     - 3.3 V
     - 3.0 V, 3.3 V, 3.6 V

The pad table gives every pad's side, order, cell, centre, bond-pad centre, direction and signal, generated from the layout. The order is kept pad for pad from the previous part, so its board can be reused. Inputs use sg13g2_IOPadIn, outputs sg13g2_IOPadOut16mA and ``spi_miso`` sg13g2_IOPadTriOut16mA. The core supplies feed a ring on the top metals, and the static drop at the peak workload is in the IR result note.

Clocks
------

Every clock comes from the board through an input pad, and none is made on the chip.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - rate
     - drives
   * - ``clk``
     - ``clk``, first pad on the west side, beside the south-west corner
     - 117.5 MHz (8.51 ns); 25 MHz (40 ns) in test mode
     - the core, both heads, the register file and the FIFO read side
   * - ``spi_sclk``
     - ``spi_sclk``
     - up to 10 MHz
     - the SPI shift logic
   * - ``seg_clk``
     - ``seg_clk``
     - 50 MHz, forwarded with the segment data
     - the segment receiver and the FIFO write side

The gate pins act as forwarded strobes for the fine codes (see below). The tree from the clock pad had an insertion of 2.695 ns at the slow corner and 1.276 ns at the fast corner on P15, within the 3.5 ns limit.

Reset sequence
--------------

1. Bring up the supplies and start ``clk`` and ``seg_clk`` with ``rst_n`` low and ``test_mode`` low.
2. Hold ``spi_cs_n`` high. ``rst_n`` is asserted asynchronously.
3. Release ``rst_n``. It is released through a reset synchronizer in the ``clk`` and in the ``seg_clk`` domain, so ``seg_clk`` must already run.
4. Wait before the first SPI frame and the first segment transfer as the interface note gives (section "Reset and clocks"), then load records, set the head registers and arm the heads.

Soft resets of one head or of the segment port are register bits and need no pin activity.

Test mode and scan
------------------

``test_mode`` high selects scan test and is tied low on the board. In test mode every register is clocked from ``clk``, the reset synchronizers are bypassed so ``rst_n`` acts directly, both gates are held low, and ``scan_en`` high shifts the four chains. With ``test_mode`` low, ``scan_en`` has no effect and may be left at any level. The tester shifts at 25 MHz (40 ns) and drives and samples every port 12 ns from the ``clk`` edge.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - flops (P17)
     - lock-up latches
   * - 0
     - ``head0_fb_x``
     - ``head0_fine[0]``
     - 2,822
     - none
   * - 1
     - ``head0_fb_y``
     - ``head0_fine[1]``
     - 2,823
     - none
   * - 2
     - ``head1_fb_x``
     - ``head1_fine[0]``
     - 2,823
     - none
   * - 3
     - ``head1_fb_y``
     - ``head1_fine[1]``
     - 2,823
     - 2

Chain 3 passes from the ``clk`` tree to the SPI and segment-port branches behind the test clock muxes, which is where its two lock-up latches (sg13g2_dllrq_1) sit, and it holds the one flop on the falling edge. The scan outputs leave through muxes selected by ``scan_en`` AND ``test_mode``. In capture cycles and in test mode at rest those pins read 0, and in mission mode they carry the fine code whatever ``scan_en`` does. On P15 the scan-shift check shifted 256 bits through each of the four chains unchanged, and scan-mode timing passed at every corner but one input hold (below).

Board loads and drive
---------------------

The timing assumes 10 pF on every output and an sg13g2_buf_4 as the board's driver on every input. The output pads' own Liberty limit lies below 10 pF, but their delay tables reach 15 pF, so sign-off holds the board load to the tables' range. At the slow corner the pads take 4.9 to 5.4 ns into 10 pF, so the flops of ``irq``, ``head0_busy`` and ``head1_busy`` are clocked 1.3 ns ahead of the others. On P15, ``spi_miso``'s pad pin carried 10.25 pF, the board's 10 pF and its own wire, against the 10 pF limit.

Timing at the pins
------------------

Port delays count from the edge of the named clock at its pin. The constraints are those that sign-off reads for each mode.

.. list-table::
   :header-rows: 1

   * - mode
     - pins
     - budget
   * - func
     - ``seg_data[15:0]``, ``seg_valid``
     - input delay 9.0 ns max, 2.0 ns min from ``seg_clk``
   * - func
     - ``spi_mosi``, ``spi_cs_n``
     - input delay 20.0 ns max, 0 min from ``spi_sclk``
   * - func
     - ``spi_miso``
     - output delay 20.0 ns max, 0 min from ``spi_sclk``
   * - func
     - ``headN_fine[5:0]``
     - within 1.5 ns of the edge of ``headN_gate``, either side
   * - func
     - ``irq``, ``head0_busy``, ``head1_busy``
     - settled within one ``clk`` period (8.51 ns)
   * - func
     - ``rst_n``, ``headN_start``, ``headN_abort``, ``headN_fb_x``, ``headN_fb_y``
     - asynchronous; the wire to the first synchronizer stage is bounded to 8.51 ns
   * - scan
     - every input and output
     - 12.0 ns max, 0 min from ``clk`` at 40 ns

Gate and fine-code window
-------------------------

Each head's gate pin is the strobe of its fine code: both leave on the same ``clk`` edge, and every fine-code bit must reach its pin within 1.5 ns of the gate's edge, before or after, into 10 pF. Sign-off judges this window at every corner.

.. list-table::
   :header-rows: 1

   * - layout
     - early edge
     - late edge
   * - P15, whole run, slow corner
     - head 1's bit 4 0.058 ns outside
     - bits 1 of both heads up to 0.041 ns outside
   * - P15 with ECO-3, sign-off timing only
     - met
     - head 1's bit 1 0.039 ns outside
   * - P17, slow / typical / fast corner
     - head 1 up to 2.253 / 0.878 / 0.045 ns outside
     - met
   * - P17E (release 1.0), every corner, whole run
     - met
     - met
   * - P20F, slow corner, whole run
     - met
     - head1_fine[1] 0.162 ns outside
   * - P20I, every corner, whole run
     - met
     - met

The window was met at the typical and fast corners on P15. P17 placed the gate and fine-code flops beside their pads, and the gate flop's wires back into the scheduler put the strobe 3.7 ns behind the fine code; the flow now places them with the datapath again, as on P15. On P17E the timing ECO put 46 delay cells in front of the fine-code pads, chosen in a session with the slow corner alone, and the window is met at every corner. On P20F the delay cells between head 1's scan-out multiplexers and their pads made the multiplexer's long net to the pad a new route, 134 fF of wire where the session had read 86 fF, and head1_fine[1] fell 0.162 ns past the late edge; from P20G on, the ECO puts the delay ahead of the cell that drives the pad, so that net keeps its wires, and the window is met at every corner on P20I.

Views
-----

``make views`` writes the hand-off views of the layout that is signed off into ``build/views``, and ``make signoff`` runs it once the sign-off command, the own checks and their bad inputs have passed. ``FLOW_VARIANT=eco2`` takes the second timing ECO round's layout, which ``make signoff`` signs off, and ``FLOW_VARIANT=eco`` the first round's.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made by
   * - ``aubisque.gds``
     - merged GDS with pad ring, bond pads, seal ring, SRAMs and fill
     - copy of the flow's final GDS
   * - ``aubisque.lef``
     - abstract with pins, obstructions over the whole die on every layer, and antenna diffusion on every signal pin
     - ``write_abstract_lef``, with the pads' ESD diode area from the kit's pad netlist
   * - ``aubisque_CORNER.lib``
     - timing model at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, functional mode
     - ``write_timing_model``, one session a corner with only that corner's libraries and SPEF, without the board drivers
   * - ``aubisque.v``
     - netlist with spare groups and supply pins, without core fill cells
     - ``write_verilog -include_pwr_gnd``
   * - ``aubisque_CORNER.spef``
     - parasitics at the three corners
     - ``signoff run --only parasitics``, the extraction that sign-off times
   * - ``aubisque_func.sdc``, ``aubisque_scan.sdc``
     - constraints of each mode with the built tree
     - ``write_sdc`` after reading the project's SDC in that mode

Every view must exist and hold its body (top cell, antenna data, spare cells and supply pins, timing arcs, parasitic nets, clocks), or the target fails, and ``make views-check-bad`` shows that check failing on a copy without the LEF. ``VIEWS_DB`` takes an earlier stage's database for a trial, with ``VIEWS_SPEF_DIR`` empty, since sign-off's extraction needs a routed layout. On P17E's final database, with the SPEF of its whole sign-off run, ``make views FLOW_VARIANT=eco`` built all twelve views and passed its check.

``make pad-table``, ``make spare-map`` and ``make unit-cells`` give the pad table, the spare map and the cells of each unit in the specification's section "Sizes". On P17's clock-tree database the spare map has 242 complete groups, with no flop farther than 124.0 um from one (limit 150 um).

Open items
----------

Sign-off misses on P17E, release 1.0 (whole run), each with its row in the project's pending list:

- setup in functional mode at the slow corner: -0.744 ns, TNS -17.2 ns over 136 endpoints (P17 before the ECO: -0.939 ns, TNS -55.1 ns over 308), the worst inside head 1's divider
- slew on 29 pins and capacitance on 44 pins at the slow corner; ``spi_miso``'s pad pin at 10.25 pF, since every tristate pad of the kit has delay tables that end at 10 pF and a pad pin of 0.25 pF or more; head 0's log memory outputs at 95.5 fF against 64 fF at the typical corner
- Metal2 under 25% in twelve 800 um windows over the datapath (21.66% to 24.94%)

Met on P17E: LVS, routing with every port pin on Metal5, antenna, hold and removal at every corner in both modes, the fine-code window at every corner, clocks, power and IR, and the clock skew of the own check (0.583 ns at the slow corner).

Other open items:

- decap under 5% in 1 of 159 tiles of 151.2 um (0.5% on P17E)
- accuracy claims of the specification that the model's self-test does not meet, and one surviving mutant, as listed in the README
