Colville-CRP design plan
========================

The code-region proposal engine (CRP) takes pixels from four line-scan cameras,
one for each face of a parcel tunnel (top, left, right and under-belt), and
proposes boxes around 1D bar codes and 2D matrix codes. Each face computes
gradient orientations, builds orientation histograms over 64x64-pixel tiles on
four offset grids and classifies every tile. The top closes gaps in each face's
tile map, grows regions into boxes, keeps the 32 best boxes of each frame and
sends them out on a 128-bit stream.

The block is built in ASAP7 at a 1.5 GHz core clock (release 1.3, 666.7 ps;
releases up to 1.2 ran at 1.41 GHz, 709.2 ps), as two levels:

- ``crp_face`` is one hardened partition, placed four times (``u_face0`` to
  ``u_face3``, west to east). It holds 12 ``fakeram_256x128`` macros.
- ``crp_top`` holds the command decoder, four score-map close units, four
  region builders, the sorter and the box output, with twelve
  ``fakeram7_128x64`` and four ``fakeram_256x64`` macros.

Ports, registers and packet formats are in the interface description
(``doc/interface.rst``). This document gives the function exactly enough that
the reference model and the RTL agree bit for bit.

Sizing
------

The sizing parameter ``GRIDS`` (``crp_pkg``) is the number of tile grids in a
face, from 1 to 4. Both levels read it from the package, so the top's lattice
follows it. The build uses ``GRIDS = 4``, which gives 12 macros in a face and
64 in the block. Grid ``g`` is offset from the frame origin by
``(32 * (g mod 2), 32 * (g div 2))`` pixels.

At ``GRIDS = 4`` the block was estimated at about 255,000 cells as placed,
55,000 in each face and 35,000 in the top. As built in release 1.3, with scan,
buffers and clock trees and without taps and fill, it holds 241,916 (face-15
and top-36):

.. list-table::
   :header-rows: 1

   * - cells
     - estimate
     - synthesized
     - placed and routed
   * - ``crp_face``, each
     - 55,000
     - 41,668
     - 47,368
   * - ``crp_top`` alone
     - 35,000
     - 42,993
     - 52,444
   * - block
     - 255,000
     - 209,665
     - 241,916

A face synthesizes to 24% fewer cells than estimated. Its bin counts stand in
the twelve macros, and its 10,800 registers carry the pipeline, the FIFO's core
side, the grids' tile state and the classifier, with less logic between them
than the estimate allowed. Layout adds 5,700 cells to a face, mostly hold
buffers at the macro inputs and repair. The top's own logic comes out 23% over
its estimate, and layout adds 9,500 cells to it, 5,800 of them repeaters and
resized gates on the wires between the faces' slices in the north strip and
the east column and 4,100 hold buffers, many of them the stream inputs' hold
delay. At 709.2 ps (release 1.2) a face synthesized to 40,381 cells and the
top to 40,897.
Release 1.1 added 20,900 to the top, because its repair also cut every net to
150 um and took the router's own buffering against crosstalk, and because hold
was repaired on estimated wires (``runs/top-34.rst``). The block ends 5%
under the estimate, with no function added or left out to reach it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - reaches
   * - ``core_clk``
     - 0.6667 ns (0.7092 ns up to release 1.2)
     - port ``core_clk``
     - the top and every face's core logic
   * - ``pclk_hiN``
     - 3.2 ns
     - port
     - face N's clock mux
   * - ``pclk_loN``
     - 6.4 ns
     - port
     - face N's clock mux
   * - ``pix_clk`` (in face N)
     - 3.2 or 6.4 ns
     - glitch-free mux output
     - face N's pixel capture and FIFO write side
   * - ``scan_clk``
     - 5.0 ns
     - port ``scan_clk``
     - every clock root in SHIFT

Camera clocks are asynchronous to the core and to each other, and the hub keeps
both camera clocks of a face running at all times. In FUNC_HI every face runs
on ``pclk_hi``, and in FUNC_LO on ``pclk_lo``. Because the faces are
independent, the two functional modes cover any mix. In SHIFT ``scan_mode`` and
``scan_en`` are 1, the top's root mux drives ``scan_clk`` onto the core trunk,
and each face's pixel root mux selects the face's ``core_clk`` pin.

