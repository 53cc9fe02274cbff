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
     - 3
     - 26-bit free-running cycle counter for the heads, and beside it the host's time, which counts with it and which a ``TIME`` write loads; one pair for the registers and one beside each head, all counting and loading together, so a head reads its own copy with no lag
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

The line passes a two-flop synchronizer, and an edge is seen in the cycle in which the synchronizer's output differs from its value in the cycle before. Both synchronizer flops and the edge flop reset low, so a line held low through reset starts no frame.

Outside a frame, a falling edge starts one if the synchronized line was high in each of the 26 cycles before it and no wait is running (see Start rules). The idle count behind this is a count of consecutive cycles with the synchronized line high, saturating at 26. A low line clears it. It counts in every state, inside a frame and during a soft reset, and ``rst_n`` sets it to 0, so after reset the line must be seen high for 26 cycles before a start is taken.

The time stamp of a frame is the time base value in the cycle the synchronized falling edge of its start bit is seen, less 2. For a line that does not change at a clock edge, this is the time base value of the cycle in which the line fell at the pin. The drive samples the position at that edge, so the position is taken as sampled at the stamp. The receiver gives a one-cycle start pulse with the stamp in the cycle after the edge is seen.

The bit timer counts in sixteenths of a cycle, and a bit lasts 94 sixteenths (5.875 cycles). In each cycle of a frame the count becomes the previous count plus 16, or 47 plus 16 in a cycle that sees an edge, the start edge included. When the count reaches 94, the synchronized line is sampled and 94 is subtracted. The start bit is therefore sampled 2 cycles after its edge is seen, and every bit is sampled within one cycle of its centre at the nominal rate. The longest run without an edge is 33 bits (a zero position and its zero CRC), and at a rate 1% off it still leaves 0.1 cycle of margin to the bit boundary.

.. list-table::
   :header-rows: 1

   * - sample
     - bit
   * - 0
     - start bit, must read 0, or the receiver returns to idle without a report
   * - 1 to 24
     - position, most significant bit first
   * - 25 to 32
     - CRC, most significant bit first
   * - 33
     - stop bit

The CRC register starts at 0 with each frame and takes every position and CRC bit, most significant first, with polynomial 0x07. The frame is good when the register is 0 after the 32 bits and the stop bit reads 1. This is the same as comparing the CRC of the position with the received one. In the cycle after the stop bit is sampled, the receiver gives a one-cycle pulse for a good frame, and then holds its position until the next good frame, or a one-cycle pulse for a bad one. It is then idle. A frame whose stop bit reads 0 is bad, and the next start again needs 26 cycles of high line.

Start rules
~~~~~~~~~~~

The receiver keeps a flag that says whether the last frame it reported was bad. A bad report sets it, and a good report, ``rst_n`` and a soft reset clear it. When a bad frame is reported with the flag already set, no start is taken in the 55 cycles that follow the cycle in which its stop bit was sampled, so a falling edge seen 56 cycles after that sample is the first that can start a frame. A single bad frame waits nothing, so a receiver in step loses no frame to one damaged frame. A start whose start bit reads 1 ends without a report and leaves the flag and any wait as they were.

Together with the idle count, this rule keeps a receiver that leaves reset inside a frame from taking the same wrong edge in every frame. With a constant position the frames are identical, and without the rules a start taken inside one frame repeats in every frame after it. The numbers follow from bits of 49.5 to 50.5 ns, periods of 1.9 to 2.1 us and the cycle of 8.511 ns.

- Idle count. Ahead of a frame's own start the line is high for at least the stop bit and the shortest gap, 1900 - 33 x 50.5 = 233.5 ns or 27.4 cycles, which the synchronizer sees as at least 27 high cycles. Four ones inside a frame last at most 202 ns (23.7 cycles) and are seen as at most 24. The limit of 26 leaves one cycle of margin on a frame's own start and two on four ones. Inside a frame, only a falling edge after five or more ones can then start a frame. Such an edge is called a qualifying edge.
- Wait. A start taken k bits into a frame samples its stop bit at k + 33.5 bits. For the search to resume later in the next frame than k, 33.5 x 49.5 ns + W > 2100 ns, so W > 51.9 cycles. For it not to pass the start of the frame after that, even for k = 32, 65.5 x 50.5 ns + W < 3800 ns, so W < 57.8 cycles. Each repeated bad frame therefore moves the next start strictly later within the frame, until no qualifying edge is left and a frame's own start is taken. The receiver uses 55 cycles. With the wait changed and all else as at commit c1a4337, the model's wake-up sweep below keeps its bound for waits of 53 to 60 cycles and fails at 52 and 61.

The pins then guarantee the following. The figures are from the model's self-test at commit c1a4337.

- The 32 position and CRC bits of a frame hold at most four qualifying edges. Five would need five groups of five ones and a zero, and none of the 84 such bit strings has a good CRC.
- For a constant position, a receiver that leaves reset or soft reset anywhere in the frames takes the start of one of the first 7 frames that begin after it wakes, and stays in step from then on. Its first start inside a frame lies in the frame it wakes in, or in the next one if that frame started too soon after the wake. Because a single bad frame waits nothing, the second can be at any qualifying edge of the frame after. Every later one lies at a later qualifying edge of the frame after the one before, so at most five starts inside frames are taken, and the wait after the last of them passes the start of the frame that follows it. The sweep (6,244 runs over 14 positions, including 0xFBEFBE with four qualifying edges, periods of 1.9 and 2.1 us, rates 1% off each way and the wake stepped by 18.1 ns over a whole period) reaches the 7th frame for 0xFBEFBE at 1.9 us and 19.8 Mbit/s.
- The exception is a start inside a frame whose 34 samples also read as a good frame, which the frame format cannot exclude. The receiver then reports a wrong position as good, and with a constant position it keeps taking that edge until the position changes. Over 4,000 random positions at five period and rate corners, 56 of 8,595 starts at qualifying edges read good (0.65%), and 30 of the 4,000 positions (0.75%) have such an edge at one corner or more. None of the sweep's runs met one.
- For a position that changes from frame to frame, each repeated bad frame still moves the start at least one bit later, and qualifying edges lie on bits 6 to 32, so the same argument bounds the search at 30 frames. This bound is derived only.

