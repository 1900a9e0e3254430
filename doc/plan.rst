Cashew-POL plan
===============

Cashew-POL turns one 2,048-column segment of a dual-line polarization sensor into calibrated Stokes
figures. Every ``clk_pix`` cycle brings two sites, and every site leaves the block as S0, DoLP and
AoP in a 160-bit beat on ``clk_fab``. The block is one flat level, ``cashew_pol``, laid out as a 6:1
strip in ASAP7 with ten ``fakeram_256x128`` macros. Eight copies of it stack between the sensor
receiver and the line stitcher, so its long edges abut its neighbours and carry no pins.

What is seen at the ports and registers is specified in the interface document. This document
explains how the block is built and derives its sizes and margins.

Data flow
---------

The block is built with ``LANES = 2``. Lane 0 takes the even column of each input word and lane 1
the odd one, so each lane sees 1,024 columns a line, one a cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Function
   * - ingress
     - ``pol_ingress``
     - 1
     - input port registers, word type decode, line framing and priming, packet parser, register
       file, status flags, lane split
   * - aligner
     - ``pol_align``
     - per lane
     - packs line A samples ten to a word into its SRAM and reads them back one or two lines later
   * - interpolator
     - ``pol_interp``
     - 1
     - fills the two missing angles of each site from its neighbours, across lanes and cycles
   * - calibration
     - ``pol_calib``
     - per lane
     - fetches the column's coefficient word from four SRAM banks, checks parity, applies the 3x4
       matrix
   * - CORDIC
     - ``pol_cordic``
     - per lane
     - vectoring on (S1, S2) for magnitude and angle
   * - divider
     - ``pol_divide``
     - per lane
     - DoLP as magnitude over S0 times the CORDIC gain, AoP rounding
   * - packer
     - ``pol_pack``
     - 1
     - four sites into one beat, with the first and last flags of a line
   * - FIFO
     - ``pol_cdc_fifo``
     - 1
     - asynchronous FIFO from clk_pix to clk_fab, Gray pointers, 16 entries of 162 bits
   * - egress
     - ``pol_egress``
     - 1
     - registered valid/ready output with a skid register, status synchronizers

Cells and macros are kept out of the units by wrappers: ``pol_sram_256x128``, ``pol_clock_gate``,
``pol_clock_mux``, ``pol_sync`` and ``pol_reset_sync``.

The interpolator is shared by both lanes because lane 1's right neighbour is lane 0 of the next
cycle, and lane 0's left neighbour is lane 1 of the previous cycle. It therefore holds lane 1 for one
cycle until its right neighbour arrives.

Latency
-------

