Cashew-POL interface
====================

Cashew-POL takes the dual-line sample stream of one 2,048-column sensor segment on the west edge and
sends calibrated S0, degree of linear polarization (DoLP) and angle of polarization (AoP) for every
column out of the east edge. This document gives what is seen at the ports and in the registers,
fully enough to verify from. The block is built with ``LANES = 2``.

Release 2.2 adds the ``DARK_LEVEL`` register and the dark-site mask (see Registers and Polar
conversion). Release 2.1, which release 2.2 is built on, has neither, and address 2 is unused there.
Everything else stated here holds for both releases.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_pix``
     - in
     - 1
     -
     - west
     - pixel clock, 1.0 GHz
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - west
     - reset of the clk_pix domain, active low
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - west
     - reset of the clk_fab domain, active low
   * - ``pix_valid``
     - in
     - 1
     - clk_pix
     - west
     - a word is present
   * - ``pix_type``
     - in
     - 2
     - clk_pix
     - west
     - word type
   * - ``pix_data``
     - in
     - 48
     - clk_pix
     - west
     - ``{B1, A1, B0, A0}``, 12 bits each, or a configuration word
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - clocks the clk_fab logic from clk_pix, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - clk_pix
     - west
     - scan chain inputs
   * - ``clk_fab``
     - in
     - 1
     -
     - east
     - fabric clock, 625 MHz, asynchronous to clk_pix
   * - ``out_valid``
     - out
     - 1
     - clk_fab
     - east
     - a beat is offered
   * - ``out_first``
     - out
     - 1
     - clk_fab
     - east
     - the beat holds columns 0 to 3 of a line
   * - ``out_last``
     - out
     - 1
     - clk_fab
     - east
     - the beat holds columns 2,044 to 2,047 of a line
   * - ``out_data``
     - out
     - 160
     - clk_fab
     - east
     - four sites
   * - ``out_ready``
     - in
     - 1
     - clk_fab
     - east
     - the receiver takes the beat
   * - ``stat_err``
     - out
     - 3
     - clk_fab
     - east
     - sticky error flags
   * - ``scan_out``
     - out
     - 8
     - clk_pix
     - east
     - scan chain outputs

A beat is transferred on a rising edge of ``clk_fab`` at which ``out_valid`` and ``out_ready`` are
both high. Once ``out_valid`` is high, it and the beat stay unchanged until the transfer.

Sensor geometry and sites
-------------------------

A site is one column. Line A carries the 0 degree sample on even columns and the 45 degree sample on
odd ones. Line B carries 135 degrees on even columns and 90 degrees on odd ones. Line A sees a scene
row one or two line periods before line B does, so the block delays line A by the programmed number
of lines (the line delay) and combines it with the current line B.

Input word ``k`` of a line (``k`` = 0 to 1,023) carries columns ``2k`` (site 0) and ``2k + 1``
(site 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Sample
   * - 11:0
     - A0, line A of column ``2k`` (0 degrees)
   * - 23:12
     - B0, line B of column ``2k`` (135 degrees)
   * - 35:24
     - A1, line A of column ``2k + 1`` (45 degrees)
   * - 47:36
     - B1, line B of column ``2k + 1`` (90 degrees)

Samples are unsigned.

Word types
----------

.. list-table::
   :header-rows: 1

   * - ``pix_type``
     - Word
   * - 0
     - pixel word
   * - 1
     - start-of-line word, a pixel word that carries columns 0 and 1
   * - 2
     - configuration payload word
   * - 3
     - configuration header word, the first word of every packet

Words are taken only in cycles with ``pix_valid`` high. The receiver cannot be stalled.

Lines
-----

A line is a start-of-line word followed by exactly 1,023 pixel words, in 1,024 consecutive cycles.
Between lines there is blanking, nominally 80 cycles, in which ``pix_valid`` may be low or
configuration packets may be sent. Blanking must be at least 16 cycles, counted from the cycle after
the previous line's last pixel word to the cycle before the next start-of-line word. A pixel word
outside a line does not count.

A line is sent out (emitted) when, at its start-of-line word, the calibration-enable bit is set and
the aligner is primed, which means that the priming count is at least the line delay. The count rises
by one when a line completes, that is, when its 1,024th word arrives. It is set to zero by:

- the end of a clk_pix reset,
- a start-of-line word whose line delay differs from the previous line's (a change of the line delay
  takes effect at the next start-of-line word),
