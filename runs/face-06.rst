face-05 to face-08: clock trees and routing of the face
=======================================================

Clock trees
-----------

The first tree, built by the tree builder from the ``core_clk`` port of
face-04, had an insertion of 413 to 443 ps at SS by the builder's own count,
against the specification's 300 ps for a face. It was ten levels deep, and its
first buffers ran from the pin up to y = 222 um and back down::

  tree: latency 412.6 - 436.6 ps, skew 24.0 ps, largest slew at a register 60.2 ps
  level 2 clkbuf_leaf_0_core_clk  (45.4 222.2)  other load u_clk_mux.u_root_mux
  level 3 clkbuf_2_0_0_core_clk   (47.2 188.5)

Two things caused it. The placer had put the glitch-free mux at (44, 311),
next to the register slave that drives its select, and the builder treated the
scan input of the pixel root mux as a gate whose tree must arrive early, so it
went north to the mux first. The camera clocks had the same fault: the builder
delayed the mux's enable flops by 17 buffers to the depth of the pixel tree
behind the clock gate (284 ps of skew on pclk_hi).

We made these changes:

- ``face_regions.tcl`` holds the cells of ``u_clk_mux`` to a region at the
  west end of the south strip, beside the camera clock pins, for global
  placement.
- The tree stage takes the scan input of the root mux and the memory clock
  pins off the clock nets, builds the trees on the ``core_clk`` net and the
  ``pix_clk`` net alone, and joins them again afterwards.
- Each camera clock gets one buffer by hand in front of its enable flops and
  clock gate.
- The tree uses SLVT buffers, which took the builder's latency from 276 to
  294 ps (LVT) to 245 to 255 ps on the same placement.
- Each memory takes a copy of the buffer that drives its nearest leaf, fed
  from the same net, so it is clocked about 40 ps before the registers around
  it. The input hold of the memories then needed almost no buffers.

With the clock mux in its region, the placement gave -23.9 ps (face-05) where
face-04 had +35.9 ps. The worst path was in the gradient lanes, not near the
mux, and face-07 came back at +34.3 ps with only a floorplan change in the
north of the face, so we take this as the spread of the placer.

Routing
-------

face-06 routed with no global overflow, but the router left four M4 spacing
markers, one at each column where the two histogram bands met::

  Violations left: 4 Metal Spacing on M4.
    1 at ( 17.78 198.48 ) - ( 17.80 198.53 ): pins or wires hemmed in by obstructions or supply wires

The two bands abutted, and the pin shapes of the stacked macros met at their
corners. face-07 puts the upper band 0.48 um higher (a multiple of the M4
pitch), and routes with no marker.

face-07 then missed hold by 3.3 ps at FF on one scan input, which the global
routes had read 13 ps better than extraction. face-08 repairs hold once more
on the extracted wires after detailed routing and routes the changed nets
again (706 buffers, 0.2% of the area).

.. list-table::
   :header-rows: 1

   * - figure
     - face-04 (placed)
     - face-06
     - face-07
     - face-08
   * - setup WNS at SS, FUNC_HI and FUNC_LO (ps)
     - +35.9
     - +23.5
     - +21.5
     - +21.5
   * - hold WNS at FF, all modes (ps)
     - not judged
     - +11.9
     - -3.3
     - +12.9
   * - core_clk insertion at SS (ps)
     -
     - 291.1
     - 290.8
     - 290.8
   * - router markers after fill
     -
     - 4
     - 0
     - 0
   * - utilization
     - 58.2%
     - 58.7%
     - 58.5%
     - 58.6%

Figures of face-08 (``scripts/clock_figures.tcl``, extracted, late derate
included, memories left out)::

  FUNC_HI SS core_clk: 10179 registers, insertion 290.8 ps, late 248.4 to 290.8 ps (skew 42.4)
  FUNC_HI SS pix_clk: 617 registers, insertion 241.2 ps, late 217.6 to 241.2 ps (skew 23.6)
  FUNC_HI FF core_clk: 10179 registers, insertion 195.2 ps, late 164.5 to 195.2 ps (skew 30.7)
  FUNC_LO SS pix_clk: 617 registers, insertion 239.1 ps, late 215.2 to 239.1 ps (skew 23.9)

The pixel insertion counts from the face's camera clock pin. Of it, 123 to
144 ps lie between the pin and the root mux output, so the tree behind the
mux takes about 100 ps of the 450 ps that the specification allows.

Sign-off
--------

``signoff run ... --only slack,electrical,clocks`` on face-08, with
``[files]`` pointed at ``6_final.def`` and ``6_final.gds``::

  PASS  slack        54 of 54 items passed, 379 s
  PASS  clocks       24 of 24 items passed, 836 s
  FAIL  electrical   18 of 19 items passed, 378 s
          fail port_buffers: 72 ports meet logic with no buffer or pad between: core_rst_n,
          pix_data[0], pix_data[10], pix_data[11], pix_data[12] and 67 more
  figures: period_ns=0.7092 setup_slack_ns=0.027019 hold_slack_ns=0.012267

The placement puts no buffer on the ports, and the pixel inputs feed their
capture flops directly. The next run adds ``buffer_ports`` to the placement
stage.

Not checked here: the rest of sign-off, and the top with the routed face
views.
