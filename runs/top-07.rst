top-07 to top-10: east column region and chain exceptions
=========================================================

Constraints
-----------

The top's functional constraints had timed the scan ports as core-clock ports
(-1,724 ps at ``u_face0/scan_in[4]``) and bounded ``core_rst_n`` to one core
period over about 900 um to face 0 (-698 ps). The committed constraints
already named each ``pix_data`` bit in the face's disabled arcs, and they read
the face views without a warning. We changed the rest as follows.

- ``scan_in`` and ``scan_out`` take a setup false path in FUNC_HI and FUNC_LO.
  With ``scan_en`` at 0 they reach only scan inputs and chain ends. Hold stays
  checked.
- The chains between the faces (``u_face*/scan_out`` through the lockup
  latches to ``u_face*/scan_in``) take the same exception. top-07 had it on
  the scan inputs alone, and top-08 added the scan outputs with ``-from``,
  which a block's output pin cannot start (STA-1554), so lockup latches still
  borrowed time and the report showed 0.0 ps. top-09 takes them with
  ``-through``.
- ``core_rst_n`` is bounded to two core periods (1,418.4 ps) in every mode. It
  feeds only reset synchronizers, and a command needs at least five cycles
  from its first beat to a face's register bus, so a face that leaves reset up
  to three cycles after the decoder is never reached in reset.

Placement
---------

In top-05 the worst paths were the register file's counters, whose registers
ended 314 um apart, because the placer had left some of them over face 3 and
legalization moved them to the nearest rows. We added a region over the east
column, from the east end of face 3's region to the core edge, for the
decoder, register file, sorter, box output and the core clock root and reset,
with their logic found by wiring as for the faces. Like the face regions it
guides global placement only.

.. list-table::
   :header-rows: 1

   * - figure
     - top-05
     - top-07
     - top-09
   * - WNS, FUNC_HI and FUNC_LO (ps)
     - -473.1
     - 0.0 (latches), +48.4 at registers
     - +52.1
   * - TNS (ps)
     - -11,399
     - 0
     - 0
   * - WNS, SHIFT (ps)
     - not kept
     - -317.7 (``core_rst_n``)
     - +235.6
   * - SLVT share
     - not kept
     - 13.2%
     - 10.9%
   * - utilization
     - 82.3%
     - 82.3%
     - 82.3%

The SHIFT miss of top-07 went with the reset bound of top-08 (+437.3 ps
there). The worst paths of top-09 (FUNC_HI; FUNC_LO is the same)::

  box_tdata[9] (output)                                 367.90  315.78   52.12 (MET)
  u_sorter.behind_array_q[2]$_DFF_P_/D                  658.26  605.51   52.76 (MET)
  u_box_out.box_tdata[57]$_DFFE_PP_/D                   655.77  602.13   53.64 (MET)

top-10 ran the same flow again from the floorplan at four threads and gave
+30.8 ps, and a run of every stage from an empty build gave the same
netlist and figures. A run at two threads gave +40.8 ps, which is why the
stages key on the thread count. The cause of top-09's better figure was not
found. The build holds top-10::

  box_tdata[97] (output)                                367.90  337.07   30.83 (MET)
  box_tdata[18] (output)                                367.90  333.35   34.55 (MET)
  cmd_tready (output)                                   367.90  329.39   38.51 (MET)
  u_face0/core_rst_n (crp_face)                        1236.17  804.91  431.25 (MET)
  g_face[3].u_close.u_sram2.u_macro/addr_in[0]          413.51 (MET)
  g_face[3].u_region.u_sram.read_data[41]$_DFFE_PP_/D   334.03 (MET)
  cells 51948: LVT 5945, RVT 41495, SLVT 4508, SLVT share 8.7%

Of the 6,640 cells named ``g_face[n].*`` in top-10, 6,605 stand in the north
strip within their face's span widened by half a channel. The other 35, among
them 11 relay registers, drifted at most 2.3 um past that span after the
regions were removed, and none left the north strip.

The trial route finds the top routable. Its busiest spot, at (538.1, 361.4)
in the north strip over face 3, asks for 128% of what detailed routing fills
with ease, and a first detailed routing would leave 2,132 violations among
53,645 nets. The placer's own estimate is far worse (the top 1% of the die at
24 times its target), so routing congestion in the north strip is the main
open risk. Hold and routed timing are not checked yet.