- a cut line, at the word that cuts it,
- a pixel word outside a line,
- a start-of-line word after a short blanking (below).

Where the count is zeroed at a start-of-line word, the line that starts there is not emitted but is
counted once it completes. Lines that are not emitted still pass through the aligner. For example,
with a line delay of two, the first two lines after a reset only prime the aligner and the third can
be emitted.

Framing errors
~~~~~~~~~~~~~~

Every case below sets the framing flag (``stat_err[2]``).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Within a line, a cycle with ``pix_valid`` low, or a word of type 1, 2 or 3, before the
       1,024th word (a cut line, or short line)
     - The line ends there. Beats of it that are complete have been or will be sent, and no beat with
       ``out_last`` is sent for it. The priming count restarts. A type 2 or 3 word that cuts a line is
       discarded and the packet parser returns to idle. A type 1 word that cuts a line starts a new
       line, which is not emitted.
   * - A pixel word (type 0) outside a line, which includes the words of a line whose start-of-line
       word was lost
     - The word is discarded, and the priming count restarts.
   * - A start-of-line word with fewer than 16 blanking cycles before it, that is, at most 16
       cycles after the previous line's last pixel word
     - The new line is processed but not emitted, and the priming count restarts.
   * - A configuration packet that is cut, or malformed (see Configuration packets)
     - As stated there.

Because a line is exactly 1,024 words, a long line is a complete line followed by pixel words
outside a line. It is emitted whole, and the extra words are discarded as above.

Output beats
------------

Each emitted line leaves the block as 512 beats in column order. Beat ``j`` carries columns ``4j`` to
``4j + 3``, column ``4j + m`` in site ``m``:

.. list-table::
   :header-rows: 1

   * - Bits of site ``m``
     - Field
   * - ``40m + 15`` to ``40m``
     - S0, unsigned
   * - ``40m + 27`` to ``40m + 16``
     - DoLP, unsigned, 4,096 would be 1.0
   * - ``40m + 39`` to ``40m + 28``
     - AoP, 4,096 units to 180 degrees

``out_first`` is high on beat 0 and ``out_last`` on beat 511. A cut line (see Framing errors, FIFO
overflow and Resets) ends without a beat with ``out_last``, and the receiver must drop a partial line
when it sees ``out_first`` before ``out_last``. Any beat that follows a cut, apart from the rest of a
line whose ``out_first`` was sent, starts with ``out_first``.

Configuration packets
---------------------

A packet is a header word (type 3) followed by its payload words (type 2). Packets are sent in
blanking. Cycles with ``pix_valid`` low may fall inside a packet.

Header fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:44
     - opcode: 1 register write, 2 calibration load, others reserved
   * - 43:40
     - register address (register write)
   * - 31:0
     - register data (register write)
   * - 26:16
     - first column, 0 to 2,047 (calibration load)
   * - 7:0
     - number of columns minus one (calibration load)

A register write is the header alone. Header bits outside the fields of its opcode are ignored. A calibration load of ``n`` columns carries ``3n`` payload
words, three for each column in column order, starting at the first column and wrapping from 2,047
to 0. The 117-bit calibration word of a column is ``{w2[20:0], w1, w0}`` where ``w0`` is the first of
its three payload words. Bits 47:21 of ``w2`` are ignored.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Payload word (type 2) while no packet is open, which includes every payload word after a
       clk_pix reset until the next header
     - The word is discarded and the framing flag is set.
   * - Header with a reserved opcode
     - The packet is discarded and the framing flag is set. Its payload words are then discarded as
       above.
   * - Header, start-of-line word or pixel word before the last payload word of a calibration load
     - The load ends. Columns whose three words all arrived have been written and the others are
       not. The framing flag is set. A new header starts a new packet, and a pixel word is processed
       as a pixel word.
   * - A configuration word inside a line
     - See Framing errors. It is not parsed.
   * - Register write to an unused address (3 to 15, and 2 in release 2.1)
     - No effect.

Registers
---------

