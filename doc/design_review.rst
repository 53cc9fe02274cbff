Design review
=============

The plan was reviewed against the requirements before design work, by reading concrete cases through it. A second reading added the cases marked R2. Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1, L3
     - Pulses due every 235 cycles fill the 8-entry queue. A solver that waits for a slot solves a new frame's pulse about 275 cycles late, against a limit of 64.
     - serious
     - The solver never waits. Entries keep target and tangent, and the solver re-solves the oldest and second oldest entries when a correction has made them stale, before taking a new target.
     - ``slow_pulses``
   * - O2
     - A solve is not a pin event, so neither performance figure could be measured from the pins. The latency was counted from the wrong bit.
     - serious
     - Late pulses fire in the next cycle and are counted. Latency counts from the end of the stop bit. The interface note defines one pin-level method for both figures.
     - ``workload``
   * - O3
     - A 16-bit cosine of a 2 mrad step rounds to 65535/65536, so a full circle of 3,142 steps ends 4% inside its radius.
     - serious
     - Arcs store the sine and the versine with a shared shift, the radius vector carries 8 guard bits, and an arc record is limited to 256 steps.
     - ``arcs``, model self-test; the one-count end point is met for the stored rotation only, and is listed open
   * - O4
     - A line ending 5 um short of a pulse hands a 5 mrad leftover to an arc whose record only holds the step rotation.
     - serious
     - Arc records hold the curvature, and the entry rotation is evaluated by a short series on the multipliers, at a cost of one solve interval. The entry point's error is several times the stated bound, and is listed open.
     - ``arcs``
   * - O5, L2
     - A ring loaded with 512 records reads as empty, and a rewritten old record moves the write pointer back into a stale path.
     - serious
     - 10-bit pointers with a lap bit, append at the write pointer, drop and count a mismatched or overwriting header, last-record flag, readable read pointer.
     - ``errors``
   * - L1
     - A segment-port reset clears only the write side of the FIFO, a reset released mid-record reframes data as a header, and a soft reset ends with half a record written.
     - serious
     - The port reset stops the ``seg_clk`` side, empties the FIFO by dropping and counting what it holds, clears the partial record, and releases after the ``seg_clk`` side acknowledges. No Gray pointer is ever cleared, so none can jump. Framing restarts on a rising edge of ``seg_valid``. Records are kept or dropped whole and counted.
     - ``resets``
   * - L4
     - A reset synchronizer on ``spi_sclk`` releases only on clock edges, so the first frame after reset loses two bits.
     - serious
     - No ``spi_sclk`` synchronizer. The SPI logic is reset while ``spi_cs_n`` is high or the core is in reset.
     - ``resets``
   * - L5
     - A start pin held high through a soft reset reads as a rising edge after release and starts the path.
     - serious
     - The soft reset clears the arm bit, and an edge counts only after start was seen low while armed.
     - ``resets``
   * - B1
     - The planned orientations turned every SRAM pin edge away from its channel.
     - serious
     - R90 on the west of a channel, R270 on the east. The floorplan check tests each pin edge.
     - floorplan check in CI
   * - B2
     - Rotated, the SRAMs' Metal4 supply pins run parallel to the Metal5 straps, so the macros reach no grid.
     - serious
     - TopMetal1 stripes cross the pins with stacked vias over every pin segment.
     - the flow's grid check (every SRAM supply pin segment has a via); the sign-off grid and macros checks at the first full run
   * - B3
     - Fixed goals of 24 and 64 cycles hold only at three multipliers.
     - serious
     - Goals by formula on the measured solve interval and the multiplier count read from the capability register.
     - ``workload`` figures; sign-off goals
   * - B4
     - 52% taken on the synthesized netlist grows past 80% after scan, the tree, repair, spares and decap.
     - serious
     - 52% is taken on the scan-inserted netlist at floorplan. Scan flops without Q_N use sg13g2_sdfrbpq_1.
     - floorplan script report and floorplan check in CI
   * - B5
     - The cell ceiling of 68,000 lets the size check pass at twice the estimate.
     - serious
     - Not adopted. Synthesis settings alone move the count by half. The count is reported at each synthesis against the 34,000 estimate.
     - synthesis record in runs/
   * - R2-1
     - A head started at rest, with estimator noise giving a small negative speed, solves its pulses in the past and fires them at once. A saturated quotient does the same.
     - serious
     - A pulse is late only when the spot is past its target along the tangent. A spot at rest, moving away or more than 2^25 cycles from a crossing leaves the entry unscheduled, to be solved again.
     - ``timing``
   * - R2-2
     - The core reset can end while ``spi_cs_n`` is low, so the SPI logic starts mid-frame and can turn the tail of a read into a write.
     - serious
     - After a core reset the SPI logic stays in reset until ``spi_cs_n`` has been seen high in the ``clk`` domain.
     - ``resets``
   * - R2-3
     - The sampling instant of a position is undefined. Taken at the stop bit, every crossing is 200 cycles late, and X and Y frames combine different times.
     - serious
     - The drive samples at the falling edge of the start bit. Each axis is time-stamped there and the solver refers the Y estimate to the X stamp.
     - ``workload``, ``arcs``
   * - R2-4
     - Busy can fall while pulses of the path are still queued, and a host that restarts the head then loses them.
     - serious
     - Done means the last record stepped, no solve in flight and every queued pulse fired or flushed. Busy, the done interrupt and idle use this one condition.
     - ``timing``

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - id
     - failing case
     - fix
   * - L-m1
     - The scan capture between ``clk`` and the muxed SPI and segment clocks was timed in no mode.
     - The scan mode leaves ``scan_en`` free, so shift and capture are both timed at 40 ns.
   * - L-m2
     - A 26-bit stamp wraps every 0.571 s, and a guard on stamp differences blocks the first pulse after a long idle.
     - Modular compare and a saturating cycles-since-gate counter.
   * - L-m3
     - Abort through a synchronizer cannot clear the gate at once.
     - Gate low within 4 cycles of the pin, tested mid-gate.
   * - L-m4, O-m6
     - At 4.9 MHz the 512-entry log fills in about 105 us.
     - Writing stops when full, lost pulses are counted, with a sticky bit and interrupt.
   * - L-m5, O-m5
     - ``spi_miso`` drives while deselected, and ``spi_cs_n`` may rise before the core sees a write.
     - Tri-state pad, write toggle and data outside the ``spi_cs_n`` reset.
   * - L-m6
     - Soft-reset flops on a scan chain would clear a head while shifting.
     - Soft resets are synchronous clears, and the ``spi_cs_n`` reset is gated off in test mode.
   * - L-m7
     - A 6-cycle bit timer reads the stop bit as the last CRC bit in a frame of 33 zero bits.
     - Fractional bit timer in sixteenths, realigned on every edge.
   * - L-m8
     - Gate flops toggle the pads while shifting, and all-zero and all-one words are valid codewords.
     - Gates held low in test mode, two check bits stored inverted.
   * - O-m1
     - Segments shorter than the pitch cost extra fetches.
     - The next record is prefetched. The solve rate is stated for segments of at least one pitch.
   * - O-m2
     - At four multipliers the chain does not shrink to 18 cycles.
     - The chain is stated in cycles (26 at every count), so three or four multipliers give no gain. Two are used.
   * - O-m3
     - The first Newton step divides by a zero speed at rest.
     - The quotient saturates and the entry stays unscheduled.
   * - O-m4
     - Programmable gains need six products a sample within 12 cycles.
     - Prediction runs during the frame, and the three correction products run in parallel on radix-4 serial multipliers.
   * - B-m1
     - Head 0's log macro at the south-east corner sits over head 1's pads.
     - Log macros inset 60 um from the south edge.
   * - B-m2
     - A 150 um spare grid leaves flops exactly 150 um away.
     - A 130 um grid plus a column down each channel, measured by script.
   * - B-m3
     - The IR limit equals 2% at 1.25 times peak only over the peak phase.
     - The workload run prints the peak window, which the sign-off uses as its power window.
   * - B-m4
     - The SRAM hold figures quoted were those of the address pins.
     - Corrected. Inputs launch on the rising edge from registers beside the macro, with delay cells added by hold repair.
