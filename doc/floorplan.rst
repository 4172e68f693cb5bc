Floorplan notes
===============

Both levels are laid out so that data moves the shortest way from the hub pins
on the south edge to the top's close and region logic in the north strip. A
face takes its pixels at its south edge and hands tile results out of its north
edge. The top stands the four faces in a row on the south margin, keeps each
face's memories directly above it and collects the boxes in an east column
beside the stream pins.

All positions below are in um from the die origin. Outlines are whole numbers
of sites (0.054 um) and rows (0.27 um), and the core stands four rows (1.08 um)
inside the die at both levels, so that supply straps end short of the pins on
the die edge.

Face
----

Outline
~~~~~~~

The first cut, 130.032 x 315.9, followed the estimate of 55,000 cells at about
0.13 um2 and twelve 1,404.5 um2 macros, about 24,000 um2 in all, sized for about
58% with 5 to 8 points left for taps, scan, hold buffers, the clock tree and
repair. It was then grown by 1.7% in width and 2.0% in height to 132.192 x
322.38, and the routed face stood at 58.6% there (face-10). The clock trees,
about 1,700 hold buffers and repair after routing had added only 0.4 point,
because the memories are clocked early and need almost no hold buffers.

The face is now sized to stand at 62.0 to 63.0% once routed, as the plan
derives (``doc/plan.rst``, Floorplan). All three strips and both channels give
up room, since their logic was placed at 18 to 25% density.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 128.088 x 312.12 (2,372 sites by 1,156 rows), 39,979 um2
   * - core
     - 125.928 x 309.96, 39,033 um2
   * - macros
     - 12 x 16.72 x 84, 16,854 um2
   * - synthesis
     - 41,706 cells, 22,654 um2 with the macros
   * - after timing repair at placement (face-11)
     - 24,207 um2, 62.0% of the core
   * - after the clock trees, routing and repair (face-11)
     - 24,427 um2, 62.6% of the core

The swap to scan flops adds about 0.07 um2 a flop (about 780 um2 for 10,750
flops). Setup repair at placement takes little area, because most of its
changes swap thresholds in place.

Bands
~~~~~

The macros stand in four columns and three bands. The outer columns sit flush
with the core edge and the inner two back to back in the middle, so every pin
edge faces one of two channels. A channel holds the logic of the macros on its
two sides.

.. list-table::
   :header-rows: 1

   * - band
     - y from
     - y to
     - contents
   * - south strip
     - 1.08
     - 17.28
     - ingest, clock mux, reset synchronizers, beside the pixel pins
   * - line buffer
     - 17.28
     - 101.28
     - four line buffer macros, line buffer logic in the channels
   * - gradient strip
     - 101.28
     - 111.84
     - gradient lanes and the transport to the grids
   * - histogram, low
     - 111.84
     - 195.84
     - grid 0 in the west channel, grid 1 in the east channel
   * - histogram, high
     - 196.32
     - 280.32
     - grid 2 in the west channel, grid 3 in the east channel
   * - north strip
     - 280.32
     - 311.04
     - classifier and register slave, beside the north pins

The four macro widths take 66.88 of the 125.928 um core, which leaves two
channels of 29.5 um. Columns start at x = 1.08 (FN), 47.304 (N), 64.024 (FN)
and 110.268 (N), on the site grid, so the west channel is 29.504 um and the
east one 29.524 um wide. The script places the line buffer band on top of the
south strip (16.2 um) and the low histogram band on top of the gradient strip
(10.56 um), each rounded down to a multiple of 0.048 um, which puts every
macro pin on an M4 track. The north strip takes what is left. The two histogram bands stand 0.48 um apart,
so a grid's channel runs almost unbroken from the gradient strip to the
classifier. Where they abutted, the pin shapes of the stacked macros met at
their corners and broke the M4 spacing rule.

The gradient strip is narrow on purpose. The gradient lanes are small, and the
strip mainly carries the bin and weight bus to four grids, up to 170 um away,
in the transport cycle of the pipeline.

The script finds the line buffer macros by the instance name ``u_linebuf`` and
the histogram macros by ``grid[g]`` (or ``grid<g>``) in the synthesized names,
and places each band only when it finds exactly four.

Halos, blockages and taps
~~~~~~~~~~~~~~~~~~~~~~~~~