From release 1.2 on, every SRAM wrapper (``crp_sram_256x128``,
``crp_sram_256x64`` and ``crp_sram_128x64``) clocks its macro through a clock
gate of its own (``crp_clock_gate``), enabled by the registered request that
is also the macro's ``ce_in``. The macro is clocked only in the cycles in
which it reads or writes, which are exactly the edges on which it acted
before, so registers, ports and function are unchanged. The macro views charge
their clock pin on every edge whatever ``ce_in`` does, and in the workload a
macro is requested in at most 5.4% of the cycles, so the gates remove most of
the macros' share of the power (``runs/power-01.rst``). The gate's test
enable is joined to ``scan_en`` in layout, so the macros are clocked on every
edge in SHIFT. No scan test reads their contents.

Face data flow
--------------

Pixel capture and FIFO
~~~~~~~~~~~~~~~~~~~~~~

The pixel port is sampled on the falling edge of ``pix_clk``. A word with
``pix_valid`` high is written to an 8-entry asynchronous FIFO (64 data bits,
SOL and EOF) while the port is open. The core side reads the FIFO one pixel
pair at a time. The pair index forms the two low bits of the read pointer, so
the four pairs of a word are four FIFO outputs. Pair ``k`` of a word holds
pixels ``2k`` and ``2k + 1`` of that word. The core reads a pair in every cycle
in which one is available and never stalls.

Line and frame framing
~~~~~~~~~~~~~~~~~~~~~~

The line width ``W`` is ``64 * (WIDTH + 1)`` pixels, from 64 to 16,384. A line
is exactly ``W / 8`` words, the first with SOL. A frame is a sequence of lines.
Its last word carries EOF. The core side keeps two states.

- Waiting for SOL: a word without SOL is dropped silently. A word with SOL
  starts a line, and starts a frame if none is in progress. WIDTH and CLASSIFY
  are sampled at the start of a frame and hold for the whole frame.
- In a line: the ``W / 8`` words of the line are taken. A word with SOL after
  the first, or with EOF on any word but the last, is a framing error. After
  the last word the state returns to waiting for SOL. If the last word carries
  EOF the frame ends normally.

A word with both SOL and EOF while waiting for SOL is a framing error too. It
discards any frame in progress and starts nothing.

A framing error discards the frame in progress (see below), increments the
ERRORS counter and drops the offending word. A frame that would get more than
32,768 lines is discarded at its 32,769th SOL in the same way, counted in
ERRORS and DISCARDS, and that word starts nothing. A discard caused on the
pixel side (a rate switch, a full FIFO or a pixel reset) takes effect when the
core side sees it, and the rest of the current word is dropped. A pixel reset
stops the pixel side after its synchronizer, three cycles of ``pix_clk``, and
reaches the core side through the core's synchronizer three core cycles later
(about 21 ns on ``pclk_lo`` in all). Until the pixel side stops, words still
enter the FIFO, and until the core side sees the reset they are read, so a
frame whose last word entered the FIFO ends normally. RATE reads the port
closed from the fourth core edge after the fall, through a synchronizer of the
reset pin on ``core_clk``.

A discarded frame sends an END event with the discard flag to the top, which
then forgets the frame. No tile of it reaches the top after that event. A
discarded frame counts in DISCARDS, a normal one in FRAMES.

Line buffer
~~~~~~~~~~~

The previous line is kept in four ``fakeram_256x128`` macros, 16 pixels to a
word (pixel ``x`` in word ``x div 16``, bits ``8 * (x mod 16) + 7`` down to
``8 * (x mod 16)``). Word ``n`` lies in macro ``n mod 4`` at address
``n div 4``. The word ahead of the current one is read, and the current line's
assembled word is written one word later, so a read and a write never meet in
one macro in one cycle.

The first line of a frame has no previous line. It casts no votes and the
line buffer is not read for it. This holds after a normal end of frame, after a
discarded frame, after any reset and after a rate switch, because each of these
ends the frame.

