signoff-5: release 1.3 signed off on the working build, and timed at 709.2 ps
===============================================================================

Release 1.3's face-14 and top-35 were signed off whole on the working build,
one level after the other, with ``signoff run signoff/LEVEL_1_3.toml
--record`` (the face at four threads, the top at eight), and every own check
of ``make signoff`` ran on the same build, one target at a time. The layouts
are those of :doc:`face-14` and :doc:`top-35`. The face's run started while
its sign-off configuration and constraints stood as committed in 654fe9b, but
for comments; rebuilt at the commit that records this run, the face's netlists,
DEF, parasitics and views came out equal byte for byte. This is not the clean
``make signoff`` that signs release 1.3 off, which has yet to run from a
clean checkout.

crp_face_1_3
------------

::

  PASS  drc          3 of 3 items passed, 3020 s
  PASS  mutants      2 of 2 items passed, 3366 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_px_per_cycle=2 bench_cycles=60715 synth_cells=41720 die_area_um2=39979 core_area_um2=39033 cell_area_um2=7371.3 wire_length_um=3.7338e+05 power_mw=55.938 period_ns=0.6667 setup_slack_ns=0.021287 hold_slack_ns=0.008317 timed_endpoints=69777 exceptions=13 excepted_endpoints=184 max_delays_ns=0.6667
  SIGNOFF PASS crp_face_1_3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals are the die area and ``period_ns`` at most 0.6667. The worst setup
path is the gradient's product, +21.3 ps at SS, and the worst hold a scan
input, +8.3 ps at FF.

crp_top_1_3
-----------

The top's levels check read the face's run above. Its goals are the die area,
the throughput, the workload power (at most 476.0 mW) and ``period_ns`` at
most 0.6667::

  PASS  mutants      2 of 2 items passed, 2538 s
  PASS  drc          3 of 3 items passed, 2962 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_px_per_cycle=2 bench_cycles=60715 synth_cells=40638 die_area_um2=2.174e+05 core_area_um2=2.1534e+05 cell_area_um2=7746.4 wire_length_um=6.0123e+05 power_mw=270.87 period_ns=0.6667 setup_slack_ns=0.023365 hold_slack_ns=0.00623 timed_endpoints=71930 exceptions=16 excepted_endpoints=214 max_delays_ns=2.0001
  SIGNOFF PASS crp_top_1_3: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  goals: bench_px_per_cycle  2 (at least 2)
  goals: die_area_um2        2.174e+05 (at most 2.18e+05)
  goals: power_mw            270.87 (at most 476)
  goals: period_ns           0.6667 (at most 0.6667)

The worst setup path is the sorter's state, +23.4 ps at SS, and the worst
hold the stream inputs and the scan paths at FF, +6.2 ps. The static drop is
1.38% on VDD and 1.32% on VSS. Coverage is 96.8% of lines and 96.0% of
branches, and 27 of 30 mutants and 19 of 20 in control logic were caught.
The face's coverage is 99.6% and 99.0%, with 28 of 30 and 17 of 20 mutants.

The rows that ``--record`` wrote for ``crp_face_1_3`` and ``crp_top_1_3`` are
committed in ``runs/signoff.csv``. They had none to compare with, so record
gave N/A at both levels.

Port slacks, the flow's and sign-off's
--------------------------------------

The flow's figures come from its sessions of one corner on the extraction of
record (``reports/final_ports_MODE_CORNER.txt``), sign-off's from its timing
reports (``build/signoff/LEVEL_1_3/timing``). At the face, whose sign-off
reports list no register-bus path among the worst, the bus was timed in a
session of our own against the register that sign-off's constraints name.

.. list-table::
   :header-rows: 1

   * - port
     - check
     - reference register, flow
     - reference register, sign-off
     - flow
     - sign-off
   * - face ``reg_wdata``
     - setup, FUNC_HI, SS
     - ``g_grid[2].u_grid.u_sram_lo.read_data[2]``
     - ``u_gradient.product_y[1][2][11]``
     - +29.4 ps
     - +29.4 ps
   * - face ``reg_wdata``
     - hold, FUNC_HI, FF
     - ``g_grid[3].u_grid.finish_increment[3][2]``
     - ``g_grid[3].u_grid.u_sram_hi.read_data[61]``
     - +32.5 ps
     - +32.7 ps
   * - top ``box_tready``
     - setup, FUNC_HI, SS
     - ``g_face[3].u_close.word[113]``
     - ``g_face[3].u_close.word[102]``
     - +32.8 ps
     - +33.0 ps
   * - top ``box_tready``
     - hold, FUNC_HI, FF
     - ``g_face[3].u_close.raw_waiting[1]``
     - ``g_face[3].u_close.queue[2][23]``
     - +10.9 ps
     - +10.8 ps
   * - top ``box_tready``, ``cmd_tdata``
     - hold, SHIFT, FF
     - ``g_face[3].u_close.raw_waiting[1]``
     - ``g_face[3].u_close.queue[2][23]``
     - +8.8 ps, +8.9 ps
     - +8.6 ps, +8.7 ps