Edge 0 is the ``clk_pix`` edge at which the input port register takes the word with a site's line B
sample. The requirement allows 42 cycles to the FIFO write, and the pipeline takes 28.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Output edge
   * - decode and lane split
     - 1
     - 1
   * - aligner (line B waits for line A's SRAM read)
     - 2
     - 3
   * - interpolator (one cycle of right-neighbour lookahead)
     - 2
     - 5
   * - transport to the lane's calibration
     - 1
     - 6
   * - calibration (products, partial sums, final sum, saturation)
     - 4
     - 10
   * - CORDIC (quadrant fold, 14 micro-rotations at two a cycle)
     - 8
     - 18
   * - divider (12 quotient bits at two a cycle, saturation), AoP beside it
     - 7
     - 25
   * - transport east
     - 1
     - 26
   * - packing
     - 1
     - 27
   * - FIFO write
     - 1
     - 28

The first pair of sites of a beat waits one more cycle for the second pair, so a lane 0 site is
written at edge 29 of its own word. Both lanes have the same pipeline, including both transport
registers, so they stay in step. The 13 spare cycles can buy more registers where a carry chain or a
long wire does not close.

Coefficient words are fetched from the ingress output at edge 1 of the same word. The fetch uses the
address register (edge 2), the macro (edge 3), a capture register at the macro's pins (edge 4), a
transport register (edge 5) and a coefficient register (edge 6) beside the site's transport
register, so the word and its site enter the products stage together.
Calibration loads pass through exactly the same registers. A load and a fetch come from different
input words, so they reach the single port in different cycles, and a load in the last blanking
cycle is written before the first fetch of the next line.

Memories
--------

All ten memories are ``fakeram_256x128`` (16.72 x 84 um, one read/write port, 218 ps clock to
output). The kit gives only a typical view, so its timing is derated by 10%, and figures that rest on
it are estimates.

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Word
     - Use
   * - aligner
     - 1 per lane
     - ten 12-bit line A samples (120 bits)
     - two line slots of 103 words, at addresses 0 and 128
   * - calibration
     - 4 per lane
     - twelve 9-bit coefficients and nine parity bits (117 bits)
     - bank ``k`` of a lane holds lane columns ``256k`` to ``256k + 255``

A lane has 1,024 columns a line, so an aligner slot needs ``ceil(1024 / 10) = 103`` words, and two
slots fit in 256 words. Each aligner writes one word and reads one word in every ten cycles, at fixed
different phases, so its single port never sees both. With a two-line delay, line ``L`` reads the
slot that it then overwrites, and word ``w`` is read before the current line's word ``w`` is written.
Word 0 of the next line is read in the first blanking cycle after a line's last word. The next
line writes its word 0 only at its tenth sample, so this read meets no write even when the blanking
is shorter than the 16 cycles that the interface requires.

Each calibration bank is read once a cycle during active pixels, in one bank of four at a time, and
written only by calibration loads.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup / hold uncertainty
     - Domain
   * - ``clk_pix``
     - west
     - 1.000 ns (func), 10.0 ns (shift)
     - 30 / 8 ps
     - everything up to the FIFO write side
   * - ``clk_fab``
     - east
     - 1.600 ns (func)
     - 50 / 8 ps
     - FIFO read side and egress

The two clocks are asynchronous. In ``shift`` mode the only clock is ``clk_pix`` at 10 ns, and
``pol_clock_mux`` (selected by ``test_mode``) drives the clk_fab tree from it. ``scan_en`` is left
free in that mode, so that both the shift paths and the capture paths between the two trees are timed
on the same clock, with hold checked across them.

The line rate follows from the pixel clock: ``1 GHz / (1,024 + 80) = 905.8 kHz``. Beats are written
at one every two ``clk_pix`` cycles during active pixels, which is 500 million a second against the
625 million that ``clk_fab`` can send, or 0.8 of the egress rate.

Resets
------

Each domain has its own reset, synchronized by ``pol_reset_sync``. ASAP7 scan flops have no
asynchronous reset, so every register resets synchronously and the clocks must run during reset. A
clock gate in front of registers that have a reset value is enabled by its enable or the domain's
reset, so that the reset value is loaded. Wide data registers are left without reset, and their
contents are never used without a valid flag.

The FIFO pointers and their synchronizers are kept out of both domain resets. A reset of either
domain raises a clear request in both, each side stops, and each zeroes its own pointer only after
it has seen the other side stop. This keeps a jumping pointer from ever being sampled. The
handshake sets the minimum reset length of the interface document.

FIFO depth and the stall budget
-------------------------------

The FIFO has 16 entries of 162 bits (160 data bits and the first and last flags). During active
pixels it fills at 0.8 beats per ``clk_fab`` cycle while ``out_ready`` is low and drains at 0.2 beats
per cycle while it is high. Up to 4 entries are taken by the pointer synchronizers, which show the
write side a read pointer that is two to three cycles old, and by the burst of the write side. That
leaves a budget of 12 beats, which is 15 ``clk_fab`` cycles of ``out_ready`` low from an empty FIFO.
The egress's output and skid registers hold two more beats. The bench of the FIFO and egress loses
no beat at 625 MHz up to a count of 13.0 and loses beats from 13.2 on (run ``egress-1``), so the
budget has one beat of margin. A low cycle in blanking must count as well, since otherwise the
fraction of a beat by which a window's count falls short of its 512 beats is carried from line to
line. With ``clk_fab`` 0.5% slow, beats arrive at 0.804 per cycle, which over the 636 cycles of a
window is about 2.5 beats more than the count shows. There the bench loses no beat up to 10.4 and
loses beats from 10.6 on, so the budget there is 9 beats, which keeps at least a beat of margin.

Size
----

The block is built at ``LANES = 2``, and the requirements gave about 48,000 cells for it. That
figure was an estimate, and the measured size now takes its place. The figures below come from the
build of release 1.1 (commit 473851a, run ``signoff-10``), read by run ``size-1``. Logic cells leave
out the ten macros, the 6,071 tap cells from placement on and the 589,912 fillers of the signed
database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic cells
     - Flops
     - Cell area (um2)
   * - synthesis
     - 70,459
     - 8,545
     - 8,664
   * - scan insertion
     - 70,459
     - 8,545
     - 9,287
   * - placement
     - 71,941
     - 8,545
     - 9,417
   * - signed database
     - 85,832
     - 8,545 and 8 lockup latches
     - 10,601

Placement removes the 2,071 buffers of synthesis and adds 3,442 repair and port buffers and 111 tie
cells. The signed database then adds 12,268 hold buffers, 1,068 clock tree cells (182 of them copies
of clock gates), 338 scan-enable, test-mode and scan port buffers, 217 more repair buffers and the
lockup latches, and it has 8 fewer tie cells. The locked ceiling of 96,000 cells is judged on the
synthesis count.

The flat netlist does not keep the units apart, so the split by unit comes from a synthesis of the
same RTL with its hierarchy kept (run ``size-1``). It has 72,979 cells and 8,678 flops, which is
2,520 cells (3.6%) and 133 flops more than the flat run. Of those flops, 132 hold bits that nothing
reads once the hierarchy is flattened (mostly the line flags of lane 1 and the column registers of
the aligners and the interpolator), and the flat run removes them. The rest of the difference comes
from mapping each unit on its own.

.. list-table::
   :header-rows: 1

   * - Unit (hierarchical synthesis)
     - Cells, lane 0
     - Cells, lane 1
     - Flops
   * - calibration
     - 15,134
     - 15,362
     - 1,033 a lane
   * - CORDIC
     - 9,563
     - 9,518
     - 579 a lane
   * - divider
     - 5,414
     - 5,385
     - 553 a lane
   * - three datapath units
     - 30,111
     - 30,265
     - 2,165 a lane
   * - aligner
     - 879
     - 876
     - 331 a lane
   * - FIFO
     - 7,881
     -
     - 2,650
   * - ingress, interpolator, packer, egress, reset synchronizers, clock mux and top level
     - 2,967
     -
     - 1,036

The estimate came as one figure, without a split by unit, so we check it against the units. The
units outside calibration, CORDIC and divider measure 12,603 cells. Had 48,000 been right, it would
have left about 17,700 cells a lane for those three, which measure 30,111 and 30,265. The datapath
is 83% of the block, and the estimate was low there.

Calibration is half of a lane. Its 3x4 matrix has twelve products of a 9-bit signed coefficient and
a 12-bit intensity, and one such product, synthesized alone with the same settings, maps to 935
cells. The twelve take about 11,200 of the unit's 15,134 cells, and the products of both lanes alone
come to 22,440 cells, 47% of the 48,000. The products, partial sums and row sums are registered at
21, 22 and 23 bits, and the coefficient word is held at 117 bits in the load, capture and transport
registers and at 108 bits in the coefficient register, which makes up most of the unit's 1,033
flops.

The CORDIC has eight stages on a 23-bit x and y and a 16-bit angle. Each of its six double stages
builds both outcomes of its second micro-rotation, so that a stage has only one carry chain in
series, and a stage comes to about 1,120 cells of logic on average. Each of the divider's six 2-bit
stages runs its three trial subtractions in parallel for the same reason.

Flops are only 12% of the count, but they weigh more in the area. The scan flop (``SDFHx1``,
0.3645 um2) is 25% larger than the flop that synthesis maps (``DFFHQNx1``, 0.2916 um2), so after the
swap the 8,545 flops take 3,115 of the 9,287 um2. The area per cell was estimated well, though. The
6,500 um2 that went with 48,000 cells is 0.135 um2 a cell, and the scan-inserted netlist has
0.132 um2 a cell, so its area is 43% above the estimate because its count is 47% above.

This corrects the estimate and leaves the design as it is. The RTL and ``LANES = 2`` are kept, the
locked ceiling stays, and the outline follows the measured area of 9,287 um2 after scan insertion,
as derived under Floorplan.

Floorplan
---------

The die is six times as wide as it is tall. The core is sized so that the scan-inserted synthesized
cells plus the macros fill 52% of it, with padding not counted. The ten macros cover
``10 x 16.72 x 84 = 14,045 um2``.

The macros stand upright. The plan first turned all ten by 90 degrees into two rows along the long
edges, because a strip sized from the estimated 6,500 um2 of cells would have been only 81 um tall.
A detailed route of a turned macro's pins then found no access point on any of them (runs
``pin-access-1`` and ``pin-access-2``). The kit's abstract covers the whole macro with an M4
obstruction, and a turned macro's M4 pins can only be left by a via up to M5, whose M4 enclosure
reaches into it. Upright, the pins are left by M4 in its preferred direction, which the same run
works for an unturned macro, and run ``pin-access-4`` routed every pin of a facing pair with the
kit's own abstract. The scan-inserted cells take 9,287 um2 (see Size), so the outline is 518.4 x 86.4 um
with a core of 316 rows (85.32 um), and an 84 um macro fits with 0.66 um to spare above and below
(see the outline section below). Each macro's lower edge is put on the M4 track nearest the centre,
so that every pin lies on an M4 track. The strips above and below each macro are blocked for
placement, and the macro halo in y (0.66 um) takes all of them.