Gradient
~~~~~~~~

For line ``y`` (``y >= 1``) and pixel ``x`` (``0 <= x <= W - 2``) the 2x2
window is ``a = p(x, y - 1)``, ``b = p(x + 1, y - 1)``, ``c = p(x, y)`` and
``d = p(x + 1, y)``, with pixels as unsigned 8-bit integers:

- ``gx = (b + d) - (a + c)``
- ``gy = (c + d) - (a + b)``

Both lie in -510 to 510. The last pixel of a line (``x = W - 1``) has no right
neighbour and casts no vote.

The vector is folded into 0 to 180 degrees: if ``gy < 0``, or ``gy = 0`` and
``gx < 0``, both are negated. Then ``gy >= 0``.

The bin ``b`` (0 to 15) is the number of boundaries ``k`` in 1 to 15 for which
``gy * C(k) - gx * S(k) >= 0``. The constants are ``round(1024 * cos(11.25 k))``
and ``round(1024 * sin(11.25 k))`` in degrees:

.. list-table::
   :header-rows: 1

   * - k
     - C
     - S
     - k
     - C
     - S
   * - 1
     - 1004
     - 200
     - 9
     - -200
     - 1004
   * - 2
     - 946
     - 392
     - 10
     - -392
     - 946
   * - 3
     - 851
     - 569
     - 11
     - -569
     - 851
   * - 4
     - 724
     - 724
     - 12
     - -724
     - 724
   * - 5
     - 569
     - 851
     - 13
     - -851
     - 569
   * - 6
     - 392
     - 946
     - 14
     - -946
     - 392
   * - 7
     - 200
     - 1004
     - 15
     - -1004
     - 200
   * - 8
     - 0
     - 1024
     -
     -
     -

The weight is ``w = min(15, (|gx| + |gy|) >> 3)``, from the folded values. A
vote of weight 0 changes nothing. A zero vector has weight 0.

Each cycle's pair read gives two votes: pixels ``2m - 1`` and ``2m`` of the
line when pair ``m`` (pixels ``2m`` and ``2m + 1``) is read, since the window
of pixel ``x`` needs pixel ``x + 1``. The first pair of a line gives only the
vote of pixel 0.

Histogram grids
~~~~~~~~~~~~~~~

A vote of pixel ``(x, y)`` belongs to tile ``(tx, ty)`` of grid ``g`` when
``64 tx + ox <= x <= 64 tx + ox + 63`` and
``64 ty + oy <= y <= 64 ty + oy + 63``, with ``(ox, oy)`` the grid's offset. A
tile is counted only if it lies wholly inside the frame: ``64 tx + ox + 63 <=
W - 1`` and its last line ``64 ty + oy + 63`` is a line of the frame. Votes
outside every counted tile of a grid are ignored by that grid.

A tile holds 16 bins of 16 bits. Each vote adds its weight to bin ``b`` of its
tile, saturating at 65,535. Two votes of one cycle can hit the same bin, so a
bin can gain up to 30 in a cycle, and no stall occurs.

A tile row of up to 256 tiles is kept in two ``fakeram_256x128`` macros (bins
0 to 7 and bins 8 to 15, bin ``k mod 8`` in bits ``16 (k mod 8) + 15`` down to
``16 (k mod 8)``), addressed by ``tx``. On the first line of a tile row every
tile starts from zero instead of being read. On the last line of a tile row
each finished tile is passed to the classifier and zero is written back. So no
SRAM content reaches a later frame. The current tile of each grid is kept in
flops. The next tile is preloaded from its SRAM before the pixel stream reaches
it, and the finished tile is written back from a register of its own.

From the FIFO read of a pair to the accumulator update of its votes the
pipeline takes at most 9 core cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - FIFO pair read, registered
   * - 2
     - previous-line pixels aligned from the prefetched word
   * - 3
     - gradient differences
   * - 4
     - fold and absolute values
   * - 5
     - bin boundary compares
   * - 6
     - bin and weight
   * - 7
     - transport to the grids
   * - 8
     - per-bin increment decode
   * - 9
     - accumulate

Classifier
~~~~~~~~~~