Registers are written by packets only and cannot be read back. All are reset by a clk_pix reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0
     - ``CTRL``
     - 0
     - 0
     - ``cal_enable``: lines may be emitted, and parity is checked
   * -
     -
     - 1
     - 0
     - ``line_delay``: 0 for one line, 1 for two lines
   * - 1
     - ``STATUS_CLEAR``
     - 2:0
     - 
     - a 1 clears the matching flag of ``stat_err``
   * - 2
     - ``DARK_LEVEL``
     - 15:0
     - 0
     - dark threshold: a site whose S0 is below it is sent with DoLP and AoP 0 (release 2.2)

Bits of the data field that no register holds are ignored, for example bits 31:16 of a
``DARK_LEVEL`` write. Writes take effect in the cycle after the header has been registered, except
that ``cal_enable`` and ``line_delay`` are sampled at each start-of-line word and ``DARK_LEVEL`` at
each start-of-line word that begins an emitted line, and each holds for that line. A ``CTRL`` or
``DARK_LEVEL`` write whose header comes at least 8 cycles before such a word applies to that line.
For a header closer to the line the order is free, and the line uses one of the values that the
register held in the 8 cycles before the word, the same one for the whole line. A line that is not emitted leaves the sampled ``DARK_LEVEL``
as it was, so the sites of a line always use the value of their own line, also when the next line
starts after a short blanking or after a cut. A flag that is set
in the same cycle as its clear stays set. A flag that is cleared within 2 ``clk_fab`` cycles of
being set may not show at ``stat_err``.

Status flags
------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Set by
   * - 0
     - parity
     - a calibration word that fails parity, read for an emitted line
   * - 1
     - overflow
     - a beat that found the FIFO full
   * - 2
     - framing
     - the cases of Framing errors and Configuration packets

The flags are sticky in the clk_pix domain and are cleared by a clk_pix reset or by
``STATUS_CLEAR``. Each bit is synchronized separately into clk_fab and reaches ``stat_err`` within
four ``clk_fab`` cycles of its change. ``stat_err`` is 0 while clk_fab logic is in reset. A framing
error sets its flag in the ``clk_pix`` cycle after the input port register takes the word that causes
it (or the cycle with ``pix_valid`` low that cuts a line).

Calibration memory
------------------

Each column has a 117-bit calibration word. Bits ``9j + 8`` to ``9j`` hold coefficient
``m[r][i]`` with ``j = 4r + i``, a 9-bit two's-complement number scaled by 1/64. Row ``r`` is 0 for
S0, 1 for S1 and 2 for S2. Input ``i`` is 0 for the 0 degree intensity, 1 for 45, 2 for 90 and 3 for
135. Bits 116 to 108 are parity bits. Bit ``108 + g`` makes the 13 bits ``{word[108 + g],
word[12g + 11 : 12g]}`` have even parity, for ``g`` = 0 to 8. The loader supplies the parity bits.

The memory keeps its contents through both resets and holds no defined value at power-up. A word is
checked whenever it is read for an emitted line, which needs ``cal_enable``. A word that fails
parity sets the parity flag and is still used as read. An emitted line reads the word of every column
whose pixel word arrived, whether or not the column's beat leaves the block, and no other, except
that a clk_pix reset stops the reads in flight and clears the flag. For example, a line cut after 101
words reads columns 0 to 201, although columns 200 and 201 are in no complete beat, and a complete
line whose beats are cut by a FIFO overflow or a clk_fab reset reads all 2,048.

A calibration load that arrives in blanking, even in the last cycle before a start-of-line word,
is written before any read for the following line, so that line uses the new word. The memory ports
take writes and reads with the same delay from the input port register, and the two come from
different input cycles, so they never meet.

Arithmetic
----------

The output of a site depends only on its four intensities and its calibration word. Every operation
below is on integers, and ``>>`` is an arithmetic shift, which rounds toward minus infinity.

Interpolation
~~~~~~~~~~~~~

