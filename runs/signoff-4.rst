signoff-4: make signoff of release 1.2 from a clean checkout at 3eb1636
=========================================================================

``make signoff THREADS=4`` ran in a fresh clone of commit 3eb1636 with an
empty ``build/`` (a link to an empty folder) and an empty ``HOME``, at the
start of a session, with nothing else heavy on the machine. It built face-13
and top-34 from the committed files, signed off both levels whole with
``--record`` (``signoff/crp_face_1_2.toml`` and ``signoff/crp_top_1_2.toml``)
and ran every own check on that build. It took 2 h 21 min of wall time
(21:55 to 00:16 UTC): the face's layout 4 minutes, its sign-off 47 minutes
beside the top's layout (9 minutes), the top's sign-off 83 minutes and the
own checks 7 minutes, all at four threads.

The DEFs, netlists and timing views it built are equal byte for byte to those
of the working build from which :doc:`face-13` and :doc:`top-34` were
recorded. The GDS files differ only in the dates of their library and
structure headers: with those date fields blanked, both levels' GDS files
give the same SHA-256. The rows that ``--record`` wrote to
``runs/signoff.csv`` equal the committed ones, so the file did not change.

The run ends with SIGNOFF PASS at both levels, and every own check passes::

  PASS  flow_crp_face
  PASS  flow_crp_top
  PASS  signoff_crp_face_1_2
  PASS  signoff_crp_top_1_2
  PASS  floorplan_crp_face
  PASS  routed_checks_crp_face
  PASS  floorplan_crp_top
  PASS  routed_checks_crp_top
  PASS  equiv_final_crp_face
  PASS  vt_share
  PASS  cell_counts
  PASS  clock_figures
  PASS  sim_rate_switch_rtl
  PASS  sim_rate_switch_face_netlist
  PASS  sim_rate_poll_rtl
  PASS  sim_rate_poll_face_netlist
  PASS  sim_rate_poll_late_resolution
  PASS  sim_reset_x
  PASS  sim_scan_shift_face
  PASS  sim_scan_shift_top
  PASS  flat_timing
  PASS  pin_order
  PASS  handoff
  PASS  sim_rate_poll_fails_on_release_1_0_rtl
  PASS  sim_rate_switch_refuses_bad_reverse
  PASS  sim_reset_x_refuses_bad_reset
  PASS  sim_reset_x_refuses_reset_clear
  PASS  cell_counts_refuse_bad_case
  PASS  equiv_final_refuses_ungated_memory
  PASS  handoff_sdc_refuses_bad_ports
  PASS  pin_order_refuses_bad_list
  31 passed, 0 failed

Both targets of the release are met on this build. The cell-count script's
line, and the goal items of ``crp_top_1_2`` as its ``report.json`` gives
them::

  PASS cell_counts: crp_top alone holds 9,810 repair and hold buffer cells, limit 10,500
  goals: bench_px_per_cycle  pass  2 (at least 2)
  goals: die_area_um2        pass  2.174e+05 (at most 2.18e+05)
  goals: power_mw            pass  266.16 (at most 476)

crp_face_1_2
------------

The closing lines of its report::

  PASS  coverage     3 of 3 items passed, 1407 s
  PASS  rtl          7 of 7 items passed, 1739 s
  PASS  power        5 of 5 items passed, 1757 s
  PASS  bench        17 of 17 items passed, 1764 s
  PASS  exceptions   3 of 3 items passed, 1947 s
  PASS  constrained  26 of 26 items passed, 1948 s
  PASS  clocks       24 of 24 items passed, 1948 s
  PASS  sdc          31 of 31 items passed, 1948 s
  PASS  ir           2 of 2 items passed, 1952 s
  PASS  gatesim      24 of 24 items passed, 2375 s
  PASS  drc          3 of 3 items passed, 2558 s
  PASS  mutants      2 of 2 items passed, 2808 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_px_per_cycle=2 bench_cycles=56771 synth_cells=40369 die_area_um2=39979 core_area_um2=39033 cell_area_um2=7388.9 wire_length_um=3.735e+05 power_mw=55.216 period_ns=0.7092 setup_slack_ns=0.006587 hold_slack_ns=0.010503 timed_endpoints=69777 exceptions=13 excepted_endpoints=184 max_delays_ns=0.7092
  SIGNOFF PASS crp_face_1_2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