For each finished tile with bins ``h(0)`` to ``h(15)``:

- ``T`` is the sum of the 16 bins (20 bits).
- ``m1`` is the bin with the largest count, the lowest index on a tie, and
  ``m2 = (m1 + 8) mod 16`` is the bin 90 degrees away.
- If ``T < 16 * T_MIN`` the class is NONE.
- Otherwise, if ``8 * h(m1) >= T * MAT_NUM`` and ``8 * h(m2) >= T * MAT_NUM``,
  the class is MATRIX (2) and the peak is ``h(m1) + h(m2)``.
- Otherwise, if ``8 * h(m1) >= T * BAR_NUM``, the class is BAR (1) and the peak
  is ``h(m1)``.
- Otherwise the class is NONE.
- The angle is ``m1`` for every class. The score is ``min(63, peak >> 10)``,
  and 0 for NONE.

``T_MIN``, ``BAR_NUM`` and ``MAT_NUM`` come from the CLASSIFY register as
sampled at the frame start. A tile result is a 12-bit cell
``{class[1:0], angle[3:0], score[5:0]}``.

Results to the top
~~~~~~~~~~~~~~~~~~

The face sends events on its result bus, one per cycle at most, in this order
within a frame: one START, then TILE events and ROW events, then one END. A ROW
event for lattice row ``j`` follows every TILE event of that row. Lattice row
``j`` is complete at the end of line ``32 j + 63``.

Top data flow
-------------

Lattice
~~~~~~~

With ``GRIDS = 4``, lattice cell ``(i, j)`` covers pixels ``32 i`` to
``32 i + 63`` across and lines ``32 j`` to ``32 j + 63`` down, and takes tile
``(i div 2, j div 2)`` of grid ``(j mod 2) * 2 + (i mod 2)``. A frame of
``W`` pixels and ``H`` lines has ``W / 32 - 1`` lattice columns and
``max(0, (H - 64) div 32 + 1)`` lattice rows. With fewer grids the pitch is 64
pixels in each direction that has no offset grid, and a cell without a grid is
clear.

A cell is set when its class is not NONE.

Close
~~~~~

The closed map is a 3x3 dilation followed by a 3x3 erosion of the set cells,
with 8-neighbourhoods:

- ``D(i, j)`` is set when any cell within one step of ``(i, j)`` is set. Cells
  outside the frame read as clear.
- ``C(i, j)`` is set when every ``D`` within one step of ``(i, j)`` is set.
  ``D`` outside the frame reads as set, so the close never removes a set cell
  at the frame's edge.

Every set cell stays set, and every component of the closed map holds at least
one set cell. The three ``fakeram7_128x64`` macros of a face hold, at one
address for four cells, three raw rows of 12-bit cells as a ring, the two
dilated mask rows and the region builder's label of the previous closed row.

Region builder
~~~~~~~~~~~~~~

Regions are the 8-connected components of the closed map. They are built in
raster order (row by row, each row left to right), and each region has an entry
in the face's 256-entry box table (one ``fakeram_256x64``). An entry holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 8:0
     - ``xmin``
     - smallest lattice column of the region
   * - 17:9
     - ``xmax``
     - largest lattice column
   * - 27:18
     - ``ymin``
     - smallest lattice row
   * - 37:28
     - ``ymax``
     - largest lattice row
   * - 51:38
     - ``score``
     - sum of the scores of its set cells, saturating at 16,383
   * - 53:52
     - ``kinds``
     - bit 0 if it has a BAR cell, bit 1 if it has a MATRIX cell
   * - 59:54
     - ``best``
     - largest score of its set cells
   * - 63:60
     - ``angle``
     - angle of a set cell with score ``best``, the lowest such angle

Cells that only the close set have score 0 and no class. They extend a region's
extent and connect it, but add nothing else.

Entries are allocated in the order regions appear in raster order, from 0
upwards, and are never reused within a frame. When two regions meet at a cell,
they merge into the lower-numbered entry, which takes the union of both. The
higher entry stays allocated but is no longer a box. When all 256 entries have
been allocated, a cell that would start a new region is left out of every
region for the rest of the frame (it connects nothing), and the OVERFLOW
counter of that face is incremented for each cell so left out. A cell that
touches an existing region still joins it. A cell whose only set neighbours
were left out would start a region, so it is left out too.