Rows are cut 1.08 um around every macro. In front of each pin edge a soft
blockage 3 um wide, starting one endcap (0.54 um) past the row ends, keeps
global placement out, so that the pin escapes on M4 route and the hold buffers
of the memory inputs find room there after the clock tree. Tap cells stand at a
distance of 25 um in every row. The narrowest row pieces of the face, in the
channels, are over 29 um wide, so none is left without a tap.

Clock mux region
~~~~~~~~~~~~~~~~

The glitch-free mux (``u_clk_mux``: its clock gates, OR, root mux, enable
flops and status synchronizer) is held for global placement to a region 14 um
wide at the west end of the south strip, beside the camera clock pins. It
reaches up to the row cut under the lowest macro, 15.12 um on this outline.
Left free, the placer put it at the north edge next to the register slave that
drives its select, and both camera clocks then crossed the face twice on their
way to the pixel capture. Like the regions of the top, this one is removed
before repair.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span
   * - south
     - M5
     - the pixel port in hub order, ``core_clk`` in the middle
     - x 2.08 to 126.008
   * - north
     - M5
     - results, then ``core_rst_n``, ``scan_mode``, ``scan_en``, then the register bus
     - x 2.08 to 126.008
   * - west
     - M4
     - ``scan_in[3:0]`` and ``scan_in[7:4]``
     - y 3.08 to 14.28 and 284.32 to 309.04
   * - east
     - M4
     - ``scan_out[3:0]`` and ``scan_out[7:4]``
     - y 3.08 to 14.28 and 284.32 to 309.04

The south order is the face 0 group of the hub pin list with the face index
dropped, so each top pixel pin can stand exactly below its face pin. The
camera clocks come first in the hub order, which puts them at the west end of
the south strip beside the clock mux. The scan pins must stay clear of the
macros in the outer columns, which block M4 along most of both side edges, so
four chains start and end in the south strip and four in the north strip.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - spacing
     - pitch
   * - M1, M2
     - rails
     - 0.018
     -
     - 0.54
   * - M5
     - vertical straps
     - 0.12
     - 0.072
     - 5.4
   * - M6
     - horizontal straps, the supply pins
     - 0.288
     - 0.096
     - 5.4
   * - M5 over each memory
     - vertical straps on the macro's M4 rails
     - 0.12
     - 0.072
     - 2.7

The face uses nothing above M6. The top joins its M6 straps from M7.

Top
---

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 586.872 x 370.44 (10,868 sites by 1,372 rows), 217,402 um2, aspect 1.584
   * - faces
     - x = 4.32 + 138.24 n, y = 8.64, for ``u_face0`` to ``u_face3``
   * - channels between faces
     - 10.152
   * - south margin
     - 8.64 to the die edge, 7.56 of it inside the core
   * - north strip
     - 320.76 to 369.36 (48.6)
   * - east column
     - 547.128 to 585.792 (38.664)

The face pitch is the face width plus 10 um, rounded to a multiple of 0.432 um,
which is both a site and an M5 track step. Face origins in y are multiples of
2.16 um, a row and M4 step. The face pins therefore meet the top tracks
exactly. The width then follows as the west margin (4.32 um, enough for the
router to reach the west scan pins of face 0), four faces, three channels and
the east column. The height is the south margin, the face and the north strip.
The script derives both from the face view. The north strip was 45.36 um at
first, and on the smaller face the east-west corridor under its memories did
not route (top-30, ``runs/top-29.rst``), so it is 48.6 um.

The south margin carries the core clock trunk westward from the root mux at the
``core_clk`` pin, and the short vertical runs of the pixel nets. Row pieces
under 14 um wide, in the face channels and west of face 0, are dropped, because
they would get no taps. The channels carry wires only.

Its use of the core follows from the blocks:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - core, 584.712 x 368.28
     - 215,339
   * - four faces, 128.088 x 312.12 each
     - 159,917
   * - 12 ``fakeram7_128x64`` (16.72 x 21.6) and 4 ``fakeram_256x64`` (16.72 x 42)
     - 7,143
   * - standard cells after timing repair at placement (top-31)
     - 8,396
   * - in all
     - 175,456, 81.5% of the core

The standard cells take about 17% of the core area that the faces and memories
leave, so the top's outline is set by the faces and its pins, not by its own
logic.

North strip
~~~~~~~~~~~

Each face's three ``fakeram7_128x64`` (close) and one ``fakeram_256x64``
(region) stand flush with the north edge of the core, inside the span of their
face, in two pairs that face each other across a 20 um channel: close 0 (FN)
and close 1 (N), then close 2 (FN) and region (N). The gaps around the pairs
split the rest of the face width equally (7.07 um). Below the close memories
27 um of rows remain for the close and region logic and for the east-west
wiring, which has to pass here because only M7 crosses the faces. Under the
region memory 6.6 um remain, so the register bus and the box wiring
cross those spans on M5 to M7.

