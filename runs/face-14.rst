face-14: the face of release 1.3, at 666.7 ps
==============================================

Release 1.3 synthesizes, places, clocks and routes the face anew at 666.7 ps,
on release 1.2's RTL, outline, pins and floorplan. Two changes answer the
register-bus row of :doc:`speed-01`, the face's worst setup class on
release 1.2's layout at the new period and its worst path once the flow had
run at the new period with nothing else changed:

- The register bus gets a minimum input delay of 40 ps against the mean clock
  arrival of the face's registers, in every mode, in place of 0. The top
  drives the bus from its own registers, and on top-34 with its faces flat the
  earliest bus input reached a face 62 to 88 ps after that mean at FF. Counted
  from 0, the bus registers at the face's north edge took five hold buffers
  an input (``doc/plan.rst``, Timing budgets).
- Layout keeps 10 ps in hand at every port budget of the face (the port
  margin), over the 5 to 8 ps by which sign-off read the bus inputs worse than
  the flow on face-13. Sign-off reads the constraints without it.

It was built with ``make final LEVEL=crp_face THREADS=4``.

Synthesis and layout
--------------------

The netlist holds 41,732 cells at 666.7 ps, 1,351 more than at 709.2 ps, with
an SLVT share of 5.5% against 4.1%. Synthesis timed the unbuffered netlist at
-119.4 ps and estimated the clock met with 0 ps to spare after layout.

The first layout at the new period, with release 1.2's budgets, ended at
+12.0 ps of setup at SS on the extraction of record, on
``u_regs.request_data[13]``, whose input carried five hold buffers, 140 ps at
SS. A minimum bus delay of 30 ps left four hold buffers on the bus inputs,
because their registers' clock comes 44 to 51 ps after the reference
register's at FF, derates included. At 40 ps the bus carries two to four
buffers and keeps 43 ps of hold at FF, and the face's worst path is the
gradient's products::

  u_gradient.product_x[1][4][14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  setup 21.3 ps at SS
  u_regs.request_data[7]$_DFF_P_/D         (SDFHx1_ASAP7_75t_R)  setup 29.4 ps at SS

.. list-table::
   :header-rows: 1

   * - figure
     - face-13 (release 1.2, 709.2 ps)
     - face-14 (release 1.3, 666.7 ps)
   * - synthesized cells
     - 40,381
     - 41,732
   * - setup WNS at SS, routed, extraction of record, flow's report
     - +14.8 ps
     - +21.3 ps
   * - hold WNS at FF, routed
     - +8.8 ps
     - +8.3 ps
   * - timing and electrical repair cells
     - 4,901
     - 4,154
   * - hold buffers
     - 2,375
     - 1,848
   * - placed logic cells
     - 47,108
     - 47,373
   * - SLVT share of logic cells
     - 9.3%
     - 12.8%
   * - routed design area with the macros, utilization
     - 24,408 um2, 62.5%
     - 24,390 um2, 62.5%

The face takes 527 fewer hold buffers than face-13, most of them from the
register bus.