Sign-off and the flow chose other registers at the mean arrival in every
session, and read the port paths within 0.2 ps of each other. On release
1.2 the flow's own report had read them up to 8 ps apart, because it counted
from a register chosen in a session of both corners, and before the
extraction was read.

CI's clean build
----------------

``.ci/run`` at 8b77bcf, the commit that records this run, from a clone of its
own with an empty build and ``HOME`` and nothing else heavy beside it, passed
37 of 37 in 2,266 s (05:39 to 06:17 UTC). The DEFs and routed netlists that
its flow built at both levels equal the working build's byte for byte, and
their extracted parasitics differ in the date line alone, so the sign-off runs
above stand for a build from the committed files.

Own checks
----------

All passed on the same build: ``make flow-check`` at both levels, the routed
checks, ``make equiv-final LEVEL=crp_face``, ``make vt-share``, ``make
cell-counts``, ``make clock-figures``, the rate-switch runs on the RTL and the
face netlist, the polling runs on both and with late resolution, the
four-state reset, the scan shift of face and top, ``make flat-timing``, ``make
pin-order``, ``make handoff``, and the bad cases of the polling run on release
1.0, the reversed rate switch, the reset, the cell counts, the hand-off
constraints, the pin order, the design files, flat timing, the clock figures
and the routed face's equivalence.

::

  PASS cell_counts: crp_top alone holds 10,185 repair and hold buffer cells, limit 10,500
  flat setup FUNC_HI SS +21.3 ps, hold FUNC_HI FF +6.0 ps, SHIFT FF +6.0 ps
  core_clk insertion at SS 561.5 ps, skew 89.9 ps across the block, 43.5 ps within a face

Timed at 709.2 ps
-----------------

The same layouts were timed at 709.2 ps in every mode, with
``CORE_PERIOD_PS=709.2`` in the environment, which every constraint of the
core period takes (``constraints/LEVEL/core_clock.sdc``), and ``signoff run
--only corners,parasitics,slack,clocks,electrical,constrained,exceptions``,
each with its own ``--out``. The ``sdc`` check was left out, because the
design files give release 1.3's target of 666.7 ps, which a run at 709.2 ps
does not meet by design.

::

  crp_face_1_3 at 709.2 ps: 7 passed
  figures: period_ns=0.7092 setup_slack_ns=0.040936 hold_slack_ns=0.008317 timed_endpoints=69777 exceptions=13 excepted_endpoints=184 max_delays_ns=0.7092

::

  crp_top_1_3 at 709.2 ps: 7 passed
  figures: period_ns=0.7092 setup_slack_ns=0.065865 hold_slack_ns=0.00623 timed_endpoints=71930 exceptions=16 excepted_endpoints=214 max_delays_ns=2.1276

At 709.2 ps the face keeps +40.9 ps of setup and the top +65.9 ps, and hold is
that of 666.7 ps (+8.3 and +6.2 ps), since the period does not enter the hold
checks within a clock. Release 1.2's layouts had +6.6 and +26.4 ps of setup
at 709.2 ps (:doc:`signoff-4`), so release 1.3's layout serves the
1.41 GHz part with more margin than release 1.2's.

Release runs on the working build
---------------------------------

After CI and the rebuild of release 1.2, ``signoff run --release`` ran on the
same build at each level, one after the other, at eight threads, each with
its own ``--out``. These are not the release runs of release 1.3, which
follow its clean run.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS crp_face_1_3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  FAIL  levels       0 of 1 items passed, 0 s
          fail crp_face: build/signoff/crp_face_1_3/report.json says PASS, but changed since: rtl/crp_box_out.sv
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL crp_top_1_3 (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The top failed its levels check alone. Its inputs had changed since the
face's whole run above, which had read ``rtl/crp_box_out.sv`` in its bench
before 4e2e83b corrected that file's comments. The top's synthesized netlist
is the same byte for byte with the corrected file, and every other check of
the top passed with the same figures as its whole run. Only a face run made
after the change can pass the top's levels check, and the clean run of release
1.3 makes one. Every figure of both release runs equals the whole runs' above,
and their record checks compared them with the committed rows.
