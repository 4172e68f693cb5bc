face-09: port buffers on the face
=================================

Cause
-----

The electrical check of sign-off on face-08 failed on 72 ports that meet logic
with no buffer between::

  fail port_buffers: 72 ports meet logic with no buffer or pad between: core_rst_n,
       pix_data[0], pix_data[10], pix_data[11], pix_data[12] and 67 more

They were the 67 pixel inputs, which feed their falling-edge capture flops
directly, ``core_rst_n`` and ``pix_rst_n`` into the reset synchronizers,
``reg_valid``, and the outputs ``reg_ack`` and ``res_valid``, which come
straight from a NOR2. ``scan_mode`` and ``scan_en`` are held by case analysis
in every mode and were not counted.

Fix
---

The placement stage now runs ``buffer_ports -inputs -outputs`` after the
first legalization and ahead of electrical repair. It leaves out the clock
ports and the ports under case analysis, and put 111 input and 76 output
buffers (``BUFx3_ASAP7_75t_SL``) on the face. ``scan_en`` still gets its tree
from the electrical repair. The face was then run again from the placement to
the views.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - face-08
     - face-09
   * - setup WNS at placement (ps)
     - +34.3
     - +34.1
   * - setup WNS at SS, FUNC_HI and FUNC_LO, extracted (ps)
     - +21.5
     - +27.7
   * - hold WNS at FF, all modes, extracted (ps)
     - +12.9
     - +12.8
   * - core_clk insertion at SS (ps)
     - 290.8
     - 276.3
   * - core_clk skew at SS (ps)
     - 42.4
     - 37.5
   * - pix_clk insertion at SS from the camera pin (ps)
     - 241.2
     - 244.6
   * - router markers after fill
     - 0
     - 0
   * - design area (um2)
     - 24,403
     - 24,385
   * - utilization
     - 58.6%
     - 58.6%

Clock figures of face-09 (``scripts/clock_figures.tcl``, extracted, late
derate included, memories left out)::

  FUNC_HI SS core_clk: 10179 registers, insertion 276.3 ps, late 238.7 to 276.3 ps (skew 37.5), early from 205.8 ps
  FUNC_HI SS pix_clk: 617 registers, insertion 244.6 ps, late 218.5 to 244.6 ps (skew 26.1), early from 186.7 ps
  FUNC_HI FF core_clk: 10179 registers, insertion 190.2 ps, late 161.0 to 190.2 ps (skew 29.2), early from 139.6 ps
  FUNC_HI FF pix_clk: 617 registers, insertion 134.5 ps, late 122.6 to 134.5 ps (skew 11.8), early from 105.4 ps

The tree came out about 14 ps shorter than in face-08 on a placement that
differs only by the port buffers. The abstract LEF is the same as before, and
the slow view's ``max_clock_tree_path`` on ``core_clk`` fell from 255 to
278 ps to 241 to 265 ps over its slew range.

Sign-off
--------

``signoff run signoff/crp_face.toml --only slack,electrical,clocks`` on
``6_final.def`` and ``6_final.gds`` of face-09::

  PASS  electrical   19 of 19 items passed, 358 s
  PASS  slack        54 of 54 items passed, 358 s
  PASS  clocks       24 of 24 items passed, 802 s
  figures: period_ns=0.7092 setup_slack_ns=0.034934 hold_slack_ns=0.012671

Not checked here: the rest of sign-off. The top reads the face-09 views.
