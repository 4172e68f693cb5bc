Verification
============

``crp_tb`` drives ``crp_top`` (instance ``dut``) through its ports only. It
plays the hub's four cameras, sends command packets and takes the box stream,
and checks every box packet bit for bit against the reference model
(``crp_model_pkg``). We wrote it from the plan and the interface description
alone.

The files are ``crp_tb.sv`` (clocks, ports and the runs), ``crp_tb_pkg.sv``
(images, drivers, monitor and scoreboard) and ``crp_tb_if.sv`` (the core-side
interface that the classes read). ``crp_tb.f`` lists them after the macro
models and the model, and goes after ``rtl/crp_top.f`` on a command line.

Stimulus
--------

The clocks keep their exact periods, the value of ``+period_ns`` for
``core_clk`` (sign-off and the project's runs pass the grade's period, 0.6667
ns for release 1.3, and the bench's own default is 0.7092 ns), 3.2 ns for ``pclk_hiN`` and 6.4 ns for ``pclk_loN``. The
one exception is the end of ``test=rate``, where ``pclk_hi1`` runs at 2.0 ns
so that the FIFO of face 1 can fill. Each
face has its own phase, drawn from the seed, and faces 1 and 3 run half a
period behind faces 0 and 2. The ``pclk_lo`` edges of faces 0 and 2 fall on
rising ``pclk_hi`` edges and those of faces 1 and 3 on falling ones. So two
faces share every time step of the cameras, which keeps the simulation short.
``scan_clk`` runs at its 5.0 ns period in every run, as the hub keeps it
running, so a root mux that passes it in a functional mode corrupts the boxes.
``scan_mode`` and ``scan_en`` stay at 0, and ``scan_in`` toggles from a
pseudo-random sequence, since the chains are false paths in the functional
modes.

A face's word changes on the rising edge of the camera clock that the hub
drives, so it is valid from the start of the cycle and holds for half a period
after the falling edge that samples it. At full rate there is one word each
cycle and no gap between frames. Frames are drawn from the seed. Most are a
noise background with bar-like patches (stripes of 2 to 6 pixels at any angle)
and matrix-like patches (random modules of 2 to 6 pixels). The patches carry no
noise, because noise splits an edge at 0 or 90 degrees between two bins and
the tiles would then fail the BAR and MATRIX tests. Some runs use ramps,
alternating columns, checkerboards or flat frames instead.

Command packets go out in order, with random idle cycles between beats, and a
beat stays on the port until it is taken. Header bits 15:8 are random. By
default the box stream is taken with ``box_tready`` high 75% of the time and a
stall of up to 300 cycles starting in about one cycle in a thousand. Inputs on
the core side change on the falling edge of ``core_clk``.

Every run starts with all resets low from time zero for 102.4 ns (16 cycles of
``pclk_lo``), then writes WIDTH, CLASSIFY and RATE of each face and waits 64 ns
plus 48 core cycles before the first SOL. The ports are judged only from the
release of that first reset.

Checks
------

Each failed check prints ``BENCH CHECK FAILED`` with the time and raises
``$error``. The last line is ``BENCH PASS`` only when nothing failed.

- Box packets: the header and every box beat equal the model's, in order for
  each face, with ``box_tlast`` on the last beat and no beat of another packet
  inside. Data, ``box_tvalid`` and ``box_tlast`` hold while ``box_tready`` is
  low, and no bit is unknown while valid.
- Frame order: of two frames of one size on different faces, one that ended
  more than 400 core cycles earlier is served first.
- Replies: in command order, with the target, address and tag of the read, and
  the expected data where it is known. A box packet may not start more than 64
  cycles after a read was taken while its reply is still outstanding.
- Counters at the end of each run: FRAMES, DISCARDS, ERRORS and OVERRUNS of
  every face, PACKETS_N, DROPS_N, OVERFLOW_N and CMD_ERRORS. PIXELS equals
  eight times the words sent, in the runs where the port stays open.
- Resets: ``cmd_tready`` and ``box_tvalid`` are low from the fourth core edge
  after ``core_rst_n`` falls until its release, since assertion passes the
  two-flop synchronizer and one register. A read offered at the release is
  taken within 8 cycles.
- A watchdog ends a run that outlives its time limit.

A frame that a reset or a rate switch cuts expects no packet. A frame whose end
a reset may or may not reach is resolved from FRAMES and DISCARDS: a packet
must come exactly when FRAMES counted it. Frame numbers follow the normal frame
ends since the last core reset, dropped frames included.

Runs
----

All runs take about 2,130,000 core cycles together, 1,200,000 of them in
``test=wide``, because more than 256 regions need about 263,000 words on one
face (at most one new region per eight lattice cells).

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - run
     - what it covers
     - review rows
   * - ``test=workload``
     - Four faces at 2.5 Gpix/s on ``pclk_hi``, three 64-line frames of 512
       pixels each, back to back. Prints ``FIGURE px_per_cycle``, the lowest
       PIXELS/BUSY of the four faces.
     - DR-10
   * - ``test=gradients``
     - Ramps, alternating columns and rows, stripes at bin centres and
       boundaries, and checkerboards, so both votes of a cycle land in one
       bin. Weights 14 and 15, T at 16 T_MIN exactly, BAR_NUM 8 and 9,
       MAT_NUM 0 to 15, T_MIN 0 and 65,535. CLASSIFY is written during the
       frame before the one it applies to. Faces 0 and 2 then get a 512x192
       frame with a U whose arms start two regions that merge, and face 3 a
       512x576 frame of single cells with score 0, in which a score-0 entry
       follows the merged one after 24 kept entries. Face 1 ends with a frame
       whose first tile peaks in bin 5, with bin 13 less than its bit 1 away
       from the MAT_NUM threshold.
     -
   * - ``test=wide``
     - A 16,384-pixel frame of 128 lines with 35 regions, one of whose
       scores saturates.
       A 10,944-pixel frame of 192 lines with 257 isolated cells, so one is
       left out (OVERFLOW_N and the header flag). A frame of 32,768 lines, and
       one of 32,769 lines, discarded at its last SOL.
     - DR-2, R2-2
   * - ``test=repeat``
     - Identical frames after a different one, after a framing fault (SOL or
       EOF inside a line, a short line), after words without SOL and after a
       rate switch each way. T_MIN is 32, so a vote across a frame boundary
       or off the end of a line changes the boxes.
     - DR-3
   * - ``test=pixel_reset``
     - A pixel reset of each face in mid-frame while the others stream, the
       port closed until RATE is written, a RATE write and a word in the
       first cycle after the release, a reset at each core cycle after an EOF
       word, and a reset every 8 ns into a rate switch. Every reset is at the
       minimum length.
     - DR-3, DR-12, R2-1
   * - ``test=core_reset``
     - A core reset in mid-traffic with face 1 on ``pclk_lo`` and a read held
       at the port, reset values, nothing taken until RATE is written, resets
       in each cycle of a write, of box packets and after an EOF word, and all
       resets together. A read is offered in the first cycle after every
       release.
     - DR-4, DR-5, R2-1
   * - ``test=commands``
     - Reset values, unmapped and read-only addresses, a read right after a
       write to the same register, back-to-back reads, the reply queue filling
       with ``box_tready`` held low, ten kinds of malformed packet and mixed
       commands while frames stream.
     -
   * - ``test=drops``
     - 64x64 frames back to back on all faces. A 700-cycle stall drops
       nothing, and stalls of 6,000 and 3,500 cycles drop frames, whose
       numbers must be missing from the stream and counted in DROPS_N.
     - DR-6
   * - ``test=rate``
     - Face 2 switches to ``pclk_lo`` and back in mid-frame while the other
       faces stream, then gets a 64x512 frame on ``pclk_lo`` with boxes. The
       current select is written again in mid-frame, a switch between frames
       discards nothing, and all four faces run on ``pclk_lo``. Last, face 1
       takes 64 words without SOL on a 2.0 ns ``pclk_hi``. OVERRUNS must grow
       by 1 to 64 with FRAMES and DISCARDS unchanged, and the next frame at
       3.2 ns must give its packet.
     - DR-10, DR-13
   * - ``test=mixed``
     - Random widths up to 256 pixels, heights from 40 to 100 lines, CLASSIFY
       values, idle words inside frames and reads between packets. WIDTH and
       CLASSIFY change during the frame before the one they apply to. Then
       lines of more than 64 words: 1536x96 on face 0, whose flat left third
       differs from its flat right third, and 1024x96 on faces 1 and 3, with
       content in the first tile of every grid on face 1. Three one-line
       frames of 64 pixels follow on face 0 during the close's end pass.
     -
   * - ``test=box_order``
     - Each face sends the same 64x64 frame back to back, a quarter frame
       after the face before it. For each frame a reply is held at the port
       with ``box_tready`` low while the next header becomes ready, three
       reads are queued from 4 cycles before to 4 cycles after that cycle,
       and ``box_tready`` is released from 4 cycles before to 4 after, or 40
       after (90 trials). The bench first measures how many cycles each read
       takes to reach an idle port, and a header may not reach the port that
       many cycles or more after a read whose reply is still outstanding.
     -
   * - ``test=same_end``
     - Every camera starts in the phase of face 0, and one long low phase of
       ``pclk_hi`` moves a face by a whole number of core periods. 64x64
       frames end in one core cycle on two faces and on all four, and one and
       two cycles apart, with one image on every face and with four scenes of
       one size (13 cases). The bench checks that each EOF word is taken in
       its planned core cycle. With one image on every face the tables take
       equally long to complete, so the packets must come in the order of
       those cycles, lower face first within one cycle. With four scenes
       they may come in any order, and the bench checks that every face is
       served once.
     -

The end of ``test=rate`` reverses every face's switch. Each ``pclk_lo`` has a
phase of its own, 0.5 + 0.8 N ns after a rising ``pclk_hi`` edge of face N.
Every face writes RATE with the other select and then the old select back, 3
to 36 cycles after the first write was taken, from ``pclk_hi`` and from
``pclk_lo``, in four passes with each ``pclk_lo`` moved 0.8 ns between them. A
64x8 frame follows each point, and PIXELS must grow by exactly its pixels.

The box output once loaded a box header into its second register while a reply
waited at the port with ``box_tready`` low, so that a reply queued after that
came only after the whole box packet. ``test=box_order`` failed on it in 14 of
its 90 trials, each with the reply queued in or after the cycle the header was
ready. A box packet now starts only into an empty output register, and the run
passes. Release 1.3 keeps that rule in its two-entry output buffer, which
starts a box packet only when both entries are free.

Five runs are left out of the sign-off bench for their length and run with
``make sim-faults`` on the RTL, in CI and in ``make signoff``. They take about
40 s together.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus and checks
   * - ``test=short_frames``
     - Face 0 sends a 2,048 x 64 frame of twelve textured patches with WIDTH
       written to 0 during it, then 40 one-line frames of 64 pixels with no
       gap, ``box_tready`` high. After the traffic drains, FRAMES must equal
       PACKETS plus DROPS, the frame numbers missing from the packets must
       number DROPS, and every packet must match the model. It runs again
       with one tile grid, from a copy of the package.
   * - ``test=rate_in_reset``
     - 80 pixel resets of 102.4 ns over the four faces, each with a RATE
       write (the same select or the other) taken 0.4 to 40 ns after the
       reset falls. RATE must read the port open with the written select
       within 198 ns of the release, and a 64 x 8 frame sent then must give
       its packet and grow PIXELS by exactly its pixels.
   * - ``test=first_word``
     - 200 rounds of a 64 x 4 frame whose SOL word goes out on the first
       camera edge after a RATE read shows (0, 1): 160 after a pixel reset
       with the RATE write 60 ns before to 10 ns after its release, 24 after
       a rate switch and 16 after a core reset. Polling starts 0 to 9 cycles
       late, and half the rounds launch the data 2.56 ns after the
       ``pclk_lo`` edge, the latest that the port budget allows. PIXELS must
       grow by exactly the frame's pixels and the packet must match the
       model.
   * - ``test=wide_after_short``
     - Face 0 sends an 8192 x 64 frame with WIDTH written to 0 during it,
       eight 64 x 1 frames, then WIDTH 127 and a second 8192 x 64 frame
       150 ns after the last short one. The second wide frame must give its
       packet with its frame number, matching the model, and FRAMES, PACKETS
       and DROPS must agree as in ``short_frames``.
   * - ``test=poll_in_reset``
     - 24 rounds over the faces on ``pclk_lo``, each at a random camera
       phase. The hub writes RATE 0 to 10 ns after ``pixN_rst_n`` falls,
       reads RATE back to back and sends a 64 x 4 frame on the first camera
       edge after a read that shows (0, 1), or after the release if that is
       later. PIXELS must grow by exactly 256 and the packet must match the
       model.

Eight bad copies of the RTL (``make bench-bad``) put the old box output back,
serve tied frame ends to the higher face, ignore RATE writes during a switch,
leave a frame that the close could not queue uncounted, withdraw a RATE write
until the pixel side acknowledges a pixel reset, read the port open before the
pixel side takes words, read it open early in a pixel reset, and lose a frame
that ends while its START waits in the close's hold. Each fails its run. ``wide_after_short`` has no bad copy, and was seen to fail on the
close's admission before the START hold.

Running
-------

With Verilator 5, from the project's root, where ``S`` stands for
``$FLOW_HOME/platforms/asap7/verilog/stdcell``, whose models cover the ASAP7
cells that the RTL instantiates::

  verilator --binary --timing -Wno-fatal --top-module crp_tb -o crp_tb \
    -f rtl/crp_top.f -f tb/crp_tb.f \
    -v $S/asap7sc7p5t_AO_RVT_TT_201020.v -v $S/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    -v $S/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $S/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  obj_dir/crp_tb +test=workload +period_ns=0.6667

``+seed=N`` draws other images, phases and stalls, and
``+verilator+error+limit+N`` lets a run go on past its first failed check. The
notes on the other simulator are in ``tools/``.

Mutants left standing
---------------------

We judge these survivors of the mutant check unobservable at the ports of the
top, or outside the functional modes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - reason
   * - ``crp_gradient.sv:103``, fold term of the upper compares stuck at 1
     - It differs only for a folded vector with ``gy C(k) + gx S(k) = 0`` at
       k = 1, 2, 3, 5, 6 or 7. A 2x2 window gives ``gx + gy = 2 (d - a)`` and
       ``gx - gy = 2 (b - c)``, and no such pair of differences lies on one of
       these boundaries.
   * - ``crp_clk_mux.sv:28``, ``lo_arm`` without ``hi_on``
     - ``lo_on`` rises one ``pclk_lo`` period after ``lo_arm``, when ``hi_on``
       has already fallen, so both branches are never enabled. A select that
       reverses after ``lo_arm`` has risen still lets one ``pclk_lo`` cycle
       through ``pix_clk`` while the hub sends nothing. The reversed
       switches at the end of ``test=rate``, run alone as
       ``test=rate_reverse``, meet the mutant's condition (a rising
       ``pclk_lo`` edge with the select at 1, ``hi_arm`` low and ``hi_on``
       high) 78 times on face 0. The mutant passes that run, on face 0 alone
       and on all four faces, and the rate-switch bench's 426 reversed
       points. A probe in a copy found the switch status of face 0 set for at
       most 30.5 ns with it, against 32.6 ns with the RTL, and the plan bounds
       a switch only by 64 ns.
   * - ``crp_clock_gate.sv:9``, SE stuck at 0
     - The wrapper serves the ICGs of the two camera branches, in front of
       the face's root mux (``u_root_mux``), and from release 1.2 on the gate
       of every SRAM macro, whose test enable the RTL ties to 0. In SHIFT
       ``scan_mode`` is 1, and the root mux then passes the face's
       ``core_clk`` pin and blocks both camera branches, so no flop sees
       their gated clock. In the functional modes ``scan_en`` is 0, where the
       mutant changes nothing, and a memory gate's test enable is 0 in every
       run of the RTL. The camera branches differ only with ``scan_en`` at 1
       and ``scan_mode`` at 0, which is no mode of the plan. There the RTL's
       gate opens and ``pix_clk`` carries both camera clocks, so a run has no
       result to expect. The RTL has no scan chains and drives ``scan_out``
       with 0, so no port-level run of the RTL can tell the mutant apart.
   * - ``crp_region.sv:182``, class of a request stuck at set
     - A cell set only by the close then starts an entry with its raw angle.
       The combine ignores an operand without kind bits, and every region
       holds a set cell, so the first set cell replaces best and angle. Its
       score is 0 either way.
   * - ``crp_ingest.sv:349``, votes on line 0
     - Votes of line 0 reach only tiles of grids 0 and 1, which start from
       zero again on line 1, so they never reach a tile result.
   * - ``crp_face_regs.sv:144`` (face), read data on write acks
     - The command decoder takes ``reg_rdata`` only with the ack of a read, so
       the value on a write ack never reaches a port of ``crp_top``.
   * - ``crp_ingest.sv:270`` (face), ``line_full`` in ``keep_word``
     - The frame is still discarded and counted in DISCARDS and ERRORS. Only
       pair 0 of the dropped word enters the pipeline, as a pair of line 0
       that casts no vote and is overwritten by the next line's first pair.
   * - ``crp_classifier.sv:154`` (face), reset of ``item_valid``
     - The tile grids and the event queue that feed the item pipeline are
       reset, so its seven stages empty within seven cycles of any reset,
       and every reset lasts at least 144 core cycles.
   * - ``crp_clk_mux.sv:74`` (face, from release 1.1), ``alone``
       stuck at 1 in ``!alone`` of the status
     - The count is cleared whenever the branch is not alone, so the mutant
       differs only in the cycle in which the select has just changed and the
       count still stands at 3. In that cycle ``rate_change`` closes the
       port whatever the status, so only a RATE read that the face's
       registers take in that very cycle could see bit 2 low. The command
       decoder carries out one request at a time, and in the polling run,
       whose hub reads RATE back to back after each write, a probe in a copy
       of the bench found 9 cycles at the fewest from a change of the select
       to a read taken by face 2's registers, over 2,109 reads.
   * - ``crp_hist_grid.sv:164`` (face), grid 3's preload select with
       ``zero_start`` of stage 5
     - ``zero_start`` depends only on the line, and the line index changes
       only with the first pair of a word. A tile of grid 3 starts on pair
       16 + 32 k, which is the first pair of a word, and the FIFO passes the
       four pairs of a word in consecutive cycles or stops at a reset, so
       stage 5 always holds the line of the start in stage 7.