The rules cost the following.

- Two bad frames in a row on a receiver in step make it wait past the next frame's start, so that frame is neither received nor counted, and the receiver then searches as one that has just woken, but with the wait already armed. At most five frames are lost this way, and the model loses 1 to 5 for the positions of the sweep.
- A frame is missed if the line was seen high for less than 26 cycles before its start bit, as when it starts soon after ``rst_n`` or soon after a low glitch on the line.
- At 1.9 us and 19.8 Mbit/s the gap leaves 3.7 ns at the pin above the 27 cycles that always give 26 high samples. A line whose falling edges lag its rising edges by more than that can lose frames at that corner.

A soft reset returns the receiver to idle, ends any wait and clears the bad-frame flag, but leaves the synchronizer and the idle count running. A frame that starts after the soft reset ends is therefore received if the line was high for 26 cycles before it, even partly during the soft reset. If a frame is on the line when the soft reset ends, the receiver takes a start inside it only at a qualifying edge, and finds its way into step as after a wake.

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

An axis is invalid after reset and after a soft reset. Each start pulse from the receiver sets t to the new stamp t_new. If the state is valid, it is first predicted to t_new with d = min((t_new - t) mod 2^26, 4095), which is 12 bits unsigned:

.. code-block:: text

   hv = v * d
   ha = a * d
   hh = ha * d
   p = sat40(p + (hv >> 8) + (hh >> 29))
   v = sat32(v + (ha >> 20))
   t = t_new

The predicted state is kept for the correction as p_pred = p. When the frame ends with a good CRC and stop bit, with m the received position read as a signed 24-bit number:

.. code-block:: text

   if not valid:  p = m << 16, v = 0, a = 0, valid = 1
   else:
     r = sat24((m << 8) - (p_pred >> 8))        s16.8
     p = sat40(p + ((r * GAIN_P) >> 8))
     v = sat32(v + ((r * GAIN_V) >> 8))
     a = sat32(a + r * GAIN_A)

The gains are unsigned 16-bit numbers. A bad frame leaves the predicted state, so the estimator coasts.

The products are formed by three radix-4 serial multipliers an axis (``serial_multiplier``). A multiplier takes its unsigned operand two bits a cycle, least significant first. A pass with an operand of up to 16 bits takes nine digits, and the pass with the 24-bit d * d takes 13. The two bits that leave the accumulator at each digit are final product bits, and they are kept in the operand register as its digits leave it, so the accumulator holds only the upper part of the product. The state is added with the multipliers' own adders. The products are exact, and so are the results above.

.. list-table::
   :header-rows: 1

   * - multiplier
     - correction
     - prediction
   * - first
     - r * GAIN_P, then p plus that product >> 8
     - hv, then p + (hv >> 8), then that sum plus hh >> 29
   * - second
     - r * GAIN_V, then v plus that product >> 8
     - ha, then v + (ha >> 20)
   * - third
     - a + r * GAIN_A, with a as its initial value
     - d * d, then hh as a * (d * d)

The residual r is registered in the cycle of the good-frame pulse, and the correction's multiplier passes start in the cycle after.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - prediction, from taking the start pulse to the predicted state
     - 24
   * - correction, from the good-frame pulse to the corrected state
     - 11
   * - first good frame, from the good-frame pulse to the initial state
     - 1

The estimate given to the solver is P = p >> 8 (s24.8, 32 bits), V = v >> 8 (s8.16) and A = a >> 8 (LSB 2^-36), each 24 bits so that no saturation is needed, with the stamp t. These are bits of the state registers themselves. Each update writes all the state it changes, and t with a prediction, in one cycle, so the estimate always shows a whole state with its own stamp. It changes after the first good frame, after each correction and after each prediction of a valid axis. The estimate update pulse is high in the cycle the new values are first seen. For a correction this is 12 cycles after the stop bit is sampled, the figure used in the latency budget, and for the first good frame it is 2 cycles after. For a prediction it is 24 cycles after the cycle in which the start pulse is taken. A prediction moves the state and the stamp along the same trajectory, so publishing it changes no crossing. Since every start pulse, of a good or a bad frame, leads to a published stamp, the stamps of the two axes seen by the solver lie no more than one frame period and one prediction apart. While an axis is invalid, a start pulse sets t at once and nothing is published. The estimate is valid once both axes have had a good frame.

An axis does one prediction or correction at a time. A start pulse that comes while the axis is busy is held and taken in the first cycle the axis is free, with the newest stamp, and a later start pulse before then replaces it. A correction is never held, because a frame ends at least 190 cycles after its start pulse and an axis is busy for at most 48 cycles after its last start pulse, a prediction in progress and the held one. This holds for any line input, since the receiver gives no start pulse inside a frame. When a start pulse and a good-frame pulse come in the same cycle, the correction goes first.

Path stepper
------------

The stepper holds the current record, decoded and corrected, and one prefetched record. A record is read as three words in one cycle at the read pointer, which then advances. The words are registered beside the macros in the next cycle and corrected by three (64,57) decoders in the cycle after. A single error is corrected and counted (one count for each corrected word), and a double error stops the head with a record error. A read that meets an accepted segment write in the same cycle waits, and is issued in a later cycle. A record marked last ends the prefetch.

The stepper keeps s, the path length into the current record of the next target (unsigned, 22 bits, counts). The first record of a path starts with s = 0. While s is at most the record's length L it gives a target and then adds ``PITCH`` to s. When s exceeds L, the prefetched record becomes current with s = s - L, and a last record ends the path instead. If the next record is needed and none is held, in flight or in the ring (read pointer equal to write pointer), the head stops with an underrun error. The start of a record is its start point, so no error carries from one record to the next. The switch and the underrun check are made in cycle 23 of every interval, whether or not the stepper holds an unused target. A path started on an empty ring stops with an underrun in its first cycle.

Targets are computed on a fixed plan in each solve interval, with cycles counted as in the solve schedule. In cycle 5 the stepper chooses one of the plans below if it holds no unused target and the current record has s at most L.