The script finds these memories by ``face[n].u_close`` and
``face[n].u_region`` in the synthesized names.

Regions
~~~~~~~

Before the first placement, ``top_regions.tcl`` puts every face's slice of
the top (``g_face[n]``: relay and result registers, close and region logic)
into a region over the north strip above that face, widened by half a channel
on either side. The decoder, register file, sorter, box output and the core
clock root and reset synchronizer go into a region over the east column.
Synthesis keeps the RTL names of registers and macros only, so the logic is
found by its wiring: a cell joins a region when every register or memory that
it feeds through logic belongs to it. About 420 cells feed several regions
and stay free.

The stream logic (``u_cmd``, ``u_box_out``, the core clock root and reset
synchronizer) has a region of its own over the lowest 80 um of the east
column, beside the stream pins, and the register file and sorter take the rest
of the column. With the clock tree in place, the budgets of the stream ports
lose about 100 ps at SS to the derates over both trees' latency
(``runs/top-35.rst``), so these paths cannot also cross the column.

Logic that the east column's registers drive stays in the east region, even
where it feeds only stream registers. The box output takes its data from the
sorter's 32-way read of the kept boxes, and with that read in the stream
region about 2,500 nets crossed the region's top edge, against about 2,900
tracks across the whole edge of that corner. Global routing then failed there,
and a lower placement density made it worse.

Each face's table read relay (``g_face[n].relay_entry_*``) is taken out of its
face's region and put into the region that holds the midpoint of the way from
the face's region memory, east along the north strip and down the east column,
to the middle of the column. The relay thereby splits the table read wire,
which is up to 450 um long, into two halves.

.. list-table::
   :header-rows: 1

   * - relay
     - midpoint (um)
     - region
   * - face 0
     - 399.0, 345.6
     - ``region_2``
   * - face 1
     - 468.1, 345.6
     - ``region_3``
   * - face 2
     - 537.2, 345.6
     - ``region_3``
   * - face 3
     - 569.0, 308.3
     - ``region_east``

Each face's register bus has a second register each way
(``g_face[n].midway_*``) beside the relay above the face. It goes to the
region that holds the midpoint of the way from the middle of the face's region
to the middle of the stream region, which holds the decoder.

.. list-table::
   :header-rows: 1

   * - register bus
     - midpoint (um)
     - region
   * - face 0
     - 471.4, 345.6
     - ``region_3``
   * - face 1
     - 540.1, 345.6
     - ``region_3``
   * - face 2
     - 569.0, 305.4
     - ``region_east``
   * - face 3
     - 569.0, 236.3
     - ``region_east``

The regions guide global placement only. Placement and legalization keep all
other cells out of a region, and the six regions cover the whole north strip
and east column, so the placement step removes them before repair, whose
buffers on the east-west nets must stand in the north strip.

Pins
~~~~

Every top pin is on the south edge on M5, in the order of the hub pin list. A
face's pixel pins stand at the x of the face's own pins. The 187 command, box
and system pins share the south end of the east column, x 549.228 to 584.700
(pin centres), at about 0.19 um.

Power grid
~~~~~~~~~~

The top's own rows get the same M1, M2, M5 and M6 grid as a face. Above it:

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - spacing
     - pitch
     - use
   * - M7
     - 0.544
     - 0.128
     - 10.8
     - vertical straps over the whole die, joined to the face M6 pins
   * - M8
     - 1.6
     - 1.0
     - 10.8
     - horizontal mesh
   * - M9
     - 1.6
     - 1.0
     - 21.6
     - vertical mesh, the supply pins

M7 is the only signal layer over the faces, and a pair of its straps takes
about 6% of the M7 tracks at 21.6 um. The faces draw about 400 mW through them,
and at that pitch the drop in the middle of a face was 2.69% against the 2.0%
limit, so M7 stands at 10.8 um (about 12% of its tracks). M8 and M9 carry no
signal at the top. The 16 memories of the north strip draw most of the top's
own power, and with M8 and M9 at 43.2 um the drop at them reached 5.5%. M8 at
10.8 um feeds every M7 strap every 10.8 um. The drop is then 1.73% with the
faces' power (top-28, ``runs/top-22.rst``). The vias from M6 to M7 use a cut pitch of
0.078 um and those from M8 to M9 one of 0.114 um, because the default arrays
break the V6 spacing and the M9 wire rules. The kit gives M8 and M9 no
resistance, so the power analysis step must set them first (8.4e-3 and 8.9e-3,
as in the extraction rules).

