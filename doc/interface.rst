Aubisque-PSO interface
======================

This note gives everything that is seen at the pins and registers of Aubisque-PSO. A testbench written from it alone must be able to check the chip. Numbers that verification needs are stated once, here or in the specification (``doc/spec.rst``), and nowhere else.

Pins
----

All signal pins are on 3.3 V pads. Inputs are asynchronous to ``clk`` unless a clock is named.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 117.5 MHz (8.51 ns); scan clock at 25 MHz in test mode
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``test_mode``
     - in
     - static
     - 1 selects scan test; tied low on the board
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable; no effect while ``test_mode`` is low, so the board may leave it at any level
   * - ``spi_cs_n``, ``spi_sclk``, ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI register port, mode 0, up to 10 MHz
   * - ``spi_miso``
     - out, tri-state
     - ``spi_sclk``
     - driven only while ``spi_cs_n`` is low
   * - ``irq``
     - out
     - async status
     - interrupt, active high, level
   * - ``seg_clk``, ``seg_valid``, ``seg_data[15:0]``
     - in
     - ``seg_clk``
     - segment port, 50 MHz forwarded clock, data captured on the rising edge
   * - ``headN_fb_x``, ``headN_fb_y``
     - in
     - async
     - feedback frames of head N (N = 0, 1), 20 Mbit/s
   * - ``headN_start``, ``headN_abort``
     - in
     - async
     - path start (rising edge) and abort (level), each level held for at least two ``clk`` periods (17 ns)
   * - ``headN_gate``
     - out
     - ``clk``
     - laser gate, active high
   * - ``headN_fine[5:0]``
     - out
     - ``clk``
     - delay-line code, valid from the gate's rising edge
   * - ``headN_busy``
     - out
     - async status
     - head N is running a path

In test mode (``test_mode`` high) every register is clocked from ``clk``, the SPI and segment-port logic included, the reset synchronizers are bypassed so ``rst_n`` acts directly, both gates are held low, ``head0_fb_x``, ``head0_fb_y``, ``head1_fb_x`` and ``head1_fb_y`` are the inputs of scan chains 0 to 3, and ``head0_fine[0]``, ``head0_fine[1]``, ``head1_fine[0]`` and ``head1_fine[1]`` are their outputs.

Reset and clocks
----------------

``rst_n`` resets the whole chip. It is asserted asynchronously and released through reset synchronizers in the ``clk`` and ``seg_clk`` domains, so ``seg_clk`` must run from before ``rst_n`` rises. The first SPI frame may start once ``rst_n`` has been high for 8 ``clk`` cycles with ``spi_cs_n`` high for at least 4 of them. The first segment transfer may start 8 ``seg_clk`` cycles after ``rst_n`` rises.

The SPI logic is held in reset while ``spi_cs_n`` is high and while the core is in reset. After a core reset it stays in reset until ``spi_cs_n`` has been seen high in the ``clk`` domain, so the rest of a frame that was cut by the reset is ignored. It leaves reset at the falling edge of ``spi_cs_n``. Test mode keeps the SPI logic out of this reset, so after ``test_mode`` falls the host holds ``spi_cs_n`` high for at least 4 ``clk`` cycles before the next frame; a frame that starts as test mode ends is not framed.

A reset of one domain alone, and what is kept:

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
   * - ``rst_n``
     - everything
     -
   * - ``spi_cs_n`` high
     - the SPI shift logic and a read in progress
     - a write whose 40th clock has been seen completes
   * - head N soft reset (``CONTROL.headN_reset``)
     - head N's estimator, stepper, solver, queue, gate, arm bit, ring pointers, log pointers and its counters
     - the other head, both ports, registers of head N that the host wrote, the reset drop counter
   * - segment-port reset (``CONTROL.seg_reset``)
     - the ``seg_clk`` side and a partly received record; records still in the FIFO are dropped and counted
     - both heads, the ring pointers, the reset drop counter