.. list-table::
   :header-rows: 1

   * - plan
     - when
     - multiplier passes
     - result
   * - line
     - line record
     - 4, in cycles 16 and 17
     - target
   * - arc start
     - first target of an arc record, s = 0
     - none
     - target
   * - arc entry
     - first target of an arc record, s > 0
     - 5, in cycles 6, 10, 14 and 16
     - entry sine and versine, no target
   * - arc step
     - further targets of an arc record, and the target after an arc entry
     - 6, in cycles 16, 17 and 18
     - target

A target is ready at the end of cycle 23 and is handed to the solver in cycle 25. An arc entry therefore delays the stepper by one interval.

The stepper's longer steps are split over two cycles. A line target's two products are summed in the cycle they arrive and the start point is added in the next. An arc's tangent shift n is found from the final radius vector in the cycle the target is formed and applied in the cycle after. The rotation's shift k is registered every cycle from sources that hold from the plan cycle to the radius update, so in each cycle that loads the radius vector or the latched rotation term it holds the value it had a cycle before. The constraints give the paths from that register through the sine and versine shifters two cycles (functional mode only; scan capture follows the shift that loaded it), and the stepper's assertion ``rotate_shift_held`` holds every bench run to that ground; ``make bench-assert-bad`` shows it failing on a copy whose k moves inside a rotation.

The margin L - s is kept in a register of its own and moved by one add whenever s or the record changes, so the load of the next record starts at flops. The stepper registers its multiplier operands in the cycle before each pass, from the next cycle's number and plan. The one exception is the h6 product of an arc entry, which arrives in the cycle of its pass and is selected behind the register.

Line targets
~~~~~~~~~~~~

A line target is computed from the start point, so errors do not build up along a line. With x0 the start coordinate and u the 24-bit direction (value / 2^22), for each axis:

.. code-block:: text

   T = ((x0 << 22) + s * u) >> 14          s24.8, 32 bits

The product s * u is exact and takes two passes: s * u[23:8] (signed) and s * u[7:0] (unsigned). The tangent is u[23:8], 16 bits signed, for each axis.

Arc targets
~~~~~~~~~~~

An arc keeps the radius vector d = T - centre in s24.8 (32 bits per axis, arithmetic modulo 2^32). At the first target of an arc record d is set to ((start - centre) mod 2^24) << 8. Each further target rotates d by the step angle with the record's S, C and k:

.. code-block:: text

   sdx = (dx * S) >> (16 + k)            two passes, dx[31:8] * S and dx[7:0] * S, exact
   sdy = (dy * S) >> (16 + k)
   cdx = ((dx >> 8) * C) >> (9 + 2k)     one pass
   cdy = ((dy >> 8) * C) >> (9 + 2k)

   counter-clockwise:  dx' = dx - cdx - sdy     dy' = dy - cdy + sdx
   clockwise:          dx' = dx - cdx + sdy     dy' = dy - cdy - sdx

The target is T = (centre << 8) + d'. The tangent is t = (-dy', dx') for a counter-clockwise arc and (dy', -dx') for a clockwise one, as 32-bit values. Let h be the highest bit position from 0 to 30 at which either component differs from its own sign bit, and n = 30 - h (n = 30 when there is none). Each tangent component is (t << n) >> 17, with the left shift taken modulo 2^32, so the larger component has 14 significant bits and no component reaches -2^15. The length of the tangent does not move the crossing.

The interface limits arc records to 256 pitches so that an arc ends within one count of the true arc. That target is not met, and the end point is bounded as follows (model self-test, commit c1a4337).

- Rounding. Every shift above rounds down, and over 256 steps the rounding builds up. Against an exact rotation by the stored S and C the model's worst end point is 1.021 counts off (radius 2^23, pitch 1000), so the pins hold the end point to about 1.03 counts of that rotation, not one count.
- Mantissas. S and C hold 16 bits, so for a step angle of 2^-16 rad or more the stored angle is off the true one by up to 2^-16 of itself. The error grows with the arc length L, and the end point lies within L / 2^16 counts of the true arc, plus the rounding above. The model's worst case is 6.7 counts (radius 33,000, pitch 4096, L = 2^20 counts, where L / 2^16 is 16 counts).

Arc entry
~~~~~~~~~

When an arc record is entered with s > 0 (the leftover of the previous record), d is first rotated by phi = s / R. The stepper computes a sine and versine of phi in the same mantissa and shift format as a record's step, and the next interval applies them with the rotation above. All values are unsigned.

.. code-block:: text

   p    = s * K                                   one pass
   phi  = min(p << (10 - e), 2^27 - 1)            e <= 10, else p >> (e - 10); units 2^-30 rad
   z    = min(12, 26 - h)                         h the highest set bit of phi (z = 12 if phi < 2^14)
   pn   = phi << z                                27 bits
   ke   = z + 3                                   the entry's shift k
   S0   = pn >> 11                                16 bits
   sq   = (pn >> 4) * S0                          one pass
   C0   = sq >> 23                                16 bits
   ph   = sq >> (23 + 2z)                         phi^2 * 2^22, 16 bits
   h6   = (10923 * ph) >> 16                      phi^2 / 6 * 2^22, one pass
   Se   = S0 - ((S0 * h6) >> 22)                  sin(phi) * 2^(16 + ke), one pass
   Ce   = C0 - ((C0 * h6) >> 23)                  (1 - cos(phi)) * 2^(17 + 2ke), one pass

These are the series sin(phi) = phi (1 - phi^2 / 6) and 1 - cos(phi) = phi^2 / 2 (1 - phi^2 / 12), whose next terms are below 2^-15 of the result for phi up to 1/8 rad. These 16-bit mantissas hold the sine and versine to about 2^-15 of phi. The target for the first arc target was s / 2^15 counts of the true point, but phi is formed from the 12-bit curvature mantissa K, which a record holds to 2^-12 of itself. The pins therefore hold the first target after an entry only within about s / 2^12 counts of the true point, plus one step's rounding, which is less than ``PITCH`` / 2^12. The model's worst case is 7.63 times s / 2^15 (0.54 counts at radius 63,058, pitch 6660 and s = 2268), model self-test at commit c1a4337.

