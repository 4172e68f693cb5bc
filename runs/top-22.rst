top-22 to top-28: face views, the first whole sign-off of the top, its grid and an ECO stage
==========================================================================================

These runs take the top from its first whole sign-off run to the layout that
is signed off now. Every run starts from the committed flow with four
threads. top-22 and top-23 reuse top-21's floorplan and placement, because
their changes begin at the tree and at the scan stitch. From top-24 on the top
is built again from its power grid.

Face views
----------

The slack check of top-21 failed only on the minimum period that the face
views state at each face's ``core_clk`` pin, 1,492 ps at SS against the
709.2 ps period. The views were written with ``core_clk`` reaching the pixel
registers through the root mux's scan input, so the pixel logic was timed
against the core period. ``constraints/crp_face/views.sdc`` now disables that
arc. Every chain starts and ends on a register of the core tree, so the scan
arcs of the views stay on ``core_clk``, and the views have the same pins and
arcs as before. The face's layout did not change (the same GDS, DEF, netlist
and SPEF).

.. list-table::
   :header-rows: 1

   * - minimum period in the views
     - SS
     - TT
     - FF
   * - ``core_clk``, before
     - 1,492.0 ps
     - 1,017 ps
     - 763 ps
   * - ``core_clk``, now
     - 625.5 ps
     - 437.0 ps
     - 342.1 ps

top-22 then ran from the tree on with the new views: +17.4 ps setup at SS and
+10.3 ps hold at FF by the flow, with no router marker.

First whole sign-off of the top
-------------------------------