The macros stand in five pairs. In each pair the west macro is placed ``MY`` (pins facing east) and
the east macro ``R0`` (pins facing west), so both face the logic channel between them. Neighbouring
pairs stand back to back, 2.16 um apart, with nothing placed between them. A placement blockage
covers each macro over the full core height, 2.16 um into the channel on the pin side. The channel
widths are derived in the floorplan script from the cell area of the units that each channel holds,
so the channels fill evenly. Global placement then works at a density derived from the same figures
(1.2 times the padded cell area over the free rows), because at a higher target the placer pushed a
lane's calibration into its CORDIC channel.

::

    north edge (abuts the next strip, no pins)
   +----+----+--------+----+----+--------+----+----+--------+----+----+--------+----+----+--------+----+------+
   |    | A  | align  | A  | C  | lane 0 | C  | C  | lane 0 | C  | C  | lane 1 | C  | C  | lane 1 | C  |      |
   | in | L  | interp | L  | A  | calib  | A  | A  | CORDIC | A  | A  | calib  | A  | A  | CORDIC | A  | pack |
   | cfg| N  |        | N  | L  |        | L  | L  | divide | L  | L  |        | L  | L  | divide | L  | FIFO |
   |    | 0  |        | 1  | 0.0|        | 0.1| 0.2|        | 0.3| 1.0|        | 1.1| 1.2|        | 1.3| fab  |
   +----+----+--------+----+----+--------+----+----+--------+----+----+--------+----+----+--------+----+------+
    west: pix_*, clk_pix, resets, scan_in                                         east: out_*, clk_fab, scan_out

Each lane's four calibration banks stand in two neighbouring pairs. A lane has one set of request
registers and one capture register after the four-bank select, so the requests to the second pair
and that pair's read data cross one back-to-back pair of macros unregistered, up to about 100 um
from the far bank's pins. The read path is then about 500 ps of the 1,000 ps cycle (218 ps clock to
output with its 10% derate, wire, select, setup, uncertainty and skew). The CORDIC and divider sit
in the second channel. Signals cross the macros on
M5 to M7, since the macros obstruct only M1 to M4, and east-west wires over a macro use M6. The
widest crossings are the calibration load word (117 bits) from the ingress to the four calibration
channels, the interpolator's output for lane 1, and the polar results of lane 0 on their way to the
packer, about 270 um, so each of the last two has a transport register. Pins are ordered along the
short edges to follow the lane and site order of the registers that they meet.

The outline only just admits upright macros. The die is six times as wide as it is tall from
52% starting utilization, with margins of 1.08 um in x and 0.54 um in y, and the core rounded to whole
0.27 um rows. The macro and a row on each side need 314 rows (84.78 um), which are reached at about
8,500 um2 of scan-inserted cells. The floorplan stage stops if the netlist fills the core more than a
point away from 52%, and the floorplan check fails on fewer than 314 rows.

Outline on the chip's grids
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 was fixed at RTL freeze at 523.2 x 87.21 um. Its height is 323 rows, so rows and the M2
pattern repeat from copy to copy, but it is not a whole number of M4, M6 or M8 pitches. In the stack
of eight abutted copies each copy's pins and horizontal tracks therefore sit off the chip's tracks by
a different amount (0.042 um a copy on M4 and M6, 0.010 um on M8), and with an odd row count the row
orientation and the rail order flip from copy to copy. From release 2.0 both sides of the die are
multiples of 8.64 um, with an even number of rows.

8.64 um is the least common multiple of the grids that a copy must repeat:

================================================  ==========================
grid                                              pitch (um)
================================================  ==========================
row height, and period of the M2 track pattern    0.27
horizontal layers (M4, M6, M8)                    0.048, 0.064, 0.08
site                                              0.054
vertical layers (M1 and M3, M5, M7, M9)           0.036, 0.048, 0.064, 0.08
reserved M7 track step                            0.32
================================================  ==========================

The 6:1 outline on this grid nearest to 52% starting utilization is 518.4 x 86.4 um (60 x 10 steps,
44,789.76 um2, 320 rows). The frozen netlist has 9,287.1 um2 of scan-inserted cells and 14,044.8 um2
of macros (23,331.9 um2). With the margins above, the core is 516.24 x 85.32 um (316 rows), so the
starting utilization is 52.97%. The next outlines on the grid, 77.76 and 95.04 um tall, give about
65% and 44%. Padding is not counted, as before.

The floorplan stage allows one point around 52%, so at 52.97% only 12.3 um2 of cell area is left
before it stops (about 34 scan flops). The floorplan report prints this headroom
(``utilization_headroom_um2``, 12.2 um2 in run ``signoff-12``, since the stage sums
the exact cell areas), and a netlist change is judged against it first.

The macros keep their upright facing pairs. The core's 85.32 um leaves 0.66 um above and below an
84 um macro, which the macro halo takes, and the macro's y is the M4 track that centres it (1.20 um
from the die's south edge). The channels lose 4.8 um of width in all and are derived from cell area
by the floorplan stage as before. Pins keep their layers and pitches. The west edge holds 63 signal
pins at 0.576 um (36.3 um) and ``clk_pix``, the east edge 175 signal pins at 0.384 um (67.2 um) and
``clk_fab``, all inside the core height. With 316 core rows the rails at both long edges are VSS.
The M9 straps keep their 6.4 um pitch and the M8 straps their 10.8 um pitch, and 86.4 um is eight
M8 periods, so the M8 straps of neighbouring copies line up. The clock tree is derived again from
the new macro columns by the clock tree stage.

The chip places each copy with x a multiple of 2.88 um (the vertical pitches and the reserved track
step) and y a multiple of 8.64 um, and the copies abut at 86.4 um. ``make views`` checks that the
die's sides are multiples of every layer's track pitch and that every pin's centre is on a track of
its layer.

Manufacturability rules
-----------------------

The product's yield rules tighten the kit's rules, and the flow applies them from the installed kit.

- Clock nets above the final buffer level are routed on M6 and M7 only, with via stacks at the pins.
- Scan flops, full adders and every cell with five or more signal pins get one placement site of
  padding on each side, set by master in every Vt flavour, so repair and ECO placement keep it.
