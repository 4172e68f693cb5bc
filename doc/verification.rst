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

The clocks keep their exact periods, 0.7092 ns for ``core_clk`` (or the value
of ``+period_ns``), 3.2 ns for ``pclk_hiN`` and 6.4 ns for ``pclk_loN``. Each
face has its own phase, drawn from the seed, and faces 1 and 3 run half a
period behind faces 0 and 2. The ``pclk_lo`` edges of faces 0 and 2 fall on
rising ``pclk_hi`` edges and those of faces 1 and 3 on falling ones. So two
faces share every time step of the cameras, which keeps the simulation short. ``scan_clk``,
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

All runs take about 1,650,000 core cycles together, 1,200,000 of them in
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
       frame before the one it applies to.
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
       discards nothing, and all four faces run on ``pclk_lo``.
     - DR-10, DR-13
   * - ``test=mixed``
     - Random widths up to 256 pixels, heights from 40 to 100 lines, CLASSIFY
       values, idle words inside frames and reads between packets. WIDTH and
       CLASSIFY change during the frame before the one they apply to.
     -

Running
-------

With Verilator 5, from the project's root, where ``S`` stands for
``$FLOW_HOME/platforms/asap7/verilog/stdcell``, whose models cover the ASAP7
cells that the RTL instantiates::

  verilator --binary --timing -Wno-fatal --top-module crp_tb -o crp_tb \
    -f rtl/crp_top.f -f tb/crp_tb.f \
    -v $S/asap7sc7p5t_AO_RVT_TT_201020.v -v $S/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    -v $S/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $S/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  obj_dir/crp_tb +test=workload +period_ns=0.7092

``+seed=N`` draws other images, phases and stalls, and
``+verilator+error+limit+N`` lets a run go on past its first failed check. The
notes on the other simulator are in ``tools/``.

Not covered here
----------------

- DR-1 (at most 9 cycles from a pair's FIFO read to its vote) needs the face's
  inner signals. The RTL asserts it on every pair in every run.
- The 1.6 ns minimum pulse of the pixel clock mux, which the rate-switch bench
  probes inside a face.
- OVERRUNS, since the FIFO can't fill at the specified clocks.
- Two faces ending frames in the same core cycle. The camera clocks keep their
  own phases, so the bench can't place two ends in one cycle.
- Scan shift, which has its own simulation.
