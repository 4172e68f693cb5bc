signoff-6: release 1.3 rebuilt from a clean checkout and signed off, with its functional mends
==============================================================================================

``make signoff THREADS=4`` ran from a fresh clone of f989265 beside the lock,
with an empty build folder and an empty ``HOME``, from 17:00 to 19:25 UTC
(8,691 s). It built both levels to GDS with their views, signed each off whole
(``crp_face_1_3`` beside the top's layout, then ``crp_top_1_3``, both with
``--record``) and ran every own check on that build. The layouts are those
of :doc:`face-15` and :doc:`top-36`: the clean build's DEFs and routed
netlists equal the working build's byte for byte. The run ends::

  PASS  signoff_crp_face_1_3
  PASS  signoff_crp_top_1_3
  ...
  34 passed, 0 failed

It did not start at the beginning of a session: a first clean run of the
mends at afe5bbd ran from 16:28 and was stopped after the face's layout and
most of its sign-off checks, all passing, once a review had found the two
faults that 8fd3ad5 mends (``doc/design_review.rst``, RF-1 and RF-2). Beside
this run, in the working build and at four threads, ran the timing checks at
709.2 ps (below), three light own checks and runs of the bench.

crp_face_1_3
------------

::

  PASS  drc          3 of 3 items passed, 2764 s
  PASS  mutants      2 of 2 items passed, 3020 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_px_per_cycle=2 bench_cycles=60715 synth_cells=41656 die_area_um2=39979 core_area_um2=39033 cell_area_um2=7381.7 wire_length_um=3.7127e+05 power_mw=55.983 period_ns=0.6667 setup_slack_ns=0.023695 hold_slack_ns=0.010848 timed_endpoints=69792 exceptions=13 excepted_endpoints=194 max_delays_ns=0.6667
  SIGNOFF PASS crp_face_1_3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is the ingest read, +23.7 ps at SS, and the worst hold
a scan input, +10.8 ps at FF. Coverage is 99.6% of lines and 99.0% of
branches, and 28 of 30 mutants and 17 of 20 in control logic were caught.
The static drop is 0.52%.

crp_top_1_3
-----------

::

  PASS  mutants      2 of 2 items passed, 4156 s
  PASS  drc          3 of 3 items passed, 4821 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_px_per_cycle=2 bench_cycles=60715 synth_cells=42973 die_area_um2=2.174e+05 core_area_um2=2.1534e+05 cell_area_um2=8328.6 wire_length_um=6.1806e+05 power_mw=272.57 period_ns=0.6667 setup_slack_ns=0.001627 hold_slack_ns=0.003961 timed_endpoints=75842 exceptions=16 excepted_endpoints=214 max_delays_ns=2.0001
  SIGNOFF PASS crp_top_1_3: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path is ``box_tready`` into the box output's count, +1.6 ps
at SS, and the worst hold ``cmd_tdata`` in SHIFT at FF, +4.0 ps. The static
drop is 1.07%. Coverage is 96.6% of lines and 95.8% of branches, and 27 of
30 mutants and 19 of 20 in control logic were caught. The rows that
``--record`` wrote for both levels are committed in ``runs/signoff.csv``.

Own checks
----------

Every own check passed: the floorplan and routed checks of both levels, the
routed face's equivalence, SLVT share, cell counts, clock figures, the
rate-switch runs on the RTL and the face netlist, the polling runs on both and
with late resolution, the four-state reset, ``make sim-faults`` (the five
fault tests, and ``short_frames`` with one tile grid), the scan shift of face
and top, flat timing, the pin order, the hand-off views and the bad cases of
the polling run on release 1.0, the reversed switch, the reset, the cell
counts, the design files, the routed face's equivalence, the hand-off
constraints and the pin order::

  PASS cell_counts: crp_top alone holds 9,863 repair and hold buffer cells, limit 10,500
  FUNC_HI  SS     core_clk  block        52569      559.4    92.1    650 / 120  pass
  FUNC_HI  SS     core_clk  u_face0      10190      514.3    46.9     650 / 60  pass
  mode     corner setup WNS  setup TNS violating  hold WNS   hold TNS violating unconstrained  result
  FUNC_HI  SS           1.7        0.0         0      28.1        0.0         0       13 / 13  pass
  FUNC_HI  FF         128.0        0.0         0       3.9        0.0         0       13 / 13  pass
  FIGURE words_after_switch sent 8192 taken 8192
  FIGURE reverse_open_skips from pclk_hi 0, from pclk_lo 0

