Aubisque-PSO specification
==========================

Aubisque-PSO fires a laser pulse each time the galvo spot of a scan head crosses the next equidistant point of a programmed path. It serves two heads from one chip on IHP SG13G2 at 117.5 MHz. Each head reads X and Y position frames from its servo drives, estimates position, velocity and acceleration, steps a target point along line and arc records held in SRAM, solves the time at which the spot crosses that point, and fires a gate with a 6-bit fine code for the external delay line. What is seen at the pins and registers is in the interface note (``doc/interface.rst``). This document gives the architecture, the arithmetic, the timing and the physical plan.

Notation: products are exact. ``x >> n`` is an arithmetic shift right, which rounds toward minus infinity. ``sat_n(x)`` clamps x to the range of an n-bit signed number. A format ``sI.F`` is a signed number with I integer and F fraction bits. Times are in ``clk`` cycles.

Architecture
------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - count
     - function
   * - SPI slave
     - ``spi_slave``
     - 1
     - mode 0 shift logic on ``spi_sclk``
   * - register file
     - ``reg_file``
     - 1
     - core registers, handshake with the SPI slave, log read-out, interrupts
   * - segment receiver
     - ``seg_receiver``
     - 1
     - ``seg_clk`` capture, framing, write side of the asynchronous FIFO
   * - segment writer
     - ``seg_writer``
     - 1
     - FIFO read, header check, record assembly, three (64,57) encoders, SRAM write
   * - time base
     - ``time_base``
     - 1
     - 26-bit free-running cycle counter shared by both heads
   * - head
     - ``head``
     - 2
     - the units below
   * - feedback receiver
     - ``fb_receiver``
     - 2 a head
     - synchronizer, fractional bit timer, framing, CRC-8, time stamp
   * - state estimator
     - ``state_estimator``
     - 1 a head
     - fixed-gain position, velocity and acceleration per axis
   * - path stepper
     - ``path_stepper``
     - 1 a head
     - record prefetch, (64,57) decode, target stepping, arc rotation, leftover
   * - crossing solver
     - ``crossing_solver``
     - 1 a head
     - projections, Newton step, crossing time and fine code
   * - multiplier
     - ``mul_24x16``
     - ``MULTIPLIERS`` a head
     - two-stage 24 by 16 multiplier, shared by stepper and solver
   * - divider
     - ``divider``
     - 1 a head
     - normalized quotient, saturating
   * - pulse scheduler
     - ``pulse_scheduler``
     - 1 a head
     - 8-entry queue, compare, spacing guard, gate, log write

The memories are behind ``sram_512x64`` (three a head, segment records) and ``sram_512x32`` (one a head, pulse log). Clock gates, synchronizers, reset synchronizers and the test clock muxes are behind ``clock_gate``, ``sync_2ff``, ``reset_sync`` and ``clock_mux``.

Feedback receiver
-----------------

The line passes a two-flop synchronizer. Outside a frame, a falling edge starts one. The bit timer counts in sixteenths of a cycle: a bit lasts 94/16 cycles (5.875), so it adds 16 each cycle and samples a bit when the count reaches 94, then subtracts 94. Each edge seen inside a frame sets the count to 47, so the next sample falls in the middle of the bit. The first sample must read the start bit as 0, or the receiver returns to idle. It then takes 24 position bits, 8 CRC bits and the stop bit.

The time stamp of a frame is the time base value in the cycle the synchronized falling edge of its start bit is seen, less 2. The position is taken as sampled at that time. The receiver reports the frame when it samples the stop bit. The CRC is computed serially over the 24 position bits and compared with the received one.

State estimator
---------------

Each axis has its own state, referred to its own time stamp t:

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - unit
   * - position p
     - s24.16 (40 bits)
     - counts
   * - velocity v
     - s8.24 (32 bits)
     - counts a cycle
   * - acceleration a
     - 32 bits, LSB 2^-44
     - counts a cycle squared

At the start bit of a frame with stamp t_new, if the state is valid, it is predicted to t_new with d = min((t_new - t) mod 2^26, 4095):

.. code-block:: text

   hv = v * d
   ha = a * d
   hh = ha * d
   p = sat40(p + (hv >> 8) + (hh >> 29))
   v = sat32(v + (ha >> 20))
   t = t_new

