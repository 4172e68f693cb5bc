power-01: power and cell baseline of release 1.1
================================================

Release 1.1's figures are the baseline of release 1.2, which must bring the
block's power to 476.0 mW or less (501.5 mW now) and the top's repair and hold
cells to 10,500 or fewer (21,147 now). This record shows where both go on the
clean sign-off build of release 1.1 (:doc:`signoff-3`), before any change.

We read the sign-off runs of ``crp_face_eco`` and ``crp_top_eco`` (``report.json``,
``power/instances.tsv``, ``power/power.tcl`` and the macro views it reads,
``activity/activity.tcl`` of the workload), the top's stage DEFs (``3_place``,
``4_cts``, ``5_route``, ``5_1_eco`` of top-33 and the final DEF of the top on the
ECO face) and the routed databases of face-12 and of that top, timed with
their extraction of record and the ECO face's views. The tables come from the build that ``make signoff
RELEASE=1.1`` leaves in ``build/release-1.1/build``, or from any other build
of release 1.1 named by ``BASELINE`` (these tables were made from the build of
:doc:`signoff-3`)::

  make power-baseline
  make power-baseline-bad

The first takes about 40 s at four threads. The second must find the power
table of a face run without grid 0 short of the run's own figures, and a
repair cell in no stage DEF, and it does::

  power_breakdown: crp_face: the instances' internal, switching and leakage power come to 64.395 mW against 74.752 mW in report.json
  repair_nets: 8278 repair cells, such as hold69762, are in no stage DEF

Power
-----

Sign-off's power is the Liberty power of every instance plus a fixed figure
per macro, and the top counts each face at its own run's 98.75 mW. The
instance table sums to the run's figures within 0.01 mW at both levels.
The fakeram views are typical only, so every macro figure below is an
estimate. Tables from ``scripts/power_breakdown.py``:

.. list-table::
   :header-rows: 1

   * - power (mW)
     - crp_face
     - crp_top alone
     - block (4 faces and the top)
   * - clock
     - 6.83
     - 8.41
     - 35.74
   * - sequential
     - 18.03
     - 18.89
     - 91.01
   * - combinational
     - 2.79
     - 0.47
     - 11.65
   * - macros, Liberty
     - 47.09
     - 62.75
     - 251.13
   * - macros, fixed per macro
     - 24.00
     - 16.00
     - 112.00
   * - total
     - 98.75
     - 106.52
     - 501.53
   * - internal, switching, leakage (Liberty part)
     - 65.81, 7.35, 1.60
     - 82.07, 6.20, 2.25
     - 345.30, 35.59, 8.64

.. list-table::
   :header-rows: 1

   * - cells
     - face cells
     - top cells
     - block mW
     - block share
   * - macros, Liberty
     - 12
     - 16
     - 251.13
     - 50.1%
   * - macros, fixed
     - 12
     - 16
     - 112.00
     - 22.3%
   * - flops
     - 10,806
     - 11,155
     - 90.96
     - 18.1%
   * - clock-tree cells
     - 296
     - 326
     - 35.72
     - 7.1%
   * - other logic
     - 30,709
     - 29,307
     - 8.00
     - 1.6%
   * - repair buffers
     - 3,556
     - 16,630
     - 3.38
     - 0.7%
   * - hold buffers
     - 1,883
     - 4,517
     - 0.29
     - 0.1%
   * - clock gates, muxes and lockup latches
     - 5
     - 34
     - 0.05
     - 0.0%

