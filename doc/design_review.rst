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

Rate switch ECO
---------------

The change of release 1.1 to the camera clock mux (``eco/rate_switch.patch``
in release 1.1's tree, carried in the RTL from release 1.2 on, where the
``eco-*`` targets below are ``sim-reset-x``, ``sim-reset-x-settle-bad``,
``sim-rate-poll`` and ``sim-scan-shift``) was reviewed before its layout by a reviewer who had no part in it and had the
requirements, the plan's Rate switch and Resets sections and the patch. The
review worked mode changes through cycle by cycle and ran them in a unit bench
of the mux and a face bench of its own, outside the project: a reversal
finding each of the seven reachable states of the four enables in eight phase
steps of each camera period (about 60,000 trials with a drifting ``pclk_lo``),
a reversal before any camera edge and one at a camera edge, three alternating
writes and writes in consecutive cycles, a RATE write with the current
select, a core reset and a pixel reset of the minimum length in a switch, a
read or write in the first cycle after each reset, a random start, and a
model of late metastable resolution. It reasoned scan mode and an incoherent
sample of the four bits. No serious fault was found. The shortest time from
an enable change to the fall of bit 2 was 2.837 ns and the longest switch
23.05 ns. The patch was changed for RS-1 before the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RS-1
     - The settle count was cleared in core reset, so after every core reset
       RATE bit 2 read 1 for three cycles with no switch in progress, against
       the register's reset value of 0. A read through the command port comes
       too late to see it, but the face's register bus does.
     - minor
     - In core reset the count takes 3 with the branch alone and 0 without.
       A reset lasts about 144 core cycles and a switch at most 23 ns, so bit
       2 reads 0 from the first cycle after the reset.
     - ``make eco-sim-reset-x`` reads ``switching`` of every face from the
       first cycle after its reset, and ``make eco-sim-reset-x-bad`` fails on
       the count cleared in reset
   * - RS-2
     - The comment claimed that every counted sample follows the select
       change. The first two can precede the camera edges that take the new
       select, so a branch whose arm flop resolves from metastability more
       than about 2.1 ns after its edge can change after bit 2 fell. The
       review's model failed at resolution times up to 2.5 ns and passed up
       to 2.0 ns.
     - minor
     - The comment and the plan (Rate switch) give the real margin. The case
       needs two RATE writes in consecutive cycles of the face's register
       bus. Through the command port two writes to a face are at least 9 core
       cycles (6.38 ns) apart, and a resolution of 2 ns lies far outside any
       flop's time constant, so the count stays at four samples.
     - the polling run with ``+meta_ns=3.0`` (``make eco-sim-rate-poll
       SIM_ARGS=+meta_ns=3.0``), in which every arm flop of face 2 that takes
       a select changed less than 0.2 ns before its edge resolves 3 ns late,
       passes with 41 such edges
   * - RS-3
     - Outside the review's inputs: the crossing of the two arm flops into
       the core clock, which are also the first stages of the select's
       synchronizers.
     - none
     - The crossing entry of the ECO's sign-off lists all four enables, and
       the constraints bound every path between the camera clocks and the
       core clock by clock, which takes in the new paths.
     - sign-off of ``crp_face_eco`` (crossings, constrained, slack)
   * - RS-4
     - Outside the review's inputs: scan of the six new flops.
     - none
     - The two settle count flops join chain 1 between two flops of the core
       clock. The four synchronizer flops stay off the chains, as the
       other synchronizer flops do.
     - ``make eco-sim-scan-shift`` and ``make eco-sim-scan-shift-top``

Memory clock gates
------------------