- Every fifth M7 track, counted from the die's west edge with the platform's M7 offset (0.016 um) and
  pitch (0.064 um), is reserved. These are the tracks at ``x = 0.016 + 0.32n`` um from the west edge,
  track 0 included. They are for the chip's nets that cross all eight strips. The router sees each
  reserved wire as a blockage of its own footprint (centre plus and minus 0.016 um), so the tracks on
  either side stay legal and four tracks in five are free. The chip must place the block at an x that
  is a multiple of 0.32 um, which is five M7 pitches.
- A wide M7 strap does not fit between reserved tracks, so M7 carries only minimum-width power
  connectors on free tracks.

Clock, power and scan
---------------------

The clock trees are built by our own clock tree stage, which places and sizes every cell, and
the tool builds nothing. ``clk_pix`` and ``clk_fab`` enter at mid-height on M6, on the west and
east edges.

``clk_pix`` has five parts, and every register and SRAM clock pin sits at the same depth.

- A trunk of four buffers runs from the pin east along the middle of the strip on M6 to the
  centre of a one-dimensional H-tree. The repeaters stand at 15%, 27% and 40% of the die width,
  so that no trunk segment is longer than about 78 um.
- The H-tree halves the strip three times. Each node drives its two halves with a buffer each,
  and the two halves at the first level, 130 um long, get one repeater each. The eight ends lie
  at the centres of eight slices of 64.8 um. The wire from a node to its two children has the
  same length on both sides. Where a node falls on a macro pair (the centre does), each of its
  two buffers stands beside the pair on the side of the half that it drives. With both on one
  side, the far half was 39 um longer and arrived 35 ps later at SS after routing (run
  ``tree-11``).
- At each end, a node buffer at the centre of the slice drives a spine along the middle of the
  slice. A slice centre that falls on a macro column moves beside the column, to the nearer side.
  A column here is the full-height keep-out of a macro, merged with its neighbour's where two
  macros stand back to back.
- In each slice, the branch drivers are cut by position into groups of at most 10 within 30 um,
  and each group has a tap buffer (BUFx12, whose input pin is half that of BUFx12f) on the spine
  at the group's median x. The tap, not the node, drives the wire up or down to its branch
  drivers, so no distribution net spans the height of a slice. Taps stand at least 4 um from each
  other and from the node buffer, so that the router joins them on M6 and not between
  neighbouring pins on a low layer, and a tap that lands on a macro column moves beside it.
- Under a tap, every clock gate that has registers in the slice gets a copy of itself beside
  them, and the ungated registers get a buffer in place of a gate. A slice that spans a macro
  column is cut there. Registers are cut by recursive bisection into leaf clusters of at most
  12 within 25 um, and the leaves into branches of at most four within 45 um, each branch with
  its own gate copy or buffer. Each SRAM clock pin has a leaf buffer and a branch buffer of its
  own.

The path from the pin to any register is therefore the root buffer, three trunk repeaters, three
H-tree levels with one repeater on the first, a node buffer, a tap, a gate or branch buffer and a
leaf buffer, twelve cells in all. Branch drivers and then leaf buffers are sized to a common
arrival at SS, the 95th percentile of the arrivals that they reach at their fastest. A lightly
loaded gate gets a small cell and a heavily loaded one a large cell, so that groups of one
register and of several hundred come close to the same arrival without added delay cells. Any
tree cell whose loads then see more than 50 ps at SS on the placement estimate takes the
smallest larger size that meets it, leaves up to BUFx12. No balancing buffers are added
afterwards.

The spine replaces a structure in which each slice's end buffer drove every tap of the slice
directly. Those nets reached 195 um of M6 and M7 in a slice with a macro column, and the taps at
their far ends saw 129.1 ps at SS after routing (release run ``signoff-7``). The tree stage's
placement estimate showed the same pin at 127.9 ps, so the 50 ps target on the estimate is a fair
guide for nets dominated by their loads. On long distribution nets the routed slew was 11 to 22 ps
above the estimate (run ``tree-10``), which the 10 ps between the target and the limit does not
always cover, so the limit is judged on routed parasitics only.

``clk_fab`` clocks only the east end. The clock mux stands beside the ``clk_fab`` pin and takes
the place of the east slice's node buffer. It drives a single tap buffer, placed at the median of
the ``clk_fab`` branch drivers that the tap drives, because the AO22x2 is too weak for a spine of
taps. In shift mode the mux takes ``clk_pix`` from the net that feeds the
east node buffer, so the ``clk_fab`` registers sit at the same depth as the ``clk_pix`` registers.
The ``clk_fab`` branches and leaves are sized in shift mode, where ``clk_pix`` reaches them
through the mux, to the same arrival targets as the ``clk_pix`` ones, so both trees match in the
mode where they are timed against each other. In func mode the ``clk_fab`` tree keeps the same
spread, counted from its own pin.

.. list-table::
   :header-rows: 1

   * - Figure (tree stage, placement estimate, run ``signoff-12``)
     - SS
     - FF
   * - ``clk_pix`` insertion delay, first to last register
     - 411.6 to 482.2 ps
     - 259.1 to 298.1 ps
   * - ``clk_pix`` skew over every sink, SRAM clock pins included
     - 70.6 ps
     - 39.1 ps
   * - Shift mode, ``clk_fab`` registers, and skew over every sink of both trees
     - 455.2 to 468.6 ps, 70.6 ps
     - 280.1 to 290.7 ps, 39.1 ps
   * - Worst clock slew at any tree pin
     - 58.0 ps
     - 43.0 ps
   * - Cells: distribution and taps, branch drivers (gate copies), leaves
     - 83, 267 (182), 785
     -

The budgets are 80 ps of skew over every ``clk_pix`` sink at every corner and in both modes,
SRAM clock pins included, and the clock slew limit. Sign-off's limit is 60 ps at the typical
corner. Both modes' constraints carry it as a clock-path transition limit at every corner, so the
tree must meet it at SS, where slews are largest, and the tree stage sizes to 50 ps on the
placement estimate to leave room for the routed wires.

A clock gate is clocked one gate and one leaf stage ahead of its registers, so an enable that is
launched at a leaf has about 120 ps less of the cycle at SS, and a gate with copies in several
slices fans its enable out to all of them. These are setup paths like any other and are
repaired as such.

