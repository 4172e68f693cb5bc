top-35: the top of release 1.3, at 666.7 ps
============================================

Release 1.3 synthesizes, places, clocks and routes the top anew at 666.7 ps,
on release 1.2's floorplan and pins, with face-14's views. The top's rows of
:doc:`speed-01` are the stream inputs: ``box_tready`` into the box output
(120 ends, -19.5 ps at SS) and the command inputs (34 ends, -16.0 ps), both
on release 1.2's layout at the new period. The first layout at 666.7 ps with
nothing changed read -25.9 ps at SS on ``cmd_tdata`` into ``u_cmd.in_data_q``.
Each step below was a full ``make final LEVEL=crp_top THREADS=4`` from the
stage that changed.

Why the stream inputs are short
-------------------------------

A stream input counts from the reference register's clock, which sign-off
chooses at the mean arrival of the top's registers in a session of one
corner, and ends at a register of the east column. No part of the two clock
paths counts as common, so the derates act on both whole insertions, and the
libraries' ranges of pin capacitance give early and late arrivals apart even
without them. On the first layout, timed as sign-off times it::

  cmd_tdata[16] -> u_cmd.in_data_q[16]   SS  reference late 576.9 ps, capture early 470.4 ps   setup -25.9 ps
                                         FF  reference early 336.3 ps, capture late 396.8 ps   hold  +17.1 ps

So the path has about 206 ps at SS and needs about 77 ps at FF, and more
with the margins. RVT buffers cost about 2.2 ps at SS for each ps at FF, and
SLVT buffers about 1.9 in these chains. The routing stage had repaired the
inputs' hold counting from the register that a session of both corners picks,
whose early arrival at FF is 46 ps later than the register that a session at
FF alone picks, so the ECO stage found them 26 ps short of hold and added
three RVT buffers to each.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - change
     - worst stream setup at SS (sign-off's counting)
   * - a
     - port margin of 10 ps at the top's tree and routing stages as well
     - ``box_tready`` -52.8 ps (the routing stage's repair ended at -78.7 ps)
   * - b
     - port margin 0 before the ECO stage, 5 in it; hold buffers behind the
       stream inputs taken out and SLVT buffers put in at the registers
     - ``box_tready`` -23.9 ps, ``cmd_tdata`` -8.2 ps
   * - c
     - as b, with the SLVT root mux and SLVT input buffers
     - ``box_tready`` -66.5 ps, ``cmd_tdata`` -10.3 ps
   * - d
     - as c, the buffers and gates behind the stream inputs swapped to SLVT
       instead of taken out
     - ``box_tready`` -38.2 ps, ``cmd_tdata`` -5.2 ps
   * - e
     - as d, with the trim stage on the extraction of the ECO's routed top
     - ``box_tready`` -31.1 ps, ``cmd_tdata`` +8.1 ps
   * - f
     - as e, with the two-entry box output buffer (new synthesis)
     - ``box_tready`` +32.8 ps, ``cmd_tdata`` +40.9 ps

In b and c, the merged nets that the removal left had no parasitics, so the
step read hold 6 to 14 ps worse than the extraction of record did once they
were routed, and put one or two buffers too many at each register. In c the
box output's registers took four buffers each where two would have done. d
keeps the wires and their parasitics. e's trim stage took out 99 surplus
buffers, and 166 of its trials, whose merged net read too short, were put
back. In d and e the ``box_tready`` paths still missed, because the ready
input reached the enables of all 129 output register bits, which then each
needed their own hold delay behind the enable logic::

  box_tready -> ... AO331x1_SL -> 4 x BUFx2_SL -> u_box_out.box_tdata[42]/D   setup -31.1 ps (e)

With the two-entry buffer of f, ``box_tready`` reaches only the buffer's count
and read pointer and the packet count's register, and the port shows the entry
that the pointer selects. The root mux, which every clock path of the block
starts with, took 79 ps at SS as the RTL's RVT cell and about half as the SLVT
one, so every insertion is 32 ps shorter (``make clock-figures``: 561.5 ps at
SS against 603.7 for release 1.2), and the derates at the stream ports act on
less. The reference register's mean arrival at SS fell from 514 to 480 ps.

Result
------

On f's routed top, the port slacks that the flow's sessions of one corner give
(``reports/final_ports_*``), as sign-off counts them::

  reference core_clk g_face[3].u_close.word[113]$_DFFE_PP_/CLK 479.8
  slack box_tready input setup 32.8
  slack cmd_tdata input setup 40.9
  slack box_tdata output setup 36.8
  slack box_tready input hold 8.8      (FUNC_HI, FF)

.. list-table::
   :header-rows: 1

   * - figure
     - top-34 (release 1.2, 709.2 ps)
     - top-35 (release 1.3, 666.7 ps)
   * - synthesized cells
     - 40,897
     - 40,658
   * - setup WNS at SS, routed, the flow's report
     - +23.0 ps
     - +22.1 ps (``u_sorter.state``)
   * - hold WNS at FF, routed, the flow's report
     - +4.6 ps (SHIFT)
     - +6.3 ps
   * - flat setup at SS, hold at FF (``make flat-timing``)
     - +23.0 ps, +4.6 ps
     - +21.3 ps, +6.0 ps
   * - the top's repair and hold cells (limit 10,500)
     - 6,119 + 3,691 = 9,810
     - 7,098 + 3,087 = 10,185
   * - core_clk insertion and skew at SS, block and within a face
     - 603.7, 87.7 and 31.4 ps
     - 561.5, 89.9 and 43.5 ps
   * - SLVT share of logic cells, top and block
     - 7.0%, 8.8%
     - 9.9%, 12.2%

What did not work
-----------------

- A port margin at the tree and routing stages (step a). Their sessions
  of both corners count the stream budgets from another register than
  sign-off, so the margin only added hold buffers where none were short.
- Taking hold buffers out before timing (steps b and c), as above.
- A data register without a reset in the box output (step c). It did not
  shorten the ready path, which the synthesized enable logic and the hold
  delay at each bit bound, and it was taken back.
