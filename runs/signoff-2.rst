signoff-2: make signoff from a clean checkout at b5e9cfc
=========================================================

``make signoff THREADS=4`` ran in a fresh clone of commit b5e9cfc with an
empty ``build/`` (a link to an empty folder) and an empty ``HOME``. It rebuilt
both levels from the committed files to GDS, the top's ECO stage included,
signed each level off whole with ``--record`` and ran every own check. It took
2 h 18 min of wall time. For the first 25 minutes of it, CI (``.ci/run``) ran
beside it on the same 15 cores, from a clone of its own, and passed 28 of 28
in 1,527 s.

The layouts it built are face-11 and top-33 (:doc:`top-33`). Their DEFs and
netlists are equal byte for byte to those built step by step in ``build/``,
and the SPEF files differ only in the date of their header.

The run ends with SIGNOFF PASS at both levels, and every own check passes::

  PASS  flow_crp_face
  PASS  flow_crp_top
  PASS  signoff_crp_face
  PASS  signoff_crp_top
  PASS  floorplan_crp_face
  PASS  routed_checks_crp_face
  PASS  floorplan_crp_top
  PASS  routed_checks_crp_top
  PASS  vt_share
  PASS  cell_counts
  PASS  clock_figures
  PASS  sim_rate_switch_rtl
  PASS  sim_rate_switch_refuses_bad_reverse
  PASS  sim_rate_switch_face_netlist
  PASS  sim_reset_x
  PASS  sim_scan_shift_face
  PASS  sim_scan_shift_top
  PASS  flat_timing
  PASS  handoff
  PASS  handoff_sdc_refuses_bad_ports
  20 passed, 0 failed

crp_face
--------

::

  SIGNOFF PASS crp_face: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The face's layout is face-11, as in :doc:`signoff-1`, and its figures are the
same.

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

  PASS  slack        54 of 54 items passed, 809 s
  PASS  ir           2 of 2 items passed, 1200 s
  PASS  mutants      2 of 2 items passed, 3976 s
  PASS  drc          3 of 3 items passed, 4681 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: ... power_mw=501.48 period_ns=0.7092 setup_slack_ns=0.016051 hold_slack_ns=0.011386 ...
  SIGNOFF PASS crp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The levels check passed on the face's run, and the outline goal passed
(217,400 um2 as the check rounds it, at most 218,000).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, hold slack at FF
     - +16.1 ps (``g_face[0].res_row_q[1]`` to ``u_sorter.keep_data[224]``),
       +11.4 ps; the flow's own report: +16.3 ps, +11.4 ps
   * - static IR drop with the faces' power
     - 1.79% (VDD), 1.62% (VSS), limit 2.0%
   * - coverage of lines and branches
     - 96.8%, 96.0%
   * - mutants caught, in control logic
     - 26 of 30, 19 of 20
   * - power with the workload's activity, faces included
     - 501.5 mW

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, utilization, channels and aspect
     - face 62.6%; channels 10.152 um, aspect 1.584
   * - routed slack and markers (flow's report)
     - face +40.0 / +9.4 ps, top +16.3 / +11.4 ps, 0 markers at both levels
   * - SLVT share of logic cells
     - face 8.2%, top 11.0%, block 8.9% (limit 28%)
   * - cells as routed
     - face 47,234, top 61,969, block 250,905
   * - core_clk insertion and skew (block, within a face)
     - SS 572.9 ps, 76.8 ps, 28.2 ps; TT 465.4, 72.5, 24.3; FF 413.2, 78.5,
       26.7 (limits 650, 120, 60)
   * - pix_clk insertion and skew, both modes, worst face
     - SS 244.9 ps, 24.6 ps; TT 173.0, 15.6; FF 134.4, 11.8 (limits 750, 60)
   * - flat timing, setup at SS, hold at FF
     - +10.2 ps, +11.4 ps (SHIFT +365.7 ps, +11.4 ps)
   * - rate switch, RTL and face netlist
     - shortest pulse 1.600 ns, 8,192 of 8,192 words, 13,728 of 13,728 in
       the reversed points, all boxes equal (the same figures as
       :doc:`signoff-1`)
   * - scan shift
     - face 8 chains of 1,345 and 1,346 flops, top 8 chains of 6,774 and
       6,778, every checked bit right
   * - four-state reset
     - no control output unknown after the release
   * - hand-off views
     - built under ``build/handoff``, with the constraints resolved on the
       extracted wires; the hand-off script refused port delays with one
       minimum delay left out

The face's routed slack in the flow's report reads its ports against the mean
arrival of both corners in one session, so its hold (+9.4 ps) stands below
sign-off's (+12.8 ps), which times each corner alone.

The pin order check (``make pin-order`` and ``make pin-order-bad``) came after
b5e9cfc (450f245) and is not in this run's list. It was run by hand on this
run's build at fa9a58f: 467 of 467 hub pins placed with 0 misses, and the
list with its first two pins swapped refused with one miss.

The clock table of ``doc/integration.rst`` is written from this run's clock
figures (``doc/clock_table.rst``).

Release runs
------------

After the run was recorded (fa9a58f), ``signoff run signoff/NAME.toml
--release -j 8 --out build/signoff_release/NAME`` ran on the same build in
the same clone, checked out at fa9a58f, first for the face and then for the
top. A release run applies the release bars: nothing may stand in
``signoff/pending``, and the record check compares the run's figures with
``runs/signoff.csv``.

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS crp_face: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS crp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The face's run took 27 min 40 s and the top's 41 min 22 s, at eight threads.