Every net above the leaf buffers carries the CLOCK signal type and drives only tree cells, so
the global router takes it for a non-leaf clock and routes it on M6 and M7. A pin of such a net
needs a free M6 track straight above it, and a pin under an M6 strap pair has none, so the
global-route stage moves each tree cell with such a pin to the nearest free site in another row
(``flow/clock_access.tcl``), and M7 keeps its full capacity in the global router. The stage then
reports every guide of those nets below M6 away from a pin, and the rule check at sign-off judges
the routed wires.

The detailed router keeps to the guides only loosely. Where another clock net's via stack takes
an M6 track it steps the wire aside on M5 rather than M7, and it has no option that holds a net to
a layer range. So detailed routing starts with a clock pass, in which these nets are routed alone
with M2 to M5 blocked everywhere but 0.35 um around their pins. A net that still leaves M6 and M7
away from its own pins, because it passed through the window of another net's pin, is routed again
with windows at its own pins only and the wires already routed opened by 0.1 um, at most twice.
The rule check lists the nets for these passes, so the flow and sign-off use one test. The
signals are then routed around the clock wires, which are first written again as FIXED, since the
router otherwise rips up a routed net to clear a violation of its own and may route it again off
M6 and M7. The ECO keeps them the same way and resizes no tree cell, because the router leaves a
FIXED net alone and a new footprint would leave its wire open (run ``signoff-12``). The ECO
checks the clock slew at SS instead and stops if a load pin is over the 60 ps limit, and it stops
before its route if any FIXED net has lost its wire.

A FIXED clock wire also takes away the access of any signal pin beneath it. Pin access proves one
access point legal for each pin: a via from M1 with a 0.028 x 0.018 um pad on M2 and an M3 pad for
the via above, or, on a pin with an M2 shape (the D and SI pins of the scan flop, for example),
the via to M3 alone. The signal route may reach the pin anywhere along it, but where the pin is
crowded that point is its only legal way in. In ``signoff-9`` the clock pass ran an M2 wire
of ``clock_branch_net_217`` over the SI pad of a scan flop beside its leaf buffer, and the signal
route shorted to it without counting the short in its own last report. So every clock pass also
blocks the M2 and M3 pads of the signal pins inside its windows, except a pad that comes within
spacing (0.018 um) of a pad of the pass's own pins, and a pass that leaves a router violation stops
the flow. Before the signal route, and again after the ECO route, where new cells get access
points of their own, every signal pad near a clock wire is checked to keep that spacing on M2 and
M3, and the stage stops otherwise. After the ECO route a listed pad counts only where the pin's own
wire covers it, since the router may leave a point along M2 without the via to M3. On the clock
database of ``signoff-9`` the check lists 50 pads, and on its final database 2 of those are covered
by their pins' wires, which are exactly the shorted pair. In ``signoff-10`` the clock passes blocked
17,498 pads, all 98,500 pads near clock wires were clear before the signal route, and after the ECO
route 2 pads were listed and neither was covered.

The grid has M1 and M2 rails, M5 and M6 straps every 5.4 um, minimum-width M7 connectors on free
tracks every 10.24 um, M8 straps 1.6 um wide every 10.8 um along the strip, and M9 straps 1.6 um wide
across it. M9 is the block's supply pin layer, and each rail has an M9 strap every 6.4 um, so that a
bump pad of 16 um covers two or three straps of its rail wherever the chip's bump array falls. Static
IR drop is limited to 3% of the supply on each rail, with each SRAM counted at 4 mW. The feed points
of the analysis follow an assumed bump array, 16 um pads at 50 um per rail, which the integration
notes ask the chip to confirm.

Every flop is a scan flop, swapped in after synthesis, in eight chains balanced to within one flop.
Chains run from ``scan_in`` on the west edge to ``scan_out`` on the east edge, stitched by placement.
A synchronizer's stages are chained in order and no chain ends on a first stage. Where a chain passes
from the clk_pix tree to the clk_fab tree, a lockup latch holds the shifted bit. Clock gates take
``scan_en`` on their test enable.

Dark-site mask (release 2.2)
----------------------------

Release 2.2 adds one function to release 2.1. At a dark site the AoP is the angle that the CORDIC
leaves for a vector of noise and the DoLP is noise over a small S0, so the image pipeline after the
stitcher wants both at zero there. A register ``DARK_LEVEL`` at address 2 holds a 16-bit threshold,
and every emitted site whose S0 is below the level of its line is sent with DoLP and AoP 0, as a
black pixel is. The interface document gives the register and its sampling rule. Ports, beat
format, latency, line rate and FIFO do not change, and with ``DARK_LEVEL`` = 0 every output equals
release 2.1's.

Release 2.1 was signed off before the change, so the change is made as an ECO on its signed
database. The RTL, bench and scripts of release 2.1 stay as they are, and ``make`` still builds and
signs off release 2.1 from them. The RTL change, the bench change and the new cases are patches in
``eco/`` that ``make eco-source`` applies to a copy in ``build/eco/src``.

Design of the change
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Loads
   * - ``u_ingress.dark_level``
     - 16
     - ungated clk_pix leaf, with a hold multiplexer
     - a register write to address 2, and 0 in reset
   * - ``u_ingress.dark_line``
     - 16
     - ungated clk_pix leaf, with a hold multiplexer
     - ``dark_level`` one edge after the start-of-line word of an emitted line, and 0 in reset
   * - ``g_lane[l].u_cordic.dark[0:7]``
     - 8 a lane
     - the lane's CORDIC gate
     - ``in_s0 < dark_line`` at edge 11, then one stage a cycle beside ``s0``

The divider's S0 = 0 term at its input becomes ``(in_s0 == 0) | in_dark``, which clears
``aop[0]`` at edge 19 and sets ``s0_zero``, so the last stage clears the quotient. That adds 48
flops, 16 of them on each of the two data paths and 8 in each lane.

Three hazards set this shape.

A line's level must follow its line. A site's S0 exists from edge 10 and its last site reaches the
FIFO at edge 29, while the next start-of-line word can come 5 cycles after a line's last word (short
blanking, a line that is not emitted) or 17 cycles after it (the 16-cycle minimum before an emitted
line). The copy therefore loads only at the start of an emitted line, and the compare sits at the
CORDIC's input. Line L's last word, taken at edge t, is compared at edge t+11, and the copy can
change at edge t+19 at the earliest. The copy loads from ``site_first & site_emit``, the registered
form of the ingress's emit decision, one edge after the start-of-line word. No register write can
come in that cycle, since a header right after a start-of-line word cuts the line and is discarded,
so the copy holds the value that the register had at the word.

The mask must clear AoP as well as DoLP. A mask that joined only the divider's ``s0_zero`` flag
would clear the quotient and leave ``aop``. For example four intensities of 50 under the nominal
word give S0 = 100 and S1 = S2 = 0, and with ``DARK_LEVEL`` = 200 such a mask would send DoLP 0 and
AoP 1,136. The flag therefore joins the S0 = 0 term at the divider's input.