The clock gates of release 1.2 in front of every SRAM macro, and the clock
tree scripts that hang them, were reviewed before the layout of release 1.2
was signed off, by a reviewer who had no part in them and had the
requirements, the plan's sections on clocks, timing budgets, resets and the
memories, the floorplan notes on scan and clock trees, and the change. The
review ran the gated 256x128 wrapper against an ungated copy for 20,000
random cycles with three requests in four and back-to-back reads and writes,
in the simulator and in Verilator, with a gate enabled one cycle early as the
bad case (9,635 mismatches). It timed the gate enables and the macro inputs on
the clock tree stage of both levels, traced every gate's test enable to
``scan_en``, and proved a face netlist with the swapped gates equal to the
RTL, and one with a memory clocked past its gate not. No functional fault was
found: the enable and ``ce_in`` are one register, so a reset, a stale request
or shift gives the macro the same accesses as before.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RG-1
     - The x8 gate's clock pin (5.9 fF at SS) loads the tree nets that feed
       the gates more than the copied buffer did (2.8 fF). At the face's
       tree stage their slew rose from 37-106 ps to 73-155 ps, the latest
       face register came 13 ps later, and the top's registers, padded to
       the face's, reached 630 ps of insertion at the tree stage against the
       limit of 650 ps.
     - minor
     - None in this release. The routed top is measured against the limits
       of insertion and skew, and the gate's clock slew is within the
       libraries' limit.
     - ``make clock-figures`` on the routed top at SS, TT and FF, and the
       sign-off clocks and electrical checks
   * - RG-2
     - One top memory (``g_face[0].u_close.u_sram0``) hangs through a long
       wire, and at FF its clock came 6.5 ps after its address register at
       the tree stage, so its input hold read -6.0 ps there.
     - minor
     - The top repairs hold only on extracted wires, where these inputs are
       repaired with the rest.
     - sign-off slack of ``crp_top_1_2`` at FF
   * - RG-3
     - The clock tree scripts handled a gate that drives two memories, or a
       buffer between gate and memory, without a message, leaving a memory
       clocked past its gate or a gate far from one of its memories.
     - minor
     - Both scripts stop on a memory that no gate of its own clocks and on a
       gate that drives anything but one memory. Only the face's copy-buffer
       branch remained for ungated memories, and it is gone.
     - the clock tree stage of both levels (no bad case runs it)
   * - RG-4
     - CI proved only the synthesized netlist equal to the RTL, so a layout
       netlist with a memory clocked past its gate would show only at sign-off.
     - minor
     - ``make equiv-final`` proves the routed face netlist, in CI and in
       ``make signoff``. The top's routed netlist drives the faces' scan
       inputs from its chains, which the proof compares at the faces' pins
       and finds unequal, so the top's routed netlist is proved by sign-off's
       equivalence check alone, which holds those pins.
     - ``make equiv-final-bad``, which clocks one face memory from
       ``core_clk`` and passes only when the proof fails
   * - RG-5
     - The floorplan notes still described the copied buffer, and the note on
       the ``crp_clock_gate.sv:9`` mutant still said the gate serves the
       camera branches alone. The change also held the top's hold repair
       until the wires were extracted, which the review's inputs did not
       explain.
     - minor
     - Both documents are updated. The hold repair change has its own record
       (``runs/top-34.rst``) and its own notes (``doc/floorplan.rst``,
       Stages).
     - this review's table

Speed grade of release 1.3
--------------------------