A new entry starts with the cell's extent, score and kinds, and with ``best``
and ``angle`` from the cell if it is a set cell (0 otherwise). A later set cell
or a merge replaces ``best`` and ``angle`` when the entry holds no set cell
yet, or when its ``best`` is higher, or equal with a lower angle. A merge is
made before the cell that caused it is added. The content of a merged entry is not observable.

At the end of a normal frame the live entries are the frame's boxes.

Sorter and box output
~~~~~~~~~~~~~~~~~~~~~

The sorter serves faces in the order their tables are complete in the top,
after the close's end pass and the region builder, and the lower face first
when two are complete in one cycle. That time depends on the frame's width and
content, so frames that end together at the faces can come out in any order.
Because every packet names its face and frame, this order serves a user as
well. The sorter reads a face's table in one pass and keeps the 32 live
entries with the highest ``score`` field (the sum, not ``best``). Equal
scores rank by the lower table index. The box packet of the frame holds a header
and the kept boxes in rank order (interface description, box stream).

A face's table stays pending from its frame end until the sorter has read it.
If the face's next frame needs the table (its first region, or its end) while
the table is still pending and its pass has not started, the older frame is
dropped whole: it sends no packet and DROPS of that face is incremented. If the
pass has started, the region builder waits for it to finish.

We derive the time the sorter has from the shortest case, 64-line frames of
64-pixel lines back to back on all four faces at 2.5 Gpix/s. A line then takes
25.6 ns and a frame 1.638 us (2,457 core cycles at 666.7 ps, 2,310 at 709.2
ps). The frame's only lattice row
is closed at its end, so the next frame needs the table one frame later. The
sorter's pass takes one cycle for each allocated entry and at most 256, and the
packet at most 33 beats, so four faces ending together need at most about
1,200 cycles. For frames of at least 64 lines, all of one width, a frame is
therefore dropped only while ``box_tready`` is held low for longer than about
1,250 cycles (1,100 at 709.2 ps).

While a packet waits on ``box_tready`` the sorter reads no other table. It
takes the next one only after the packet's last beat has entered the box
output's buffer, and tables that complete meanwhile stay pending in their
region builders under the rule above.

From a frame's last word to its box packet, the close's end pass and the
region builder take at most about 40 core cycles a lattice column (about
20,500 cycles, 13.7 us, for 16,384-pixel lines), and then the sorter takes its
share above. A frame that ends during an earlier frame's end pass waits for
that pass as well.

Frames can also be dropped with ``box_tready`` high, each one counted in DROPS
and skipped in the frame numbers of later packets:

- The close queues a face's events in eight entries while a pass runs. A
  frame's START waits in a hold of one entry until two entries are free, and
  the events of its rows enter only while two entries are free, so the END of
  a queued frame always finds room. A frame is dropped whole when an event of
  it comes while its START is still held or finds no room, or when its START
  finds the hold taken by an earlier frame's START. This happens only while an
  earlier frame's end pass keeps the queue nearly full: for narrow frames that
  follow a wider one closely (64 x 64 frames bring four events each, so one
  or two of them fit behind an end pass, depending on the events still
  queued, and a later one is dropped when its first lattice row completes
  before the pass has ended) and for frames shorter than 64 lines, which
  bring one entry each and can end faster than a pass.
- Frames shorter than 64 lines can end faster than the sorter takes tables,
  and the rule above then drops the older table.

The box output holds two beats in a buffer of two entries, written in turn
whenever one is free and sent in turn. ``box_tready`` moves only the buffer's
read pointer and count, and the port shows the entry at the read pointer, so
the stream's ready input reaches four registers (the pointer, the count and
the packet count's) instead of the 129 bits of an output register (``runs/top-35.rst``). A box packet starts only into an empty
buffer, so a reply queued while the last beat before it waits at the port goes
first.

Command decoder
~~~~~~~~~~~~~~~

