rebuild-1.2: release 1.2 rebuilt from its own commit
====================================================

``make release-1.2 THREADS=4`` ran in a fresh clone of commit 8b77bcf with an
empty build folder and an empty ``HOME``, so the export of commit 72686f0
and its build started empty. It ran after CI had finished, with nothing else
heavy beside it, from 06:20 to 06:41 UTC (1,262 s), and built face-13 and
top-34 with their hand-off views. It ran before release 1.3's release runs,
which have yet to run.

Every layout, netlist and view came out equal byte for byte to those of
release 1.2's clean run (:doc:`signoff-4`), and the extracted parasitics but
for their date line, so the cell counts and the slack of the flow's reports
are release 1.2's:

.. list-table::
   :header-rows: 1

   * - file or figure
     - :doc:`signoff-4`
     - this rebuild
   * - ``crp_face/6_final.def``, ``crp_top/6_final.def``
     - f2d7b9e9a1a9, 4e6e73545eb8
     - the same
   * - synthesized netlists, routed netlists, SS views of both levels
     - release 1.2's
     - the same
   * - placed logic cells of the block
     - 238,775
     - 238,775
   * - the top's repair cells and hold buffers
     - 6,119 and 3,691
     - 6,119 and 3,691
   * - face-13 setup at SS and hold at FF, flow's report
     - +14.8 ps, +8.8 ps
     - +14.8 ps, +8.8 ps
   * - top-34 setup at SS and hold at FF, flow's report
     - +23.0 ps, +4.6 ps (SHIFT)
     - +23.0 ps, +4.6 ps (SHIFT)

The hashes are the first twelve hex digits of each file's SHA-256. The files
were compared with those of the clean build of :doc:`signoff-4`, which the
machine still holds. The placed cells and repair counts follow from the equal
DEFs.
