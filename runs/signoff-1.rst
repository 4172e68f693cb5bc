signoff-1: make signoff from a clean checkout at 59d3fda
=========================================================

``make signoff THREADS=4`` ran in a fresh checkout of commit 59d3fda with an
empty ``build/`` and an empty ``HOME``. It rebuilt both levels from the
committed files to GDS, the top's ECO stage included, signed each level off
whole with ``--record`` and ran every own check. It took 2 h 08 min of wall
time. For 23 minutes of it, CI ran beside it on the same 15 cores, from a
checkout of its own.

The layouts it built are face-11 and top-32. Their DEFs and netlists are
equal byte for byte to those built step by step in ``build/`` (the GDS
differ only in the date of their header).

The run ends with SIGNOFF PASS at ``crp_face`` and SIGNOFF FAIL at
``crp_top``, whose only failed check is slack, by 1.5 ps of setup and 3.2 ps
of hold. Every own check passes::

  PASS  flow_crp_face
  PASS  flow_crp_top
  PASS  signoff_crp_face
  FAIL  signoff_crp_top (log in build/signoff_logs/signoff_crp_top.log)
  PASS  floorplan_crp_face
  ...
  PASS  flat_timing
  PASS  handoff
  18 passed, 1 failed

crp_face
--------

::

  SIGNOFF PASS crp_face: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, hold slack at FF
     - +34.5 ps, +12.8 ps
   * - die area, goal
     - 39,979 um2, at most 40,300
   * - static IR drop
     - 0.74% (VDD), 0.70% (VSS), limit 1.0%
   * - coverage of lines and branches
     - 99.6%, 99.0%
   * - mutants caught, in control logic
     - 28 of 30, 18 of 20
   * - power with the workload's activity
     - 98.7 mW

crp_top
-------

::

  FAIL  slack        49 of 54 items passed, 726 s
    fail setup/FUNC_HI/SS: -0.001478 ns (at least 0), u_core_reset.rst_n_out$_DFF_P_/QN to g_face[0].rst_q$_DFF_P_/D; 1 of 23891 endpoints miss
    fail hold/FUNC_HI/FF: -0.001753 ns (at least 0), cmd_tdata[10] to u_cmd.in_data_q[10]$_DFF_P_/D; 7 of 23946 endpoints miss
    fail hold/SHIFT/FF: -0.003239 ns (at least 0), cmd_tdata[10] to u_cmd.in_data_q[10]$_DFF_P_/D; 12 of 23678 endpoints miss
  SIGNOFF FAIL crp_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The levels check passed on the face's run, and the outline goal passed
(217,402 um2, at most 218,000). The five slack items stand in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, hold slack at FF
     - -1.5 ps, -3.2 ps (the flow's own report: +19.0 ps, +10.0 ps)
   * - static IR drop with the faces' power
     - 1.79% (VDD), 1.61% (VSS), limit 2.0%
   * - coverage of lines and branches
     - 96.8%, 96.0%
   * - mutants caught, in control logic
     - 26 of 30, 19 of 20
   * - power with the workload's activity, faces included
     - 501.6 mW

The setup miss is the reset of face 0's slice of the top, 24 repeaters from
the core reset synchronizer in the east column. The flow's ECO stage timed
it 20.5 ps better than sign-off. The hold misses are the stream inputs at FF.
The ECO stage times hold at both corners against the port reference that
the extracted top gives at SS, which read +12.2 ps on ``cmd_tdata[10]``; a
session at FF alone, with the reference chosen at FF, reads +5.8 ps, and
sign-off -1.8 ps.

Three ECO changes were tried on top-32's routed database after this run and
taken back. None was judged by sign-off, and the first two were wrong:

- A minimum input delay 8 ps later on the stream inputs, counted from the SS
  reference, with 30 ps of setup in hand. A later minimum input delay loosens
  hold rather than tightening it, and hold at FF in a session at FF alone fell
  to -3.4 ps on ``cmd_tvalid`` and ``cmd_tdata``.
- The same with the minimum input delays counted from the FF reference, with
  the same wrong sign. The hold-buffer removal took 124 of 365 candidates
  out, and a session at FF alone read +4.3 ps.
- A stage after the ECO in a session of the FF corner alone, with the FF
  reference and the minimum input delay 8 ps earlier. It put 39 hold
  buffers in and hold at FF rose to +10.7 ps, but the session repaired only
  its last mode (SHIFT) and saw no setup at SS: buffers on the paths from
  ``box_tready`` to the box output's 128 data registers took setup at SS to
  -52.1 ps.

The fix has to repair hold against the FF reference and setup against the
SS reference in one session of both corners, in every mode, with the
minimum input delays of the stream inputs set earlier by sign-off's 7.6 ps.
The two-corner session read the stream inputs' hold with the SS reference
6.4 ps above a session at FF alone (+12.2 against +5.8 ps on
``cmd_tdata[10]``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, utilization, channels and aspect
     - face 62.6%; channels 10.152 um, aspect 1.584
   * - routed slack and markers (flow's report)
     - face +34.9 / +13.0 ps, top +19.0 / +10.0 ps, 0 markers at both levels
   * - SLVT share of logic cells
     - face 8.2%, top 10.3%, block 8.7% (limit 28%)
   * - cells as routed
     - face 47,234, top 60,929, block 249,865
   * - core_clk insertion and skew (block, within a face)
     - SS 569.0 ps, 98.9 ps, 29.5 ps; TT 430.0, 58.4, 20.8; FF 381.1, 58.0,
       21.7 (limits 650, 120, 60)
   * - pix_clk insertion and skew, both modes, worst face
     - SS 245.7 ps, 25.3 ps; TT 172.9, 14.6; FF 134.1, 10.9 (limits 750, 60)
   * - flat timing, setup at SS, hold at FF
     - +7.4 ps, +5.8 ps (SHIFT +334.1 ps, +4.3 ps)
   * - rate switch, RTL and face netlist
     - shortest pulse 1.600 ns, 8,192 of 8,192 words, 13,728 of 13,728 in
       the reversed points, all boxes equal
   * - scan shift
     - face 8 chains of 1,345 and 1,346 flops, top 8 chains of 6,774 and
       6,778, every checked bit right
   * - four-state reset
     - no control output unknown after the release
   * - hand-off views
     - built under ``build/handoff``
