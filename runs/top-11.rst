top-11 to top-15: the top on the routed face views, and its core clock trunk
============================================================================

Placement
---------

top-11 rebuilt the top from its floorplan on the views of face-09. The face
LEF is the same as before, and the placement stage now puts a buffer on every
switching port, 317 inputs and 139 outputs. It met +20.6 ps at SS with ideal
clocks, against +30.8 ps in top-10.

Trunk
-----

``top_cts.tcl`` builds the core clock trunk by script. The root mux
(``u_core_root``) stands at the ``core_clk`` pin, and all its loads are taken
off. A line of trunk cells runs west along the south margin with a node at the
x of each face's ``core_clk`` pin, where a tap cell drives that pin and the
lockup latches of that face's chains. A second line climbs the east column to
the rows above the faces. Trunk, taps and pads are set dont_touch once built.
The faces' taps are then padded until their pins see the clock as late as
face 0's, and the registers of the top until their latest one comes as late
as the latest face register, which is the pin arrival plus the face view's
``max_clock_tree_path`` with the 5% late derate.

- top-12 built the trunk of ``BUFx12f`` every 47 to 70 um and hung the top's
  registers on seven taps (three in the east column and one over each face).
  Each stage took about 24 ps for 47 um, so the face pins saw the clock at
  403 ps and the face registers at 662 ps, over the 650 ps limit.
- top-13 built the trunk of ``INVx11`` every 71 um, with a buffer or an
  inverter as the tap, whichever restores the polarity. The face pins came to
  334 ps as the stage measured them. The seven taps needed 0 to 25 pads
  (``BUFx4f``, about 13 ps each), and the paths between them lost up to 60 ps
  to the derates on those unshared pads.
- top-14 hangs all the top's registers on one tap at the north end of the east
  column, so that their clock paths part only inside the tree below it. The
  builder's tree has 264 to 275 ps of latency and 11.5 ps of skew.
- top-15 adds a region at the south end of the east column (lowest 80 um) for
  the stream logic: ``u_cmd``, ``u_box_out``, the core reset and the root.

The stage log of top-15::

  top tap: 10667 registers
  tree: latency 278.8 - 297.2 ps, skew 18.5 ps, largest slew at a register 59.5 ps, wire 14096 um
  pad u_face1: 3 buffers, latest 367.5 ps for 361.2
  pad u_face2: 6 buffers, latest 357.3 ps for 361.2
  pad u_face3: 10 buffers, latest 358.0 ps for 361.2
  face pins at 360.5 ps, slew 27.8 ps, face registers at 619.8 ps
  pad top: 0 buffers, latest 638.2 ps for 619.8

The later report of the same database gives the face pins 30 to 40 ps
earlier than the stage measured them, and the latest register at 610.6 ps.
The cause was not found. The flat figures of the routed top are to decide.

Results
-------

Setup and hold after the tree and its repair, placement parasitics
(``reports/4_cts_timing.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - top-11 (placed)
     - top-13
     - top-14
     - top-15
   * - setup WNS at SS, FUNC_HI and FUNC_LO (ps)
     - +20.6
     - -44.0
     - -56.4
     - -41.3
   * - setup TNS at SS (ps)
     - 0
     - -2,548.6
     - -3,534.8
     - -624.6
   * - hold WNS at FF, FUNC_HI (ps)
     - not judged
     - +10.1
     - +9.4
     - +9.9
   * - SHIFT setup and hold at SS and FF (ps)
     - not judged
     - +464.9, +10.1
     - +378.2, +9.4
     - +532.3, +9.6
   * - utilization
     - 82.4%
     - 82.6%
     - 82.6%
     - 82.6%

The worst paths of top-13 and top-14 were the stream ports (``cmd_tready``,
``box_tvalid``, ``box_tdata``, ``box_tready`` into the box output enables).
Their budgets count from the mean clock arrival of the top's registers, about
540 ps, so the derates over the tree cost them about 60 ps, and their
registers stood up to 350 um from the pins. top-15 placed them at the south
end, and its worst paths now run from the region memories' read registers
over face 1 to the sorter inputs in the east column, about 350 um of wire on
``BUFx2`` and ``BUFx3`` repeaters::

  g_face[1].u_region.u_sram.read_data[47]$_DFFE_PP_ -> u_sorter.in_data_q[47]$_DFF_P_/D   -34.6 (VIOLATED)
    launch clock 584.0, capture clock 445.6 early, reconvergence credit 56.7

Repair at this stage was taken back by the router, because it ended worse than
it began.

Not done: routing, fill, the final views, the GDS and the flat clock figures
of the routed top. SS hold was not the limit in any run.