Let ``A(c)`` be the delayed line A sample and ``B(c)`` the line B sample of column ``c``. An even
column has ``I0 = A(c)`` and ``I135 = B(c)``, and takes ``I45`` and ``I90`` from its neighbors. An odd
column has ``I45 = A(c)`` and ``I90 = B(c)``, and takes ``I0`` and ``I135`` from its neighbors. A
missing intensity is ``(left + right + 1) >> 1``, where left and right are that angle's samples of
columns ``c - 1`` and ``c + 1``. Column 0 has no left neighbor and column 2,047 no right one, so there
the single neighbor is used for both. The last column before a cut is treated like column 2,047,
since its right neighbor never arrives.

Calibration
~~~~~~~~~~~

For each row ``r``, ``acc[r] = sum over i of m[r][i] * I[i]``, exact (24 bits signed), and
``S[r] = (acc[r] + 32) >> 6``. S0 is then clamped to 0 to 65,535 and S1 and S2 to -32,768 to
32,767. With the nominal word (S0 row 32, 32, 32, 32; S1 row 64, 0, -64, 0; S2 row 0, 64, 0, -64)
the result is ``S0 = (I0 + I45 + I90 + I135 + 1) >> 1``, ``S1 = I0 - I90`` and ``S2 = I45 - I135``.

Polar conversion
~~~~~~~~~~~~~~~~

A CORDIC in vectoring mode works on ``x = 64 * S1`` and ``y = 64 * S2`` with a 16-bit angle ``z``,
in which 65,536 units make a full turn. First the vector is folded into the right half-plane: if
``x < 0`` then ``x = -x``, ``y = -y`` and ``z = 32768``, else ``z = 0``. Then, for ``i`` = 0 to 13:

- if ``y >= 0``: ``x, y, z = x + (y >> i), y - (x >> i), z + T[i]``
- else: ``x, y, z = x - (y >> i), y + (x >> i), z - T[i]``

both updates of a step reading the values from before the step, and ``z`` wrapping modulo 65,536.
``T[i] = round(65536 * atan(2^-i) / (2 * pi))``, which is 8192, 4836, 2555, 1297, 651, 326, 163, 81,
41, 20, 10, 5, 3, 1. The magnitude ``X`` is the final ``x``, 64 times the vector's length times the
CORDIC gain of about 1.6468, and needs 24 bits with its sign. The six guard bits keep the angle
error of small vectors to about 10 codes, since each arithmetic shift of a negative ``y`` rounds down.

The angle of polarization is half the vector's angle, so one 12-bit code covers 180 degrees and
``AoP = ((z + 8) >> 4) mod 4096``.

The divider compares ``X`` with ``D = (S0 * 6745) >> 6``, which is S0 times 64 times the CORDIC gain.

- If ``S0 = 0``: DoLP = 0 and AoP = 0.
- Else if ``X >= D``: DoLP = 4,095.
- Else: DoLP = ``floor(4096 * X / D)``.

In release 2.2 a dark site, one whose S0 is below the ``DARK_LEVEL`` sampled for its line, is sent as
a black pixel's DoLP and AoP: DoLP = 0 and AoP = 0, whatever the CORDIC and the divider give, and
its S0 unchanged. With ``DARK_LEVEL = 0`` no site is dark and every output equals release 2.1's. For
example, with ``DARK_LEVEL = 200`` a site with S0 = 199 reads DoLP 0 and AoP 0, and one with S0 = 200
is sent as computed.

A black pixel (all intensities zero) so reads S0 = 0, DoLP = 0 and AoP = 0. With S1 = S2 = 0 and
S0 above zero (and not below ``DARK_LEVEL``), AoP is whatever angle the CORDIC leaves, 1,136 for this
algorithm, and DoLP is 0.

Latency and rate
----------------

A site is written into the output FIFO at most 42 ``clk_pix`` cycles after the input port register
took the word that carried its line B sample. The block takes a word every ``clk_pix`` cycle, so with
1,024 active and 80 blanking cycles a line it sustains 905.8 kHz lines, or 0.8 beats per ``clk_fab``
cycle during active pixels. The egress sends one beat per ``clk_fab`` cycle while ``out_ready`` is
high. With nothing ahead of it, a beat raises ``out_valid`` at the third rising edge of ``clk_fab``
after its FIFO write, or the fourth where the write lands in the flops' setup window.

FIFO and the stall budget
~~~~~~~~~~~~~~~~~~~~~~~~~