``signoff run signoff/crp_top.toml -j 6`` on top-22 took 58 minutes and ended
with SIGNOFF FAIL in six checks. Its lines::

  FAIL  structure    4 of 6 items passed
        fail latch: 32 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
        fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
  FAIL  crossings    2 of 4 items passed
        fail unlisted/FUNC_HI: 17 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset.u_sync.stage ...
  FAIL  equiv        5 of 6 items passed
        fail macros: 24 of 1684 macro inputs differ from the synthesised netlist: u_face3/scan_in[0], ...
  FAIL  rtl          5 of 6 items passed
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 5.4513 % (at most 2), 38.2 mV at clkmem_g_face_0_u_close_u_sram1_u_macro (47.79, 376.11)
        fail drop/VSS: 5.9081 % (at most 2), 41.4 mV at g_face[0].u_close.u_sram1.u_macro (57.824, 365.184)
  FAIL  slack        54 of 55 items passed
        fail pending/*: nothing fails under the pending row crp_top:slack: remove the row
  PASS  drc          3 of 3 items passed, 3423 s
  N/A   levels       no macro is a hardened block with a gds and no netlist

Setup stood at +5.7 ps at SS and hold at +9.7 ps at FF. The bench, coverage,
mutants, gatesim, lvs, routing, power, electrical and clocks checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - cause
     - fix
   * - structure, latches
     - the top's 32 lockup latches had no entry
     - ``[[allow]]`` as at the face
   * - structure, drivers
     - the nets from face 3's ``scan_out`` pins kept the ports' names after
       the stitcher moved the ports to the top's own chain ends, so the
       Verilog written from the layout joined them to the ports
     - the stitcher frees and renames that net first (top-23)
   * - crossings
     - ``core_rst_n`` into the top's synchronizer and every face, the pixel
       resets into their faces, ``scan_in`` into face 0
     - ``[[crossing]]`` entries: reset, reset and static
   * - equiv, rtl
     - layout puts a lockup latch between each face's ``scan_out`` and the
       next face's ``scan_in``, which synthesis joins directly
     - the faces' ``scan_in`` pins held at 0 in ``[[inserted]]``, beside
       ``scan_en`` and ``scan_mode``; a face reads them only through the
       scan muxes that ``scan_en`` at 0 deselects
   * - ir
     - the 16 memories of the north strip draw 62.8 of the top's 89.8 mW,
       and only M7 straps at 21.6 um, fed from M8 every 43.2 um, reached them
     - M8 at 10.8 um and M9 at 21.6 um (top-24)
   * - slack
     - the pending row of the face views' minimum period no longer failed
     - row removed
   * - levels
     - the face's ``[[macro]]`` had no GDS, so it was taken as a black box
     - ``gds`` added

Power grid
----------

The drop was studied with the router's own grid analysis on top-22's placed
database, with the sign-off run's instance powers and sources along every M9
strap. It read 31.6 mV where sign-off read 38.2 mV on the routed top, at the
same memories. Changes to the grid above the rows, in that analysis:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop
   * - as built (M7 21.6, M8 43.2, M9 43.2 um)
     - 31.6 mV, 4.5%
   * - M7 at 10.8 um
     - 21.3 mV, 3.0%
   * - M8 at 21.6 um
     - 14.4 mV, 2.1%
   * - M8 and M9 at 21.6 um
     - 12.5 mV, 1.8%
   * - M8 at 10.8 um
     - 10.4 mV, 1.5%
   * - M8 at 10.8 um, M9 at 21.6 um
     - 9.0 mV, 1.3%

M7 is the only signal layer over the faces, so it stays sparse, and M8 and M9
carry no signal at the top. top-24 takes the last row. Sign-off's ir check on
top-24 read 1.68% (11.7 mV) and passed.

Setup after the new grid
------------------------

top-24 closed at +0.9 ps by the flow, against +21.1 ps for top-23, and
sign-off read -11.9 ps at SS on 51 endpoints, most of them ``cmd_tdata`` into
the decoder. Each of those paths carried up to eight hold buffers from the
tree stage::

  fail setup/FUNC_HI/SS: -0.011915 ns (at least 0), cmd_tdata[25] to u_cmd.in_data_q[25]$_DFF_P_/D; 51 of 23291 endpoints miss, by 0.1742 ns in all

The input budget counts from the clock arrival of a reference register near
the mean. The decoder's registers in the east column are clocked 88 ps before
that reference at SS, which shortens setup there, while the hold repair at the
tree, on placement wires, asked for the buffers at FF. The flow also reads these port paths about 13 ps better than
sign-off, because it picks its reference register before the wires are
extracted.

``flow/top_eco.tcl`` is a stage on the routed database before fill. It takes
a hold buffer out where setup through it is under 35 ps and hold keeps its
10 ps margin after losing one buffer's delay at FF (12 ps), then gives the
remaining hold buffers on such paths SLVT cells where hold stays over the
margin. The merged nets are routed again, and the repair on extracted wires
runs with 20 ps in hand.

.. list-table::
   :header-rows: 1

   * - run
     - ECO
     - flow setup at SS
     - sign-off setup at SS
     - failing endpoints
     - worst path at sign-off
   * - top-24
     - none
     - +0.9 ps
     - -11.9 ps
     - 51
     - ``cmd_tdata[25]`` to ``u_cmd.in_data_q[25]``
   * - top-25
     - 38 hold buffers removed
     - +4.8 ps
     - -4.3 ps
     - 22
     - ``cmd_tdata[27]`` to ``u_cmd.in_data_q[27]``
   * - top-26
     - 38 removed, 101 made SLVT
     - +3.9 ps
     - -7.4 ps
     - 11
     - ``g_face[0].relay_rdata[20]`` to ``u_cmd.rdata_q[20]``

In top-26 the port paths pass, and what is left is the register bus between
the decoder and face 0, about 550 um with 18 repeaters on the read data. The
read data is launched 84 ps after the decoder's registers are clocked.
The repair on extracted wires stopped at +4 to +5 ps on these paths, which
sign-off reads 12 to 13 ps slower.

Midway stage, taken out
-----------------------

top-27 added a second register each way on every face's register bus, held to
the region halfway between the face and the decoder. The top bench then failed
``test=mixed``::

  fail run/test=mixed: box packet went ahead of the reply to a read taken 123 cycles before (target 4 address 0x00)

A probe of that run showed the cause in the box output. A reply waited at the
stream with ``box_tready`` low, and the box output loaded the next box
packet's header into its second register. A top register read was queued 83
cycles before the reply went out, and the header still went next. The old
access timing never met this case in the bench's runs. We took the stage out
and stopped top-27 in routing, and list the box output's choice as a weakness
in ``doc/verification.rst``.

Sign-off of top-26
------------------

``signoff run signoff/crp_top.toml -j 6 --record`` on top-26 (flow of commit
b669cca, the face of face-10) took 47 minutes and wrote the top's rows of
``runs/signoff.csv``. The face's whole run (``runs/signoff-face-10.rst``) is
on the same face GDS and RTL, so the levels check passed. Lines from its
report::

  PASS  structure    7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        22 of 22 items passed
  PASS  rtl          6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  power        12 of 12 items passed
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.6886 % (at most 2), 18.8 mV at u_face1 (212.544, 169.917)
        fail drop/VSS: 2.3683 % (at most 2), 16.6 mV at u_face1 (212.544, 169.533)
  PASS  gatesim      20 of 20 items passed
  PASS  clocks       15 of 15 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF FAIL crp_top (not signed off): 27 passed; failed: ir; open: slack

.. list-table::
   :header-rows: 1

   * - figure
     - top-22 (first whole run)
     - top-26
   * - setup at SS, FUNC_HI and FUNC_LO
     - +5.7 ps
     - -7.4 ps, 11 endpoints (pending)
   * - hold, worst mode and corner
     - +9.7 ps
     - +9.0 ps
   * - IR drop on VDD
     - 5.45%, faces not counted
     - 2.69% with the faces' 99 mW each
   * - power
     - 89.8 mW, faces not counted
     - 502.0 mW, 475.1 mW of it in the faces and memories
   * - coverage, lines and branches
     - passed
     - 96.7% and 96.0%
   * - mutants, all and control
     - passed
     - 26 of 30 (86.7%), 19 of 20 (95%)
   * - router markers, drc
     - 0, 0
     - 0, 0

Once the face has a GDS in the top's configuration, the top's ir check draws
each face's power from its own run through the top's grid. The drop then
peaks in the middle of face 1, where the face's M6 supply meets the top's M7
straps, 21.6 um apart. That row was not in ``signoff/pending`` when the run
started, so the verdict is FAIL rather than OPEN.

Not run or not judged here: the drc check drew 464 of 2,318 windows, and
black-box memories are taken as their LEF pins. Flat timing is the project's
own check (``make flat-timing``), whose two misses are listed in
``signoff/pending``.

M7 over the faces
-----------------

top-28 repeats top-26 with the M7 straps every 10.8 um in place of 21.6 um,
from the power grid on. The faces then meet the top's supply twice as often.
Placement and routing came out differently, and the register bus to face 0 no
longer limits: the route stage ended at +20.5 ps by the flow, and the ECO
stage removed 1 hold buffer and made 5 SLVT. Sign-off's slack and ir checks
on it, before its whole run::

  figures: setup_slack_ns=0.008969 hold_slack_ns=0.002056 ir_drop_pct=1.6776

.. list-table::
   :header-rows: 1

   * - figure
     - top-26
     - top-28
   * - M7 strap pitch
     - 21.6 um
     - 10.8 um
   * - flow setup at SS, hold at FF
     - +3.9 ps, +10.2 ps
     - +20.4 ps, +10.1 ps
   * - sign-off setup at SS
     - -7.4 ps
     - +9.0 ps
   * - sign-off hold
     - +9.0 ps
     - +2.1 ps
   * - sign-off IR drop on VDD, with the faces
     - 2.69%
     - 1.68%
   * - design area
     - 186,660 um2
     - 186,749 um2

Sign-off of top-28
------------------

``signoff run signoff/crp_top.toml -j 6 --record`` on top-28 (flow of commit
c750a55, the face of face-10) took 47 minutes, passed and wrote the top's rows
of ``runs/signoff.csv``::

  PASS  structure    7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        54 of 54 items passed
  PASS  lvs          7 of 7 items passed
  PASS  bench        22 of 22 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        12 of 12 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  clocks       15 of 15 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS crp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... power_mw=502.11 period_ns=0.7092 setup_slack_ns=0.008969 hold_slack_ns=0.002056

Its IR drop is 1.73% (12.1 mV), its coverage 96.7% of lines and 96.0% of
branches, and 26 of 30 mutants (19 of 20 in control logic) are killed. The
drc check drew 464 of 2,318 windows, and the memories are taken as their LEF
pins there and in lvs.

The project's own checks on top-28: ``make clock-figures`` passes at SS, TT
and FF (``core_clk`` 594.6 ps insertion and 103.7 ps block skew at SS),
``make sim-scan-shift-top`` passes on all eight chains, and ``make vt-share``
gives 15.3% SLVT at the top and 13.3% for the block. ``make flat-timing``
meets setup in every mode (+11.3 ps at SS) but misses hold by 19.5 ps at FF on
166 input port paths, ``box_tready`` and ``cmd_tdata`` into the box output and
the decoder. The flat constraints count the port budgets from the register
nearest the mean clock arrival of all registers, the faces' included, while
the top's sign-off counts from its own, and holds these paths with +2.1 ps.
The miss is listed in ``signoff/pending``; the next fix is to give the flat
run the top's reference register.
