top-01: regions on the registers alone
======================================

Before this run we fixed the top's constraints (:doc:`top-07` lists them),
synthesized the top again for the relay registers, and placed with setup
repair as in the face. Each face's relay, result, close and region registers
(``g_face[n].*``) went into a region over the north strip above that face,
so that the relays stand next to the face's north pins.

The run fell apart. Synthesis keeps the RTL names of registers and macros
only, so the regions held 1,590 registers each and none of their logic.
Global placement keeps every other cell out of a region, so the close and
region logic was pushed out of the north strip into the east column and the
south margin, and the north strip's wires grew to hundreds of um::

  [INFO GPL-1013] Total timing-driven delta area: 8123.98 (+192.48%)
  [INFO RSZ-0038] Inserted 86360 buffers in 13328 nets.
  worst path: g_face\[0\].u_close.pass_slot\[0\]$_DFFE_PP_/CLK
              to g_face\[0\].u_close.req_cell\[3\]$_DFFE_PP_/D, slack -1315.542

.. list-table::
   :header-rows: 1

   * - figure
     - top-00
     - top-01
   * - WNS (ps)
     - -1,724.3
     - -11,675.1
   * - standard cells
     - 39,511
     - 145,039
   * - utilization
     - 82.3%
     - 86.4%

In top-02 ``flow/top_regions.tcl`` found the logic by its wiring instead:
from every register and memory of a region it walks back through the logic,
and a cell joins the region when all it feeds lies there. The regions then
held about 3,900 logic cells each besides the registers, and the worst slack
came to -3,011 ps. The remaining misses were long east-west nets, which
:doc:`top-04` follows up.
