top-16 to top-21: table read relays, the east column's congestion and the routed top
====================================================================================

The RTL now puts one register on each face's table read on its way to the
sorter (``g_face[n].relay_entry_valid``, ``relay_entry_data[63:0]`` and
``relay_entry_live``). The top was synthesized again (40,212 cells, 10,855
registers) and every stage was run from the floorplan at six threads.

Relays
------

top-16 only took the relays out of their face's region and left them free.
Placement and legalization keep every cell out of a region that is not its
member, and the regions cover the whole north strip and east column, so the
relays ended wherever rows were left. Face 0's were spread from x = 95 to
575 um and from the south margin to the north strip, and placement missed by
221.8 ps at ``u_sorter.in_data_q[28]``.

From top-17 on, ``top_regions.tcl`` gives each face's relay to the region that
holds the midpoint of its way from the face's region memory, east along the
north strip and down the east column, to the middle of the column::

  relay of face 0: midpoint (410.8, 354.2) um in region_2
  relay of face 1: midpoint (481.8, 354.2) um in region_3
  relay of face 2: midpoint (552.9, 354.2) um in region_3
  relay of face 3: midpoint (584.7, 315.0) um in region_east

Placement met +31.9 ps and the tree +5.6 ps at SS, against -41.3 ps in
top-15. The table reads are no longer among the worst paths.

Congestion at the south end of the east column
----------------------------------------------

Global routing of top-17 failed at the corner of the east column above the
stream pins. About 2% of the die asked for more than detailed routing can
fill, up to 218% at (559.7, 78.7) um, and the router counted 2,513 nets that
had to cross the edge of the area from (562.0, 0.0) to (602.6, 88.9) um,
against 2,899 tracks across it.

top-18 lowered the placement density of the top from 0.60 to 0.40, which
spread the east column from y = 60 to 240 um, and global routing failed worse
(3%, 284% at (559.7, 122.0)). The cells were not the cause. The box output takes
its data from the sorter's 32-way read of the kept boxes
(``keep_data[slot]``), and since that logic feeds only box output registers
it had joined the stream region, so every bit of the 32 kept boxes ran into
the stream region. top-19 keeps logic that the east column's registers drive
in the east region. The stream region fell from 2,862 logic cells to 512, and
global routing passed without overflow at density 0.60.

Repair on global routes
-----------------------

On top-19's global routes setup stood at -117.8 ps. Electrical repair then
found one slew miss and 4,124 long wires, but also 5,022 nets into or over
the faces whose edges it took to be too slow, and it inserted 10,971 buffers
in 7,878 nets and resized 6,659 cells.
Setup fell to -273.3 ps, timing repair brought it to -199.2 ps, and hold
repair took it back to -265.2 ps. The run was stopped in detailed routing.
top-20 routes the top with ``top_route.tcl``, which leaves that repair out.
Timing repair alone on the same routes ended at -36.6 ps (TNS -490.9 ps,
50 ends, most of them on the register bus to and from face 0, about 700 um),
with hold met. Detailed routing ended with no violations, and the repair on
extracted wires met setup and hold.

Sign-off margin
---------------

The sign-off timing of top-20 (``--only slack,electrical,clocks``) read the
register bus to face 0 18 ps worse than the flow's extraction::

  fail setup/FUNC_HI/SS: -0.018089 ns (at least 0), u_cmd.reg_wdata[2]$_DFFE_PP_/QN
       to g_face[0].relay_wdata[2]$_DFF_P_/D; 11 of 23291 endpoints miss, by 0.06146 ns in all

top-21 repeats top-20 with a setup margin of 20 ps in the repair on extracted
wires (``top_route.tcl``). The global routes and their repair came out the same
(-36.6 ps), and the repair on extracted wires reached +20.6 ps in 21 rounds.

Results
-------

Extracted parasitics and propagated clocks (``reports/6_final_timing.txt``).
The build holds top-21.