Flat timing judges hold at SS in every mode since 884dac5. Its worst hold at
SS is +28.1 ps, and +48.3 ps across a face boundary, on a read-back into the
top's relay (:doc:`top-36` gives the five worst paths). No register-bus input
is among them.

Port slacks, the flow's and sign-off's
--------------------------------------

The flow's figures come from its sessions of one corner on the extraction of
record (``reports/final_ports_MODE_CORNER.txt``), sign-off's from its timing
tables (``build/signoff/crp_top_1_3/timing/MODE/CORNER/sta.tsv``).

.. list-table::
   :header-rows: 1

   * - port
     - check
     - flow
     - sign-off
   * - ``box_tready``
     - setup, FUNC_HI, SS
     - +1.7 ps
     - +1.6 ps
   * - ``cmd_tdata``
     - setup, FUNC_HI, SS
     - +32.3 ps
     - +32.3 ps
   * - ``cmd_tdata``, ``box_tready``
     - hold, FUNC_HI, FF
     - +7.0, +8.7 ps
     - +6.8, +8.5 ps
   * - ``cmd_tdata``, ``box_tready``
     - hold, SHIFT, FF
     - +4.9, +6.6 ps
     - +4.8, +6.4 ps
   * - ``box_tdata``, ``box_tlast``, ``box_tvalid``
     - setup, FUNC_HI, SS
     - +33.6, +67.1, +64.4 ps
     - +74.7, +108.0, +105.3 ps

The inputs agree within 0.2 ps. The outputs read 41 ps better at sign-off
than in the flow, at every output alike. The cause was not looked into; the
flow's figures are the lower ones, and the integration notes quote them.

Timed at 709.2 ps
-----------------

The same layouts, in the working build, were timed at 709.2 ps in every mode
with ``CORE_PERIOD_PS=709.2`` and ``signoff run --only
corners,parasitics,slack,clocks,electrical,constrained,exceptions``, each with
its own ``--out``. The ``sdc`` check was left out, because the design files
give release 1.3's target of 666.7 ps::

  crp_face_1_3 at 709.2 ps: 7 passed
  figures: period_ns=0.7092 setup_slack_ns=0.040795 hold_slack_ns=0.010848 timed_endpoints=69792 exceptions=13 excepted_endpoints=194 max_delays_ns=0.7092

  crp_top_1_3 at 709.2 ps: 7 passed
  figures: period_ns=0.7092 setup_slack_ns=0.044127 hold_slack_ns=0.003961 timed_endpoints=75842 exceptions=16 excepted_endpoints=214 max_delays_ns=2.1276

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures come from :doc:`signoff-4`, release 1.3's from this
run. Power is sign-off's at the workload and the typical corner, at each
release's own period, and the tables by group come from ``make power-1.2``
and ``make power-1.3``. Setup and hold are sign-off's worst over the modes;
release 1.3's come out equal in FUNC_HI and FUNC_LO, and SHIFT has +445.0 ps
of setup at the face and +449.0 ps at the top.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - ``core_clk`` period
     - 709.2 ps
     - 666.7 ps
   * - face setup and hold slack at sign-off
     - +6.6 ps, +10.5 ps
     - +23.7 ps, +10.8 ps
   * - top setup and hold slack at sign-off
     - +26.4 ps, +0.3 ps
     - +1.6 ps, +4.0 ps
   * - flat setup at SS, hold at FF, worst mode
     - +23.0 ps, +4.6 ps
     - +1.7 ps, +3.9 ps (hold at SS +28.1 ps)
   * - worst stream port slack, setup at SS and hold at FF, sign-off
     - not recorded, +0.3 ps (``box_tready``, SHIFT)
     - +1.6 ps (``box_tready``), +4.8 ps (``cmd_tdata``, SHIFT)
   * - ``core_clk`` insertion at SS, skew across the block and within a face
     - 603.7 ps, 87.7 ps, 31.4 ps
     - 559.4 ps, 92.1 ps, 46.9 ps
   * - ``pix_clk`` insertion through the mux at SS, worst face
     - 228.6 ps
     - 232.8 ps
   * - block power (goal at most 476.0 mW)
     - 266.16 mW
     - 272.57 mW
   * - face power: clock, sequential, combinational, macros (Liberty and
       fixed), total
     - 6.83, 18.05, 2.80, 3.54 + 24.00, 55.22 mW
     - 6.95, 18.98, 2.53, 3.52 + 24.00, 55.98 mW
   * - the top's own power, the same groups
     - 7.92, 18.91, 0.28, 2.19 + 16.00, 45.30 mW
     - 8.78, 21.29, 0.39, 2.19 + 16.00, 48.64 mW
   * - internal, switching and leakage power of the Liberty part, block
     - 110.87, 34.73, 8.55 mW
     - 116.71, 35.19, 8.67 mW
   * - synthesized cells at sign-off (``synth_cells``), face and top alone
     - 40,369, 40,877
     - 41,656, 42,973
   * - the top's repair and hold cells (limit 10,500)
     - 6,119 + 3,691 = 9,810
     - 5,807 + 4,056 = 9,863
   * - the face's repair and hold cells
     - 4,901 + 2,375
     - 3,545 + 2,179
   * - placed logic cells, face, top alone, block
     - 47,108, 50,343, 238,775
     - 47,368, 52,444, 241,916
   * - SLVT share of logic cells, face, top alone, block (limit 28.0%)
     - 9.3%, 7.0%, 8.8%
     - 12.5%, 12.8%, 12.6%
   * - LVT share of logic cells, face, top alone, block
     - not recorded
     - 12.8%, 7.2%, 11.6%
   * - IR drop at sign-off, face and top
     - 0.56%, 1.00%
     - 0.52%, 1.07%
   * - utilization, face (window 62.0 to 63.0%) and top
     - 62.5%, 81.3%
     - 62.5%, 81.5%
   * - die, face and top
     - 128.088 x 312.12 um, 586.872 x 370.44 um
     - the same
   * - routed wire, face and top alone
     - 373,501 um, 597,601 um
     - 371,266 um, 618,059 um
   * - coverage, lines and branches, face and top
     - 99.6/99.0%, 96.8/96.0%
     - 99.6/99.0%, 96.6/95.8%
   * - mutants, all and control, face and top
     - 28/30, 17/20; 27/30, 19/20
     - 28/30, 17/20; 27/30, 19/20
   * - ``make signoff`` from a clean checkout
     - 2 h 18 min at 3eb1636
     - 2 h 25 min (8,691 s) at f989265
   * - CI (``.ci/run``) from a clone of its own and an empty build
     - 1,469 s at 8c094aa, 35 of 35
     - 1,645 s at f989265, 37 of 38; 1,755 s at 641e916, 38 of 38 (below)

