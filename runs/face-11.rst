face-11: the face on its final outline
======================================

The routed face of face-10 stood at 58.6% of its core, about 7% more core
than the 62.0 to 63.0% that the face is sized for, and its die of 42,616 um2
was over the outline goal of 40,300 um2::

  PASS utilization: 58.6% of the core (cells 7532 um2, macros 16854 um2, core 41639 um2)
  crp_face:goals:die_area_um2   42,616 um2 against at most 40,300

Cause and fix
-------------

The first outline was sized for 58% with room for later repair, and the
clock trees, hold buffers and repair after routing added only 0.4 point. The
face is now cut to a core of 125.928 x 309.96 (``doc/plan.rst``, Floorplan).
The floorplan script places the bands from the strip heights (south strip
16.2 um, gradient strip 10.56 um) and leaves the rest to the north strip
(30.72 um), and the clock mux region reaches up to the row cut under the
lowest macro. The channels between the macro columns fall from 31.6 to 29.5
um.

The floorplan check now runs on the routed layout, leaves fill and decap cells
out of the area, and holds the face to 62.0 to 63.0%. It refuses the old
outline with its twelve macros alone (``tests/cases/floorplan_low_util``).
Its wire-layer loop had never ended on a routed net without a via, because it
waited for the wrong decoder code. It now ends on the decoder's end code, and a
wire on M7 in the bad case is refused.

Before and after
----------------

The layout was built with ``make final LEVEL=crp_face THREADS=4`` at commit
3274e60 and took 3.5 minutes from the floorplan to the views.

.. list-table::
   :header-rows: 1

   * - figure
     - face-10
     - face-11
   * - die
     - 132.192 x 322.38, 42,616 um2
     - 128.088 x 312.12, 39,979 um2
   * - routed design area with the macros
     - 24,385 um2, 58.6%
     - 24,427 um2, 62.6%
   * - setup WNS at SS, routed
     - +27.7 ps
     - +34.9 ps
   * - hold WNS at FF, routed
     - +12.8 ps
     - +13.0 ps
   * - router markers
     - 0
     - 0

The floorplan check on face-11 passes every item::

  PASS utilization: 62.6% of the core (cells 7574 um2, macros 16854 um2, core 39033 um2)
  PASS layers: signals up to M6, supply up to M6
  PASS chains: 8 chains from scan_in[k] to scan_out[k], 10762 flops
  check_floorplan: all checks pass

The face's whole sign-off on this layout is recorded with the top's in
``runs/signoff.csv``.