Scan
----

After the floorplan every ``DFFHQN`` and ``DFFLQN`` flop becomes the ``SDFH``
or ``SDFL`` of the same drive and threshold, with SE on ``scan_en``, and every
clock gate gets its test enable on ``scan_en``. Flops stay plain where the scan
clock does not reach them (the camera-side enable flops of the clock mux), where
they lie inside a ``crp_sync`` or ``crp_reset_sync`` instance of the RTL, or
where their D comes straight from a register of another clock root.

After a first placement the flops are cut into eight slabs of equal count
along the longer side of the level, one slab a chain, and each slab is walked
in 5 um columns. Within a chain the tree of the scan clock port comes first.
Within a tree the rising-edge flops come first and the falling-edge ones after
them. A lockup latch, clocked by the launching flop, goes at every step from
one tree to another and at every step from a rising to a falling edge (DLLx1
after a rising-edge flop, DHLx1 after a falling-edge one). Every face chain
therefore starts on a rising edge. At the top each chain runs from
``scan_in[k]`` through the four faces, west to east, with a DLLx1 after each
face clocked by that face's ``core_clk`` pin, and then through the top's own
flops to ``scan_out[k]``. ``scan_en`` is wired to every SE pin directly, and
the placement's repair builds its buffer tree.

Clock trees
-----------

Face
~~~~

The face has two trees. The core tree starts at the ``core_clk`` pin in the
middle of the south edge and reaches about 10,200 registers. The pixel tree
starts at the pixel root mux (``u_clk_mux.u_root_mux``) and reaches the 617
pixel capture and FIFO write registers in the south strip. Both are built of
SLVT buffers (BUFx4f to BUFx12f, BUFx16f at the root) with a skew limit of
40 ps, which leaves 20 ps of the specification's 60 ps for routing, and a slew
aim of 60 ps at the registers at SS. Clock wires are estimated on M5.

Three loads are kept off the trees while they are built:

- The scan input of the pixel root mux. The tree builder would otherwise
  treat it as a gate whose tree must come early and run the core tree to the
  mux first.
- The memories' clock gates. The builder would balance the memories apart
  from the registers. After the tree each memory's gate is fed from the net
  that feeds the buffer of its nearest leaf, and stands beside the memory's
  clock pin, so that the memory is clocked about one stage, 35 to 60 ps at SS,
  before the registers around it. The fakeram inputs ask 50 ps of hold, and
  the setup slack that this costs at them is over 280 ps. The RTL's x1 gate
  took about 200 ps at SS to drive the macro's clock pin and left the
  memories 100 ps behind their registers, so the script swaps it for the x8
  SLVT gate (``ICGx8DC``, about 30 ps). It stops on a memory that no gate of
  its own clocks, and on a gate that drives anything else.
- The camera clocks. Each reaches only two enable flops and its clock gate,
  and gets one buffer by hand.

The constraints are read again once the trees stand (``clock_tree_built``),
so that the port budgets count from the mean clock arrival at the registers.
Setup and hold are then repaired in FUNC_HI and SHIFT at SS and FF together,
with a hold margin of 10 ps, because flat timing at the top reads hold inside
a face a few picoseconds worse. SHIFT is loaded as well, because in shift the
pixel tree takes the scan clock through the root mux, and the paths between
the two trees and through the lockup latches are timed only there. FUNC_LO differs from FUNC_HI only
in the pixel input delays and is checked in the reports.

Top
~~~

The core clock trunk is built by ``top_cts.tcl``. The root mux
(``u_core_root``) stands at the ``core_clk`` pin at the east end and takes the
SLVT cell of the RTL's ``AO22x2`` in layout, which halves its 79 ps at SS. It
starts every clock path of the block, and at the stream ports, whose timing
has no common clock path, the derates act on it in full. A line
of ``INVx11`` cells, about 71 um apart, runs west along the south margin with
a node at the x of each face's ``core_clk`` pin. At each node a tap cell (a
buffer or an inverter, to restore the polarity) drives the face pin and the
lockup latches after that face. A second line climbs the east column to the
rows above the faces, where one tap takes every register of the top. The tree
builder makes the tree below that tap, and the memories' gates are fed one
stage early as in the faces. Inverters are used because a buffer stage took about
24 ps for 47 um at SS.