Release 1.3 runs ``core_clk`` at 666.7 ps. Its changes to the timing budgets
and the flow were reviewed by a reviewer who had no part in them and had the
requirements, the plan (Timing budgets, Clocks and modes), the change and
the files it touches. The review traced every driver of a face's register
bus on release 1.2's netlist (each a ``g_face[f].relay_*`` register through
one inverter, none gated or combinational), timed the face's bus inputs at FF
in sessions of its own, checked that no port margin reaches sign-off, the
hand-off constraints, the flat timing or the views, and recomputed the
budgets of the plan, which hold.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RT-1
     - The face's constraints, its sign-off configuration and the plan said
       that the top's timing of the face views holds the top to the 40 ps
       minimum bus delay. The views keep the bus inputs' hold arcs but carry
       no derate on them, and the top's derates do not scale check arcs. On
       release 1.2's face at FF, ``reg_addr[3]`` to
       ``u_regs.request_addr[3]`` reads 13.4 ps easier through the view than
       in the face with its derates.
     - serious
     - The documents now say that flat timing checks these paths, which it
       does in full. The top's own registers reach a face's bus inputs 62 to
       88 ps after that face's mean clock arrival on release 1.2.
     - ``make flat-timing``, hold at FF in every mode, paths across the
       faces' pins
   * - RT-2
     - The new ECO step at the stream inputs never looked at setup, and could
       stop at its buffer limit with an endpoint still short of hold while the
       stage passed.
     - minor
     - The stage now stops with an error on an endpoint that keeps less than
       the margin. Setup of every endpoint is printed and judged by the
       routed top's report and sign-off.
     - the ECO stage's log, ``reports/6_final_timing.txt`` and sign-off slack
   * - RT-3
     - The flat bad case cut ``core_clk`` to a literal 650 ps, only 16.7 ps
       under the new period, which a top that closes with margin would meet.
     - minor
     - It now cuts the grade's period by 10%.
     - ``make flat-timing-bad``
   * - RT-4
     - ``CORE_PERIOD_PS`` moved the constraints' period but not the design
       files or the benches, and nothing held the face's and the top's
       periods equal.
     - minor
     - ``scripts/core_period.py`` takes ``CORE_PERIOD_PS`` too and refuses
       levels whose periods differ.
     - ``make design-files-bad``
   * - RT-5
     - The bench's bad cases ran at the bench's own default period, 709.2 ps.
     - minor
     - They take the grade's period from the constraints as the other
       core-clock benches do, and those benches stop when no period is
       named.
     - ``make bench-bad``
   * - RT-6
     - The plan and the flow cited run records that did not exist yet.
     - minor
     - The records are part of the release.
     - ``runs/speed-01.rst``, ``runs/face-14.rst``, ``runs/top-35.rst``
   * - RT-7
     - The first form of the ECO step at the stream inputs put SLVT buffers on
       the pin of every register behind ``box_tready``, 129 output register
       bits among them, and never looked at setup. On that layout the box
       stream missed setup by 66.5 ps at SS, with up to 26 ps of hold left
       over at FF. No count of buffers at those pins meets both.
     - serious
     - ``box_tready`` reaches four registers in the two-entry output buffer
       of the box output (Box output buffer, below), so only those need hold
       delay.
     - the routed top's report and sign-off slack of ``crp_top_1_3``
   * - RT-8
     - The step took the hold buffers out before it timed the registers, and
       the merged nets had no parasitics, so it read hold 6 to 14 ps worse
       than the extraction of record did after routing and stacked one or
       two buffers too many at each command input, 13.2 ps short of setup at
       SS.
     - serious
     - The step now keeps every buffer and gate and swaps them to SLVT, whose
       wires and parasitics stay, and a trim stage takes out surplus buffers
       on the extraction of the ECO's routed top (``flow/top_trim.tcl``).
     - the routed top's port slacks, ``reports/final_ports_*.txt``
   * - RT-9
     - The top's root mux was swapped to the SLVT cell in layout. The review
       found the selection in SHIFT, the clock slew, the SLVT share (9.2% at
       the top) and the GDS merge sound, and the face's pixel root mux
       untouched.
     - none
     - None needed.
     - ``make clock-figures``, sign-off clocks and electrical checks

Box output buffer
-----------------

The box output of release 1.3 holds two beats in an output buffer of two
entries in place of an output register and a skid register. It was reviewed
by a reviewer who had no part in it, with the requirements, the plan's
sections on the top level, resets and timing budgets, the interface
description and the change. The review proved the old module equal to the new
one whenever ``box_tvalid`` is high by k-induction with reset free in every
cycle, saw the proof fail on the box-order bad patch, and ran the bench's
``box_order``, ``workload``, ``drops``, ``commands`` and ``core_reset`` on the
RTL and on the synthesized top at 666.7 ps, with cycle counts equal to the
old RTL's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RB-1
     - ``box_tdata`` now passes a 2-to-1 mux between the registers and the
       port, whose select drives 129 bits, and the output had only 55 to
       83 ps of setup at SS on the layout before.
     - serious if it misses
     - The routed top-35 kept +36.8 ps at ``box_tdata``, +51.9 at
       ``box_tlast`` and +53.6 at ``box_tvalid``.
     - the routed top's port slacks and sign-off slack of ``crp_top_1_3``
   * - RB-2
     - While ``box_tvalid`` is low the port shows the other entry or, after
       a reset, unknown data, where the old register showed 0 after reset.
       A check that read idle data would see a difference.
     - minor
     - The interface description says that ``box_tdata`` and ``box_tlast``
       carry no meaning while ``box_tvalid`` is low. No check reads them
       then, and ``box_tlast`` is known from reset on.
     - ``make sim-reset-x``
   * - RB-3
     - A mutant that changes only idle ``box_tdata`` or ``box_tlast`` would
       survive the bench.
     - minor
     - None unless the draw takes one. The top caught 27 of 30 mutants in
       release 1.2 against the bar of 26.
     - sign-off mutants of ``crp_top_1_3``
   * - RB-4
     - The RTL's comments left ``sent_q`` out of the registers that
       ``box_tready`` reaches, and said a beat is taken whenever an entry is
       free, where a box header needs both.
     - minor
     - The comments are corrected. Synthesis of the top with them gives the
       netlist of ``runs/signoff-5.rst`` byte for byte.
     - this review's table

