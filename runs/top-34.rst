top-34: the top of release 1.2, with repair to the limits and hold on extracted wires
=====================================================================================

Release 1.1's top (top-33) holds 16,630 timing and electrical repair cells and
4,517 hold buffers, 21,147 in all, against 41,064 synthesized cells. Release
1.2 must bring the two together to 10,500 or fewer. The baseline
(:doc:`power-01`) traced them to two causes: electrical repair at placement,
and hold repair on estimated wires at the face outputs into the slices. Each
step below was judged on the top of top-33's netlist and floorplan with
face-11's views, in scratch runs of the stage scripts, before the flow was
changed and top-34 was built with ``make final LEVEL=crp_top THREADS=4`` on
the changed RTL and face-13's views.

Electrical repair at placement
------------------------------

``repair_design -max_wire_length 150`` put 8,227 buffers into 2,081 nets of
top-33's placement, 2,060 of them reported as long wires::

  [WARNING RSZ-0065] max wire length less than 174u increases wire delays.
  [INFO RSZ-9972] Found 58 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 8227 buffers in 2081 nets.

Without the length limit it still put in 7,754 in 1,771 nets. The router's
repair also buffers nets against crosstalk and sharpens the edges of nets over
hard blocks, and no limit of this design asks for either. With those turned off
(``repair_to_limits``, ``tools/README.rst``) as well, electrical repair put in
2,563 buffers in 1,384 nets, the slew and capacitance misses being the same
1,194 and 378. Setup repair after it then needed 2,100 buffers in place of
5,408, and placement ended at +59.8 ps in place of +57.7 ps. The face's
placement took 1,687 buffers in place of 1,721, and its area stayed within
0.03%.

Hold at the face outputs
------------------------

On the tree stage's estimates and on the global routes, the face outputs into
the slices' registers (``u_faceN/reg_rdata`` into ``g_face[n].relay_rdata``,
the result bus into ``g_face[n].res_*_q``) read up to 63 ps short of hold at
FF, about 290 ends in all::

  u_face3/reg_rdata[31] -> g_face[3].relay_rdata[31]   hold -62.9 ps at FF (global routes)

Their repair there put in 1,343 hold buffers at the tree and 2,978 on the
global routes. Timed on the extracted wires of top-33, these chains kept 120
to 127 ps of hold slack, so about two thirds of them were surplus
(:doc:`power-01`). The top's registers hang on one tap whose tree runs long
wires over the north strip and the east column, and the estimates read that
tree about 70 ps slower at FF than its extraction does.

A trunk along the north strip with a tap for each face's slice and one for the
east column was tried first, so that the top's clock paths would be made of
cells like the faces' and keep their balance at FF. The trunk's stages over
the face edge took 16 to 45 ps each at FF, against 12 to 16 ps in the south
margin, and the face outputs still read 33 to 56 ps short at FF, so it was
taken back. Building the tree with buffers at most 60 um apart, or with skew
on purpose, changed nothing.

Leaving hold to the repair on extracted wires did the job. With no hold
repair before detailed routing, the routed and extracted top read -66.4 ps of
hold at FF, and one round of the router's repair put in 1,057 hold buffers and
ended at +10.1 ps. With hold repaired at the tree but not on the global
routes, the router put in 1,398.

On the first top-34 the extraction of record then read three lockup latches
after the faces at up to -6.3 ps at FF, where the router's own extraction had
read them above its 10 ps margin. A general hold repair on the extraction of
record in the ECO stage put in 2,991 buffers with a 10 ps margin and 2,013
with 3 ps, nearly all on the face outputs again, because it cut their wires
and then read them on estimates. The routing stage now keeps 20 ps of hold in
hand at the top, and the ECO stage gives each end that the extraction of
record reads under 3 ps a buffer at its pin, unless its setup is short of 35
ps. On the first try without that condition, two stream inputs took one each
and setup fell to +1.1 ps.

The first top-34 that met hold was placed on the first face-13's views and
routed on the final face-13's, because the top's placement stages read the
face's views without listing them as inputs, and make kept the old
placement. It held 8,336 repair and hold cells, with +21.5 ps of setup and
+5.4 ps of hold. CI's clean build of 4fe8531 placed the top on the final
face-13 and gave the top below. Every top stage now depends on the face's
views, and the working build rebuilt so is equal to CI's byte for byte.

Before and after
----------------

top-34 was built with ``make final equiv LEVEL=crp_top THREADS=4`` on
face-13's views. The cell counts come from ``make cell-counts``::

  PASS cell_counts: crp_top alone holds 9,810 repair and hold buffer cells, limit 10,500

.. list-table::
   :header-rows: 1

   * - figure
     - top-33 (releases 1.0 and 1.1)
     - top-34 (release 1.2)
   * - synthesized cells
     - 41,064
     - 40,897
   * - timing and electrical repair cells
     - 16,630
     - 6,119
   * - hold buffers
     - 4,517
     - 3,691
   * - setup WNS at SS, extraction of record
     - +16.3 ps
     - +23.0 ps
   * - hold WNS at FF, every mode
     - +11.4 ps
     - +4.6 ps (SHIFT; +6.0 ps in FUNC_HI and FUNC_LO)
   * - design area with the macros and faces
     - 176,247 um2
     - 175,092 um2
   * - router markers
     - 0
     - 0

The ECO stage's step on the extraction of record found no end under its
margin, since routing kept 20 ps in hand. Nearly all of the 3,691 hold
buffers went in during the routing stage's rounds on the router's extraction.
The first top-34, routed with 10 ps in hand on the stale placement, held
2,033, but its lockup latches then failed hold at sign-off. How many of the
3,691 the 20 ps margin buys beyond sign-off's need was not measured.

Sign-off
--------

The whole sign-off of ``crp_top_1_2`` on top-34, run on the working build
after ``crp_face_1_2`` had passed on face-13 and with ``--record``, passes,
with its power goal::

  figures: ... power_mw=266.16 ... setup_slack_ns=0.026409 hold_slack_ns=0.000283 ...
  SIGNOFF PASS crp_top_1_2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-33 on face-12 (release 1.1, ``runs/signoff-3.rst``)
     - top-34 on face-13 (release 1.2)
   * - block power at the workload, TT
     - 501.5 mW
     - 266.2 mW
   * - of it, the top's own logic and memories
     - 106.5 mW
     - 45.3 mW
   * - setup and hold slack at sign-off
     - +16.1 ps, +11.4 ps
     - +26.4 ps, +0.3 ps
   * - static IR drop with the faces' power
     - 1.79%
     - 1.00%
   * - coverage of lines and branches
     - 96.8% and 96.0%
     - 96.8% and 96.0%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

The worst hold is the ``box_tready`` input in SHIFT at FF, +0.3 ps, where the
flow's report read +4.6 ps. Sign-off counted the minimum input delay from
``g_face[1].u_close.u_sram0.read_data[19]`` at 345.0 ps, and the flow's port
reference session chose ``u_regs.overflows[0]`` at 381.1 ps. Both registers
stand at the mean: the reference is chosen by the middle of each register's
early and late clock arrival, and at FF in SHIFT that is 381.0 ps for the one
and 381.15 ps for the other (early 345.0 and 349.3 ps, late 417.0 and 413.0
ps, from a timing session of top-34 on its extraction of record). The hold
check then counts from the chosen register's early arrival, so the two
choices differ by 4.3 ps. Which of two such registers a session takes is a
near tie that the flow cannot foresee, and face-13's register-bus inputs
showed the same at 8 ps. The input has nothing in hand beyond sign-off's
limit, and a margin for such a tie is not yet kept in the flow.