Crossing solver
---------------

The solver takes a target (T in s24.8 and tangent u, 16 bits signed, for each axis) and the newest estimate of both axes. It finds the time at which the spot crosses the line through T normal to u, that is the first root of f(tau) = u . (P(tau) - T), with tau counted from the X stamp t_x. The result does not depend on the length of u.

Projections
~~~~~~~~~~~

The Y estimate is referred to its own stamp t_y, so the solver shifts it by delta = sat9(t_y - t_x), with the difference taken modulo 2^26 as a signed 26-bit number. All products are exact.

.. code-block:: text

   ex  = sat32(T_x - P_x)           ey = sat32(T_y - P_y)
   w   = (u_y * delta) >> 8                                  16 bits
   An  = sat24(-A_y)
   c0n = u_x * ex + u_y * ey + V_y * w                       -c0, LSB 2^-23
   c1  = u_x * V_x + u_y * V_y + ((An * w) >> 12)            LSB 2^-31
   c2  = u_x * A_x + u_y * A_y                               LSB 2^-51

Each of u_x * ex and u_y * ey takes two passes, e[31:8] * u shifted left by 8 and e[7:0] * u. The delta squared term, u_y A_y delta^2 / 2, is left out. It was meant to stay below 0.4 counts, but at the largest acceleration the estimator format holds (1.2e-4 counts a cycle squared) and a delta of one frame period (235 cycles) it moves the crossing by up to 3.3 counts along the path. The model's worst case there is 3.28 counts (model self-test, commit c1a4337). The error grows with delta squared, so at that acceleration it stays below 0.4 counts only for delta up to 80 cycles.

Divider
~~~~~~~

The divider takes an unsigned dividend N and divisor D of up to 50 bits and a signed exponent limit. Let bn and bd be their bit lengths (0 for a zero value).

.. code-block:: text

   Nw   = (N << (50 - bn)) >> 10          40 bits
   Dw   = (D << (50 - bd)) >> 27          23 bits, the divisor mantissa
   nm   = Nw >> 24                        16 bits
   dm   = Dw >> 7                         16 bits
   g    = 1 if nm >= dm, else 0
   q    = floor(nm * 2^16 / dm) >> g      16 bits, q >= 2^15 unless N = 0
   E    = bn - bd + g
   saturated = (D = 0) or (E > limit)

so N / D is q * 2^(E - 16) within 2^-14. The quotient is formed by restoring digit recurrence. The first cycle after normalization takes the integer digit g, leaves the remainder nm - g * dm, and forms the odd multiples 3 dm to 15 dm. Each of the next four cycles takes one radix-16 digit, the largest k from 0 to 15 with 16 r - k * dm not negative, where r is the remainder, which stays below dm. The four digits are floor((nm - g * dm) * 2^16 / dm), so q is this value when g is 0 and 2^15 plus its upper 15 bits when g is 1.

.. list-table::
   :header-rows: 1

   * - cycle
     - divider step
     - results from
   * - c
     - operands taken, leading-zero counts and normalizing shifts
     - Nw, Dw and bd from c + 1
   * - c + 1
     - integer digit g, first remainder, multiples of dm
     - g and E from c + 2
   * - c + 2 to c + 5
     - one radix-16 digit a cycle
     - q and the saturation flag from c + 6

Both divisions take their operands from the same two registers, c0n and c1. These are free after the first division, and f1f and the magnitude of f0f are written into them in the cycles that form them, so the divider's operands come straight from flops.

Solve
~~~~~

1. If c0n <= 0, the spot is past the target: the pulse is late.
2. If c1 <= 0, there is no forward crossing yet: the entry stays unscheduled.
3. Divide c0n by c1 with limit 18, giving q0 and E1, so that tau0 = q0 * 2^(E1 - 8) cycles. A saturated quotient (tau0 of 2^26 cycles or more) leaves the entry unscheduled.
4. One Newton step on the quadratic, in frames scaled by the first division's normalization, so that every product has a fixed alignment. With Nw and the divisor mantissa c1m = Dw of the first division:

   .. code-block:: text

      c2s = sat24(c2 << (E1 - bd + 10))          right shift when negative, rounding down
      P1  = c1m * q0                              unsigned 16-bit q0
      P2  = c2s * q0
      P3  = (P2 >> 16) * q0
      f1f = c1m + (P2 >> 15)                      f1 = c1 + c2 tau0, scaled by 2^(23 - bd)
      f0f = P1 + P3 - (Nw >> (1 + g))             f0 = c0 + c1 tau0 + c2 tau0^2 / 2, scaled

   If f1f <= 0 the entry stays unscheduled. Otherwise the magnitude of f0f is divided by f1f with limit 34 - E1, giving q1 and E2. A saturated quotient leaves the entry unscheduled.
5. tau1 is formed in 1/64 cycles:

   .. code-block:: text

      tau0_64 = floor(q0 * 2^(E1 - 2))
      corr    = floor(q1 * 2^(E1 + E2 - 18))
      tau1    = tau0_64 - corr     if f0f > 0
              = tau0_64 + corr     otherwise

   If tau1 < 0, the pulse is late. If tau1 is 2^31 or more (2^25 cycles), the entry stays unscheduled. Otherwise the pulse time is t_x + (tau1 >> 6) modulo 2^26 with fine code tau1 mod 64. If (now + 1 - time) mod 2^26 is below 2^25, with now taken in the cycle the result reaches the queue, the pulse's cycle has come and it is late. Otherwise it is scheduled.

An entry solved without a valid estimate stays unscheduled. Otherwise the first applicable case in this order sets the state. A late or unscheduled result carries time 0 and fine code 0.

With the truncated operands the divider's quotient is within 2^-14 of the true ratio. The target for the Newton step was a crossing time within 1/64 cycle for crossings up to 1000 cycles ahead at the largest acceleration. One solve gives less than that, against the exact root of the estimate's quadratic (model self-test, commit c1a4337):

