face-03: SLVT open to repair
============================

Repair at placement had barred SLVT cells to hold the specification's share
of 28%. With LVT and RVT alone the gradient adders stopped at about 0 ps
(face-01) and did worse with a 20 ps setup margin (face-02). The SLVT share
after face-01 was 0.5%, because repair had swapped most of synthesis' SLVT
cells to LVT.

We removed SLVT from the dont_use list of ``flow/place.tcl`` and kept the
20 ps margin, which is left for the skew of the clock tree that ideal clocks
do not show. The placement reports now count the cells by threshold.

.. list-table::
   :header-rows: 1

   * - figure
     - face-02
     - face-03
   * - WNS, FUNC_HI and FUNC_LO (ps)
     - -8.7
     - +30.1
   * - TNS (ps)
     - -16.3
     - 0
   * - SLVT share
     - 0.5%
     - 6.8%
   * - design area (um2)
     - 24,279
     - 24,233
   * - utilization
     - 58.3%
     - 58.2%

Report lines of face-03 (FUNC_HI; FUNC_LO is the same)::

  u_linebuf.previous_pair[9]$_DFF_P_/D            626.79  596.65   30.14 (MET)
  u_gradient.product_x[0][3][15]$_DFF_P_/D        653.92  620.01   33.91 (MET)
  accumulate loop, g_grid[0].u_grid.accumulator    100.60 (MET)
  u_linebuf.u_sram1.u_macro/wd_in[14]             357.03 (MET)
  g_grid[3].u_grid.u_sram_hi.read_data[82]$_DFFE_PP_/D   310.70 (MET)
  cells 45745: LVT 5192, RVT 37451, SLVT 3102, SLVT share 6.8%

face-04 is the same flow after the change that the top needed in
:doc:`top-05`, legalization straight after global placement. The face has no
regions and lost nothing by it::

  g_grid[2].u_grid.finished[4][5]$_DFFE_PP_/D     646.06  610.13   35.93 (MET)
  accumulate loop                                  86.92 (MET)
  u_linebuf.u_sram1.u_macro/wd_in[44]             414.90 (MET)
  g_grid[3].u_grid.u_sram_hi.read_data[82]$_DFFE_PP_/D   311.38 (MET)
  cells 45751: LVT 5001, RVT 37685, SLVT 3065, SLVT share 6.7%

The trial route (``check_routability``) finds face-04 routable. Its busiest
spot, at (79.8, 192.7) in the west grid channel, asks for 132% of what
detailed routing fills with ease, and 1% of the die is over 100%.

Not checked here: hold, which waits for the clock tree, and the routed
timing. The face's timing views (SS, TT and FF) are written from each
placement with ``constraints/crp_face/views.sdc``.