Soft resets are level bits. A head leaves reset in the cycle after ``CONTROL.headN_reset`` is written 0. The segment port leaves reset only after its ``seg_clk`` side has acknowledged the release. ``STATUS.seg_reset_active`` reads 1 from the write of 1 until that acknowledge reaches the ``clk`` domain, at most 8 ``seg_clk`` plus 4 ``clk`` cycles after the write of 0.

No port accepts a transfer while the logic behind it is in reset. SPI writes to a head's registers, other than ``CONTROL``, are ignored while that head is in reset, and reads return the values held. A record that arrives for a head in reset, or while the segment port is in reset, is dropped whole and counted in ``RESET_DROPS``.

SPI register port
-----------------

Mode 0 (``spi_sclk`` idle low, data sampled on the rising edge, changed on the falling edge), most significant bit first. A frame starts at the falling edge of ``spi_cs_n``.

.. list-table::
   :header-rows: 1

   * - access
     - clocks
     - frame on ``spi_mosi``
     - frame on ``spi_miso``
   * - write
     - 40
     - ``0``, address[6:0], data[31:0]
     - zero
   * - read
     - 48
     - ``1``, address[6:0], 8 turnaround bits (ignored), 32 ignored bits
     - zero for 16 clocks, then data[31:0]

A write takes effect in the ``clk`` domain at most 6 ``clk`` cycles after the 40th rising edge, even if ``spi_cs_n`` rises right after that edge. A frame cut short by ``spi_cs_n`` rising earlier has no effect. A read samples its register in the ``clk`` domain at most 6 ``clk`` cycles after the 8th rising edge, which ends the command byte, and not before it, so the value returned is the one held about 8 ``spi_sclk`` periods before the data starts. Read side effects (a log pop) happen only for a frame that reaches its 16th clock. ``spi_miso`` is high impedance while ``spi_cs_n`` is high. Between frames ``spi_cs_n`` stays high for at least one ``spi_sclk`` period.

Registers
---------

Addresses are word addresses. Unused bits read 0 and are ignored on write. Writes to read-only registers are ignored. Unused addresses read 0 and ignore writes. Head N's registers lie at base 0x20 (head 0) and 0x40 (head 1).

Chip registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0x41554231
   * - 0x01
     - ``CAPABILITY``
     - RO
     - [3:0] multipliers a head, [15:8] solve interval in cycles, [23:16] queue depth (8)
   * - 0x02
     - ``CONTROL``
     - RW
     - [0] head0_reset, [1] head1_reset, [2] seg_reset; reset value 0
   * - 0x03
     - ``STATUS``
     - RO
     - [0] seg_reset_active, [1] head0 busy, [2] head1 busy
   * - 0x04
     - ``IRQ_STATUS``
     - RO, write 1 to clear
     - see below
   * - 0x05
     - ``IRQ_ENABLE``
     - RW
     - same bit positions as ``IRQ_STATUS``; reset value 0
   * - 0x06
     - ``RESET_DROPS``
     - RO
     - [15:0] records dropped because their head or the segment port was in reset; saturating; cleared only by ``rst_n``
   * - 0x07
     - ``TIME``
     - RW
     - [25:0] time base as the host sees it, one count per ``clk`` cycle; a write loads it, to align the logs with an outside clock, and changes only what later ``TIME`` reads and log entries show, never when a pulse fires
   * - 0x08
     - ``ECC_TEST``
     - RW
     - error injection for testing the SEC-DED paths, see below; reset value 0

``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is set in both. The status bits are set by events and stay set until written 1. An event in the cycle of a clearing write leaves its bit set.

.. list-table::
   :header-rows: 1

   * - bit
     - event (head 0; head 1 is the bit plus 8)
   * - 0
     - path done
   * - 1
     - head stopped with an error (underrun or uncorrectable record)
   * - 2
     - path aborted
   * - 3
     - log level reached (``LOG_COUNT`` at or above ``LOG_LEVEL``, checked after each log write)
   * - 4
     - log overflow (a pulse was lost because the log was full)
   * - 5
     - record dropped by header check

