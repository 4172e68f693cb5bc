face-13: the face of release 1.2, with its memories' clock gates
================================================================

Release 1.2 synthesizes the face anew from RTL that carries release 1.1's
rate-switch change and a clock gate in front of every memory
(``doc/plan.rst``, Clocks and modes). The face keeps its outline, pins and
floorplan. It was built with ``make final equiv LEVEL=crp_face THREADS=4``.

Synthesis
---------

The netlist holds 40,381 cells, 10,806 of them registers and 14 clock gates
(two for the camera branches and twelve for the memories), against 41,706 for
release 1.0's RTL. Release 1.1's RTL without the gates gave 41,601, so the
new gates' netlist is about 1,200 logic cells smaller. We did not find why.
The synthesized and the routed netlist are both proved equal to the RTL, the
routed one with its twelve gates swapped from ICGx1 to ICGx8DC::

  Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 12

Memory clocks
-------------

With the RTL's x1 gate in the place of the copied buffer, the tree stage put
in 9,965 hold buffers, stopped at the buffer limit and ended at -77.1 ps of
hold, because the x1 cell took about 200 ps at SS to drive the macro's clock
pin and clocked the memories about 100 ps after their registers. An x5 SLVT
gate still needed 1,402. The x8 SLVT gate (``ICGx8DC``, about 32 ps) left
the memories 35 to 60 ps ahead of their registers at SS, as the copy did,
with 942 hold buffers at the tree against 848 for the same netlist ungated::

  g_grid\[0\].u_grid.u_sram_hi.u_macro on g_grid\[0\].u_grid.u_sram_hi.u_clock_gate.u_icg, fed from the input of clkbuf_4_12__f_core_clk, leaf clkbuf_leaf_316_core_clk 6.5 um away

Margins
-------

The first face-13, with release 1.1's margins (10 ps of hold at the tree and
routing, no setup margin on extracted wires), reported +3.0 ps of setup at SS
and failed sign-off by 2 ps on one register-bus input::

  fail setup/FUNC_LO/SS: -0.001964 ns (at least 0), reg_wdata[15] to u_regs.request_data[15]$_DFF_P_/D; 1 of 23183 endpoints miss

Sign-off chose another reference register for the port budgets than the
flow's report (``g_grid[0].u_grid.position[5][7]`` against
``g_grid[0].u_grid.u_sram_hi.write_data_q[31]``) and read the path 5 ps worse.
The path carries an input buffer and six hold buffers, which the input's
minimum delay of 0 against the reference at FF calls for, because the
register-bus inputs sit at the north edge, far from the ``core_clk`` pin, and
their clock comes late at FF against the mean. Setup repair on the extracted
wires with 10 or 20 ps in hand took the flow's figure only to +7.4 ps, since
it would not take out a hold buffer. With 5 ps of hold in hand at the tree and
at routing, the path takes five, and the face reports +14.8 ps of setup at SS
and still over +8 ps of hold at FF on the extraction of record.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - face-11 (release 1.0 and 1.1)
     - face-13 (release 1.2)
   * - synthesized cells
     - 41,706
     - 40,381
   * - setup WNS at SS, routed, extraction of record
     - +34.9 ps
     - +14.8 ps
   * - hold WNS at FF, routed
     - +13.0 ps
     - +8.8 ps
   * - timing and electrical repair cells
     - 3,556
     - 4,901
   * - hold buffers
     - 1,883
     - 2,375
   * - routed design area with the macros, utilization
     - 24,427 um2, 62.6%
     - 24,408 um2, 62.5%
   * - router markers
     - 0
     - 0

The face takes more repair than face-11, on a netlist that synthesis left at
-112.7 ps by its own timing of the unbuffered netlist, against -78.3 ps for
release 1.0's. The face's repair and hold cells are no target of release 1.2.

Sign-off
--------

The whole sign-off of ``crp_face_1_2`` on face-13, run on the working build
with ``--record`` (the first run, without a row in ``runs/signoff.csv``,
failed only its record check), passes::

  SIGNOFF PASS crp_face_1_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - face-12 (release 1.1, ``runs/signoff-3.rst``)
     - face-13 (release 1.2)
   * - setup and hold slack at sign-off
     - +35.0 ps, +12.8 ps
     - +6.6 ps, +10.5 ps
   * - workload power at TT
     - 98.75 mW
     - 55.22 mW
   * - of it, the macros (Liberty and the fixed 2.0 mW each)
     - 71.09 mW
     - 27.54 mW
   * - clock, sequential and combinational power
     - 6.83, 18.03 and 2.79 mW
     - 6.83, 18.05 and 2.80 mW
   * - static IR drop
     - 0.74%
     - 0.56%
   * - coverage of lines and branches
     - 99.6% and 99.0%
     - 99.6% and 99.0%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Sign-off read the setup of the register-bus inputs 8 ps worse than the flow's
report, again on another reference register. The setup margin of 10 ps at
routing covers that on face-13, with 6.6 ps to spare, and not more.
