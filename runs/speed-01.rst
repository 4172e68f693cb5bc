speed-01: release 1.2's layouts at 666.7 ps, before any change
================================================================

Release 1.3 is the block's 1.5 GHz grade, with ``core_clk`` at 666.7 ps on
the same function, outline, pins and locked limits. Before any change we timed
release 1.2's routed face-13 and top-34, and the flat block, at the new period
in every mode at SS and FF, on their extraction of record, and grouped every
failing endpoint by path class. We also synthesized both levels at the new
period and ran the flow once on them with nothing else changed.

The timing ran with ``make path-classes BASE=DIR`` (``scripts/speed.mk``) on
the clean build of ``runs/signoff-4.rst``, with the constraints of e3c9518,
which set the period once per level in ``constraints/LEVEL/core_clock.sdc``
and leave the rest of release 1.2's constraints as they were. Each run is one
session of one mode and one corner, as sign-off times them, and reads the
extraction before the constraints. ``scripts/path_classes.txt`` holds the
classes, first match winning, and the script refuses a failing endpoint that
no class takes (``make path-classes-bad``).

Slack at 666.7 ps
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup WNS, TNS, failing ends at SS
     - hold WNS at FF
   * - ``crp_face``
     - FUNC_HI, FUNC_LO
     - -19.5 ps, -757.0 ps, 123
     - +10.5 ps
   * - ``crp_face``
     - SHIFT
     - +442.4 ps
     - +10.5 ps
   * - ``crp_top``
     - FUNC_HI, FUNC_LO
     - -19.5 ps, -1,835.7 ps, 159
     - +6.0 ps
   * - ``crp_top``
     - SHIFT
     - +369.1 ps
     - +4.6 ps
   * - flat block
     - FUNC_HI, FUNC_LO
     - -19.5 ps, -4,226.1 ps, 531
     - +6.0 ps
   * - flat block
     - SHIFT
     - +184.7 ps
     - +4.6 ps

No hold endpoint fails in any run. FUNC_LO gives the same figures as FUNC_HI
everywhere, since only the camera clock differs. At 709.2 ps the same script
gives the face +6.5 ps, the top +23.0 ps and the flat block +23.0 ps of
setup at SS, which are sign-off's figures of ``runs/signoff-4.rst``. The
flow's own report had read the face at +14.8 ps, because it reads the
constraints before the extraction and so counts the port budgets from a
register chosen on estimated wires.

Classes at SS
-------------

The worst path of each failing class, FUNC_HI at SS. "Hold" gives the hold
buffers on the path and their delay, and skew is the capture clock's latency
less the launch's (for a port, the reference register's), with the common
path's credit beside it.

.. list-table::
   :header-rows: 1

   * - level, class
     - ends
     - WNS, TNS (ps)
     - depth
     - hold
     - cell, wire
     - RVT, LVT, SLVT
     - skew, credit (ps)
   * - face, ingest FIFO read
     - 15
     - -19.5, -145.1
     - 12
     - 6, 183.2 ps
     - 99%, 1%
     - 11, 2, 0
     - -45.8, 32.4
   * - face, gradient products
     - 66
     - -16.5, -366.9
     - 16
     - 0
     - 99%, 1%
     - 1, 8, 8
     - -37.9, 24.5
   * - face, accumulate loop
     - 4
     - -16.3, -23.8
     - 13
     - 2, 71.8 ps
     - 100%, 0%
     - 6, 3, 5
     - -41.6, 14.2
   * - face, grid position
     - 2
     - -11.4, -19.6
     - 14
     - 1, 32.1 ps
     - 98%, 2%
     - 5, 6, 4
     - -34.5, 14.2
   * - face, classifier
     - 2
     - -11.2, -14.7
     - 16
     - 3, 106.7 ps
     - 99%, 1%
     - 4, 1, 12
     - -24.6, 14.2
   * - face, register bus
     - 29
     - -10.5, -151.1
     - 7
     - 6, 172.4 ps
     - 100%, 0%
     - 7, 0, 0
     - -36.9, 0
   * - face, gradient boundaries
     - 4
     - -8.3, -27.6
     - 18
     - 0
     - 99%, 1%
     - 0, 9, 10
     - -51.8, 37.2
   * - face, scan input
     - 1
     - -8.3, -8.3
     - 5
     - 2, 87.7 ps
     - 92%, 8%
     - 3, 0, 2
     - -44.7, 0
   * - top, ``box_tready``
     - 120
     - -19.5, -1,399.5
     - 11
     - 2, 34.0 ps
     - 93%, 7%
     - 0, 0, 11
     - -103.2, 0
   * - top, command stream
     - 34
     - -16.0, -401.1
     - 6
     - 5, 201.1 ps
     - 100%, 0%
     - 6, 0, 0
     - -96.6, 0
   * - top, region
     - 4
     - -15.4, -33.8
     - 16
     - 0
     - 100%, 0%
     - 1, 7, 9
     - -118.0, 76.4
   * - top, buses between slices
     - 1
     - -1.3, -1.3
     - 10
     - 4, 162.5 ps
     - 95%, 5%
     - 6, 1, 4
     - -85.4, 76.4