Beats cross to clk_fab through a FIFO of 16 entries, and the egress holds two more in its output and
skid registers. Beats of a line are written into the FIFO from 29 to 1,051 ``clk_pix`` cycles after
the line's start-of-line word was taken, so that is the window in which the FIFO fills, not the
line's input. Let a stall count ``B`` start at 0, rise by 0.8 for each ``clk_fab`` cycle with
``out_ready`` low, inside the window or outside it, and fall by 0.2 for each cycle with it high inside
the window (by 1.0 outside it), never below 0. A ``clk_fab`` cycle that overlaps the window counts as
inside it. With ``clk_pix`` at 1.0 GHz and ``clk_fab`` from 625 MHz to 0.5% above it, no beat is lost
while ``B`` stays at or below 12 beats. For example, 15 cycles low, 60 high and 15 low is safe, and
15 low, 15 high and 15 low is not. The 12 leave the rest of the storage for the pointer synchronizers
and the write burst. With ``clk_fab`` up to 0.5% below 625 MHz, ``B`` must stay at or below 9 beats,
because beats then arrive at up to 0.804 per cycle against the 0.8 that ``B`` counts.

FIFO overflow
~~~~~~~~~~~~~

A beat that finds the FIFO full is dropped and sets the overflow flag. The write side then drops
every beat until the next beat 0 of an emitted line, so the line in progress is cut as stated in
Output beats.

Resets
------

Both resets are asynchronous inputs, active low, and are synchronized into their own domain. Both
clocks must run during a reset. A reset must stay low for at least 32 ``clk_pix`` cycles and at least
20 ``clk_fab`` cycles (32 ns), whether the other reset is asserted or not.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_pix_n``
     - Clears the clk_pix logic: the register file (``cal_enable`` = 0, ``line_delay`` = one
       line, ``DARK_LEVEL`` = 0 and its sampled copy), the status flags, the packet parser, line framing and priming. Words at ``pix_data``
       are dropped. The FIFO is cleared through the handshake below. The calibration memory and the
       aligner memories keep their contents.
   * - ``rst_fab_n``
     - Clears the clk_fab logic. ``out_valid`` and ``stat_err`` are 0 and ``out_ready`` is ignored.
       The FIFO is cleared through the handshake below. clk_pix logic keeps running, so the line in
       progress is cut.

Words sampled from the third rising edge of ``clk_pix`` after ``rst_pix_n`` falls are dropped, and a
word at the first or second edge may be taken or dropped. The word sampled at the third rising edge
of ``clk_pix`` after ``rst_pix_n`` rises is the first one taken. Since the reset is asynchronous, a
rise within the flops' setup window can move this by one edge. Configuration packets are taken from
then on. Pixel words before the next start-of-line word are outside a line (see Framing errors). No
beat leaves until ``cal_enable`` is set and the aligner is primed, so the first line after a
clk_pix reset that can be emitted is the one that starts after the line delay's count of complete
lines, and after the packet that sets ``cal_enable``.

``out_valid`` rises no earlier than the third rising edge of ``clk_fab`` after ``rst_fab_n`` rises.
After ``rst_fab_n`` rises, the write side takes beats again within 4 ``clk_fab`` and 4 ``clk_pix``
cycles, so every line whose beat 0 would reach ``out_first`` at least 12 ``clk_fab`` cycles after
``rst_fab_n`` rises is sent whole. ``out_valid`` and ``stat_err`` fall within 3 ``clk_fab`` edges of
``rst_fab_n`` falling, or 4 where the fall lands in the flops' setup window.

FIFO clear
~~~~~~~~~~

The FIFO pointers and their synchronizers are not reset by either domain reset. A reset of either
domain raises a clear request in both domains. Each side stops, and each side zeroes its pointer only
once it sees that the other side has stopped. Each side resumes once both resets have ended, the
other side's pointer copy reads zero, and the other side has finished its own clear. The write side
therefore takes no beat during a long clk_fab reset. So neither side
ever samples a pointer that jumps. The handshake completes within the minimum reset length. Beats are
dropped on the write side from the request until the next beat 0 of an emitted line after the
clear, and the framing, overflow and parity flags are not set by this.