By flavour, RVT cells take 94.36 mW (68.2% of the cells' power), LVT 4.39 mW
(3.2%) and SLVT 39.65 mW (28.6%), most of it in the clock trees' SLVT buffers.

.. list-table::
   :header-rows: 1

   * - macro group
     - macros in the block
     - ce_in duty
     - Liberty mW each
     - clk pin mW each
     - fixed mW each
     - block mW
   * - histogram (``fakeram_256x128``)
     - 32
     - 2.37 to 5.33%
     - 3.92
     - 3.79
     - 2.00
     - 189.56
   * - line buffer (``fakeram_256x128``)
     - 16
     - 5.37%
     - 3.93
     - 3.79
     - 2.00
     - 94.81
   * - close (``fakeram7_128x64``)
     - 12
     - 0.27%
     - 3.92
     - 3.79
     - 1.00
     - 59.06
   * - region (``fakeram_256x64``)
     - 4
     - 0.01%
     - 3.92
     - 3.79
     - 1.00
     - 19.69

The clk pin part is the view's 1.345 pJ per rise and per fall at 1.41 GHz.
It does not depend on ``ce_in``, so the 64 macros take 242.6 mW of clock pin
power whatever the workload does. This calls for a clock gate on each macro's
clock, enabled by the wrapper's request. Gating the top's 16 macros alone
would save about 60 mW (estimate) against the 25.5 mW needed.

Registers by clock activity
---------------------------

No register of either level sits behind a clock gate, apart from the face's
pixel side behind the clock mux. Every other flop is clocked in every core
cycle. In the workload 81% of the face's flops and all of the top's lie in
banks that change in fewer than 5% of clock edges. The tree column shares the clock-tree cells'
power among the clock pins by their toggle rate, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - flops
     - flop mW
     - tree mW
     - block mW
   * - crp_face
     - SRAM wrappers (``rtl/crp_sram_*.sv``)
     - 3,204
     - 5.30
     - 2.13
     - 29.70
   * - crp_face
     - others, changing in under 5% of edges
     - 4,338
     - 7.34
     - 2.87
     - 40.81
   * - crp_face
     - others, loading on an enable
     - 1,711
     - 2.87
     - 1.13
     - 16.00
   * - crp_top
     - SRAM wrappers
     - 2,212
     - 3.72
     - 1.66
     - 5.38
   * - crp_top
     - others, loading on an enable
     - 6,614
     - 11.19
     - 4.97
     - 16.16

The largest banks are the grids' ``accumulator`` and ``finished`` (1,024
flops each per face, 0.008 and 0.003 changes per edge), the histogram
wrappers' ``read_data`` and ``write_data_q`` (512 each per face) and the
sorter's ``keep_data`` (2,048 flops, 3.47 mW and about 1.54 mW of tree). This
calls for clock gates on the wrappers' registers, on their request and read
strobe, and on the enable banks, where synthesis can infer them.

The top's repair cells
----------------------

From ``scripts/repair_nets.py``. A cell counts in the first stage DEF that
holds it, and the repair comes from its name prefix. The placement log reads::

  [INFO RSZ-0037] Found 2060 long wires.
  [INFO RSZ-0038] Inserted 8227 buffers in 2081 nets.
  [INFO RSZ-0040] Inserted 5408 buffers.

.. list-table::
   :header-rows: 1

   * - repair
     - placement
     - clock tree
     - routing
     - ECO
     - final
   * - design: slew and capacitance
     - 6,421
     - 0
     - 340
     - 2
     - 6,763
   * - design: length
     - 636
     - 0
     - 630
     - 0
     - 1,266
   * - timing: setup (with 812 cells resized or remapped in place)
     - 5,356
     - 2,759
     - 30
     - 0
     - 8,145
   * - port buffers
     - 456
     - 0
     - 0
     - 0
     - 456
   * - hold
     - 0
     - 1,491
     - 2,908
     - 118
     - 4,517