A new flop must sit under a gate that is open whenever it loads. The register file's gate is open
for every register write and in reset, but it drives two leaves with 10 and 11 flops, against 12 at
most on any leaf of the tree, so it has no room for 16 more. ``dark_level`` and ``dark_line``
therefore sit on ungated leaves with their own enables, and each lane's flags sit on leaves of that
lane's CORDIC gate, which is open in every cycle in which ``s0`` moves. A leaf chosen by distance
alone could be one of the calibration's site gate, which is shut in blanking, and a write there
would be lost.

The ECO
~~~~~~~

The start is release 2.1's signed database, ``build/cashew_pol/7_eco.odb``, as ``make eco`` builds
it. The added logic is written as its own small module, ``eco/dark_site_logic.sv``, whose inputs
are nets of the frozen netlist (a register's QN pin or the net at its D pin, found by register name)
and whose outputs drive the D pins of the divider's ``s0_zero[0]`` and the twelve ``aop[0]`` flops
of each lane. ``flow/dark_eco_synth.tcl`` maps it to kit cells with the block's own synthesis
settings, leaving buffering to the layout, and ``flow/dark_eco.tcl`` adds the cells to the routed
database:

1. The cells are created on their nets, flops as scan flops under the names that the patched RTL
   gives them. Each tapped frozen net gets one buffer by its register, which drives every new
   load, so that a frozen net takes one small pin and no long wire (90 tap buffers).
2. Each new cell goes to the mean place of the pins that it connects to, with a frozen pin or a
   tap buffer weighing four times a new cell. Each flop then takes the nearest leaf of its gate
   whose buffer is at least a ``BUFx4``, whose sinks see at most 40 ps at SS, and which has fewer
   than 12 sinks and at most 3 new ones, and moves to that leaf's buffer. The logic is spread
   again around the flops, and every new cell is legalized into free sites with every frozen cell
   locked. The stage stops if a frozen cell moved or a flop lies more than 15 um from its leaf.
3. Each flop joins the chain where its detour is shortest, between two flops of the clk_pix part
   of the chain and never after a synchronizer's first stage, six flops in every chain. The link
   into the next flop ends on a new buffer by that flop, which drives the new flop's scan input,
   so that no functional net takes the detour. The chains are then traced in the netlist from
   ``scan_out`` to ``scan_in`` and written as the ECO's own chain report, which the scan shift and
   capture checks read.
4. Every frozen cell off the changed nets and every unchanged net is held, and the changed nets are
   repaired as the timing ECO repairs them, with hold in shift and functional mode, and with 20%
   margins on slew and capacitance because the repair sees the new nets on placement estimates. A
   frozen cell whose size the repair changed gets its size back, so no frozen cell moves.
5. Only the changed nets lose their wires, with the kept wires that a router worker left cut on a
   pin, and they are routed again, globally on M2 to M5, below the clock trunks and spines. The
   clock tree keeps its cells and its FIXED wires, and the stage stops if any FIXED net is without
   a wire or if a clock pin sees more than 60 ps at SS after extraction.

The development runs that led to these steps are recorded in ``runs/dark-eco.rst``.

The mapped logic has 342 cells (48 flops), which with the scan flops' larger area adds about
45 um2 to the 23,331.9 um2 of cells and macros that fixed the outline, and the tap, scan-link and
repair buffers add about 20 um2 more (the cell area of run ``dark-6`` is 66.4 um2 above release
2.1's). That is more than the 12.2 um2
of headroom in the floorplan stage's window, so the ECO database's utilization is reported against
the frozen outline, which does not change. Release 2.1's figure stays the outline's derivation. In
run ``dark-6`` sign-off measured 56.49% of the core on the ECO database, against 56.34% on release
2.1's, both with the repaired netlist.

Release 2.1 has +25.1 ps of setup at SS and +19.1 ps of hold at FF. The ECO repairs its paths to the
timing ECO's margins (25 ps setup, 12 ps hold, 20 ps hold in shift mode), so that the margins are
kept, and it must not fall below the +17.1 ps of setup at SS and +6.8 ps of hold at FF that the
block keeps. A loss is stated with its cause in the run record.

The ECO has its own sign-off configuration, ``signoff/cashew_pol_dark.toml``, with the same limits
and settings as release 2.1, the patched RTL's design file and synthesis, and a ``[frozen]`` table
that compares the ECO database with the start: ports, pins, pin order, outline and placement kept,
and nothing changed on M8, V8 and M9. Its goals bound the frozen check's figures and were set from
the mapped logic before the first routed ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 700
     - the 342 mapped cells, and at most one tap, scan-link or repair buffer for each new net
   * - ``cells_removed``, ``cells_moved``
     - 0
     - no frozen cell is removed or moved
   * - ``cells_resized``
     - 40
     - Vt swaps among the frozen cells on the changed nets (about 60 registers and their drivers)
   * - ``nets_rerouted``
     - 1,200
     - about 340 new nets and their repair buffers, 48 taps, 26 divider inputs, 20 clock leaves,
       48 scan links and the scan-enable nets that the new flops join

``make signoff`` signs off release 2.1 and then the ECO, whose own checks run on the ECO database
(rules, skew and tree slew, Vt share, SRAM power, floorplan, scan shift and capture), on the patched
copy (latency and four-state reset), and in ``scripts/check_dark_eco.tcl``, which checks that every
FIXED net keeps its wire, that the chains traced in the netlist match the ECO's report and stay
within one flop of each other, and that each new flop sits under the gate that it must.

Spare cells (release 2.3)
-------------------------

Release 2.2 is the tapeout candidate. Once its base layers are made, a fix can change only metal
and vias, so it needs cells that already stand in the base layers with nothing to do. Release 2.3
adds them as a placement ECO on release 2.2's signed database and changes no function: every
output, register, port and figure of the interface stays that of 2.2. The spare cells are the only
cells in the block that serve no present function. Each is named ``spare_<cluster>_<kind>_<index>``,
where the cluster is ``f<N>`` (full) or ``g<N>`` (gate), and the integration notes list them.

What a cluster holds
~~~~~~~~~~~~~~~~~~~~

The mix follows what release 2.2's ECO mapped to and the buffers that it needed around its logic.
Its 342 mapped cells were inverters, two-input NAND and NOR, AOI and OAI gates, XOR and XNOR for
the compare, AO22 as hold multiplexers and 48 scan flops, and it needed 213 buffers more: a tap
buffer on each frozen net that it read (90), a link buffer for each scan link (48, since
``SDFHx1`` has only QN and a link into a new flop would otherwise load a functional net) and repair
buffers (75). So a fix of about ten gates and two flops needs six to eight buffers.

.. list-table::
   :header-rows: 1

   * - Kind
     - Master (LVT)
     - Full cluster
     - Gate cluster
     - Used for
   * - ``flop``
     - ``SDFHx1``
     - 2
     -
     - a new register, stitched into a chain by the fix
   * - ``inv``
     - ``INVx1``
     - 4
     - 2
     - polarity, and the inverted scan output of a used flop
   * - ``nand``, ``nor``
     - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - 2 each
     - any small function
   * - ``aoi``, ``oai``
     - ``AOI22x1``, ``OAI22x1``
     - 2 each
     -
     - two-level logic in one cell
   * - ``xor``, ``xnor``
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     -
     - compares and parity
   * - ``ao``
     - ``AO22x1``
     - 1
     - 1
     - a multiplexer, such as a flop's hold path
   * - ``buf``
     - ``BUFx2``
     - 4
     - 1
     - taps of frozen nets, scan links and hold
   * - ``bufx4``
     - ``BUFx4``
     - 2
     -
     - drive for a long new net
   * - ``tie``
     - ``TIELOx1``
     - 1
     - 1
     - the low level on every input of the cluster

A full cluster has 26 cells (3.03 um2) and a gate cluster 9 cells (0.69 um2). The
AOI22, OAI22 and AO22 have five signal pins and the scan flop is a scan flop, so all of them take
the padding rule's free site on each side.

Distance and slack
~~~~~~~~~~~~~~~~~~

At SS a small driver pays about 1.2 ps for each micrometre of M2 that it drives: 25 um is about
4.6 fF and 1.16 kOhm, and an LVT ``NAND2x1`` slows by 5.1 ps per fF and a scan flop's QN by 5.8 ps
per fF, so 25 um costs 27 to 33 ps. A spare gate put into a path has a wire in and a wire out, and
its own delay, 12 to 17 ps at SS for an LVT ``NAND2x1`` at its smallest load. So a fix needs about
41 ps of slack with a gate cluster at 12 um and about 72 ps with a full cluster at 25 um. A
metal-only change can neither resize nor move a cell, so a path with less slack than that has no
fix that puts a spare gate in series. The worst paths of the block have +25.0 ps, so a gate put into one of them must stand
within about 5 um. Every register of
the block, the FIFO and egress included, is to have a gate cluster within 12 um and a full cluster
within 25 um, Manhattan distance from the register's centre to the mean centre of the cluster's
cells.

Where the clusters go
~~~~~~~~~~~~~~~~~~~~~

The stage finds the channels from the rows, which come in one segment for each channel between
the macro columns: the 2.3 um strip west of the first macro and six channels 12 to 64 um wide.

Gate clusters are placed from each channel's geometry first. Diamonds of Manhattan radius r tile
the plane from a lattice of pitch r with every other point left out, so each channel gets such a
lattice at r = 10.5 um, 1.5 um inside the 12 um reach for the spread of a cluster's cells, and a
lattice point whose area the others cover is dropped. A 63 x 85 um calibration channel takes
about 32 gate clusters this way. Then more by register density: a gate cluster that is the
nearest of more than 64 registers gets a second one at the mean of the registers on its far side,
which adds clusters mostly in the CORDIC, divider, FIFO and egress rows.

A full cluster must stand where its two flops can join a clk_pix leaf (next section), so full
clusters are placed at leaf buffers with room, chosen greedily to cover each channel's registers
within 22 um, ungated leaves first, then leaves of the gate that covers most registers of the
channel, then any gated leaf. A register that no leaf of its own channel reaches may be served from
a leaf across a macro.

Spare flops and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change can neither move a flop nor resize a leaf, and it cannot route a new clock
wire through the tree's FIXED wires without changing what was signed. So each spare flop's clock
pin joins a clk_pix leaf in this ECO, and the flop stands within 3 um of that leaf's buffer
(2.7 um in the plan, for the legal site's offset). The leaf must have room: a buffer of at least
``BUFx4``, at most 10 sinks with the spare flops, and at most 40 ps of slew at SS (34 ps before
the edit in the plan, for the spare flops' load). Leaves of the clk_fab tree are never taken, and
neither are leaves of any other gate, since a spare flop under a gate that is shut when its logic
moves would lose the load and no metal-only change can give it another gate. The second flop of a full cluster takes the same
leaf where it has room for two, and otherwise the nearest other leaf with room within 8 um. Skew,
tree slew and clock power are then signed off with the spare flops on the tree, and a later change
needs no clock edit. An ungated leaf is preferred, so that a fix can give the flop any enable
through the cluster's AO22 as a hold multiplexer (as release 2.2's ``DARK_LEVEL`` is built);
otherwise the leaf belongs to the gate that covers most registers of its channel, and the report
lists each flop's gate.

The spare flop's D, SI and SE are tied low and its QN is left open, so it loads its leaf and does
nothing else. Spare flops stay outside the eight chains, and the scan check names them as outside.
A metal-only change that uses one stitches it into a chain at its nearest link through a spare
``BUFx2`` beside the next flop, as release 2.2 did, and keeps the chains within one flop of each
other.

The tree as built leaves little room under that rule. The tree stage fills its leaves to 12 sinks,
and on release 2.2's database 681 of the 785 clock leaves have 11 or 12. Only 45 clk_pix leaves
have a buffer of ``BUFx4`` or more, 9 sinks or fewer and 34 ps or less before the edit (the plan's
ceiling, which leaves about 5 ps for two flops' clock pins and wire), and only 5 of those are
ungated. The others sit under a dozen different gates, mostly the calibration's memory and site
gates, so few of them belong to the gate that covers most registers of their channel. Full
clusters can therefore stand at only a handful of leaves, and the full-cluster reach is not met.
The plan's stage counted the registers left without a full cluster within 25 um under three forms
of the room rule on the same database (run ``spare-plan-2``), each with the gate rule above and
clk_pix leaves only:

.. list-table::
   :header-rows: 1

   * - Room rule
     - Full clusters
     - Spare cells
     - Registers out of a full cluster's reach
   * - at most 10 sinks with the spare flops, 34 ps before the edit (the rule above)
     - 5
     - 2,524
     - 7,507 of 8,601
   * - at most 12 sinks, the tree stage's own leaf size, which release 2.2's ECO allowed
     - 7
     - 2,576
     - 6,559
   * - at most 14 sinks and 40 ps before the edit, drive and slew alone
     - 48
     - 3,642
     - 2,764

None of them reaches every register. Room near every register needs leaves built for it by the
tree stage, which is a new base and not a placement ECO. A new spare leaf buffer beside each full
cluster would need a tap on the net above the leaves, and on release 2.2's database every such
net is a FIXED wire of the clock pass (297 nets that drive only buffers and 18 that drive buffers
and sinks, against the 785 leaves, which the signal route wired), so the tap would change a FIXED
clock wire, which review R10-1 rules out. Placing the full clusters' gates by
geometry and keeping spare flops only where leaves have room would serve the gates, but it changes
what a full cluster is and leaves the flops' reach where it is, so it is left for a decision on the
plan. The stage is built with the rule as specified, and the miss stays listed with its figure.

Ties and routing
~~~~~~~~~~~~~~~~

Every other spare input is tied to its cluster's tie net, ``spare_<cluster>_tie``, driven by the
cluster's ``TIELOx1``. No input floats and none touches a functional net, and every output is left
open. The cells of a cluster stand within 6 um of its point, so tie nets are short, and the stage
routes them, with the changed leaves, globally on M2 and M3 only, which keeps them away from the
reserved M7 tracks. The detailed router still takes M4 or M5 for a short way where M2 and M3 are
crowded at a pin or a turn (63 of the 271 tie nets in run ``spare-2``), and it takes no layer range
for one net: a top layer of M3 for the whole route stops on the ports above M3 (DRT-0415). So each
tie net that went above M3 is routed again alone, globally on M2 and M3, and in detail with every
free stretch of an M4 and M5 track over its cluster covered by a routing obstruction of the
layer's width, kept 0.1 um along the track from every shape within the layer's spacing of it
(a power via counts on its own two metal layers only). The routed nets with M4 or M5 wires there
are held FIXED for that route, so that the router cannot move one off a track and leave the
track to a tie net, and get their ROUTED type back after it, shape for shape. The covers are
removed after the route, and the stage stops if a tie net is still above M3. On the database of
``spare-2`` a second detailed route of the same ties without covers left all 63 on M4 or M5, and
covers that also took each power rail's via row for an M4 shape left 48; the form above left none.

A spare cell takes free sites only. Spare cells with M1 pins leave the M2 wires over them alone,
but the scan flop has M2 pins, so any M2 wire over a spare flop's site is cut and that net is
routed again. No spare cell takes a site under an M2 wire of a clock net or of a net on a path
within 10 ps of the worst setup slack at SS or the worst hold slack at FF, and among the other free
sites the stage prefers those with fewer M2 wires over them. No clock tree cell is resized and no
FIXED clock wire is destroyed (review R10-1).

The ECO
~~~~~~~

The start is release 2.2's signed database, ``build/eco/8_dark.odb``, as ``make dark`` builds it.
``flow/spare_eco.tcl`` removes the fill, lists the near-critical nets, and writes the rows, cells,
blockages, registers, clock leaves and M2 wires to a file from which ``scripts/spare_plan.py``
plans every cluster and writes each cell's legal site, padding kept, with the nets that the spare
flops cut. The stage creates the cells there, ties them and hangs the spare flops on their leaves,
legalizes with every start cell locked (which must move no spare cell), reports the changed leaves'
slew and the timing on placement estimates, and routes the tie nets, the changed leaves and the cut
nets. A second process, ``flow/spare_finish.tcl``, routes again the tie nets that went above M3
(Ties and routing), since a second detailed route in the first process left all 63 tie nets above M3
with the same covers with which a new process left none, and puts the fill back, so that a later metal-only change keeps
every cell and filler in place. The stage stops if a spare flop stands more than 3 um from its leaf buffer, if a FIXED net loses
its wire, if a clock pin sees more than 60 ps at SS, or if the chains differ from release 2.2's.

On release 2.2's database the plan (run ``spare-plan-2``) gives 5 full and 266 gate clusters, 2,524
spare cells of 197.4 um2 in all:

.. list-table::
   :header-rows: 1

   * - Channel
     - Registers
     - Full clusters
     - Gate clusters (geometry + density)
   * - west strip, 2.3 um
     - 6
     - 1
     - 9 + 0
   * - ingress and aligner
     - 574
     - 1
     - 14 + 1
   * - lane 0 calibration
     - 787
     - 1
     - 32 + 2
   * - lane 0 CORDIC and divider
     - 1,406
     - 0
     - 32 + 13
   * - lane 1 calibration
     - 982
     - 1
     - 37 + 5
   * - lane 1 CORDIC and divider
     - 1,272
     - 1
     - 32 + 10
   * - packer, FIFO and egress
     - 3,574
     - 0
     - 32 + 47

Every register has a gate cluster within 11.33 um. Four full clusters stand on ungated leaves and
one on the lane 1 CORDIC gate. The cell count of release 2.2 (86,355 placed in ``signoff-15``)
grows to about 88,880, under the ceiling of 96,000, and 197.4 um2 on the frozen core of
44,045.6 um2 adds 0.45 points of utilization. The spare flops cut the M2 wires of 5 nets, which are
routed again.

The configuration ``signoff/cashew_pol_spare.toml`` has the same limits, design and synthesis as
release 2.2, since the spares add no function and ``equiv`` compares the same patched RTL. Its
``[frozen]`` table keeps ports, pins, pin order, outline, placement and the clock tree, with
``except = ["spare_*"]`` because every spare flop is a new sink of a leaf (review SP-1), and
nothing may change on M8, V8 and M9. Its goals were fixed from the plan before the routed run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - exactly 2,524
     - the planned spare and tie cells, and nothing else
   * - ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - no start cell is removed, moved or resized, the clock tree's included
   * - ``nets_rerouted``
     - 431
     - 271 tie nets, 5 clock leaves, 5 nets cut by spare flops, and up to 150 nets whose kept
       wires the router left cut on a pin or that its repairs move

Release 2.2's margins (+25.0 ps of setup at SS and +17.7 ps of hold at FF) are to be kept within
about 1 ps, a loss is stated with its cause in the run record, and the floors stay +17.1 and
+6.8 ps.

The spare-cell report, ``scripts/check_spares.tcl``, reads the routed database and prints each
cluster with its cells, the tie of every spare input, the open outputs, each spare flop's leaf
with its gate, sinks, slew at SS and distance, the distance from every register to its nearest
full and gate cluster, and the count by kind. It fails on a floating input, a spare pin on a
functional net, a spare flop in a chain or off its leaf, a leaf over its room, a register out of
reach, a cell off the mix, or a tie wire above M3, and each of these is planted once in the
configuration's release bars. Every own check of release 2.2 runs on the new database as well,
and latency and four-state reset on the patched copy of release 2.2.
