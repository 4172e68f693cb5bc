top-36: the top of release 1.3 with the close's drop rules
==========================================================

The top was synthesized, placed, clocked and routed again on the RTL of
8fd3ad5, with face-15's views and ``make final LEVEL=crp_top THREADS=4``. The
flow, constraints and floorplan are top-35's (:doc:`top-35`). The close's
event queue had refused events silently when full, so frames behind a wide
frame's end pass vanished without a packet or a DROPS count. The close now
holds eight entries, keeps room for the END of every queued frame, holds a
frame's START in an entry of its own until the queue has room, and drops a
frame that loses an event whole, counted in DROPS_N. The frame number is
counted at the close's input. ``test=short_frames`` failed on the RTL before
(17 of 41 frames lost silently) and ``test=wide_after_short`` on the first
version of the mend (a full-width frame dropped behind eight one-line frames).
Both pass now.

The eight-entry queue, the hold and the frame counter add about 2,300 cells
to the synthesized top (42,993 against 40,658).

.. list-table::
   :header-rows: 1

   * - figure
     - top-35
     - top-36
   * - synthesized cells
     - 40,658
     - 42,993
   * - setup WNS at SS, routed, the flow's report
     - +22.1 ps (``u_sorter.state``)
     - +1.7 ps (``box_tready``)
   * - hold WNS at FF, routed, the flow's report
     - +6.3 ps
     - +4.1 ps
   * - flat setup at SS, hold at SS, hold at FF (``make flat-timing``)
     - +21.3 ps, +26.8 ps, +6.0 ps
     - +1.7 ps, +28.1 ps, +3.9 ps
   * - the top's repair and hold cells (limit 10,500)
     - 7,098 + 3,087 = 10,185
     - 5,807 + 4,056 = 9,863
   * - core_clk insertion and skew at SS, block and within a face
     - 561.5, 89.9 and 43.5 ps
     - 559.4, 92.1 and 46.9 ps
   * - SLVT share of logic cells, top and block
     - 9.9%, 12.2%
     - 12.8%, 12.6%

The worst setup path is ``box_tready`` into ``u_box_out.count[1]``, +1.7 ps
at SS, where top-35 had +32.8 ps. The ECO stage's hold buffers behind the
stream inputs cost that path setup, and with the larger close in the north
strip the ready input's logic in the east column came out slower. Sign-off's
slack check on this layout read +1.6 ps of setup and +4.0 ps of hold
(``signoff run --only corners,parasitics,slack`` on the working build). The
margin is thin but met, and no change of the flow was made for it.

Flat hold at SS
---------------

``make flat-timing`` now judges hold at SS as well as at FF
(``doc/plan.rst``, Timing budgets). At SS the worst hold is +28.1 ps inside a
face, +31.0 ps inside the top and +48.3 ps across a face boundary, in every
mode. The five worst paths across a boundary at SS::

     48.3  core_clk  core_clk  u_face2/u_regs.reg_rdata[8]$_SDFF_PP0_/QN -> g_face[2].relay_rdata[8]$_DFF_P_/D
     51.1  core_clk  core_clk  u_face2/u_regs.reg_rdata[9]$_SDFF_PP0_/QN -> g_face[2].relay_rdata[9]$_DFF_P_/D
     55.5  core_clk  core_clk  u_face2/u_regs.reg_rdata[5]$_SDFF_PP0_/QN -> g_face[2].relay_rdata[5]$_DFF_P_/D
     55.8  core_clk  core_clk  u_face0/u_core_reset_sync.rst_n_out[1]$_DFF_P_/QN -> g_face[0].res_valid_q$_DFF_P_/D
     57.7  core_clk  core_clk  u_face0/g_grid[3].u_grid.u_sram_lo.write_data_q[81]$_DFF_P_/QN -> scan_lockup_6_24/D

No register-bus input into a face is among them, so the bus keeps more than
57.7 ps of hold at SS. At FF the worst path across a boundary is
``u_face3/u_core_reset_sync.rst_n_out[1]`` into ``g_face[3].relay_ack``,
+3.9 ps. On top-35 the same check gave +26.8 ps at SS. No record before this
one gave release 1.3's flat hold at SS, and flat-28 of release 1.0 had shown
misses there that the check then passed unjudged.