By buffered tree, from the register group that drives it (through at most
four cells of logic) to those it reaches:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cells
     - repair
     - median HPWL (um)
     - layers
   * - ``g_face[n].u_region``
     - ``g_face[n].relay_*``, ``u_region``
     - 1,480
     - slew 1,083, setup 224, length 173
     - 151
     - M4, M6
   * - ``u_sorter``
     - ``u_sorter``
     - 1,334
     - setup 679, slew 643
     - 97
     - M3, M5
   * - ``g_face[n].u_close``
     - ``g_face[n].u_close``
     - 1,261
     - setup 1,036, slew 170
     - 18
     - M4, M6
   * - port ``scan_en``
     - every unit
     - 1,150
     - setup 737, slew 413
     - 949
     - M3, M2
   * - ``g_face[n].midway_*``
     - ``g_face[n].relay_*``
     - 897
     - slew 614, setup 172, length 111
     - 179
     - M4, M2
   * - ``g_face[n].midway_*``
     - ``u_cmd``
     - 817
     - slew 654, setup 137
     - 151
     - M5, M7
   * - ``g_face[n].u_region``
     - ``g_face[n].u_region``
     - 816
     - setup 747
     - 13
     - M3, M4
   * - ``g_face[n].relay_*``
     - ``g_face[n].midway_*``
     - 754
     - slew 537, setup 135
     - 221
     - M4, M6

Two kinds stand out. The slices' register buses (region, midway, relay,
``u_cmd``) run 150 to 400 um and take slew and length buffers at placement,
which calls for slice registers placed along their buses and a longer wire
limit where slew allows. The close, region and sorter logic takes about 2,400
setup buffers on nets of 7 to 18 um, which calls for a look at the 20 ps setup
margin of placement's repair.

Hold buffers
------------

From ``scripts/hold_paths.tcl`` (the worst hold path through each chain's
head, every mode, SS and FF) and ``scripts/hold_groups.py``. The slack is the
worst mode's at FF. The last column estimates the buffers that each chain
could lose and keep 10 ps, from its mean delay per buffer.

.. list-table::
   :header-rows: 1

   * - level
     - launch
     - capture
     - buffers
     - clocks at FF (ps)
     - skew FF, SS (ps)
     - slack at FF (ps)
     - spare
     - mode
   * - top
     - face pin ``reg_rdata``
     - ``g_face[n].relay_*``
     - 1,258
     - 146.8, 374.6
     - 228.4, 306.7
     - 120.7
     - 910
     - all
   * - top
     - face pins ``res_*``
     - ``g_face[n].res_*``
     - 1,670
     - 146.8, about 376
     - about 225, about 296
     - 124 to 127
     - 1,123
     - all
   * - top
     - ``u_region.u_sram.write_*``
     - its macro
     - 201
     - 307.8, 344.3
     - 36.6, 39.6
     - 22.0
     - 49
     - all
   * - top
     - port ``cmd_tdata``
     - ``u_cmd.in_*``
     - 187
     - 326.9, 374.0
     - 47.0, 72.6
     - 19.2
     - 6
     - SHIFT
   * - face
     - ``u_ingest.storage``
     - ``u_ingest.first_*``
     - 905
     - 85.3, 183.9
     - 97.9, 112.2
     - 65.3
     - 893
     - SHIFT
   * - face
     - histogram wrappers' ``write_*``
     - their macros
     - 455
     - 153.5, 156
     - 1 to 4, -6 to 2
     - 26
     - 165
     - all

A face pin's clock is its own pin's, and the face's insertion lies inside its
output arc. The top's chains from the face outputs (``reg_rdata``,
``reg_ack`` and ``res_*``) hold 2,992 of its 4,517 hold buffers, most of which
came in at routing. On the routed top they keep 69 to 160 ps of hold slack
at FF, so about two thirds of them are more than the check needs. This calls for taking them out as the ECO stage does on short setup
paths, and for a capture clock on the slice registers nearer the faces'
insertion. The face's ``u_ingest`` chains serve SHIFT alone, where the pixel
side runs on the core clock about 98 ps earlier than the core side.

Not checked
-----------

- The fakeram views are typical only and their clock power is a table of the
  flow's platform, so the macro figures and savings are estimates.
- Why the routing stage's hold repair left the face-output chains 100 ps
  above their margin was not found.
- The repair cells of the face were not grouped by net.
- ``scripts/hold_paths.tcl`` stops on a path that it can't read or a chain
  count that does not add up, but no bad case exercises it.
- The timing sessions read the ECO face's views, which the top's own report
  reads, not face-11's.