Command packets drive a register bus to each face and to the top's own
registers. Requests are carried out one at a time in packet order, and read
replies are queued (four entries) for the box output. The box output sends
whole packets, and between packets a queued reply goes ahead of a box packet.

Rate switch
-----------

A RATE write whose select differs from the current one switches the face's mux
at once. From the write the port accepts no word, the frame in progress is
discarded, and words held in the FIFO are dropped. The switch completes within
64 ns of the write reaching the face, and the port opens once the mux runs
on the selected clock alone and the FIFO is empty. A write that arrives during
a pixel reset still opens the port after the reset. The core sees the fall of
``pixN_rst_n`` through a reset synchronizer of its own, which withdraws a
pending request at the fourth or fifth core edge after the fall, and a RATE
write reaches the face 8 core cycles after the command port takes its last
beat. So a write taken less than 4 core cycles before the fall, or later in
the reset, opens the port after the reset, and one taken 5 cycles or more
before the fall is cleared by it. One taken 4 to 5 cycles before the fall may
do either. After the release, RATE reads the port open within 5 ``pix_clk``
and 6 core cycles (36 ns on ``pclk_lo``, 20 ns on ``pclk_hi``) when no
synchronizer takes an extra cycle. Words still in the FIFO at
a RATE write belong to the discarded frame, so the hub lets the FIFO drain
(about 30 ns) before it writes RATE at the end of a frame. The hub holds
``pix_valid`` low for that time. The first SOL after that starts a new frame.

The mux output has no pulse shorter than 1.6 ns, high or low, in a switch,
because each branch is enabled and disabled through an ICG on its own clock,
and a branch is enabled only after both synchronizer flops of the other branch
have been seen low on the new branch's clock. A select that reverses in the
middle of a switch therefore can't enable both.

The core sees the four branch enables (``hi_arm``, ``hi_on``, ``lo_arm`` and
``lo_on``) through a 2-flop synchronizer. The switch ends once four samples in
a row, counted from the cycle after the RATE write, show the selected branch
alone, with both of its enables high and both of the other's low. An arm flop
that has fallen while its branch is still on therefore keeps the switch open.
The RATE status bits follow these rules.

- Bit 2 (switch in progress) falls at least three core cycles (2.128 ns)
  after the last change of any branch enable.
- No branch enable changes from the fall of bit 2 until the next RATE write
  with a new select.
- Bit 1 (port open) rises only at a core edge ahead of which bit 2 was low,
  at least one core cycle after bit 2 fell, and only with the FIFO empty.
- Bit 1 also waits for the pixel side's copy of the open port, brought back
  into the core through a 2-flop synchronizer, so the pixel side already
  takes words when a read shows it. This holds after a switch, a pixel reset
  and a core reset alike. Bit 1 falls at the fourth core edge after
  ``pixN_rst_n`` falls, before the pixel side can have stopped.
- In core reset the count follows the branch as it stands. A reset lasts far
  longer than a switch, so bit 2 reads 0 from the first cycle after it.

A hub may therefore send its first word as soon as a RATE read shows bit 1 at
1 and bit 2 at 0. Two RATE writes in consecutive cycles of the register bus
would leave an arm flop about 2 ns to resolve from metastability, against 3.2
and 6.4 ns that the mux's own synchronizers allow. Through the command port
two writes to a face are at least 9 core cycles apart, which leaves more than
a ``pclk_hi`` period. These rules hold from release 1.1. Release 1.0 ended the
switch on the two on flops alone (``doc/verification.rst``, Known weaknesses).

A RATE write equal to the current select, with the port open, changes nothing.
A RATE write while the port is closed opens it, after a switch if the select
differs.

Resets
------

Each clock domain has its own reset. Assertion and release of every reset are
synchronized into each domain that it enters, through a 2-flop synchronizer and
one more register, and that registered signal drives both the logic's
synchronous reset and the gating of every ready and valid output. So no port
takes or offers a transfer while the logic behind it is in reset, and the
block's ends of a handshake change only on their own clock edge.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``core_rst_n``
     - the top, every face's core side and registers, every face's FIFO (both sides)
     - nothing of the core side. Faces' muxes keep running on the reset select (``pclk_hi``)
   * - ``pixN_rst_n``
     - face N's pixel side and FIFO (both sides), face N's frame in progress (discarded)
     - face N's registers and counters, the top and the other faces