``ECC_TEST`` lets the host check the SEC-DED paths in the field. A write with bit 31 set arms it, and it flips one or two bits of the next stored word of the kind it selects, as that word is written. Bit 31 reads 1 until that word has been written, and a write while it is set replaces the request.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [5:0]
     - first bit to flip (0 to 63 in a record word, 0 to 31 in a log word)
   * - [13:8]
     - second bit to flip
   * - [14]
     - flip the second bit too
   * - [17:16]
     - segment memory (0, 1 or 2) whose word of the next record is damaged
   * - [20]
     - 0: the next record sent to either head; 1: the next log word written by the head in [21]
   * - [21]
     - head whose next log word is damaged
   * - [31]
     - armed

A record sent to a head that drops it by the header check, or while the head or port is in reset, still uses up the request. Flipping stored check bits 0 and 1 (bits 57 and 58) of a record word whose data are all zero stores an all-zero word.

Head registers
~~~~~~~~~~~~~~

Offsets from the head's base.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x00
     - ``HEAD_CONTROL``
     - RW
     - [0] arm (also cleared by the start of a path, by abort and by soft reset)
   * - 0x01
     - ``HEAD_STATUS``
     - RO
     - [0] busy, [1] armed, [2] underrun error, [3] record error, [4] aborted, [11:8] queue entries; [2] to [4] are cleared by the start of a path, by the head's soft reset and by ``rst_n``
   * - 0x02
     - ``PITCH``
     - RW
     - [19:0] pulse pitch in counts, at least 1; reset value 1024
   * - 0x03
     - ``SPACING``
     - RW
     - [15:0] least cycles from one gate rise to the next; reset value 16
   * - 0x04
     - ``GATE_WIDTH``
     - RW
     - [7:0] gate high time in cycles, 1 to 255 (0 acts as 1); reset value 4
   * - 0x05
     - ``GAIN_P``
     - RW
     - [15:0] position gain, value / 2^16; reset value 0x8000
   * - 0x06
     - ``GAIN_V``
     - RW
     - [15:0] velocity gain, value / 2^24 per cycle; reset value 0x37b4
   * - 0x07
     - ``GAIN_A``
     - RW
     - [15:0] acceleration gain, value / 2^36 per cycle squared; reset value 0xc15d
   * - 0x08
     - ``RING``
     - RO
     - [9:0] read pointer, [25:16] write pointer (each a 9-bit address and a lap bit)
   * - 0x09
     - ``ERRORS``
     - RO
     - [7:0] bad X frames, [15:8] bad Y frames, [23:16] corrected record words, [31:24] dropped headers; each saturating
   * - 0x0A
     - ``PULSES``
     - RO
     - [31:0] gates fired, wrapping
   * - 0x0B
     - ``LATE``
     - RO
     - [15:0] late pulses, [31:16] pulses held by the spacing guard; each saturating
   * - 0x0C
     - ``LOG_COUNT``
     - RO
     - [9:0] entries in the log, [16] overflow (sticky until soft reset), [31:20] lost pulses, saturating
   * - 0x0D
     - ``LOG_DATA``
     - RO, read pops
     - [25:0] pulse time, corrected, [31:26] the check bits as stored; reads 0 when empty; a read pops the entry it returns, and a read that returns 0 pops nothing
   * - 0x0E
     - ``LOG_LEVEL``
     - RW
     - [9:0] interrupt level; reset value 256
   * - 0x0F
     - ``LOG_FLAGS``
     - RO
     - [0] last popped entry had a corrected error, [1] it had an uncorrectable error

Counters of a head are cleared by its soft reset and by ``rst_n``. ``LOG_FLAGS`` is cleared only by ``rst_n``.

Segment port
------------

A transfer is 12 words on ``seg_data``, one a ``seg_clk`` rising edge, while ``seg_valid`` is high. ``seg_valid`` is high for exactly 12 consecutive cycles and low for at least one cycle between transfers. Framing restarts on each rising edge of ``seg_valid``: the first word after it is a header. A transfer whose ``seg_valid`` falls before the 12th word is dropped whole without a count. ``seg_clk`` runs without pause, and a transfer is taken in at the rising edge after its last word.