The predicted position p_pred = p is kept for the correction. When the frame ends with a good CRC and stop bit, with position m:

.. code-block:: text

   if not valid:  p = m << 16, v = 0, a = 0, valid = 1
   else:
     r = sat24((m << 8) - (p_pred >> 8))        s16.8
     p = sat40(p + ((r * GAIN_P) >> 8))
     v = sat32(v + ((r * GAIN_V) >> 8))
     a = sat32(a + r * GAIN_A)

A bad frame leaves the predicted state, so the estimator coasts. Each product uses a radix-4 serial multiplier over the 16-bit or 12-bit operand. The three correction products run in parallel and take 8 cycles. The estimate given to the solver is P = p >> 8 (s24.8), V = sat24(v >> 8) (s8.16) and A = sat24(a >> 8) (LSB 2^-36), with the stamp t. It is updated as a whole, at most 12 cycles after the stop bit is sampled.

Path stepper
------------

The stepper holds the current record, decoded and corrected, and prefetches the next one. Each record is read as three words in one cycle. A single error is corrected and counted, and a double error stops the head. A read that meets a segment write in the same cycle is retried in the next.

The stepper keeps s, the path length into the record of the next target (s24, counts). The first record of a path starts with s = 0. While s is at most the record's length L it gives a target and adds ``PITCH`` to s. When s exceeds L, it moves to the next record with s = s - L; a last record ends the path instead. The start of a record is its start point, so no error carries from one record to the next.

A line target is computed from the start point, so errors do not build up along a line. With u the 24-bit direction (s1.22):

.. code-block:: text

   T = (x0 << 8) + ((s * u) >> 14)          s24.8, for each axis

The product s * u takes two passes of a multiplier (u[23:8] signed and u[7:0] unsigned). The tangent is u[23:8] (s1.15).

An arc keeps the radius vector d = T - centre in s24.8. At the record's first target d is set to the start point less the centre, rotated by the entry angle phi = s * curvature when s is not 0 (the leftover). Each further target rotates d by the step angle. A rotation by (sine, versine) for a counter-clockwise arc is

.. code-block:: text

   dx' = dx - versine * dx - sine * dy
   dy' = dy - versine * dy + sine * dx

and with the signs of the sine terms reversed for a clockwise arc. For the step angle the products are

.. code-block:: text

   sdx = (dx * S) >> (16 + k)          two passes, d in s24.8
   sdy = (dy * S) >> (16 + k)
   cdx = ((dx >> 8) * C) >> (9 + 2k)   one pass, integer part of d
   cdy = ((dy >> 8) * C) >> (9 + 2k)

The entry rotation uses a short series on the multipliers. With phi in units of 2^-30 rad (phi = s * K * 2^(10 - e), truncated, with s below one pitch):

.. code-block:: text

   sine    = phi - phi^3 / 6
   versine = phi^2 / 2 - phi^4 / 24

each rounded toward minus infinity to 2^-30 rad, and applied to d as above with full-width products. The series error is below 2^-30 for phi up to 1/8 rad. The entry rotation takes two solve intervals of multiplier slots, so an arc entered with a leftover delays the stepper by one interval.

The arc tangent is (-dy, dx) for a counter-clockwise arc and (dy, -dx) for a clockwise one, shifted left until its larger component has 15 significant bits and cut to s1.15. Its length is not 1, which does not move the crossing. The target is T = centre + d.

Each rotation step rounds d by at most 2^-8 counts a component, so an arc record of at most 256 steps ends within one count of the true arc. The interface limits arc records to 256 pitches for that reason.

Crossing solver
---------------

The solver takes a queue entry (target T in s24.8 and tangent u in s1.15 for each axis) and the newest estimate of both axes. It finds the time at which the spot crosses the line through T normal to u, that is the first root of f(tau) = u . (P(tau) - T), with tau counted from the X stamp t_x.

The Y estimate is referred to its own stamp t_y, so the solver shifts it by delta = sat9(t_y - t_x). With w = (u_y * delta) >> 8 (s8.7):

.. code-block:: text

   ex = sat32(P_x - T_x)            ey = sat32(P_y - T_y)
   c0 = u_x * ex + u_y * ey - V_y * w                         LSB 2^-23
   c1 = u_x * V_x + u_y * V_y - ((A_y * w) >> 12)             LSB 2^-31
   c2 = u_x * A_x + u_y * A_y                                 LSB 2^-51