The trunk is then balanced with pads (``BUFx4f``, about 13 ps each) in front
of the taps. Faces 1 to 3 are padded to the pin arrival of face 0, the
farthest. The top's tap is padded until its latest register comes no earlier
than the latest face register, which is the face pin arrival plus the slow
view's ``max_clock_tree_path`` on ``core_clk`` at that pin's slew, with the
late derate of 5%. One tap serves all the top's registers because the pads
of separate taps are not shared, and their derates cost the paths between the
taps up to 60 ps.

Stages
------

Each stage reads the database of the one before and writes its own database and
DEF to ``build/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - database
     - script
     - step
   * - ``1_floorplan``
     - ``face_floorplan.tcl``, ``top_floorplan.tcl``
     - outline, macros, rows, taps, blockages, pins
   * - ``1_scan``
     - ``scan_swap.tcl``
     - scan flops and test enables
   * - ``2_pdn``
     - ``face_pdn.tcl``, ``top_pdn.tcl``
     - power grid
   * - ``3_1_first_place``
     - ``first_place.tcl``, ``face_regions.tcl``, ``top_regions.tcl``
     - regions, placement by wire length, for the chain order
   * - ``3_2_scan_stitch``
     - ``scan_stitch.tcl``
     - chains and lockup latches
   * - ``3_place``
     - ``place.tcl``
     - timing-driven placement, legalization, port buffers, tie cells,
       electrical and setup repair, detailed placement
   * - ``4_cts``
     - ``face_cts.tcl``, ``top_cts.tcl``
     - clock trees (the top's trunk and its pads), memory clock gates, setup
       repair with the tree, and in the face hold repair
   * - ``5_route``
     - ``route.tcl``, ``top_route.tcl``
     - global route, setup repair (and in the face hold repair), antenna
       check, detailed route, setup and hold repair on extracted wires
   * - ``5_1_eco`` (top)
     - ``top_eco.tcl``
     - on the routed top and its extraction of record: the gates and buffers
       behind the stream inputs made SLVT and SLVT hold buffers put in at
       their registers, hold buffers taken out or made SLVT on short setup
       paths, then setup and hold repair on extracted wires with 30 ps and
       15 ps in hand
   * - ``5_2_trim`` (top)
     - ``top_trim.tcl``
     - on the ECO's routed top and its extraction of record: surplus hold
       buffers at the stream inputs' registers taken out where setup is short
   * - ``6_final``
     - ``final.tcl``
     - fill, checks and netlist (``6_final.v``)
   * - extraction
     - ``extract.tcl``
     - parasitics of record (``5_route.spef`` and ``5_1_eco.spef`` of the top
       for its ECO and trim stages, ``6_final.spef`` of each level) from the
       DEF, with the kit's
       resistance per via, as sign-off extracts

Placement repairs setup against the FUNC_HI constraints, with 20 ps of margin
for the clock tree to come, and may use SLVT cells. Clock nets are estimated
on M5, where the tree will be routed. Electrical repair keeps to the limits
of the libraries and the constraints. Up to release 1.1 it also cut nets to
150 um and took the router's own buffering against crosstalk and for sharper
edges over the faces, which no limit asks for. On the top's placement these
took 8,227 buffers in 2,081 nets, where the limits alone take 2,563 in 1,384
(``runs/top-34.rst``).

The top routes with ``top_route.tcl``, which differs from ``route.tcl`` in
three settings. It leaves out electrical repair on the global routes, which at
the top found one slew miss but buffered about 11,000 nets into or over the
faces to sharpen their edges, and took setup from -118 to -273 ps. Timing
repair alone took the same routes to -37 ps. The repair on extracted wires
keeps 20 ps of setup in hand, because sign-off read the register bus to face 0
18 ps worse than the flow's extraction.

The top also repairs hold only on extracted wires, with 20 ps in hand. On the
estimates of the tree stage and of the global routes, the face outputs into
the slices' registers (``reg_rdata`` into ``relay_rdata``, the result bus into
``res_*_q``) read up to 63 ps short of hold at FF. Their repair there put in
about 4,400 hold buffers on top-33, of which sign-off found about 2,800 beyond
the 10 ps margin on these paths (``runs/power-01.rst``). The margin of 20 ps
covers the router's own extraction, which read the lockup latches after the
faces up to 16 ps better at FF than the extraction of record
(``runs/top-34.rst``).

