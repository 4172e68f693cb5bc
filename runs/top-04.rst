top-04: regions removed before repair
=====================================

In top-02 the worst paths ran from each face's region table to the sorter in
the east column. The failing-path report showed about 1,700 ps/mm on these
wires against 330 for good repeaters, and paths four times longer than the
distance between their registers::

  register            slack    distance  length   detour  per_mm
  u_sorter.in_data_q  -3313.8  465.36    2118.84  4.553   1732.3

The cells on the path showed why. The repair buffers stood in the south
margin, 330 um below the north strip that the net runs along::

  _54726_/Y            129.4  339.9  region face0_north
  load_slew70561/Y     116.9    7.3
  load_slew70557/Y     568.8  332.9

The four face regions cover the north strip from the west edge to the east
column, and neither global placement nor legalization lets a cell outside a
group into a region, inclusive or not. The buffers that the placer inserts
while timing, and those of repair after it, were therefore put in the only
free rows near by. Cutting wires to 150 um (top-03) only added more such
buffers.

We now keep the regions for global placement alone. The placer inserts no
buffers while they stand (``-keep_resize_below_overflow 0``), and
``flow/place.tcl`` removes the regions and groups before repair, so that the
repair buffers on the east-west nets stand in the north strip. The 150 um
wire limit stays, because these nets need repeaters that no slew limit asks
for.

.. list-table::
   :header-rows: 1

   * - figure
     - top-02
     - top-03
     - top-04
   * - WNS (ps)
     - -3,010.6
     - -3,313.8
     - -2,167.0
   * - TNS (ps)
     - -858,317
     - -827,785
     - -108,954

The worst path was then a counter in the register file, which
:doc:`top-05` follows up.