- At constant velocity (0.03 to 10 counts a cycle, up to 1000 cycles ahead) the time lies within -1.42/64 to +0.96/64 cycle, so within 1.5/64 cycle. Both tau0_64 and corr are rounded down.
- At the largest acceleration (1.2e-4 counts a cycle squared) and 4 to 16 counts a cycle, it lies within -1.85/64 to +1.04/64 cycle.
- At the largest acceleration and lower speeds, one Newton step from the linear first guess leaves large errors far ahead. Up to 1000 cycles ahead the worst errors are 1066/64 cycle (16.7 cycles) at 0.25 counts a cycle, 109/64 at 0.5, 12.8/64 at 1, 2.0/64 at 2 and 1.9/64 at 4.

These are errors of a single solve. The solve schedule solves the two oldest entries again after each correction while they are 54 cycles or more ahead, which shortens the horizon of the solve that a pulse fires on.

Solve schedule
--------------

The stepper and the solver share the ``MULTIPLIERS`` multipliers of a head on a fixed schedule that repeats every solve interval of 26 cycles, at every multiplier count. A multiplier takes its operands in one cycle and gives the product two cycles later. Cycles are counted 0 to 25. The counter stops while the head is idle, and restarts at cycle 0 in the first cycle of a path, the cycle in which busy rises. The start pin passes a two-flop synchronizer, so busy rises at the third ``clk`` edge that sees the pin high. The solver decodes its multiplier operand selects, product alignments, accumulator inputs and divider starts from the next cycle's number and registers them as one-hot flops, so these paths start at flops. In cycle 25 the solver chooses what to solve in the next interval, in this order:

1. the oldest queued entry that has not fired, if it is stale (see below) and the solve in flight is not already a re-solve of it from an estimate that no correction has followed;
2. the second oldest queued entry, under the same two conditions;
3. the stepper's target, if the queue has room (room counts the entry of the solve still in flight);
4. the oldest queued entry that has not fired.

An entry that fires in cycle 25 still counts as queued and not fired for that cycle's choice.

The solve in flight was sampled in cycle 0 of the current interval. A correction in cycles 1 to 24 makes it no longer count as a re-solve in rule 1 or 2, while one in cycle 25 is seen only by the next choice, as for the fresh flags of the queue. A correction is a frame that changes the estimate's trajectory (the first good frame of an axis or a correction), not a prediction. Each queued entry carries a fresh flag. A result is fresh if no correction came after its estimate was sampled, and every correction clears the flag of every entry. An entry (the oldest or the second oldest) is stale when its flag is clear and it is unscheduled, or scheduled with its launch cycle (pulse time less one) at least 54 cycles ahead of the time base or already passed. 54 cycles is two solve intervals and two cycles, the longest a re-solve takes to land, so an entry due sooner keeps its solve and fires on it.

The first two rules make the next two pulses to fire follow each correction. An entry is normally solved again while it is second, before it comes within 54 cycles, so a pulse solved far ahead from an older estimate does not fire on that solve. The rules do not re-solve entries due within 54 cycles, which keeps the stepper's targets flowing at pulse rates up to one per solve interval. An entry that becomes the oldest already due on a stale solve does not fire on that solve: it waits for its re-solve, which fires it as late if the spot has passed its target. Pulses less than 54 cycles apart can still fire from the solve made when they were queued. The estimate is sampled in cycle 0, where the products that need only the estimate and the tangent are issued. The solver never waits on the queue.

Multiplier passes by cycle (m0 to m3 are the multipliers):

.. list-table::
   :header-rows: 1

   * - cycle
     - two multipliers
     - three multipliers
     - four multipliers
   * - 0
     - m0 u_x V_x, m1 u_y V_y
     - m0 u_x V_x, m1 u_y V_y, m2 u_x A_x
     - as three, m3 u_y A_y
   * - 1
     - m0 u_y delta, m1 ex high
     - m0 u_y delta, m1 ex high, m2 ey high
     - as three
   * - 2
     - m0 ex low, m1 ey high
     - m0 ex low, m1 ey low, m2 u_y A_y
     - m0 ex low, m1 ey low
   * - 3
     - m0 V_y w, m1 An w
     - m0 V_y w, m1 An w
     - as three
   * - 4
     - m0 ey low, m1 u_x A_x
     -
     -
   * - 5
     - m0 u_y A_y
     -
     -
   * - 6
     - m0 entry s K
     - m0 entry s K
     - as three
   * - 10
     - m0 entry sq
     - m0 entry sq
     - as three
   * - 12
     -
     - m0 c1m q0, m1 c2s q0
     - as three
   * - 13
     - m0 c1m q0, m1 c2s q0
     -
     -
   * - 14
     - m1 entry h6
     - m0 P3, m1 entry h6
     - as three
   * - 15
     - m0 P3
     -
     -
   * - 16
     - m0, m1 target (line x, arc dx by S, entry Se and Ce)
     - as two
     - as two
   * - 17
     - m0, m1 target (line y, arc dy by S)
     - as two
     - as two
   * - 18
     - m0, m1 arc dx and dy by C
     - as two
     - as two

Chain of one solve, in cycles from the estimate sample (add one at two multipliers from the first division on):

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - projections complete (c0n, c1)
     - 5 (6 at two multipliers)
   * - first division
     - 6 to 11, q0 from 12
   * - Newton products and f0f, f1f
     - 12 to 16
   * - second division
     - 17 to 22, q1 from 23
   * - correction shift, time and state
     - 23 and 24
   * - result to the queue
     - 25 (26 at two multipliers)

The chain is 26 cycles at two multipliers, which sets the interval. Three or four multipliers do not shorten it, because their chain still takes 25 cycles and a solve uses the divider twice.

Latency from a frame to its first pulse, in cycles, with the stop bit's end at the pin as zero, at two multipliers:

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
   * - wait for the next estimate sample, at most
     - 25
   * - solve, from the sample to the result
     - 26
   * - queue entry and compare
     - 1
   * - gate flop
     - 1
   * - total, at most
     - 65

The limit is two solve intervals plus 16 cycles, 68 at 26 cycles an interval. At three or four multipliers the solve takes 25 cycles and the total is 64.

Pulse scheduler
---------------

