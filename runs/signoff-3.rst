signoff-3: make signoff of release 1.1 from a clean checkout at 7ed9ecf
=========================================================================

``make signoff THREADS=4`` ran in a fresh clone of commit 7ed9ecf with an
empty ``build/`` (a link to an empty folder) and an empty ``HOME``, with
nothing else heavy on the machine. It rebuilt release 1.0's layouts from the
committed files (face-11 and top-33), applied the face's ECO (face-12,
:doc:`eco-01`), signed off the changed face and the top on it whole with
``--record``, and ran every own check on that build. It took 2 h 27 min of
wall time. The face's sign-off took 53 minutes, beside the top's layout, and
the top's 80 minutes, both at four threads.

The DEFs and netlists it built are equal byte for byte to those of the
working build in ``build/``: face-11, top-33, the ECO's face and the top on
it.

The run ends with SIGNOFF PASS at both levels, and every own check passes::

  PASS  flow_crp_face
  PASS  eco_face
  PASS  eco_equiv
  PASS  flow_crp_top
  PASS  eco_top
  PASS  signoff_crp_face_eco
  PASS  signoff_crp_top_eco
  PASS  floorplan_crp_face_eco
  PASS  floorplan_crp_top
  PASS  routed_checks_crp_face_eco
  PASS  routed_checks_crp_top_eco
  PASS  vt_share
  PASS  cell_counts
  PASS  clock_figures
  PASS  sim_rate_switch_rtl
  PASS  sim_rate_switch_face_netlist
  PASS  sim_rate_poll_rtl
  PASS  sim_rate_poll_face_netlist
  PASS  sim_rate_poll_late_resolution
  PASS  sim_rate_poll_fails_on_release_1_0_rtl
  PASS  sim_rate_poll_fails_on_release_1_0_netlist
  PASS  sim_rate_switch_refuses_bad_reverse
  PASS  sim_reset_x
  PASS  sim_reset_x_refuses_reset_clear
  PASS  sim_scan_shift_face
  PASS  sim_scan_shift_top
  PASS  eco_equiv_refuses_bad_netlist
  PASS  flat_timing
  PASS  pin_order
  PASS  handoff
  PASS  handoff_sdc_refuses_bad_ports
  PASS  pin_order_refuses_bad_list
  32 passed, 0 failed

crp_face_eco
------------

::

  PASS  frozen       6 of 6 items passed, 99 s
  PASS  slack        54 of 54 items passed, 752 s
  PASS  coverage     3 of 3 items passed, 1591 s
  PASS  ir           2 of 2 items passed, 2161 s
  PASS  clocks       24 of 24 items passed, 2346 s
  PASS  gatesim      24 of 24 items passed, 2670 s
  PASS  mutants      2 of 2 items passed, 3177 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS crp_face_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

crp_top_eco
-----------

::

  PASS  frozen       24 of 24 items passed, 176 s
  PASS  slack        54 of 54 items passed, 695 s
  PASS  ir           2 of 2 items passed, 1376 s
  PASS  clocks       15 of 15 items passed, 1613 s
  PASS  coverage     3 of 3 items passed, 1782 s
  PASS  mutants      2 of 2 items passed, 4070 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS crp_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The clone stood outside the folder that holds the locked limits, so its lock
check had nothing to compare and gave N/A at both levels (not shown above). The same
configurations, run with ``--only lock`` from the project's own checkout,
passed it, and ``signoff lock`` reports both locked files unchanged.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures come from :doc:`signoff-2`, and release 1.1's from this
run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - face setup and hold slack at sign-off
     - +34.5 ps, +12.8 ps
     - +35.0 ps, +12.8 ps
   * - top setup and hold slack at sign-off
     - +16.1 ps, +11.4 ps
     - +16.1 ps, +11.4 ps
   * - flat setup at SS and hold at FF
     - +10.2 ps, +11.4 ps
     - +10.2 ps, +11.4 ps
   * - face cells added, moved, removed and resized by the ECO
     - none
     - 21, 0, 0, 0
   * - nets routed again
     - none
     - 32 in the face, 0 in the top
   * - ``pix_clk`` insertion through the mux, worst face at SS
     - 244.9 ps
     - 245.2 ps
   * - pulses skipped with the port open after a reversed write
       (``reverse_open_skips``), fixed wait
     - 0 from ``pclk_hi``, 109 from ``pclk_lo``
     - 0 and 0
   * - the same with the polling hub (``open_skipped_pulses``)
     - 107, and the run fails
     - 0
   * - words lost and duplicated, fixed wait and polling hub
     - 0 and 0, 0 and 0
     - 0 and 0, 0 and 0
   * - RATE status rule misses in the polling run (fall of bit 2, enable
       changes after it, rise of bit 1)
     - 502, 107, 0
     - 0, 0, 0
   * - mutants of the face, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 17 of 20
   * - mutants of the top, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - placed logic cells of the block
     - 250,905
     - 250,989

Not run
-------

- ``signoff run --release`` was not run on this build. Release 1.0 had it
  on its build (:doc:`signoff-2`).
- CI was not run beside this run. It ran after it, at a67c172 from a clone
  of its own and an empty build, and passed 40 of 40 in 1,478 s.

