Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row gives the failing case they showed, its
severity, the change made and the test or run that covers it. A second review
of the plan added rows R2-1 and R2-2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The FIFO word was registered and unpacked over four cycles, so pair 3
       reached the accumulator in cycle 12.
     - serious
     - The FIFO is read a pair at a time, with the pair index as the low bits
       of the read pointer, so every pair takes at most 9 cycles.
     - assertion on every pair in ``crp_face``, active in every bench run
   * - DR-2
     - The close had three rows of storage where dilate-then-erode needs four,
       and the label row had no home.
     - serious
     - 12-bit cells. Each cell holds three raw rows as a ring, two dilated
       mask bits and the previous closed row's label, 48 bits in the three
       ``fakeram7_128x64`` macros.
     - bench runs ``test=wide`` (16,384 pixels) and ``test=workload``
   * - DR-3
     - Line 0 was differenced against the previous frame's last line or
       against uninitialised SRAM, so identical frames gave different boxes.
     - serious
     - The first line after any frame end, reset or rate switch casts no
       votes and is not read from the line buffer. The last pixel of a line
       casts no vote.
     - bench run ``test=repeat`` (gate-level runs from random starts not yet run)
   * - DR-4
     - A core reset moved the mux to ``pclk_hi`` under a running ``pclk_lo``
       camera.
     - serious
     - After any reset the pixel port stays closed until RATE is written.
     - bench run ``test=core_reset`` (core reset on a ``pclk_lo`` face)
   * - DR-5
     - A ready output could accept a beat on the edge that starts a reset.
     - serious
     - Assertion and release of every reset are synchronized, and the
       registered reset gates every ready and valid output (revised by R2-1).
     - bench run ``test=core_reset`` (reset swept across transfers)
   * - DR-6
     - With back-to-back short frames and a stalled box stream, a new frame
       could overwrite an undrained box table.
     - serious
     - The sorter reads a table in one pass. A table not read before the
       face's next frame needs it drops the older frame whole, counted in
       DROPS_N. The drain time is derived in the plan.
     - bench run ``test=drops``
   * - DR-7
     - With north-edge face clock pins the core trunk to face 0 was 720 to
       810 um, 350 to 390 ps against 300.
     - serious
     - Face ``core_clk`` pins on the south edge and an 8 um south margin for
       the trunk, about 490 um to face 0. Trunk 250 ps, face 300 ps.
     - clock insertion script on the routed top (not yet run)
   * - DR-8
     - The first face outline had no utilization margin (63.2% before taps,
       hold buffers, scan and the tree).
     - minor
     - First cut at about 58%, final target 63%.
     - utilization check on the placed face
   * - DR-9
     - The locked cell counts are twice the estimates and pass this machine's
       sign-off capacity.
     - minor
     - None. The ceiling allows for synthesis settings, and GRIDS is set from
       the first synthesis.
     - first synthesis cell count in ``runs/``
   * - DR-10
     - A 64x512 frame has one lattice row, and an erode padded with clear
       cells would empty it.
     - minor
     - Outside the frame the dilate reads clear and the erode reads set.
     - bench runs ``test=workload`` and ``test=rate`` (64x512 frames with boxes)
   * - DR-11
     - The lattice assumed GRIDS = 4.
     - minor
     - GRIDS is a package constant of both levels and the lattice follows it.
     - synthesis and workload at the chosen GRIDS
   * - DR-12
     - A pixel reset shorter than the mux's dead time reached no pixel-side
       flop, and the FIFO's core side could leave reset against an old
       pointer.
     - minor
     - The minimum length (16 ``pclk_lo`` cycles) includes the dead time, and
       the core side leaves reset only after the pixel side acknowledges.
     - bench run ``test=pixel_reset`` (pixel reset at minimum length in a switch)
   * - DR-13
     - A RATE write with the current value discarded a frame.
     - minor
     - Such a write changes nothing.
     - bench run ``test=rate``
   * - DR-14
     - A chain stepping from a rising-edge to a falling-edge flop on one tree
       loses a bit in shift.
     - minor
     - Falling-edge flops come first within a tree, or a lockup latch sits at
       each rising-to-falling step.
     - scan shift simulation (not yet run)
   * - R2-1
     - An asynchronously asserted reset reaches synchronous flops inside their
       setup window (a pixel reset 10 ps before a core edge), and
       ``box_tvalid`` and ``cmd_tready`` fall mid-cycle at a running hub.
     - serious
     - Assertion is synchronized as well as release, in every domain that a
       reset enters. The registered signal drives both the logic reset and
       the port gating, and its latency is inside the minimum reset length.
     - bench runs ``test=core_reset`` and ``test=pixel_reset``, crossing check of the reset synchronizers (not yet run)
   * - R2-2
     - Nothing defined the 257th region of a frame, nor whether merged
       entries are reused.
     - serious
     - Entries are allocated in raster order and never reused within a
       frame. A merge keeps the lower entry. With all 256 allocated, a cell
       that would start a region is left out and counted in OVERFLOW_N, and
       the packet header flags it.
     - bench run ``test=wide`` (257 regions in one frame)

Box output order
----------------

The box output was changed so that a box packet starts only into an empty
output register, after ``test=box_order`` showed a header overtaking a queued
reply. The change was reviewed against the interface description by a reviewer
who had no part in it. The review worked the cases through cycle by cycle
(reply and header in one cycle and one cycle apart, ``box_tready`` low at each
step, back-to-back replies, packets of 0 and 32 boxes, resets in mid-packet,
the second register holding a reply or a box beat). It proved on the module
alone, by k-induction to depth 20, that beats hold while ``box_tready`` is low,
that no beat is lost, doubled or reordered, that no reply enters a box packet,
and that no header goes ahead of a reply queued before the boundary, where the
RTL before the change fails at step 5. A harness with the decoder, sorter and
register file gave no error in 160 random runs. The ten reads taken while
``box_tready`` is held low, the packet count and the paths from
``box_tready`` are as before.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - BO-1
     - The README still listed the mended ordering fault as a known weakness.
     - minor
     - The entry is removed.
     - README
   * - BO-2
     - A header that becomes ready while the output register holds a beat
       waits one cycle more, at most one idle cycle a box packet. No stated
       rate of the box stream changes.
     - none
     - None needed. Starting on the cycle the last beat leaves would remove
       the idle cycle but would put ``box_tready`` on the packet choice.
     - bench runs ``test=workload`` and ``test=drops``
