top-33: the extraction of record
================================

top-32 missed slack at sign-off by 1.5 ps of setup at SS and 3.2 ps of hold
at FF (:doc:`signoff-1`), where the flow's own report of the same layout read
+19.0 ps and +10.0 ps. This run finds where the 20 to 25 ps went, mends it at
its cause and rebuilds the top with ``make final LEVEL=crp_top THREADS=4`` at
b5e9cfc. The face's layout does not change: its DEF and netlist are equal
byte for byte to face-11's.

The two extractions
-------------------

A session of the routed top-32 at SS alone, with the port reference of the
final report, timed the two worst paths first on the flow's SPEF and then on
the SPEF that sign-off had written for the same DEF
(``build/signoff/crp_top/parasitics/SS.spef`` and ``FF.spef``)::

  SPEF         setup at SS, u_core_reset to g_face[0].rst_q   hold at FF, cmd_tdata[10]
  flow's       +23.5 ps                                        +10.0 ps
  sign-off's   -1.5 ps                                         +0.7 ps

So the whole gap on the reset path, and 9 ps of the gap on the stream
inputs, comes from the parasitics alone. Along the reset path, on sign-off's
SPEF, the launching clock arrives 25.4 ps later (533.4 against 508.0 ps), and
half of that is one stage of the top's register tree
(``clkbuf_2_2_0_clktap_top_clk``, 95.5 against 82.4 ps). The data path takes
14.5 ps longer, and the capturing clock arrives only 15.7 ps later.

Net by net over the 62,634 nets of the top, sign-off's capacitance stood at a
median of 0.87 times the flow's (0.57 at the 1st percentile, 1.04 at the
99th), and its resistance at 1.02 times. The flow extracted inside the router
(``flow/final.tcl``), sign-off in OpenROAD with a resistance on each cut
layer. Three things were tried on the router's side, on the face's routed
layout, which gives the same picture (capacitance ratio median 0.87):

- The kit's resistance per via set on each cut layer of the database before
  extraction. The SPEF came out byte for byte the same as without it.
- Each of the router's older extraction versions. The closest gave a median
  capacitance ratio of 0.92, and its resistance still stood 1% under
  sign-off's.
- OpenROAD's extraction from the DEF, with the cut resistances that the
  platform's wire settings give per via (17.2 ohm on V1 to V3, 11.8 on V4 and
  V5, 8.2 on V6 and V7, 6.3 on V8, and V9 as V8). On top-32's DEF it wrote
  sign-off's SPEF line for line below the header, in 26 s.

The fix
-------

- ``flow/extract.tcl`` is the extraction of record. It runs on the DEF of the
  top's ``5_route`` for the ECO stage and on each level's ``6_final`` DEF, and
  every timing of a routed level reads its SPEF: the ECO stage, the port
  references, the final report, the views, the clock figures, flat timing and
  the hand-off constraints.
- The top's constraints count the port budgets from two registers where the
  layout's sessions name them: the maximum delays from the register that a
  session of SS alone chooses, and the minimum delays from the one that a
  session of FF alone chooses, as sign-off times each corner alone. With the
  SS register on both sides, the stream inputs' hold at FF had read 6.4 ps
  above a session at FF alone on top-32.
- The ECO stage's repair still extracts inside the router, so it aims at
  30 ps of setup and 15 ps of hold, over the 25 ps and 9 ps that the router's
  extraction read above sign-off on top-32.

Result
------

The face's views, written from the new SPEF, changed, so the top was rebuilt
from its floorplan. The ECO stage took 67 of 272 hold buffers out on short
setup paths and made 6 more SLVT, and its repair put 118 hold buffers in. Its
rounds ended, on the router's extraction::

  Round 1 kept: setup slack 29.504, total 0.000, hold slack 15.064, pins at or over limits 3.
  Round 2 kept: setup slack 30.335, total 0.000, hold slack 15.065, pins at or over limits 3.
  Round 3 undone: ... setup slack 30.302, total 0.000, hold slack 15.064, ...

The final report, on the extraction of record, two corners in one session
(``build/crp_top/reports/6_final_timing.txt``)::

  scene         setup WNS    setup TNS   hold WNS     hold TNS
  SS                 16.3          0.0       27.4          0.0
  FF                149.8          0.0       11.4          0.0
  FUNC_LO_SS         16.3          0.0       27.4          0.0
  FUNC_LO_FF        149.8          0.0       11.4          0.0
  SHIFT_SS          566.1          0.0       24.5          0.0
  SHIFT_FF          775.3          0.0       11.4          0.0

Design area 176,247 um2, 0 router markers after fill. The three pins that
the router's extraction counts at or over a limit are not over any limit on
the extraction of record: the report lists no slew, capacitance or fanout
violator.

The port references of the final layout (``reports/final_ports_MODE_CORNER.txt``):

.. list-table::
   :header-rows: 1

   * - corner
     - register
     - arrival, FUNC_HI
     - stream inputs' worst
   * - SS
     - ``g_face[1].relay_wdata[13]``
     - 491.4 ps
     - setup +28.3 ps (``box_tready``)
   * - FF
     - ``g_face[1].u_close.label_behind[1]``
     - 343.9 ps
     - hold +18.7 ps (``cmd_tdata``), +17.2 ps in SHIFT

Sign-off's slack and electrical checks on this layout, with their own output
folder (``signoff run signoff/crp_top.toml --only slack,electrical``)::

  PASS  electrical   19 of 19 items passed, 149 s
  FAIL  slack        54 of 59 items passed, 150 s
        fail pending/setup/FUNC_HI/SS: nothing fails under the pending row crp_top:slack:setup/FUNC_HI/SS: remove the row
        ...
  figures: period_ns=0.7092 setup_slack_ns=0.016051 hold_slack_ns=0.011386

Setup +16.1 ps and hold +11.4 ps lie within 0.3 ps of the flow's report. The
only failures were the five pending rows of top-32, which were then removed.

Flat timing of the top with its four faces (``make flat-timing THREADS=4``)::

  mode     corner setup WNS  setup TNS violating  hold WNS   hold TNS violating unconstrained  result
  FUNC_HI  SS          10.2        0.0         0      28.4        0.0         0         9 / 9  pass
  FUNC_LO  SS          10.2        0.0         0      28.4        0.0         0         9 / 9  pass
  SHIFT    SS         365.7        0.0         0      26.0        0.0         0         9 / 9  pass
  FUNC_HI  FF         149.8        0.0         0      11.4        0.0         0         9 / 9  pass
  FUNC_LO  FF         149.8        0.0         0      11.4        0.0         0         9 / 9  pass
  SHIFT    FF         599.3        0.0         0      11.4        0.0         0         9 / 9  pass

The whole sign-off of this layout is the clean ``make signoff`` run of
:doc:`signoff-2`.