The flat block shows the face's classes four times over with the same worst
paths, and the top's unchanged. The face's register-bus and scan inputs do not
fail there, because the top drives them later than the face's budgets assume.
No path class fails at a macro input or output, on ``scan_en``, in the close,
the sorter or the box output's other logic. The worst path of a class is
mostly cells (92 to 100%), so wires bound none of them.

Synthesis and a first layout at 666.7 ps
----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - face, 709.2 ps
     - face, 666.7 ps
     - top, 709.2 ps
     - top, 666.7 ps
   * - synthesized cells
     - 40,381
     - 41,732
     - 40,897
     - 40,909
   * - SLVT share of the netlist
     - 4.1%
     - 5.5%
     - 2.9%
     - 4.1%
   * - slack of the unbuffered netlist
     - -112.7 ps
     - -119.4 ps
     - -71.9 ps
     - -64.8 ps
   * - synthesis's estimate after layout
     - met, 1 ps
     - met, 0 ps
     - met, 0 ps
     - missed by 5 ps

The flow then ran once on these netlists with nothing else changed. The
routed face read +12.0 ps of setup at SS and +7.6 ps of hold at FF on its
extraction of record, with the register-bus inputs worst. Repair at the new
period had closed every internal class of the table above, and each
``u_regs.request_*`` input still carried five hold buffers, 140 ps at SS.
The routed top read -25.9 ps at SS on the command stream, whose inputs
carried six hold buffers. Its routing stage had repaired their hold against
a reference register that a session of both corners chose, and the ECO
stage, counting as sign-off does from the register that a session at FF
alone chooses, found them 26 ps short of hold and added three more.

What each class leads to
------------------------

- Register bus (face). The bus registers stand at the face's north edge,
  whose clock comes 40 to 50 ps after the mean arrival at FF with the
  derates, so a minimum input delay of 0 against the mean asks for five or six
  hold buffers, 140 to 172 ps at SS. The top drives the bus from its own
  registers, and on top-34 with its faces flat the earliest bus input reaches
  a face 62 to 88 ps after that face's mean arrival at FF. The face now
  counts on 40 ps (``doc/plan.rst``, Timing budgets), and flat timing checks
  the real paths.
- Command stream and ``box_tready`` (top). A stream input counts from the
  reference register's clock, with the derates on the whole insertion of both
  trees and no common path credit (skew -97 to -103 ps at SS). Its hold at FF
  then needs about 90 ps of delay on paths with no logic, which costs about
  1.75 times as much in setup at SS in RVT buffers. The top's ECO stage now
  puts that delay in as SLVT buffers against the registers that sign-off
  counts from, the stream input buffers become SLVT, and the root mux, which
  the whole insertion carries, becomes the SLVT cell (``runs/top-35.rst``).
- ``box_tready`` also reached the enables of all 129 bits of the output
  register, each of which then needed its own hold delay. The box output now
  holds its beats in a two-entry buffer whose read pointer and count are all
  that ``box_tready`` reaches (``doc/design_review.rst``, Box output buffer).
- Ingest read, gradient, accumulate loop, grid position, classifier, region
  and the slice buses. These are logic depth with a few hold buffers, 8 to
  20 ps short. Synthesis and repair at the new period closed all of them on
  the first layout, so no RTL of these units changed, and the accumulate loop
  and the 9-cycle path stand as they were.
- Scan input (face). Its functional constraints bound ``scan_in``, which the
  top removes by a false path. It closed on the first layout at 666.7 ps.

Release 1.2's smaller face netlist
----------------------------------

``runs/face-13.rst`` left open why release 1.2's face synthesized to 40,381
cells against 41,601 for release 1.1's RTL without the memories' clock gates.
Release 1.1's RTL (release 1.0's tree with the patch of release 1.1) was
synthesized again with this tree's script at 709.2 ps and gave 41,601 cells;
release 1.2's RTL gave a netlist equal to the clean build's byte for byte.

.. list-table::
   :header-rows: 1

   * - cell class
     - release 1.1 RTL
     - release 1.2 RTL
     - change
   * - AO and OA
     - 9,546
     - 8,959
     - -587
   * - NAND and NOR
     - 1,894
     - 1,603
     - -291
   * - AOI and OAI
     - 2,271
     - 2,049
     - -222
   * - inverters
     - 9,949
     - 9,801
     - -148
   * - buffers
     - 97
     - 8
     - -89
   * - adders and XOR
     - 2,569
     - 2,651
     - +82
   * - AND and OR
     - 4,453
     - 4,476
     - +23

The difference is spread over the modules in proportion to their size (the
grids -609, the gradient -185, the classifier -140, the register slave -63,
the line buffer -40, the ingest -35, shared cones -156), and LVT cells fall
from 4,041 to 3,014. The 1.2 RTL with the gate enables tied to 1 gives
40,376 cells, and with the gates kept but the macros clocked past them
41,336. At 2,000 ps the two RTLs give 39,134 and 39,178. So no module's logic
shrank: synthesis of the netlist with gated macro clocks stops its timing
repair and sizing earlier, about 955 cells of the difference follow the
gated macro clocks and about 265 the gate cells themselves. The macro paths
keep more than 380 ps of slack in both netlists. Why the gated clocks make
synthesis stop earlier we did not find.