Header (word 0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [9:0]
     - record pointer, 9-bit address and lap bit [9]
   * - [13:10]
     - ignored
   * - [14]
     - restart
   * - [15]
     - head (0 or 1)

Words 1 to 11 carry record bits [15:0], [31:16] up to [170:160] in word 11's bits [10:0]. Word 11's bits [15:11] are ignored.

A record is written if the header's pointer equals the head's write pointer and the ring is not full (write pointer minus read pointer, modulo 1024, below 512). The write pointer then advances by one. A header with restart set, for a head that is not busy, first sets both pointers to the header's pointer and is then written. Any other header drops the record, counts it in ``ERRORS[31:24]`` and sets the dropped-header interrupt. The record's three words are written into the three segment memories in the same cycle, so a stepper read never sees half a record. A record is in the ring, and counted in ``RING``, at most 12 ``clk`` cycles after the ``seg_clk`` edge that captures its last word.

Records
-------

A record is 171 bits. Coordinates are signed 24-bit counts in the feedback frames' units. Lengths are unsigned counts along the path.

.. list-table::
   :header-rows: 1

   * - bits
     - line record
     - arc record
   * - [0]
     - 0
     - 1
   * - [1]
     - last record of the path
     - last record of the path
   * - [2]
     - zero
     - 1 counter-clockwise, 0 clockwise
   * - [26:3]
     - start x
     - start x
   * - [50:27]
     - start y
     - start y
   * - [70:51]
     - length L
     - arc length L, at most 256 pitches
   * - [94:71]
     - direction x, signed, value / 2^22
     - centre x
   * - [118:95]
     - direction y, signed, value / 2^22
     - centre y
   * - [134:119]
     - zero
     - sine mantissa S, unsigned
   * - [150:135]
     - zero
     - versine mantissa C, unsigned
   * - [154:151]
     - zero
     - shift k
   * - [166:155]
     - zero
     - curvature mantissa K, unsigned
   * - [170:167]
     - zero
     - curvature shift e

For an arc of radius R and step angle theta (the pitch over R): sin(theta) = S / 2^(16+k), 1 - cos(theta) = C / 2^(17+2k), and the curvature 1/R = K / 2^(20+e). R lies between 256 and 2^23 counts and theta is at most 1/8 rad. A direction vector is a unit vector. The specification gives how targets are stepped from these fields.

Paths, pulses and the log
-------------------------

The host loads records, writes ``PITCH``, ``SPACING``, ``GATE_WIDTH`` and the gains, then sets ``HEAD_CONTROL.arm``. A rising edge on ``headN_start`` that follows a low level seen while armed starts the path at the read pointer. The arm bit clears and ``headN_busy`` rises within 4 cycles of the edge at the pin.

The first target is the start point of the first record. Further targets follow every ``PITCH`` counts of path length, across record ends: the length left over at a record's end is carried into the next record, whose start point must equal the previous end. Each target gets one gate pulse at the moment the spot crosses the line through the target normal to the path.

A pulse fires on the cycle its solved time is reached, and ``headN_fine`` gives the fraction of the cycle by which the external delay line must delay it, in 1/64 cycle. If the spot is already past the target when the pulse is solved, or the solved time has passed, the pulse fires on the next cycle with fine code 0 and is counted as late. A pulse is held while fewer than ``SPACING`` cycles have passed since the last gate rise, fires when that ends with fine code 0, and is counted in ``LATE[31:16]``. A spot at rest, moving away from the target, or more than 2^25 cycles from it fires nothing: its pulse waits, and is solved again until a crossing comes within range.

Each gate lasts ``GATE_WIDTH`` cycles, and a pulse also waits while the gate is high, so gate rises are at least the larger of ``SPACING`` and ``GATE_WIDTH`` + 1 cycles apart. ``headN_fine`` changes only on a gate's rising edge, and is 0 after ``rst_n`` or the head's soft reset.

The head is done when the last record has been stepped, no solve is in flight and every queued pulse has fired. ``busy`` then falls, in the cycle after the first cycle in which all three hold, and the done interrupt is set in that cycle. Abort (``headN_abort`` high) drives the gate low within 4 cycles of the pin, flushes the queue, stops the path, clears arm and busy, and sets the aborted bit and interrupt. A start edge while busy, or while abort is high, is ignored. The aborted bit and interrupt are set by every rising edge of abort, also while idle. The stepper fetches one record ahead, so after an abort or an error the read pointer has passed the records fetched, and the host loads the next path with a restart header. The stepper stops the path with an underrun error when it reaches the write pointer before a last record, and with a record error on an uncorrectable word; both flush the queue and set the error interrupt.

Every fired pulse writes the ``TIME`` value of its gate rise into the head's log, with 6 check bits. The log holds 512 entries. When it is full, a pulse is not logged, the lost count rises and the overflow bit and interrupt are set. If a log write and a ``LOG_DATA`` read meet in one cycle, the write goes first and the read is served in the next cycle, with no effect seen by the host.

Feedback frames
---------------

Each axis sends a frame every 2 us, within 5% (1.9 to 2.1 us). The line idles high. A frame is a start bit 0, the 24-bit position most significant bit first, the CRC-8 of the position (polynomial 0x07, initial value 0, most significant bit first), and a stop bit 1: 34 bits at 20 Mbit/s, 1.7 us. The drive samples the position at the falling edge of the start bit. A frame with a bad CRC or a stop bit of 0 is dropped and counted in ``ERRORS``. The receiver tolerates a bit rate within 1% of 20 Mbit/s.

A start bit is taken only after the line has been high for 26 ``clk`` cycles. At the pin this means it is always taken after 27 cycles (229.8 ns) of high line and never after fewer than 25 (212.8 ns). The shortest gap ahead of a frame, stop bit included, is 233.5 ns, at 1.9 us and a rate 1% slow. The first frame after ``rst_n`` is received if its start bit falls at least 30 cycles after ``rst_n`` rises. A head's soft reset leaves this count running. A low glitch less than 25 cycles before a start bit loses that frame.

After two bad frames in a row, with no good frame, reset or soft reset between them, the receiver takes no start for 55 cycles after the second one's stop bit. The next frame is then missed and not counted in ``ERRORS``, and the receiver can miss up to four more while it finds a frame's start. A receiver that leaves reset inside a frame, with a constant position, receives one of the first 7 frames that start after it leaves reset and every frame after it, unless a start inside a frame reads as a good frame, which the specification's Feedback receiver section bounds.

SEC-DED codes
-------------

Record words use a (64,57) code and log words a (32,26) code, both Hsiao codes whose data columns are the check-bit sets of weight 3, then 5, then 7, each set in colexicographic order (by its highest member, then the next). Check bit i is the exclusive OR of the data bits whose column contains i. The first 32 columns of the 57-bit code are those of the Hamming code in Figure 5 of *Implementing CANopen in hardware*. Check bits 0 and 1 of each code are stored inverted. A stored word holds data in its low bits and check bits above them: bits [56:0] and [63:57] for a record word, [25:0] and [31:26] for a log word. Record bits [56:0] go in segment memory 0, [113:57] in memory 1 and [170:114] in memory 2.

Measurements
------------

The testbench measures the two performance figures at the pins, in the workload run.

``solve_cycles`` is measured on a path whose pulses are due faster than the chip can solve them, with ``SPACING`` at 1 and ``GATE_WIDTH`` at 1, so every pulse fires late, one cycle after its solve. It is the mean number of ``clk`` cycles between consecutive rising edges of the gate, over at least 64 pulses of the slower head, skipping the first 8 pulses of the path.

``feedback_latency_cycles`` is measured with the spot held at rest short of an armed path's next target, so that its pulse waits. A frame is then sent whose position puts the spot past the target along the path. The latency is the number of ``clk`` cycles from the end of that frame's stop bit at the pin to the rising edge of the gate, and the figure is the largest over at least 16 such steps at different phases of the solve schedule.

``peak_start_ns`` and ``peak_end_ns`` bound the window in which both heads solve at full rate, the segment port streams records and both logs are written.