crp_top_1_2
-----------

::

  PASS  macros       15 of 15 items passed, 1330 s
  PASS  routing      6 of 6 items passed, 1587 s
  PASS  power        12 of 12 items passed, 1613 s
  PASS  exceptions   3 of 3 items passed, 1958 s
  PASS  constrained  26 of 26 items passed, 1958 s
  PASS  clocks       15 of 15 items passed, 1958 s
  PASS  sdc          38 of 38 items passed, 1959 s
  PASS  ir           2 of 2 items passed, 2051 s
  PASS  gatesim      24 of 24 items passed, 2396 s
  PASS  mutants      2 of 2 items passed, 4240 s
  PASS  drc          3 of 3 items passed, 5018 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_px_per_cycle=2 bench_cycles=56771 synth_cells=40877 die_area_um2=2.174e+05 core_area_um2=2.1534e+05 cell_area_um2=7830.8 wire_length_um=5.976e+05 power_mw=266.16 period_ns=0.7092 setup_slack_ns=0.026409 hold_slack_ns=0.000283 timed_endpoints=71918 exceptions=16 excepted_endpoints=214 max_delays_ns=2.1276
  SIGNOFF PASS crp_top_1_2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone stood outside the folder that holds the locked limits, so its lock
check had nothing to compare and gave N/A at both levels. The release runs
below ran from a clone that does stand beside it, and passed lock.

Release runs
------------

After the run, ``signoff run --release`` ran on the same build at each level,
one after the other with nothing else heavy beside them, at eight threads
(``-j 8``), from a clone of 5d8d15e. That commit differs from 3eb1636 only in
``scripts/power_breakdown.py`` and ``scripts/power.mk``, which no stage or
sign-off reads. The top's levels check read the face's release run. Both
passed with nothing open, and every figure in their ``report.json`` equals the
clean run's, the bench's simulation time aside::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS crp_face_1_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  lock         2 of 2 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS crp_top_1_2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The face's release run took 25 minutes (00:18 to 00:43 UTC) and the top's 43
(00:49 to 01:32).