.. list-table::
   :header-rows: 1

   * - figure
     - top-20
     - top-21
   * - setup at SS, FUNC_HI and FUNC_LO (ps)
     - +0.4
     - +19.2
   * - setup at FF, FUNC_HI and FUNC_LO (ps)
     - +145.9
     - +146.1
   * - hold at SS, FUNC_HI and FUNC_LO (ps)
     - +23.3
     - +24.1
   * - hold at FF, FUNC_HI and FUNC_LO (ps)
     - +10.3
     - +10.3
   * - SHIFT setup at SS and FF (ps)
     - +290.9, +670.4
     - +292.0, +676.6
   * - SHIFT hold at SS and FF (ps)
     - +20.5, +10.3
     - +24.1, +10.3
   * - TNS, every scene (ps)
     - 0
     - 0
   * - global route overflow
     - 0
     - 0
   * - detailed route violations after fill
     - 0
     - 0
   * - design area
     - 186,718 um2, 82.9%
     - 186,701 um2, 82.8%
   * - wire on M2 to M7
     - 614,409 um
     - 614,363 um
   * - pins at or over a slew or load limit, by the flow
     - 120
     - 167
   * - sign-off setup at SS, FUNC_HI and FUNC_LO (ps)
     - -18.1
     - +2.6
   * - sign-off setup at TT and FF, FUNC_HI and FUNC_LO (ps)
     - +113.4, +155.8
     - +114.0, +157.2
   * - sign-off SHIFT setup at SS (ps)
     - +341.5
     - +342.1
   * - sign-off hold, worst of all modes and corners (ps)
     - +6.4 (FF)
     - +7.2 (FF)

The worst paths of top-21 at SS::

  g_face[0].relay_entry_data[35]$_DFF_P_/D  1141.9  1122.7  19.2 (MET)
  u_sorter.frame[1]$_DFFE_PP_/D             1141.7  1121.8  19.8 (MET)

VDD and VSS are connected (``check_power_grid``). The GDS (``6_final.gds``)
holds the four face layouts at their places, signal wires on M2 to M7 and the
supply mesh on M8 and M9 over the faces.

Clock figures
-------------

``make clock-figures`` on top-21, flat with the faces' final netlists and
parasitics. FUNC_LO gives the same core figures as FUNC_HI.

.. list-table::
   :header-rows: 1

   * - group
     - insertion at SS (ps)
     - skew at SS (ps)
     - insertion at FF (ps)
     - skew at FF (ps)
   * - ``core_clk``, block
     - 570.2
     - 82.7
     - 383.0
     - 49.7
   * - ``core_clk``, u_face0
     - 527.2
     - 37.5
     - 368.1
     - 29.2
   * - ``core_clk``, u_face1
     - 547.2
     - 37.5
     - 369.3
     - 29.2
   * - ``core_clk``, u_face2
     - 553.7
     - 37.5
     - 363.0
     - 29.2
   * - ``core_clk``, u_face3
     - 570.2
     - 37.5
     - 362.5
     - 29.2
   * - ``core_clk``, the top's registers
     - 540.2
     - 52.8
     - 383.0
     - 48.3
   * - ``pclk_hi0`` to ``pclk_hi3`` (FUNC_HI)
     - 246.9 to 247.4
     - 26.1
     - 135.9 to 136.1
     - 11.9
   * - ``pclk_lo0`` to ``pclk_lo3`` (FUNC_LO)
     - 244.8 to 245.2
     - 26.3
     - 134.7 to 134.9
     - 12.3

Every row passes its limits (650 ps and 120 ps over the block, 60 ps within a
face, 750 ps and 60 ps for the camera clocks). top-20 gave the same figures
within 3.2 ps. The faces were padded to face 0 on placement estimates, and on
the routed trunk face 3 comes 43 ps after face 0 at SS. ``make
clock-figures-bad`` refuses the tight limits as it should (12 rows miss at
450 ps).

Sign-off timing
---------------

Sign-off timing (``--only slack,electrical,clocks``) ran on a copy of
``signoff/crp_top.toml`` that names the routed DEF and GDS. On both runs the
electrical check (19 items) and the clock check (15 items) passed. Sign-off
reads setup at SS about 17 ps worse than the flow, and top-21 keeps +2.6 ps,
at ``u_cmd.reg_wdata[2]`` to ``g_face[0].relay_wdata[2]``.

The slack check fails on both in the minimum period of the face view, at every
face's ``core_clk``::

  u_face0/core_clk    0.709200    1.492043   -0.782843 (VIOLATED)

The 1,492 ps is the ``minimum_period`` that the slow face view
(``crp_face_SS.lib``) states for ``core_clk`` (1,017 ps at TT and 763 ps at FF).
The views are written under constraints with no case analysis and no
exceptions, so this period is that of paths which the face's own constraints
exclude. The face's own sign-off met its period, and the layout of the top
cannot change this figure.

Open
----

- The minimum period in the face views fails the top's slack check until the
  views state the face's real period or leave it out.
- The repair on extracted wires ends with pins at or over a slew or load limit
  by its own count (120 in top-20, 167 in top-21). Sign-off's electrical check
  passed top-20.
- The register bus to and from face 0 is the longest path left (about 700 um).
  A midway relay there, as on the table read, would give it room.
