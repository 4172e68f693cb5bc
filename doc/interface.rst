Interface of the code-region proposal engine
============================================

The block ``crp_top`` takes pixels from four line-scan cameras and returns boxes
around bar codes and matrix codes. It is configured and read back through
in-band command packets. Every port is on the south edge of the block. The four
faces are instances of one hardened partition, ``crp_face``.

Top-level ports
---------------

All pins lie on the south edge in the order of the hub pin list
(``constraints/hub_pins.txt``), west to east: the face 0 to face 3 pixel ports,
the command stream, the box stream, then the system pins.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``pclk_hiN``
     - in
     - 1
     - own
     - 312.5 MHz camera clock of face N
   * - ``pclk_loN``
     - in
     - 1
     - own
     - 156.25 MHz camera clock of face N
   * - ``pixN_rst_n``
     - in
     - 1
     - async
     - pixel-side reset of face N, active low
   * - ``pixN_data``
     - in
     - 64
     - ``pix_clk`` of face N
     - eight pixels, pixel 0 (leftmost) in bits 7:0
   * - ``pixN_valid``
     - in
     - 1
     - ``pix_clk`` of face N
     - the word is valid
   * - ``pixN_sol``
     - in
     - 1
     - ``pix_clk`` of face N
     - first word of a line
   * - ``pixN_eof``
     - in
     - 1
     - ``pix_clk`` of face N
     - last word of a frame
   * - ``cmd_tdata``
     - in
     - 32
     - ``core_clk``
     - command stream data
   * - ``cmd_tvalid``
     - in
     - 1
     - ``core_clk``
     - command beat valid
   * - ``cmd_tready``
     - out
     - 1
     - ``core_clk``
     - command beat accepted
   * - ``cmd_tlast``
     - in
     - 1
     - ``core_clk``
     - last beat of a command packet
   * - ``box_tdata``
     - out
     - 128
     - ``core_clk``
     - box stream data
   * - ``box_tvalid``
     - out
     - 1
     - ``core_clk``
     - box beat valid
   * - ``box_tready``
     - in
     - 1
     - ``core_clk``
     - box beat accepted
   * - ``box_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of a packet
   * - ``core_clk``
     - in
     - 1
     - own
     - 1.41 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``scan_clk``
     - in
     - 1
     - own
     - 200 MHz shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` on every clock root
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - chain outputs

Face partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     - south
     - core clock, carries ``scan_clk`` in SHIFT
   * - ``pclk_hi``, ``pclk_lo``
     - in
     - 1 each
     - south
     - camera clocks
   * - ``pix_rst_n``
     - in
     - 1
     - south
     - pixel-side reset
   * - ``pix_data``, ``pix_valid``, ``pix_sol``, ``pix_eof``
     - in
     - 64, 1, 1, 1
     - south
     - pixel port
   * - ``core_rst_n``
     - in
     - 1
     - north
     - core reset
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - north
     - test controls
   * - ``reg_valid``
     - in
     - 1
     - north
     - register request, one cycle
   * - ``reg_write``
     - in
     - 1
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - north
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - request done, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - north
     - read data, valid with ``reg_ack``
   * - ``res_valid``
     - out
     - 1
     - north
     - result event valid
   * - ``res_kind``
     - out
     - 2
     - north
     - event kind
   * - ``res_grid``
     - out
     - 2
     - north
     - grid of a tile event
   * - ``res_col``
     - out
     - 8
     - north
     - tile column, or line width in tiles less one
   * - ``res_row``
     - out
     - 10
     - north
     - tile row, or lattice row
   * - ``res_cell``
     - out
     - 12
     - north
     - class, angle and score of a tile
   * - ``scan_in``
     - in
     - 8
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - chain outputs

Pixel port
----------

Data is valid at the pin by 40% of the camera clock period after its rising
edge (1.28 ns for ``pclk_hi``, 2.56 ns for ``pclk_lo``) and is held for 100 ps.
The face samples it on the falling edge of ``pix_clk``. There is no
backpressure. Pixel ``k`` of a word (0 to 7) is in bits ``8 k + 7`` down to
``8 k``, and pixel 0 is the leftmost. A line is exactly ``W / 8`` words, the
first with ``pix_sol``, and the last word of a frame carries ``pix_eof``.
Framing rules are in the design plan, section Line and frame framing.

Command stream
--------------

A command packet is one or two 32-bit beats, the last with ``cmd_tlast``. The
first beat is the header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 31:28
     - opcode
     - 1 write, 2 read
   * - 27:24
     - target
     - 0 to 3 face, 4 top
   * - 23:16
     - tag
     - echoed in a read reply
   * - 15:8
     - reserved
     - ignored
   * - 7:0
     - address
     - register address

A write is two beats, the header and the data. A read is the header alone. A
packet with another opcode, a target above 4, or ``cmd_tlast`` on a beat other
than its last is malformed. A malformed packet is dropped up to and including
its ``cmd_tlast`` beat, performs no access, gets no reply and increments
CMD_ERRORS. A read of an unmapped address returns 0, and a write to an unmapped
or read-only address is ignored. Neither is an error.

Commands are carried out in packet order. A read returns the value after every
earlier write, including a write to the same address just before it. The
decoder holds up to four command beats ahead of its register bus and up to four
read replies. ``cmd_tready`` is low while either is full, and beats already
taken wait in the buffer while the reply queue is full. With the two entries
of the box output's buffer, at most ten reads are taken while ``box_tready``
is held low.

Box stream
----------

The box stream carries two kinds of packet, never interleaved: box packets and
read replies. Between packets a queued read reply goes first. A packet, once
started, is finished before the next one. ``box_tvalid`` and the data stay
stable while ``box_tready`` is low. While ``box_tvalid`` is low,
``box_tdata`` and ``box_tlast`` carry no meaning, after a reset too.

Every beat has its type in bits 127:124.

.. list-table:: Box packet header (type 1)
   :header-rows: 1

   * - bits
     - field
   * - 127:124
     - 1
   * - 123:122
     - face
   * - 121:106
     - frame number of the face (16 bits, wrapping), counting normal frame ends from 0 after reset, dropped frames included
   * - 105:100
     - number of box beats that follow, 0 to 32
   * - 99:91
     - entries allocated in the frame, 0 to 256
   * - 90
     - 1 if any cell of the frame was left out for a full table
   * - 89:0
     - 0

.. list-table:: Box beat (type 2)
   :header-rows: 1

   * - bits
     - field
   * - 127:124
     - 2
   * - 123:122
     - face
   * - 121:116
     - rank, 0 for the highest score
   * - 115:108
     - table index
   * - 107:64
     - 0
   * - 63:0
     - the box entry (design plan, section Region builder)

.. list-table:: Read reply (type 3)
   :header-rows: 1

   * - bits
     - field
   * - 127:124
     - 3
   * - 123:120
     - target
   * - 119:112
     - address
   * - 111:104
     - tag
   * - 103:32
     - 0
   * - 31:0
     - read data

A box packet is its header and then its box beats, with ``box_tlast`` on the
last beat (on the header if there are no boxes). A read reply is one beat with
``box_tlast``.

Face registers
--------------

Targets 0 to 3 address faces 0 to 3.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - RATE
     - read, write
     - 0
     - 0 select (0 ``pclk_hi``, 1 ``pclk_lo``), read only: 1 port open, 2 switch in progress
   * - 0x01
     - WIDTH
     - read, write
     - 7
     - 7:0 tiles per line less one (``W = 64 * (WIDTH + 1)``)
   * - 0x02
     - CLASSIFY
     - read, write
     - 0x0023_0100
     - 15:0 ``T_MIN``, 19:16 ``BAR_NUM``, 23:20 ``MAT_NUM``
   * - 0x10
     - PIXELS
     - read
     - 0
     - pixels read from the FIFO
   * - 0x11
     - BUSY
     - read
     - 0
     - core cycles in which the FIFO output held a pair
   * - 0x12
     - FRAMES
     - read
     - 0
     - frames ended normally
   * - 0x13
     - DISCARDS
     - read
     - 0
     - frames discarded
   * - 0x14
     - ERRORS
     - read
     - 0
     - framing errors
   * - 0x15
     - OVERRUNS
     - read
     - 0
     - words dropped for a full FIFO

Counters are 32 bits and wrap. Bits outside a register's fields read as 0 and
ignore writes. WIDTH and CLASSIFY are sampled at each frame
start, so a write during a frame takes effect at the next frame. A RATE write
follows the design plan, section Rate switch. RATE bits 2 and 1 read as
follows.

.. list-table::
   :header-rows: 1

   * - bit 2, bit 1
     - state
     - the hub
   * - 0, 0
     - port closed and no switch: after a reset until the first RATE write,
       and for at least one cycle between the end of a switch and the port
       opening, longer while the FIFO drains
     - waits
   * - 1, 0
     - switch in progress
     - waits
   * - 1, 1
     - read in the cycle after a RATE write with a new select, before the port
       closes
     - waits
   * - 0, 1
     - port open, the mux on the selected clock alone, the pixel side taking
       words
     - may send at once

Bit 2 falls at least three core cycles (2.128 ns) after the last change of
any of the mux's four branch enables, no enable changes from then until the
next RATE write with a new select, and bit 1 rises at least one core cycle
after bit 2 falls (design plan, Rate switch). This holds from release 1.1.
Bit 1 rises only after the pixel side's copy of the open port has come back
to the core, so a word sent on the first camera clock edge after a read that
shows (0, 1) is taken, after a switch and after any reset. This holds from
release 1.3. With
release 1.0 a reversing write could open the port before ``pix_clk`` skipped a
pulse, so the hub waits 64 ns and 48 core cycles after every RATE write
(``doc/integration.rst``, Rate switch). The FIFO can't fill at the
specified clocks, since the core reads 4 pairs of a word in 2.84 ns against
3.2 ns a word at ``pclk_hi``. If it does fill, the word is dropped, OVERRUNS is
incremented and the frame in progress is discarded.

The throughput figure of a face is PIXELS divided by BUSY over a run. The core
reads a pair in every busy cycle, so it is 2.0 when nothing stalls.

Top registers
-------------

Target 4 addresses the top.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ID
     - read
     - 0x4352_5001
     - block identifier
   * - 0x01
     - CMD_ERRORS
     - read
     - 0
     - malformed command packets
   * - 0x10 + N
     - DROPS_N
     - read
     - 0
     - frames of face N dropped whole, because the sorter had not read the
       table or the close had no room for the frame's events
   * - 0x14 + N
     - OVERFLOW_N
     - read
     - 0
     - cells of face N left out for a full box table
   * - 0x18 + N
     - PACKETS_N
     - read
     - 0
     - box packets sent for face N

Face register bus
-----------------

The top's command decoder drives each face's register bus. A request is
``reg_valid`` for one cycle with ``reg_write``, ``reg_addr`` and
``reg_wdata``. The face answers with ``reg_ack`` for one cycle, with
``reg_rdata`` for a read, within 8 cycles. One request is outstanding at a
time.

Result bus
----------

.. list-table::
   :header-rows: 1

   * - ``res_kind``
     - event
     - fields
   * - 0
     - TILE
     - ``res_grid``, ``res_col`` (tile column), ``res_row`` (tile row), ``res_cell``
   * - 1
     - ROW
     - ``res_row`` (lattice row now complete)
   * - 2
     - START
     - ``res_col`` (WIDTH of the frame)
   * - 3
     - END
     - ``res_row[0]`` (1 if the frame was discarded)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a read after a write to the same register
     - returns the written value
   * - read replies against box packets
     - whole packets, a queued reply first at a packet boundary
   * - several read commands
     - replies in command order
   * - RATE write with a new select during a frame
     - frame discarded, FIFO dropped, port closed until the switch completes
   * - RATE write with the same select, port open
     - no effect
   * - WIDTH or CLASSIFY write during a frame
     - takes effect at the next frame start
   * - malformed command packet
     - dropped whole, CMD_ERRORS incremented, no reply
   * - FIFO full
     - word dropped, OVERRUNS incremented, frame discarded
   * - more than 256 regions in a frame
     - later new regions left out, OVERFLOW_N incremented for each cell left out
   * - table not read before the face's next frame needs it
     - the older frame dropped whole, DROPS_N incremented
   * - frame whose events find no room in the close (narrow or short frames
       during an earlier frame's end pass)
     - the frame dropped whole, DROPS_N incremented
   * - frames ending together on several faces
     - packets in the order the faces' tables are complete in the top, lower
       face first for tables complete in one cycle, so in any face order (the
       header names the face and frame)
   * - command during a core reset
     - not accepted, ``cmd_tready`` is low