The top's setup margin went from +26.4 to +1.6 ps. ``box_tready`` into the
box output's count carries the stream inputs' SLVT hold delay, and with the
larger close in the north strip it came out 31 ps slower than on top-35
(:doc:`top-36`). The top's hold improved from +0.3 to +4.0 ps.

CI's clean build
----------------

``.ci/run`` at f989265, from a clone of its own with an empty build and
``HOME``, beside the face's release run below, failed 1 of 38 checks in
1,645 s::

  FAIL  placed_slack_crp_face (log in build/ci/placed_slack_crp_face.log)
        build/crp_face/reports/place_FUNC_HI.txt: worst setup slack -35.6 ps
          negative and not listed in signoff/pending
  37 passed, 1 failed

The face's placed design misses setup by 35.6 ps on the gradient's products
(``u_gradient.gradient_y[0][4]`` into ``u_gradient.product_y[0][5][16]``, a
chain of nine full adders), with placement parasitics and ideal clocks. Face-14
had placed with no negative slack, and the repair after the tree takes
face-15 to +23.7 ps, so the routed face and its sign-off stand. The miss is
listed in ``signoff/pending`` as ``placed_setup_crp_face``. A change of
synthesis or placement for it needs a new face and a new sign-off.

``.ci/run`` at 641e916, which adds that row, passed 38 of 38 in 1,755 s,
from a clone of its own beside the face's release run below.

Release run of the face
-----------------------

``signoff run signoff/crp_face_1_3.toml --release`` ran on the clean build at
fa46632 (the commit of this record but for the pending row, whose design and
configuration files are f989265's), at four threads with its own ``--out``::

  PASS  mutants      2 of 2 items passed, 3470 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS crp_face_1_3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release run of the top
----------------------

``signoff run signoff/crp_top_1_3.toml --release`` ran on the same build at
e4cf32a, with the pending row in place, at eight threads with its own
``--out``, after CI and the face's release run had ended. Its levels check
read the face's whole run of the clean ``make signoff`` above::

  PASS  mutants      2 of 2 items passed, 2687 s
  PASS  drc          3 of 3 items passed, 3025 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS crp_top_1_3: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not done in this run
--------------------

- The release commit of release 1.3. The release runs passed at both levels,
  the face's at fa46632 before the pending row was added and the top's at
  e4cf32a with it, but ``signoff/pending`` still lists the face's placed
  slack, an own check.
- The rebuild of release 1.2 (``make release-1.2``) was not repeated;
  :doc:`rebuild-1.2` stands.