The queue holds 8 entries in path order. An entry holds its target, tangent, state (0 unscheduled, 1 scheduled, 2 late), pulse time and fine code. The entries sit in 8 slots used as a ring, and the tag of an entry is its slot number. A new result is pushed behind the newest entry when the queue holds fewer than 8 entries, and is dropped otherwise. The solver re-solves only the oldest and the second oldest entry, and sends the target and tangent it solved with the update. Each entry also holds a fresh flag, written with every push and update from the solver's result and cleared in every entry by each correction of the estimate. A correction in the cycle of a write wins. The scheduler gives the solver the tag, target, tangent and stale flag of the oldest and of the second oldest entry, the stale flag as the Solve schedule section defines. An entry that becomes the oldest (by a pop, or a push into an empty queue) while scheduled, due and not fresh is held, and does not fire until an update of it arrives. An update writes the state, time, fine code and fresh flag of the entry in its tag's slot, and is accepted only if that slot holds the oldest or the second oldest entry and the target and tangent stored there equal the ones sent. Any other update is ignored. An update of the entry that fires in the same cycle has no effect. An update of the second oldest entry in the cycle the oldest fires is accepted, and the entry becomes the oldest with the updated values. A slot is reused by the next push after its entry fires, and the check keeps a late update of an entry that has fired out of the entry that took its slot.

Only the oldest entry can fire. The time base compare, the spacing guard and the gate flop are one cycle. In a cycle with time base value ``now``, the oldest entry fires when all of the following hold:

* it is late, or it is scheduled and (now + 1 - time) mod 2^26 is below 2^25,
* the guard counter has reached ``SPACING``,
* the gate is low,
* there is no flush and test mode is off.

The entry then leaves the queue, and the gate rises in the next cycle and stays high for ``GATE_WIDTH`` cycles (1 when ``GATE_WIDTH`` is 0). The guard counter is 1 in the cycle of a gate rise and counts up by one a cycle to 65535, where it stays. It is 65535 after reset. Consecutive rises are therefore at least ``SPACING`` cycles apart, and at least ``GATE_WIDTH`` + 1, because the gate must be low in the cycle before a rise. An entry pushed in cycle Q is compared from cycle Q + 1, so its gate rises in cycle Q + 2 at the earliest.

In the cycle of the gate rise the fine code output is set, and exactly one of the pulses below is given with the fired pulse. The fine code holds until the next rise.

.. list-table::
   :header-rows: 1

   * - the entry that fired
     - fine code
     - counted as
   * - scheduled, rising in the cycle of its time
     - its fine code
     - on time
   * - scheduled, and in an earlier cycle it was due but the guard or the gate held it
     - 0
     - held by the guard
   * - late, or scheduled with its time already past when it was first due
     - 0
     - late

A pulse that waits for an earlier pulse to fire is first due after that pulse has risen, and is then held by the guard. The held mark is cleared when the oldest entry leaves, is updated, or is flushed.

A flush in cycle N stops any pulse from firing in N, ignores a result given in N, empties the queue from N + 1, and drives the gate low from N + 1. While test mode is high the gate pins are low, from the cycle it rises, and nothing fires.

Every fired pulse writes the host's time of its gate rise into the log with the (32,26) code, and the write is issued in the cycle of the rise. The log is a ring of 512 entries in ``sram_512x32``. When it holds 512 entries the pulse is not logged, the lost count rises (saturating at 4095), and the overflow bit sets and stays set until soft reset. The log count changes, and the log level pulse (count after the write at or above ``LOG_LEVEL``) and the overflow pulse are given, in the cycle after the rise.

The oldest entry of the log is read ahead and shown with a valid flag while the log holds it. The shown word holds the corrected time in bits [25:0], the check bits as stored in bits [31:26], and the corrected and uncorrectable flags of the decoder, and it counts in the log count. A one-cycle pop removes the oldest entry. The read of the next entry starts in the cycle after the pop, or later while the log is written, since a write takes the macro first. The macro's output is registered without logic in the cycle after its read and decoded in the cycle after that, so the next entry is shown 4 cycles after the pop when no write meets its read. A pop while no entry is shown, as in two pops on consecutive cycles, still removes the oldest entry if the log holds one, and a pop of an empty log has no effect. The register file gives a pop only after a ``LOG_DATA`` read that returned an entry. The valid flag is low while the log is empty.

SEC-DED codes
-------------

The codes follow the interface note. Data column j is the j-th check-bit set in the order given there, and within one weight the colexicographic order is the ascending order of the column read as a binary number (check bit 0 least significant). The (64,57) code has the 35 sets of weight 3, the 21 of weight 5 and the one of weight 7. The (32,26) code has the 20 sets of weight 3 and the 6 of weight 5.

Decoding forms the syndrome of the stored word with check bits 0 and 1 inverted back. A syndrome of 0 is a good word. A syndrome equal to a data column corrects that data bit, and a syndrome of weight 1 marks an error in that check bit, which leaves the data as stored. Both set the corrected flag. Any other syndrome is an uncorrectable error, and the data are given as stored. Because every odd-weight syndrome of 7 (or 6) bits is a column, the uncorrectable syndromes are exactly those of even weight. An all-zero or all-one stored word gives a syndrome of weight 2.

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

In test mode the reset synchronizers are bypassed, the ``spi_cs_n`` reset is gated off, soft resets stay synchronous, and the ``spi_sclk`` and ``seg_clk`` domains are clocked from ``clk`` through the test clock muxes. In mission mode a falling-edge flop launches each ``spi_miso`` bit half an ``spi_sclk`` period after the shift; in test mode the pin takes the transmit shift register's top bit directly, launched on the rising edge of ``clk``, so that it reaches the pad within the tester's 12 ns budget at the 40 ns test clock.

Crossings between domains use Gray-coded FIFO pointers and toggle handshakes with two-flop synchronizers.

Physical plan
-------------

The chip is one flat level. The core sits in a square die inside a ring of 71 pads whose order is kept pad for pad from the previous part, so the board can be reused: 51 signal pads, 6 VDD and 6 VSS core supply pads and 4 IOVDD and 4 IOVSS pads. West and east sides count from south to north, north and south sides from west to east.