Every timing of a routed level reads the extraction of record
(``flow/extract.tcl``), which runs on the DEF with the same rules, the same
resistance per via and the same tool as sign-off's, and gave sign-off's SPEF
line for line on top-32. The repair on extracted wires extracts again inside
the router, whose extraction reads the same wires differently (see
``tools/README.rst``, Extraction). On top-32 it read a setup path 25 ps and a
hold path 9 ps better than sign-off. The top's ECO stage repairs with 30 ps of
setup and 15 ps of hold in hand for that reason (``runs/top-33.rst``).

``make flow-place LEVEL=...`` also writes the timing report of each mode at
the slow corner (``reports/place_MODE.txt``), with the count of cells by
threshold, and a picture (``3_place.png``, and ``3_place_small.png`` about 600
pixels wide).

``make flow-cts``, ``flow-route`` and ``flow-final`` build the later stages.
``flow-final`` also writes a picture of the routed level (``6_final.png`` and
``6_final_small.png``) and ``6_final.gds`` (``merge_gds.py``, which streams
the DEF with KLayout and puts the kit's cell layouts into it; the fakeram
macros have abstracts only) and ``reports/6_final_timing.txt``, the slack of
every mode at SS and FF with the clock latencies and skews. For the face it
writes the views for the top from the routed face and its extracted
parasitics: ``crp_face.lef`` and ``crp_face_SS.lib``, ``crp_face_TT.lib`` and
``crp_face_FF.lib``, each corner in a session of its own. The views are timed
with ``constraints/crp_face/views.sdc``, which creates only the port clocks,
with no driving cell, derate, case analysis or generated clock, so that both
camera clocks reach the pixel inputs through the mux and one set serves every
mode.

Each stage runs again only when the content of one of its inputs, its
settings or its command change (``scripts/stage.sh``), not for a newer date
alone.

``make clock-figures`` times the routed top flat, with each face's final
netlist and parasitics under its instance, at SS, TT and FF. It prints the
``core_clk`` insertion from the top pin and the skew over the block, within
each face and over the top's own registers, and for each face the insertion
and skew of the selected camera clock from its pin through the pixel root mux,
in FUNC_HI and FUNC_LO. The limits are read from ``scripts/clock_limits.txt``,
and the target fails when a row misses one. ``make clock-figures-bad`` shows
that it refuses a tighter limit (``tests/cases/clock_limits_tight.txt``).

``make flow-check LEVEL=...`` holds a routed level to these notes and the
specification's limits: utilization (62.0 to 63.0% in a face, fill left out),
macro orientation, a 1 um
keep-out around macros, pin edges and hub order, the pixel pins under the faces,
channels of at most 12 um, the outline's aspect, routing layers (M6 in a face,
M7 for top signals, M9 for top supply) and the eight chains.
``make check-floorplan-bad`` shows that it refuses a faulty case
(``tests/cases/floorplan_bad``) and a face under the utilization window
(``tests/cases/floorplan_low_util``).

Functional ECO of release 1.1
-----------------------------

Release 1.1 changes the routed face of release 1.0 in place
(``eco/face_eco.tcl``, ``make eco-face``), and keeps every other part of both
layouts. These files and targets stand in the tree of release 1.1's commit,
which ``make release-1.1`` exports and builds. Release 1.2 carries the change
in its RTL and builds its layouts anew. The stage reads ``build/crp_face/6_final.odb`` and writes the changed
face, with its extraction, GDS, views and picture, to ``build/crp_face_eco/``.
It finds the cells that the change joins from the registers and their nets:
the status cell of the on flops, the select, the restart flop and the core
reset's net nearest the status cell. Each new cell starts on the cell it
extends, the synchronizer flops beside the mux's own at the face's southwest
corner and the count beside the status cell, 77 um further north, where the
placer had put the status logic. Fill around each start point is taken out
until three times the new cells' area is free, every start cell is held in
place while the new cells are legalized, and the gaps are filled again. Only
the nets that gained or lost a pin lose their wires, and the incremental
global route and the detailed router take them again.

The restart comes from the register decoder at the north end of the face,
about 190 um away. A buffer beside its flop drives that wire, so that the
flop's own paths into the ingest keep their load.

The top on the changed face (``make eco-top``, ``build/crp_top_eco/``) is the
routed top of release 1.0 as it is. Its GDS is merged with the changed face's,
its extraction and views read the changed face's LEF and Liberty, and its port
references are timed again on them.
