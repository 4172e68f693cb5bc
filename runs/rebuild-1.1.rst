rebuild-1.1: release 1.1 rebuilt from its own commit
====================================================

``make release-1.1 THREADS=4`` ran in the work tree at commit c04b549 with
``build/release-1.1`` removed first, so the export of commit 5f59969 and its
build folder started empty. Nothing else heavy ran beside it. It took 18 min
52 s of wall time and built face-11, top-33, the ECO's face-12 and the top on
it, with their hand-off views.

Every layout and netlist came out equal byte for byte to those of the clean
run of release 1.1 (:doc:`signoff-3`), and so do the cell counts and the
slack of the flow's reports:

.. list-table::
   :header-rows: 1

   * - file or figure
     - :doc:`signoff-3`
     - this rebuild
   * - ``crp_face/6_final.def``, ``crp_top/6_final.def``
     - 908507e990fd, 43d19a6a8009
     - the same
   * - ``crp_face_eco/6_final.def``, ``crp_top_eco/6_final.def``
     - 814946786bab, 2376ca957caf
     - the same
   * - placed logic cells of the block, release 1.0's layouts and the ECO's
     - 250,905 and 250,989
     - 250,905 and 250,989
   * - the top's repair cells and hold buffers
     - 16,630 and 4,517
     - 16,630 and 4,517
   * - face-12 setup at SS and hold at FF, flow's report
     - +40.0 ps, +9.4 ps
     - +40.0 ps, +9.4 ps
   * - top-33 setup at SS and hold at FF, flow's report
     - +16.3 ps, +11.4 ps
     - +16.3 ps, +11.4 ps

The hashes are the first twelve hex digits of each file's SHA-256.

This first rebuild ran in the work tree, not in a clean checkout, and in the
session of release 1.2's layout work, before release 1.2's clean ``make
signoff``. ``make signoff RELEASE=1.1`` was not run.

From a clean checkout
---------------------

``make release-1.1 THREADS=4`` ran again in a fresh clone of commit 0ac5bda
with an empty ``build/`` (a link to an empty folder) and an empty ``HOME``,
right after release 1.2's clean run and its release runs (:doc:`signoff-4`),
with nothing else heavy on the machine. The clone exported commit 5f59969
into its own ``build/release-1.1`` and built it there. It took 1,366 s
(22 min 46 s) of wall time, from 01:35 to 01:58 UTC.

Again every layout, netlist and flow report came out equal to those of
:doc:`signoff-3`:

.. list-table::
   :header-rows: 1

   * - file or figure
     - :doc:`signoff-3`
     - this rebuild
   * - ``crp_face/6_final.def``, ``crp_top/6_final.def``
     - 908507e990fd, 43d19a6a8009
     - the same
   * - ``crp_face_eco/6_final.def``, ``crp_top_eco/6_final.def``
     - 814946786bab, 2376ca957caf
     - the same
   * - ``6_final.v`` of the four
     - 3543f72b0d96, 5b776d6a959c, b91f25e2b74f, 5b776d6a959c
     - the same
   * - placed logic cells of the block, release 1.0's layouts and the ECO's
       (``make cell-counts`` and ``make eco-cell-counts`` in the export)
     - 250,905 and 250,989
     - 250,905 and 250,989
   * - the top's repair cells and hold buffers
     - 16,630 and 4,517
     - 16,630 and 4,517
   * - face-12 setup at SS and hold at FF, flow's report
     - +40.0 ps, +9.4 ps
     - +40.0 ps, +9.4 ps
   * - top-33 setup at SS and hold at FF, flow's report
     - +16.3 ps, +11.4 ps
     - +16.3 ps, +11.4 ps

The flow's final timing reports (``reports/6_final_timing.txt``) of
``crp_top``, ``crp_face_eco`` and ``crp_top_eco`` are equal byte for byte to
those of :doc:`signoff-3`. The four GDS files differ from that run's only in
the dates of their library and structure headers: with those blanked, each
gives the same SHA-256. ``make signoff RELEASE=1.1`` was not run on this
rebuild.