.. list-table::
   :header-rows: 1

   * - side
     - pads
   * - west (19)
     - clk, IOVDD, IOVSS, rst_n, test_mode, scan_en, head0_start, head0_abort, VDD, VSS, head1_start, head1_abort, spi_cs_n, spi_sclk, spi_mosi, spi_miso, irq, IOVDD, IOVSS
   * - north (20)
     - seg_data[0] to seg_data[7], VDD, seg_clk, seg_valid, VSS, seg_data[8] to seg_data[15]
   * - east (16)
     - head0_fb_x, head0_fb_y, IOVSS, head0_gate, head0_fine[0] to head0_fine[5], head0_busy, IOVDD, VDD, VSS, VDD, VSS
   * - south (16)
     - VDD, VSS, VDD, VSS, IOVDD, head1_busy, head1_fine[5] to head1_fine[0], head1_gate, IOVSS, head1_fb_y, head1_fb_x

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA, chosen from its 10 pF tables. ``spi_miso`` uses sg13g2_IOPadTriOut16mA, whose delay tables end at 10 pF and whose own pad pin adds 0.25 pF to the board's 10 pF. The pad side and order are checked on the placed database by ``scripts/check_floorplan.tcl``.

The gate and fine-code flops are placed with the rest of their head's logic. On P17 they were moved to the core edge beside their own pads and locked, which left the gate flop and its inverter, which also feed the scheduler, driving 164 and 171 fF of wire back into the datapath at 1 ns of slew, so the strobe reached its pad 3.7 ns after the fine code and twelve fine-code pins of head 1 left before the window's early edge at the slow corner (by up to 2.25 ns). A group beside the pads needs output registers that drive only their pads.

Sizes
~~~~~

Utilization is standard-cell area over the core less the macros, their halos and the channel keep-outs (see Macros). It is 52% on the scan-inserted netlist at the floorplan, and the floorplan script derives the core from it. The figures below are those of run P15 (the netlist of commit a267418 with the floorplan that this text describes), with two multipliers a head.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - mapped cell area
     - 1.581 mm2
     - synthesis, ABC buffers removed
   * - scan flop growth
     - 0.162 mm2
     - 11,191 flops to sg13g2_sdfrbpq_1
   * - tie cells
     - 0.022 mm2
     - one tie cell for each tied pin
   * - macros with halos
     - 1.191 mm2
     - six 512x64 and two 512x32, 10 um halos
   * - channel keep-outs
     - 0.353 mm2
     - three channels of 200 um, each closed except 25 um beside each pin edge
   * - band-end keep-outs
     - 0.394 mm2 at the final core side
     - the strips between the outer segment macros' halos and the core edges, beside the band; their width is the core side less the band's 1.808 mm, so they grow with the core
   * - core side
     - s with s^2 = 1.765 / 0.52 + 1.544 + (s - 1.808) x 0.784, s = 2.309 mm
     - square core, rounded up to the site width and the row height
   * - die side
     - 3.030 mm
     - core, 40 um margin, pad cell, bond pad and seal ring on each side

The synthesis that keeps the adders fast gives about 122,500 logic cells (122,440 on P15), buffers and ties aside. The first estimate of 34,000 cells, and the plan's 68,000, counted the datapath before its widths and the two multipliers a head were settled, so the size limit is 245,000 logic cells, twice the design's own count. The core is 2.31 mm instead of the planned 1.67 mm, and the die outline frozen with the RTL is 3.030 mm square (9.181 mm2), which later passes must not exceed. The floorplan takes the largest core inside the frozen outline (2309.76 x 2309.58 um), so a later netlist can start slightly above 52%, as the netlist of commit f42e9f7 does at 52.4%. The north side's 20 pads need only 2.24 mm, so the core sets the die.

The table gives the logic cells and flops of each unit, summed over its instances. They come from a synthesis with the flow's settings that keeps the hierarchy (``make unit-cells``, RTL of commit 7f2b725), in which every instance is mapped alone. That loses the optimization across unit edges, and it keeps the register file's unused free-running count, so its total lies above the flat netlist's; on the RTL of 8b70dd6 it was 7.7% above (122,522 logic cells and 11,243 flops in P17's trial synthesis). A unit includes the synchronizers, clock gates and SEC-DED encoders and decoders inside it, and the state estimator its serial multipliers. The crossing solver is given without its divider.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - logic cells
     - flops
   * - SPI slave
     - 1
     - 382
     - 105
   * - register file
     - 1
     - 2,364
     - 412
   * - segment receiver
     - 1
     - 79
     - 28
   * - segment FIFO
     - 1
     - 521
     - 166
   * - segment writer
     - 1
     - 1,867
     - 242
   * - time base
     - 3
     - 1,014
     - 156
   * - head, own logic
     - 2
     - 1,870
     - 272
   * - feedback receiver
     - 4
     - 2,184
     - 452
   * - state estimator
     - 2
     - 26,586
     - 1,570
   * - path stepper
     - 2
     - 24,173
     - 1,842
   * - multiplier
     - 4
     - 9,748
     - 676
   * - crossing solver
     - 2
     - 31,446
     - 1,900
   * - divider
     - 2
     - 11,668
     - 508
   * - pulse scheduler
     - 2
     - 18,720
     - 3,048
   * - pads, reset synchronizers, clock muxes
     - 1
     - 28
     - 4
   * - total
     - 
     - 132,650
     - 11,381

Site use builds up from 52% through placement and repair (56% at global placement), the clock tree and timing repair, spares and decap (at least 10% of the cell area), which must leave room for hold delay cells.

Decap goes in before routing, tile by tile: each tile of 151.2 um (two strap pitches) takes decap for 12% of the logic cell area in it, on at most three quarters of its free sites, so that the decap lies within a strap pitch of the logic it serves and the densest logic still has some. The timing ECO tops up any tile whose logic fills a tenth of it and whose decap is under half that share, to the share, in its own free sites: beside segment memory 2 of head 0 the pin strip and the rows below the band are full of wire and load buffers, and the decap there stands in the 20 um of channel that the ECO opens beside the strip.