After any reset a face's pixel port stays closed until its RATE register is
written, because the reset value of the select can't know which camera is
attached. The FIFO's core side leaves reset only after the pixel side has
acknowledged its own release, so no half-reset FIFO exists.

Each reset must be held for at least 16 cycles of ``pclk_lo`` (102.4 ns). This
covers the mux's dead time during a switch (at most 3 cycles of each camera
clock, 28.8 ns, in which ``pix_clk`` has no edge), the synchronizer and the
register in the slowest domain (3 cycles of ``pclk_lo``) and the pixel side's
acknowledgement back to the core. The command port's ``cmd_tready`` rises at
most 8 core cycles after ``core_rst_n`` is released.

Timing budgets
--------------

The core period is one value for each level, ``core_period`` in
``constraints/LEVEL/core_clock.sdc``, and every bound below that counts in
core periods follows it. Release 1.3 takes 666.7 ps (1.5 GHz). Release 1.2
took 709.2 ps (1.41 GHz), and its figures are given beside.

- Every face port on the register bus and the result bus is registered inside
  the face near its pin. Of the core period, the top takes 60% (400.0 ps, the
  face's input and output delay; 425.5 ps at 709.2) and the face 40%
  (266.7 ps; 283.7 ps).
- The register bus into a face comes from the top's relay registers, which
  stand in the north strip straight above the face's bus pins on its north
  edge. A bus input therefore changes no earlier than those registers'
  clock-to-output after the mean clock arrival of the face's registers, and
  the face's minimum input delay on the bus is 40 ps in every mode. On
  release 1.2's flat block the earliest bus input came 62 to 88 ps after that
  mean at FF. Counted from 0, the bus registers at the face's north edge,
  whose clock comes 40 to 50 ps after the mean at FF with the derates, took
  five hold buffers an input, and those left the bus the face's worst setup
  path (``runs/speed-01.rst``). The hold arcs of the face views carry no
  derate and read these paths about 13 ps easier at FF, so the flat timing of
  the top with its faces (``make flat-timing``) judges them, and every other
  path across a face boundary, for hold at SS and at FF.
- The streams keep the hub's 320 ps input and output delay, 48% of the core
  period at 666.7 ps. They count from the mean clock arrival of the top's
  registers, with the 5% derates on both clock trees and no common path
  between them, so a stream input needs about 75 ps of hold delay at FF and
  has about 210 ps at SS (``runs/top-35.rst``).
- Pixel ports are timed against the camera clock at the pin, valid by 40% of
  its period and held 100 ps. The falling-edge capture puts the sample inside
  the data eye for any mux and tree latency from 0 to about 1.5 ns.
- Crossings between ``core_clk`` and ``pix_clk`` (FIFO pointers and data, the
  mux's status and the port control) are bounded to one core period with no
  hold check. The Gray pointers then keep their one-bit steps.
- ``core_rst_n`` feeds only reset synchronizers. It is bounded to two core
  periods (1,333.4 ps; 1,418.4 ps) across the die, because a face may leave
  reset up to three cycles after the decoder and a command needs at least five
  cycles to reach a face's register bus. Each ``pixN_rst_n`` is bounded to
  one.
- The accumulate loop (clock to Q, a 16-bit saturating add of a 5-bit
  increment, the load select and setup) must fit the core period less 21.3 ps
  of uncertainty and the 5% derate at SS. The uncertainty stays at release
  1.2's 21.3 ps, which is more than 3% of 666.7 ps.
- Layout keeps a port margin in hand at every port budget, because its
  sessions time both corners together and can count from another register at
  the mean arrival than sign-off, which times each corner alone: 10 ps at the
  face's ports, over the 5 to 8 ps measured at its register-bus inputs on
  face-13, and 5 ps at the top's ECO stage, over the 4.3 ps measured at
  ``box_tready`` on top-34. Sign-off reads the constraints with no margin.
- In the functional modes ``scan_en`` is 0, and the scan links between the
  faces (each face's ``scan_out`` through a lockup latch into the next face's
  ``scan_in``) and the top's scan ports carry no setup check. Every such path
  ends on a scan input that its flop does not select. The sign-off equivalence
  check of each level proves the routed netlist, with ``scan_en`` and
  ``scan_mode`` at 0, equal to the RTL, in which a face's ``scan_in`` is
  unread, so no register takes these paths in either functional mode. Hold
  stays checked on them, and SHIFT times them in full.
- Memory paths take a 10% derate on the typical-only macro views. Inputs need
  about 50 ps of hold at every corner, and every macro input comes from a flop
  and every output lands on one.

Floorplan
---------

The strips, macro positions and pins are derived in the floorplan notes
(``doc/floorplan.rst``). The die and core outline follows from the face's
utilization limit and the strips of both levels, as below. All sizes are in
um and whole numbers of sites (0.054) and rows (0.27), and each core stands
1.08 inside its die.

Face
~~~~

The face's height is the sum of its bands, which the macros and the strips
beside the pins fix:

.. list-table::
   :header-rows: 1

   * - band
     - height
   * - south strip (ingest, clock mux, reset synchronizers)
     - 16.2
   * - line buffer macros
     - 84.0
   * - gradient strip
     - 10.56
   * - histogram macros, two bands with 0.48 between them
     - 168.48
   * - north strip (classifier, register slave)
     - 30.72
   * - core height
     - 309.96

The face is sized to stand at 62.0 to 63.0% of its core once routed. On the
first outline (face-10, a core of 130.032 x 320.22) the routed face held 24,403
um2 of standard cells and macros, which asks for a core of 38,735 to 39,360
um2. The macros take 66.88 of the core width in four columns and 252.48 of its
height in three bands, so the rest comes out of the two channels and the
strips. Their logic was placed at 18 to 25% density on the first outline, so
every strip and channel can give up room.

The top ties the face's width to its height. A face die of w x h gives a top
die of about 4 w + 74 by h + 55.1 (margins, channels of about 10, east
column and a north strip of 45.36, below), and 1.6:1 then asks for
w = 0.4 h + 3.5. We take a face core of
125.928 x 309.96, 39,033 um2 (2,332 sites by 1,148 rows), which puts 24,403 um2
at 62.5% and leaves 0.5 points for later repair. The channels between the
macro columns are 29.5 wide, and the strips are cut as in the table.

- face core: 125.928 x 309.96, 39,033 um2
- face die: 128.088 x 312.12, 39,979 um2, under the outline goal of 40,300 um2

The first routed face on this outline (face-11) holds 24,427 um2, 62.6% of
the core.

Top
~~~

The top stands the four faces in a row on its south margin. Its width is the
west margin, four faces, three channels and the east column, and its height is
the south margin, a face and the north strip:

.. list-table::
   :header-rows: 1

   * - item
     - width
     - height
   * - die edge to core
     - 1.08
     - 1.08
   * - west margin (core edge to face 0), south margin
     - 3.24
     - 7.56
   * - four faces
     - 4 x 128.088
     - 312.12
   * - three channels
     - 3 x 10.152
     -
   * - east column, north strip
     - 38.664
     - 48.6
   * - core edge to die edge
     - 1.08
     - 1.08
   * - die
     - 586.872
     - 370.44

- top core: 584.712 x 368.28, 215,339 um2
- top die: 586.872 x 370.44, 217,402 um2 (0.2174 mm2), aspect 1.584 with the
  long edge south, under the outline goal of 218,000 um2

The face pitch is the face width and 10 um, rounded to the 0.432 um of the
sites and M5 tracks, which gives channels of 10.152, under the limit of 12.
The floorplan script derives the die from the face view in the same way, in
whole sites and rows. The north strip was first 45.36 high, and with it the
east-west corridor under the strip's memories did not route on this face
(top-30), so it stands 3.24 higher, and the top ends at 1.58:1. This outline is held as the block's goal from the RTL
freeze on.