Two observable survivors are caught by stimulus added for them:

- ``crp_close.sv:131`` (top), the END test in the event queue's fold, fails
  ``test=mixed``. With the END pushed instead of folded, each frame without
  rows takes two entries of the queue of four, and the third one-line frame
  that arrives during face 0's end pass is lost. Such frames must come after
  the row pass, because an END lost there is replaced unseen by the next
  START, which then folds into the waiting one.
- Bit 1 of bin 13 inverted where it becomes the partner of bin 5 (face,
  ``crp_classifier.sv:188``) fails ``test=gradients``. Only the MATRIX test
  reads the partner, so the tile must peak in bin 5 and have bin 13 within
  its bit 1 of the threshold, after which the class changes between MATRIX and
  BAR.

We found the preload select of grid 3 unobservable, as given in the table. A
probe in a copy of the RTL compared ``zero_start`` two stages after every tile
start in all ten runs and found no difference in 68,362 starts of grid 3.

Known weaknesses
----------------

- Release 1.0 fails the rate-switch run with a polling hub (``make
  sim-rate-poll``, Rate switch with a polling hub below), on the RTL and on
  the face netlist. A RATE write that reverses a switch can find the old
  branch enabled but no longer armed. The status then clears and the port
  opens a few nanoseconds before ``pix_clk`` skips one pulse, and the status
  is set again for a few cycles. No word is lost while the hub keeps its wait
  of 64 ns and 48 core cycles after every RATE write, but a hub that starts on
  the RATE bits alone can lose one. The rate-switch bench counts these points
  (``FIGURE reverse_open_skips``). Release 1.1 mends it by the face's ECO,
  and release 1.2 carries the change in its RTL. The run stays in as a listed
  miss of release 1.0: ``make sim-rate-poll-release-miss`` runs it on release
  1.0's RTL, exported from its commit, and passes only while that fails it.
  It needs the repository's history, so it runs in ``make signoff`` and not
  in CI.