Every pad has a 70 um bond pad outside it that touches the pad's outer edge. Each signal port's pin lies on its pad's own pad pin at Metal5, the top signal layer, which the pad joins to the bond pad on TopMetal2 through its own stack.

Macros
~~~~~~

The six segment memories form a band along the north edge of the core, rotated so that their long side runs north to south, in three pairs that face a 200 um channel. Each channel is closed to placement except a 15 um strip beyond the 10 um halo along each pin edge, which holds the tie cells, the pin diodes and the memories' clock buffers; the registers and decoders stand below the channel's mouth, which is kept free of logic for 40 um. The timing ECO on the routed layout opens 20 um of each channel beside each strip for the cells it adds or sizes there (buffers on memory outputs far from their loads, wire buffers that repair makes stronger, decap), since the strips are full and legalization had moved such cells 130 to 330 um away; the middle 110 um of each channel stays closed. The plan's 100 um channels filled with logic and overflowed in global routing, and wider open channels still overflowed over the memories, whose only free layer, Metal5, the supply via stacks cut (``runs/route_band.rst``). The band is centred, and the strips between its outer macros' halos and the core's east and west edges, 250 um wide, are closed to placement too: on P14 placement put logic there that the outer macros' read data reached across the macro, and global routing overflowed horizontally at both band ends (``runs/route_p14.rst``). R90 puts a macro's pins on its east edge and R270 on its west edge, so the west macro of each pair is R90 and the east one R270. From west to east the band holds head 1 memories 0 and 1, head 1 memory 2 and head 0 memory 2, and head 0 memories 1 and 0, so each head's datapath lies under its half of the band. The two log memories sit on the south edge, flipped (MX) so that their pins face north, 60 um above the core edge so pad wires pass beneath: head 1's at the west end and head 0's at the east end, beside its pads.

Power grid
~~~~~~~~~~

Standard-cell rows have Metal1 rails and Metal5 horizontal straps. TopMetal1 vertical and TopMetal2 horizontal straps cover the core, and a core ring on the top metals is fed from the six VDD and six VSS pads. The band macros' Metal4 supply pins run east to west once rotated, so TopMetal1 stripes cross them with stacked vias over every pin segment, and Metal5 over the band is left to east-west signals. The log macros' upright Metal4 pins are crossed by the Metal5 straps.

The static drop limit of 2% at 1.25 times the peak workload is taken as 1.6% at the peak workload itself, since a static drop scales with current. The bench's workload run prints the peak window (``peak_start_ns`` and ``peak_end_ns``), and the sign-off takes its power over that window.

Clock
~~~~~

The clock pad is beside the south-west corner. A trunk on Metal4 and Metal5 at double width and spacing runs from it to a root near the core centre, and the tree is built below the root. The insertion budget at the slow corner is 0.3 ns in the pad, 0.9 ns in the trunk and 1.6 ns in the tree, 2.8 ns within the 3.5 ns limit, with a skew of at most 0.6 ns. Insertion is measured at each register's active edge. The SRAM clock pins hang on the register tree, so a macro and the registers beside it share a branch.

After the tree is built, a leaf net whose registers are clocked more than 0.2 ns ahead of the register mean gets delay buffers in front of its driver. In the timing ECO on the routed layout, registers that capture failing setup paths earlier than their launch registers are clocked later by up to four delay cells on their own clock pins, as far as the paths they launch keep 0.2 ns of setup slack and no later than the latest register's clock before the mend, so that neither the insertion nor the skew between registers grows (without that bound, the mend in P17's ECO took the skew from 0.584 to 0.676 ns). The tree and global-route stages run no mend: on P19 it clocked more than a thousand registers up to the tree's latest one, and the skew came out at 1.02 ns. On P17's global route every failing path lost 0.26 to 0.59 ns to such early capture clocks. After that mend, the ECO gives every register clocked more than 0.585 ns before the latest one a delay cell on its own clock pin, pass by pass, as long as the paths it launches keep a slack of zero or more: P20's tree had left 21 of head 0's registers up to 0.72 ns before the latest, and P20P2's skew between registers is 0.589 ns at the slow corner. The ECO runs in two rounds: the first repairs the routed layout on the sign-off extraction of the finished base layout, and the second repairs the first round's layout on the sign-off extraction of that layout, since a session times the cells it adds without parasitics.

Timing repair after the tree and at global route removes the chains of single-load buffers that setup repair strings, and repairs by sizing, pin swaps, cloning and load splitting. At global route, drivers are first sized and buffered for their routed wires with 30% margin on slew and 20% on capacitance. Hold is repaired to 0.05 ns everywhere and to 0.2 ns on paths from the input ports, since sign-off's extraction read P15's ``seg_data[0]`` 0.10 ns shorter than the flow.

Each asynchronous reset net with 64 loads or more gets a buffer tree of its own once the clock tree is built: an sg13g2_buf_16 beside the reset synchronizer, then levels of sg13g2_buf_8 and sg13g2_buf_4 leaves, at most eight loads a buffer, with every register the same number of levels down. Fanout repair alone built the core reset as chains of up to ten small buffers, which missed recovery.

Scan
~~~~

Every flop is a scan flop (sg13g2_sdfrbpq_1, or sg13g2_sdfrbp_1 where Q_N is used). Four chains of about equal length are stitched by placement. They enter on ``head0_fb_x``, ``head0_fb_y``, ``head1_fb_x`` and ``head1_fb_y`` and leave on ``head0_fine[0]``, ``head0_fine[1]``, ``head1_fine[0]`` and ``head1_fine[1]`` through muxes selected by the scan enable. While ``test_mode`` is high and ``scan_en`` low (capture cycles and test mode at rest) those pins read 0, because in test mode the core selects its own tied scan outputs onto them. The scan enable of every flop and clock gate and the select of each scan-out mux is ``scan_en`` AND ``test_mode``, taken from one kit cell (``u_scan_gate``), so ``scan_en`` does nothing in mission mode. A lock-up latch (sg13g2_dllrq_1) sits where a chain passes from the ``clk`` tree to a branch behind a test clock mux. No chain starts or ends on a synchronizer stage.
