top-05: legalization before repair
==================================

In top-04 the worst path ran between two bits of one 32-bit counter in the
register file, 22 um apart, over a path 1,206 um long::

  register          slack    distance  length   detour
  u_regs.overflows  -2166.9  21.99     1206.19  54.842

Its buffers stood in the south margin below face 3, although every register
and gate of the counter ends in the east column. After global placement 548
cells still stood over face 3, among them 75 of the register file's, because
the placer stops at 10% overflow::

  u_regs,east 386
  u_regs,other 75
  anon,other 419

Repair buffered the nets to those places, and the legalizer then moved the
cells up to 148 um into the east column, away from their buffers. We now
legalize straight after global placement, so that repair works on the places
the cells will keep.

.. list-table::
   :header-rows: 1

   * - figure
     - top-04
     - top-05
   * - WNS (ps)
     - -2,167.0
     - -473.1
   * - TNS (ps)
     - -108,954
     - -11,399

A lower placement overflow of 3% (top-06) did not help (-401 ps), because
cells still drifted over face 3. The register file was still the worst
path, with its registers 314 um apart, which :doc:`top-07` follows up.