The delta squared term is left out. It is below 0.4 counts at the largest acceleration the estimator format holds and a delta of one frame period.

The solve then goes:

1. If c0 >= 0, the spot is past the target: the pulse is late.
2. If c1 <= 0, there is no forward crossing yet: the entry stays unscheduled.
3. tau0 = -c0 / c1 by the divider. A saturated quotient leaves the entry unscheduled.
4. One Newton step on the quadratic: f0 = c0 + c1 * tau0 + c2 * tau0^2 / 2, f1 = c1 + c2 * tau0. If f1 <= 0 the entry stays unscheduled. Otherwise tau1 = tau0 - f0 / f1 by the divider.
5. tau1 is held in 1/64 cycles. The pulse time is t_x + tau1. If its cycle has already come, the pulse is late. If tau1 is 2^25 cycles or more, the entry stays unscheduled.

The divider normalizes the magnitudes of dividend and divisor to 16 significant bits, by truncation, and forms a 16-bit quotient mantissa in radix 4, two digits a cycle. The quotient saturates when the divisor is 0 or the result does not fit. Its relative error is below 2^-14, and the Newton step brings the crossing time within 1/64 cycle for crossings up to 1000 cycles ahead at the largest acceleration.

Solve schedule
--------------

The stepper and the solver share the ``MULTIPLIERS`` multipliers of a head on a fixed schedule that repeats every solve interval. A multiplier takes its operands in one cycle and gives the product two cycles later. The solve interval is 24 cycles at two or three multipliers. Four multipliers do not shorten it, because the chain through the projections, two divisions and the Newton step takes 24 cycles. The capability register gives the multiplier count and the solve interval.

Each slot of the schedule solves the next target from the stepper if the queue has room, and otherwise re-solves the oldest pending entry with the newest estimate. The solver never waits on the queue.

Latency from a frame to its first pulse, in cycles, with the stop bit's end at the pin as zero:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - stop bit sampled (mid-bit, ahead of its end)
     - -3
   * - synchronizer and receiver
     - 3
   * - estimator correction and update
     - 12
   * - wait for the next solve slot, at most
     - 23
   * - solve
     - 24
   * - queue entry and compare
     - 2
   * - gate flop
     - 1
   * - total, at most
     - 62

The limit is two solve intervals plus 16 cycles, 64 at 24 cycles an interval.

Pulse scheduler
---------------

The queue holds 8 entries in path order. An entry holds its target, tangent, state (unscheduled, scheduled or late), pulse time and fine code. Only the oldest entry can fire. The time base compare, the spacing guard and the gate flop are one cycle: the oldest entry fires when it is late, or scheduled with (now + 1 - time) mod 2^26 below 2^25, and the guard counter (cycles since the last gate rise, saturating at 2^16 - 1) has reached ``SPACING``.

A fired pulse raises the gate for ``GATE_WIDTH`` cycles, sets the fine code and writes its time into the log with a (32,26) code.

SEC-DED codes
-------------

The codes follow the interface note. Decoding forms the syndrome of the stored word with check bits 0 and 1 inverted back. A syndrome of 0 is a good word. A syndrome equal to a column corrects that bit. Any other syndrome is an uncorrectable error. Because every odd-weight syndrome of 7 (or 6) bits is a column, the other syndromes are exactly those of even weight. An all-zero or all-one stored word gives a syndrome of weight 2.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domains
   * - ``clk``
     - 8.51 ns (40 ns in scan)
     - pad
     - core, both heads, register file, FIFO read side
   * - ``spi_sclk``
     - 100 ns
     - pad
     - SPI shift logic
   * - ``seg_clk``
     - 20 ns
     - pad
     - segment receiver, FIFO write side
   * - ``head0_strobe``, ``head1_strobe``
     - as ``clk``
     - ``headN_gate`` port
     - fine code timing only

In test mode the reset synchronizers are bypassed, the ``spi_cs_n`` reset is gated off, soft resets stay synchronous, and the ``spi_sclk`` and ``seg_clk`` domains are clocked from ``clk`` through the test clock muxes.

Crossings between domains use Gray-coded FIFO pointers and toggle handshakes with two-flop synchronizers.