The top's hold slack is +0.3 ps, on ``box_tready`` in SHIFT at FF, as on the
working build. The cause, a near tie between two reference registers for the
stream budgets, is in :doc:`top-34`.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures come from the build of :doc:`signoff-3` and
:doc:`power-01`, and release 1.2's from this run. Power is sign-off's, at the
workload, the 709.2 ps period and the typical corner; the tables by group come
from ``make power-baseline`` (release 1.1) and ``make power-1.2`` (release
1.2), which read the sign-off runs. Cells are from ``make cell-counts``, flat
timing from ``make flat-timing``, the clock figures from ``make
clock-figures`` at SS in FUNC_HI, the SLVT share from ``make vt-share`` and
utilization from ``make flow-check``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - block power (goal at most 476.0 mW)
     - 501.53 mW
     - 266.16 mW
   * - face power: clock, sequential, combinational, macros (Liberty and
       fixed), total
     - 6.83, 18.03, 2.79, 47.09 + 24.00, 98.75 mW
     - 6.83, 18.05, 2.80, 3.54 + 24.00, 55.22 mW
   * - the top's own power, the same groups
     - 8.41, 18.89, 0.47, 62.75 + 16.00, 106.52 mW
     - 7.92, 18.91, 0.28, 2.19 + 16.00, 45.30 mW
   * - block power, the same groups
     - 35.74, 91.01, 11.65, 251.13 + 112.00 mW
     - 35.26, 91.09, 11.48, 16.33 + 112.00 mW
   * - internal, switching and leakage power of the Liberty part, block
     - 345.30, 35.59, 8.64 mW
     - 110.87, 34.73, 8.55 mW
   * - the top's repair and hold cells (limit 10,500)
     - 16,630 + 4,517 = 21,147
     - 6,119 + 3,691 = 9,810
   * - the face's repair and hold cells
     - 3,556 + 1,883
     - 4,901 + 2,375
   * - clock-tree cells, face and top alone
     - 296, 326
     - 387, 314
   * - synthesized cells with scan flops, face and top alone
     - 41,502, 40,464
     - 39,442, 40,187
   * - gates of the functional ECO, face
     - 15
     - 0 (the change stands in the RTL)
   * - placed logic cells, face, top alone, block
     - 47,255, 61,969, 250,989
     - 47,108, 50,343, 238,775
   * - cell area, face and top alone
     - 7,411.7, 8,985.6 um2
     - 7,388.9, 7,830.8 um2
   * - face setup and hold slack at sign-off
     - +35.0 ps, +12.8 ps
     - +6.6 ps, +10.5 ps
   * - top setup and hold slack at sign-off
     - +16.1 ps, +11.4 ps
     - +26.4 ps, +0.3 ps
   * - flat setup at SS and hold at FF, worst mode
     - +10.2 ps, +11.4 ps
     - +23.0 ps, +4.6 ps
   * - ``core_clk`` insertion at SS, skew across the block and within a face
     - 572.9 ps, 76.8 ps, 28.2 ps
     - 603.7 ps, 87.7 ps, 31.4 ps
   * - ``pix_clk`` insertion through the mux at SS, worst face
     - 245.2 ps
     - 228.6 ps
   * - IR drop at sign-off, face and top
     - 0.74%, 1.79%
     - 0.56%, 1.00%
   * - SLVT share of logic cells, face, top alone, block (limit 28.0%)
     - 8.2%, 11.0%, 8.9%
     - 9.3%, 7.0%, 8.8%
   * - utilization, face (window 62.0 to 63.0%) and top
     - 62.6%, 81.8%
     - 62.5%, 81.3%
   * - die, face and top (unchanged)
     - 128.088 x 312.12 um, 586.872 x 370.44 um
     - the same
   * - routed wire, face and top alone
     - 372,389 um, 637,257 um
     - 373,501 um, 597,601 um
   * - coverage, lines and branches, face and top
     - 99.6/99.0%, 96.8/96.0%
     - the same
   * - mutants, all and control, face and top
     - 28/30, 17/20; 26/30, 19/20
     - 28/30, 17/20; 27/30, 19/20
   * - CI (``.ci/run``) from a clone of its own and an empty build
     - 1,478 s at a67c172, 40 of 40
     - 1,469 s at 8c094aa, 35 of 35, beside the top's sign-off
   * - CI of the landed commit
     - 1,600 s (release 1.1's landing)
     - 1,374 s (3eb1636)

Where the power went: the macros' Liberty power fell from 251.1 mW to
16.3 mW, because each macro's clock pin now toggles only in the cycles in
which the wrapper requests it (``make power-1.2``, Macros: the clk edges equal
the ``ce_in`` duty, 0.01 to 5.37% of core_clk's). Registers and clock trees
are unchanged within 0.5 mW; the fixed figure per macro (112.0 mW) is the
views' and does not depend on the clock.

Where the cells went: the top's electrical repair keeps to the limits and its
hold repair runs on extracted wires (:doc:`top-34`). The face takes more
repair and hold cells than release 1.1's face-11; that is no target, and
:doc:`face-13` gives the cause.

The power tables of release 1.2 were made with ``make power-1.2
POWER_RUNS=...`` from a copy of this run's two sign-off folders, taken before
the release runs emptied them; ``make power-1.2-bad`` on the same copy refused
the face run whose grid 0 memories were made to toggle at twice core_clk::

  power_breakdown: the histogram macros' clk pins toggle 100.0% above core_clk

Not run
-------

- CI was not run beside this run. CI of 3eb1636, on its landing, passed in
  1,374 s; the last CI from a clone of its own on this machine ran at 8c094aa
  (35 of 35, 1,469 s), whose top layout this run equals.
- ``make signoff RELEASE=1.1`` and ``RELEASE=1.0`` were not run in this
  session. ``make release-1.1`` was, after this run (:doc:`rebuild-1.1`).