- The five fault tests run outside the sign-off bench, so the mutant and
  coverage checks do not count them, and they run on the RTL only.
- DROPS_N adds a drop of the region builder and a loss at the close that come
  in one cycle by holding one of them for a cycle. That no third pulse comes
  in the next cycle is argued from the frame lengths (each source pulses at
  most once a frame, and a frame takes at least two result events), and no
  assertion checks it. No run has yet brought both pulses in one cycle.
- A START that comes while the close's hold still keeps the START of a frame
  that has already ended is refused, and its frame is dropped and counted,
  even where the queue has room for the ended START. This drops some frames
  of a burst of one-line frames earlier than a deeper hold would.
- No bench drives a pixel reset while ``pix_clk`` is stopped in a switch. The
  port's new copy back from the pixel side is argued to clear within two
  ``pix_clk`` and two core cycles once the clock runs, which the hub
  guarantees by keeping both camera clocks running.

Not covered here
----------------

- DR-1 (at most 9 cycles from a pair's FIFO read to its vote) needs the face's
  inner signals. The RTL asserts it on every pair in every run.
- The 1.6 ns minimum pulse of the pixel clock mux, which the rate-switch bench
  probes inside a face.
- Frames of different sizes ending in one core cycle. ``test=same_end`` places
  the ends of frames of one size only, in one cycle and one or two cycles
  apart.
- Scan shift, which has its own simulation.

Focused simulations
-------------------

Four benches check what ``crp_tb`` can't see from the ports: the pixel clock
mux of a face during a rate switch, unknown control flags after the resets,
and scan shift through the stitched netlists of the face and of the top. They live in ``tests/``,
reuse the drivers, monitor, scoreboard and model of ``crp_tb_pkg`` where they
need them, and end with ``BENCH PASS`` only when every check passed. Each has a
bad input under ``tests/cases/`` that must make it fail, so that we see the
check bite. The rules are in ``tests/tests.mk``, and the simulator and its
options are set in ``tools/``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - target
     - bench
     - design
   * - ``sim-rate-switch``
     - ``crp_rate_switch_tb``
     - ``crp_top`` from RTL, or with the face's final netlist
       (``RATE_FACE=netlist``)
   * - ``sim-reset-x``
     - ``crp_reset_x_tb``
     - ``crp_top`` from RTL, in four states
   * - ``sim-scan-shift``
     - ``crp_scan_shift_tb``
     - ``crp_face`` from ``build/crp_face/6_final.v`` (``SCAN_NETLIST``)
   * - ``sim-scan-shift-top``
     - ``crp_scan_shift_top_tb``
     - ``crp_top`` from ``build/crp_top/6_final.v`` with the face's final
       netlist in its four places

``make sims`` runs all four and ``make sims-bad`` runs the bad inputs, which
pass only when the bench fails on the expected check. The netlists run with
zero-delay cell models. The kit ships RVT models only, so
``tests/cell_models.sh`` writes LVT and SLVT copies under ``build/sims/cells``.

Rate switch
~~~~~~~~~~~

Every face gets ``WIDTH`` 7 and opens on ``pclk_hi``. Faces 0, 1 and 3 stream
64x512 frames back to back at 2.5 Gpix/s for the whole run. Face 2 sends one
frame, then gets a RATE write to ``pclk_lo`` 45% of the way into the next one.
The hub stops that frame at the write, waits 64 ns and 48 core cycles, and
sends a 64x512 frame on ``pclk_lo``. The same is done back to ``pclk_hi``, with
the write 30% into a frame.

The ``pclk_lo`` edges of face 2 fall 2.4 ns after a rising ``pclk_hi`` edge,
in its low phase. With the edges aligned, as in ``crp_tb``, a mux that let both
branches through at once would give no pulse shorter than 1.6 ns and the fault
would pass unseen. The bench probes ``dut.u_face2.u_clk_mux.pix_clk`` (the
output pin of ``u_clk_mux.u_root_mux`` in a netlist) and fails on any high or
low pulse shorter than 1.6 ns, or an unknown level, from the release of the
resets on.

For each frame after a switch, PIXELS must grow by exactly eight times the
words sent and FRAMES by one, and its box packet must equal the model's. The
model must give that frame at least one box.

Face 2 then runs the reversed switch with ``WIDTH`` 0, first from ``pclk_hi``
and then, after a switch between frames, from ``pclk_lo``. Each point writes
RATE with the other select and then the old select back. The first write is
queued on one of the ten core edges after a rising ``pclk_lo`` edge. The second
is queued a number of core cycles after the first was taken, and that number
grows by one from 0 until RATE bit 2 has cleared before the second write lands.
One core cycle (0.667 ns, 0.709 ns in release 1.2) is shorter than the 0.8 ns between the camera edges of
face 2, so the second write meets every state of ``hi_arm``, ``hi_on``,
``lo_arm`` and ``lo_on`` that the port can reach, in every phase of both camera
clocks.

The status at the second write is taken from ``u_clk_mux.switching`` in the
middle of the core cycle before it (in a netlist, from the select flop and the
flops of the status synchronizer). A RATE read between the two writes would
hold the second one back. The command decoder carries out one request at a
time, so the second write lands 9 core cycles (6.38 ns) after the first at the
earliest. By then a switch from ``pclk_hi`` has always dropped ``hi_arm``, and
a switch from ``pclk_lo`` has always dropped ``lo_arm``. These first states
can't be reached from the port.

Each point is checked as follows.

- No ``pix_clk`` pulse is shorter than 1.6 ns.
- A RATE read taken 90 core cycles (63.8 ns) after the second write shows bit
  2 clear and the old select. A read and a write pass the decoder in the same
  number of cycles, so the switch must end within the 64 ns of the plan.
- After the hub's wait of 64 ns and 48 core cycles from the second write, RATE
  reads the old select with the port open, and the four flops are at rest.
- A 64x4 frame follows on the old clock. PIXELS must grow by exactly eight
  times the words sent and FRAMES by one, and the box packet must equal the
  model's.

The run fails unless, in each direction, first and second writes have landed in
each of the eight 0.8 ns steps of the ``pclk_lo`` period, counted from the
rising ``pclk_hi`` edge 2.4 ns ahead of a rising ``pclk_lo`` edge. Some second
write must also find the new branch armed but not yet enabled. The log lists
the flops found at each second write by phase step. The table counts the points
whose second write came with the status set, which are the same on RTL and
netlist.

.. list-table::
   :header-rows: 1

   * - from
     - ``hi_arm``, ``hi_on``, ``lo_arm``, ``lo_on``
     - points
     - phase steps
   * - ``pclk_hi``
     - 0100
     - 1
     - 3
   * - ``pclk_hi``
     - 0000
     - 96
     - 0 to 2, 4 to 7
   * - ``pclk_hi``
     - 0010
     - 100
     - 0 to 7
   * - ``pclk_hi``
     - 0011
     - 22
     - 3, 4
   * - ``pclk_lo``
     - 0001
     - 116
     - 0 to 7
   * - ``pclk_lo``
     - 0000
     - 12
     - 3
   * - ``pclk_lo``
     - 1000
     - 41
     - 4 to 7
   * - ``pclk_lo``
     - 1100
     - 18
     - 0, 1

In release 1.0, a second write that finds the old branch enabled but no
longer armed (0100 or 0001) clears the status at once, and the port opens. The
old branch's on flop then drops for one period, so ``pix_clk`` skips one pulse
with the port open, and the status is set again for a few cycles. The bench
counts these points. No word is lost, because the hub sends nothing for 64 ns
and 48 core cycles after a RATE write. The port opens a few nanoseconds before
the skipped edge, so a hub of release 1.0 must keep to that wait after a
reversed write and not start on the RATE bits alone. In release 1.1 the status
stays set until the old branch's flops are both back on, and the bench counts
no such point. The tables of this section give release 1.0's figures, and those of
release 1.1 are in ``doc/integration.rst`` (Rate switch).

At the end FRAMES, DISCARDS, ERRORS, OVERRUNS, PACKETS_N and DROPS_N of every
face are read, and PIXELS of faces 0, 1 and 3 must equal eight times their
words.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL
     - face netlist
   * - shortest ``pix_clk`` pulse of face 2
     - 1.600 ns
     - 1.600 ns
   * - longest gap inside a switch in mid-frame
     - 16.8 ns
     - 16.8 ns
   * - words sent and taken after the switches in mid-frame
     - 8,192 and 8,192
     - 8,192 and 8,192
   * - reversed points from ``pclk_hi`` and from ``pclk_lo`` (status set at
       the second write)
     - 229 (219) and 197 (187)
     - 229 (219) and 197 (187)
   * - shortest pulse and longest gap in the reversed points
     - 1.600 and 16.8 ns
     - 1.600 and 16.8 ns
   * - longest time to a clear status, from the second and from the first write
     - 19.1 and 36.2 ns
     - 19.1 and 36.2 ns
   * - words sent and taken in the reversed points
     - 13,632 and 13,632
     - 13,632 and 13,632
   * - pulses skipped with the port open, from ``pclk_hi`` and from ``pclk_lo``
     - 1 and 116
     - 1 and 116
   * - box packets checked, faces 0 to 3
     - 17, 17, 429, 17
     - 17, 17, 429, 17

``tests/cases/rate_switch_reverse_arm.patch`` takes the other branch's arm
flop out of each branch's condition, so that each branch waits for the other's
on flop alone (``make sim-rate-switch-reverse-bad``). The switches in mid-frame
still pass with it. From ``pclk_hi``, 64 reversed points give 0.8 ns low
pulses, because a second write that finds ``lo_arm`` set raises ``hi_arm`` one
``pclk_lo`` edge before ``lo_on`` rises. From ``pclk_lo`` no point can fail,
since ``hi_arm`` rises 0.8 ns after a rising ``pclk_lo`` edge and ``hi_on``
follows before the next one.

The mutant of ``crp_clk_mux.sv:28`` listed above, with ``lo_arm`` armed without
``hi_on``, passes the reversed switch as well, with no short pulse and no word
lost. ``lo_arm`` may then rise while ``hi_on`` is still high, but ``hi_arm`` is
low at that edge and stays low while ``lo_arm`` is set. So ``hi_on`` falls at
the next rising ``pclk_hi`` edge, within 3.2 ns, and ``lo_on`` rises only a
whole ``pclk_lo`` period (6.4 ns) later, whatever the select does in between.
The mutant only ends a switch to ``pclk_lo`` one period sooner (a gap of
10.4 ns against 16.8 ns in mid-frame), and no check bounds a switch from below.

Rate switch with a polling hub
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sim-rate-poll`` runs the same bench with ``+hub=poll``. After each
switch in mid-frame, the switch between frames and the second write of every
reversed point, the hub reads RATE back to back and sends its first word as
soon as a read shows bit 1 at 1 and bit 2 at 0, with no fixed wait. The
reversed points sweep every phase step of both camera clocks in both
directions, as above, while faces 0, 1 and 3 stream. The run adds these checks
to those of the fixed wait.

- No ``pix_clk`` pulse goes missing while the port is open (``FIGURE
  open_skipped_pulses``).
- PIXELS grows by exactly eight times the words sent after every switch and
  point, and words lost and duplicated are counted (``FIGURE words_lost``).
- The RATE status bits keep to the rules of the plan (Rate switch), checked
  on ``u_clk_mux.switching`` (in a netlist, the status formed as the RTL forms
  it from the synchronizer's four flops, the settle count and the select, or
  on release 1.0 from its two synchronizer flops) and on the port
  flop: bit 2 falls at least three core cycles after the last change of a
  branch enable, no enable changes from then until bit 2 rises again, and bit
  1 rises only at a core edge ahead of which bit 2 was low, a core cycle or
  more after it fell (``FIGURE status_rules``).

A reply can wait behind box packets, so the poll has no time limit of its own
below 10 us. The bound of 64 ns on the switch itself is checked by the run with
the fixed wait.

On release 1.0 (RTL and face netlist) the run fails with 107 pulses skipped
after the port opened, all from ``pclk_lo``, 502 falls of bit 2 sooner than
three core cycles after an enable changed (the shortest 0.031 ns) and 107
enable changes after bit 2 fell. No word was lost, because the poll's reply
comes back after the skipped pulse. These lines are in ``runs/eco-01.rst``.
The changed RTL and the face netlist of the ECO passed it with none of these,
and so do the RTL and the routed face netlist of release 1.2 (``make
sim-rate-poll``, with ``RATE_FACE=netlist`` for the netlist).

Reset
~~~~~

All resets are held from time zero for 102.4 ns, the specified minimum, and
then released. From the release on, the bench samples ``cmd_tready``,
``box_tvalid``, ``box_tlast`` and, through hierarchical names, ``reg_ack`` and
``res_valid`` of every face in the middle of each core cycle, and fails on any
unknown bit. A read, register writes and one 64x64 frame on each face make
every flag rise at least once, except ``box_tlast``, which is checked for the
level it holds. The run covers 2,693 core cycles with no unknown sample.
Until the first RATE write it also reads ``u_clk_mux.switching`` of every face
from the first cycle after that face's core reset ends, which must be 0.
``tests/cases/eco_settle_reset_clear.patch`` clears the settle count in core
reset whatever the branch, which sets RATE bit 2 for three cycles after the
reset, and ``make sim-reset-x-settle-bad`` passes only when the run fails on
it.

Scan shift
~~~~~~~~~~

The face netlist runs in SHIFT with ``scan_mode`` and ``scan_en`` at 1 and
``core_clk`` at 5 ns. A random pattern goes into all eight ``scan_in`` bits,
and each ``scan_out`` bit must repeat its input after the chain's number of
cycles, inverted where the chain inverts, for the 400 cycles after the longest
chain has filled.

``tests/scan_shift/chains.py`` derives the expected values. The flop count of
each chain comes from the stitch report (``reports/scan_stitch.txt``). Each
stitched flop passes its bit on from QN, so a chain inverts once for each of
its flops and once for each inverter that repair left on the scan path, which
the script finds by tracing the netlist back from ``scan_out``. The same trace
gives the clock edge of every flop and lockup latch, and with it the cycles
that latches and falling-edge flops add. In chain 0 the falling-edge flops of
the pixel port sit between two lockup latches. Each latch opens on the edge
where the next flop captures, so each of the two half-cycle hops takes one
and a half cycles, and the chain needs 1,346 cycles for its 1,345 flops. The
longest chain takes 1,346 cycles as well, so the shift length of a pattern is
unchanged.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - lockup latches
     - inverters on the path
     - cycles expected and measured
     - inverted
   * - 0
     - 1,345
     - 3
     - 152
     - 1,346
     - yes
   * - 2, 4, 6
     - 1,345
     - 0
     - 64, 72, 42
     - 1,345
     - yes
   * - 1, 3, 5, 7
     - 1,346
     - 0
     - 60, 26, 48, 44
     - 1,346
     - no

The figures are those of face-13 (release 1.2). The trace takes the kit's
clock inverters (``CKINVDC``) as inverters too, since repair also puts them on
data paths.

At the top each chain runs from ``scan_in[k]`` through chain k of faces 0 to
3, with a lockup latch after each face, and then through the top's own flops
to ``scan_out[k]``. ``chains.py`` traces every chain through both netlists and
compares it with both stitch reports. The top's lockup latches add no cycle,
and chain 0 takes one extra cycle in each face, as above. The figures below
come from the top of run top-36 (release 1.3), whose chains 0 and 4 invert.

.. list-table::
   :header-rows: 1

   * - chain
     - flops (the top's own)
     - lockup latches
     - cycles expected and measured
   * - 0
     - 6,855 (1,475)
     - 16
     - 6,859, inverted
   * - 4
     - 6,855 (1,475)
     - 4
     - 6,855, inverted
   * - 2, 6
     - 6,856 (1,476)
     - 4
     - 6,856
   * - 1, 3, 5, 7
     - 6,860 (1,476)
     - 4
     - 6,860

Bad inputs
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - change
     - failure seen
   * - ``rate_switch_no_cross.patch``
     - ``crp_clk_mux`` enables each branch from the select alone
     - 0.8 ns low pulses on face 2 at the switch back to ``pclk_hi``
   * - ``reset_x_count.patch``
     - ``crp_box_out`` leaves the output buffer's count out of its reset
     - ``box_tvalid`` unknown 2.2 ns after the release, ``cmd_tready`` 7.5 ns
       after it
   * - ``scan_shift_swap.txt``
     - flops 100 and 400 of chain 3 trade scan inputs
     - chain 3 shifts in 1,046 cycles against 1,346
   * - ``scan_shift_top_cross.txt``
     - scan inputs 2 and 3 of ``u_face2`` trade nets in the top netlist
     - chains 2 and 3 do not shift their patterns in 6,736 cycles

The patches are applied to copies under ``build/sims``, and the swap is made
by ``chains.py`` on a copy of the netlist.

Not covered
~~~~~~~~~~~

- The netlist runs have no delays, so they show function and polarity but not
  hold or glitches from the cells' own timing.
- The reset bench runs on the RTL only.
- A difference between the traced chains and the stitch reports is printed
  but fails the scan benches only through the length or polarity it changes.
- Each bench runs one seed. In the rate-switch bench ``SIM_ARGS=+seed=N``
  draws other images and camera phases.