Functional mends of release 1.3
-------------------------------

Release 1.3 mends three functional faults: the close's event queue refused
events silently when full, a pixel reset withdrew a RATE write that reached
the face in its first 20 ns, and RATE bit 1 read the port open before the
pixel side took words. The first two mends (the close's admission rules and
the withdrawal on the reset pin) were reviewed by a reviewer who had no part
in them, with the requirements, the plan's sections on framing, the region
builder, the sorter, the rate switch, resets and timing budgets, the interface
description and the change. The review worked cases by hand and in the bench
on the RTL: frames of mixed widths and heights with ``box_tready`` at 10 to
100%, pixel and core resets in each phase of the new logic, and every kind of
RATE write. Ten mixed runs matched the model packet for packet with FRAMES
equal to PACKETS plus DROPS. No layout, netlist or sign-off check was part of
the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RF-1
     - Face 0 on ``pclk_lo``, port open. The hub pulls ``pix0_rst_n`` low and
       writes RATE at once, then polls. The RATE write sets the request again
       6.6 ns after the fall, and a read sampled 11.9 ns after the fall
       returns (0, 1), while the pixel side refuses words from 14.65 ns. A
       frame sent on that reply lost 136 of 256 pixels, and one sent at the
       release lost 32, in 8 of 8 rounds, with no counter moving.
     - serious
     - Bit 1 also needs the reset pin as the core's own synchronizer sees it,
       and falls at the fourth core edge after the fall.
     - ``make sim-faults`` (``test=poll_in_reset``), and the bad copy
       ``rate_ready_in_reset`` of ``make bench-bad``
   * - RF-2
     - One face, ``box_tready`` high. An 8192 x 64 frame with WIDTH written
       to 0 during it, eight 64 x 1 frames, then WIDTH 127 and a second
       8192 x 64 frame 150 ns later. The short frames fill the queue to seven
       entries during the wide frame's end pass, the second wide frame's
       START finds no two entries free and the whole frame is dropped and
       counted, though its first row came about 200 us later into an empty
       queue.
     - serious
     - A START waits in a hold of one entry until two queue entries are free.
       A frame is dropped only if an event of it comes while its START is
       still held, or if its START finds the hold taken.
     - ``make sim-faults`` (``test=wide_after_short``)
   * - RF-4
     - A later review of the START hold made the hold cancel its START on a
       normal END as well. The frame then gave neither a packet nor a drop,
       and none of the close's assertions fired, because each excused the
       hold or read a frame that was still kept.
     - minor
     - Two assertions: the hold is left only by its push or a cancel, and a
       folded START stays held. The RTL was sound.
     - the bad copy ``hold_cancelled`` of ``make bench-bad``
   * - RF-3
     - The new 16-bit frame counter of the close increments in one cycle,
       where the region builder's counter took its upper carry a cycle late,
       and synthesis put it at -30.8 ps before repair. The queue's write path
       went from +23.4 to -1.8 ps there.
     - minor
     - None in the RTL. The routed top meets setup at SS.
     - the routed top's timing and sign-off slack of ``crp_top_1_3``
