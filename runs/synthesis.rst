Synthesis cell counts
=====================

The first synthesis of each level ran at full size with GRIDS = 4, at SS with
LVT, RVT and SLVT allowed, against the FUNC_HI constraints. The counts below
come from ``build/LEVEL/synth_counts.txt`` of the synthesis now in the flow.
The top's count is its own logic, with the four faces as hardened blocks.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - LVT / RVT / SLVT
     - SLVT share
     - macros
     - estimate
   * - crp_face
     - 41,706
     - 10,800
     - 2
     - 3,766 / 36,260 / 1,668
     - 4.0%
     - 12
     - about 55,000
   * - crp_top
     - 40,549
     - 10,647
     - 0
     - 1,508 / 37,856 / 1,165
     - 2.9%
     - 16 and 4 faces
     - about 35,000

The face comes out about 24% under the estimate. GRIDS is already at the top of
its range (1 to 4), so it stays at 4, and the face is not padded to reach the
estimate. Its area with the macros (about 22,500 um2) is close to what the
outline was sized for, because the macros are 75% of it. The top's own logic is
about 16% over its estimate. Most of it is the four close and region units
(about 22,000 cells with their SRAM wrappers) and the sorter's ranked array
(about 12,000). Both levels stay far under their synthesized limits (165,000
and 105,000 cells) and under this machine's sign-off capacity of about 110,000
cells a level.

The synthesis tool's own layout estimate met the period at both levels (+3 ps
and +1 ps). The plain timing report, without layout buffering, read -78 ps at
the face and -70 ps at the top. Placement with repair takes both to the
figures in the run table.
