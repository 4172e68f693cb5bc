Chip integration notes
======================

``crp_top`` is the code-region proposal engine as one hard block. It takes
pixels from four line-scan cameras, is configured through command packets on a
32-bit stream and returns boxes on a 128-bit stream, at a 1.5 GHz core clock
in ASAP7 (release 1.3). Inside it stand four instances of the hardened face partition
``crp_face`` (``u_face0`` to ``u_face3``, west to east) and 64 SRAM macros.
Each face holds 12 ``fakeram_256x128``, and the top holds 12
``fakeram7_128x64`` and 4 ``fakeram_256x64`` (``doc/plan.rst``). Ports,
registers and packets are described in ``doc/interface.rst``.

We hand over both levels as the files that ``make handoff`` collects under
``build/handoff``. These are the GDS, abstract LEF, Liberty at SS, TT and FF,
routed netlist, parasitics and the resolved constraints of each mode, listed
under Hand-off views below. The layout described here is release 1.3, the
face of run face-15 in the top of run top-36 (``runs/face-15.rst``,
``runs/top-36.rst``), with the whole sign-off runs of both levels on that
build (``crp_face_1_3`` and ``crp_top_1_3``, in ``build/signoff``).

Speed grades
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - release
     - ``core_clk``
     - serves
     - layouts
   * - 1.3
     - 666.7 ps (1.5 GHz)
     - the 1.5 GHz part, and the 1.41 GHz part (timed at 709.2 ps in every
       mode, ``runs/signoff-6.rst``)
     - face-15, top-36
   * - 1.2
     - 709.2 ps (1.41 GHz)
     - the 1.41 GHz part
     - face-13, top-34
   * - 1.1
     - 709.2 ps (1.41 GHz)
     - the 1.41 GHz part
     - face-12, top-33
   * - 1.0
     - 709.2 ps (1.41 GHz)
     - the 1.41 GHz part, with the fixed wait after every RATE write
     - face-11, top-33

Release 1.3 is the 1.5 GHz grade on release 1.2's function, outline and pins.
The box output holds its beats in a two-entry buffer (``doc/plan.rst``,
Sorter and box output), which the port shows the same whenever ``box_tvalid``
is high. Release 1.2 clocks every SRAM macro through a clock gate of its own
(``doc/plan.rst``, Clocks and modes, and ``doc/floorplan.rst``, Clock trees).
Releases 1.0, 1.1 and 1.2 are rebuilt from their own commits by ``make
release-1.0``, ``make release-1.1`` and ``make release-1.2``, and signed off by
``make signoff RELEASE=1.0``, ``1.1`` or ``1.2`` (``Makefile``).

Placing the block
-----------------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
     - from
   * - die
     - 586.872 x 370.44 (10,868 sites by 1,372 rows), 217,402 um2, aspect
       1.584 with the long edge south
     - ``doc/plan.rst`` (Floorplan), ``doc/floorplan.rst`` (Top)
   * - core
     - 584.712 x 368.28, 1.08 (four rows) inside the die on every side
     - ``doc/plan.rst`` (Floorplan)
   * - faces
     - 128.088 x 312.12 each, orientation R0, origin at x = 4.32 + 138.24 n
       and y = 8.64 for ``u_faceN``
     - ``doc/floorplan.rst`` (Top), ``flow/top_floorplan.tcl``
   * - channels between faces
     - 10.152
     - ``doc/floorplan.rst`` (Top)
   * - north strip
     - y 320.76 to 369.36
     - ``doc/floorplan.rst`` (Top)
   * - east column
     - x 547.128 to 585.792
     - ``doc/floorplan.rst`` (Top)

The die stays under the outline goal of 218,000 um2
(``signoff/crp_top.limits.toml``). The core stands four rows inside the die so
that the supply straps end short of the pins on the die edge.

Pins
~~~~

The 467 signal pins all lie on the south edge, on M5, in the order of the hub
pin list (``constraints/hub_pins.txt``) from west to east. The floorplan script
places them and stops on a port that the list does not hold
(``flow/top_floorplan.tcl``). Each pixel pin of the top stands directly below
the matching pin of its face, and the remaining pins are spread evenly from
2 um east of face 3 to 1 um inside the east core edge. The positions below are
pin centres in the routed DEF of top-36 (``build/crp_top/6_final.def``).
``make pin-order`` writes every pin in the hub's order with its layer and
centre (``build/crp_top/reports/pins.csv``, handed over as
``crp_top_pins.csv``) and fails unless each pin of the list stands in the DEF
and in the top's LEF on the south edge, west to east in that order, with the
same layer and centre in both, and no other signal pin stands in either
(``scripts/pin_order.py``). On top-36 it places 467 of 467 hub pins with no
miss. ``make pin-order-bad`` shows it refusing a list with two pins swapped.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - x (um)
   * - face 0 pixel port (``pclk_hi0``, ``pclk_lo0``, ``pix0_rst_n``,
       ``pix0_valid``, ``pix0_sol``, ``pix0_eof``, ``pix0_data[0]`` to
       ``pix0_data[63]``)
     - 70
     - 7.260 to 129.468
   * - face 1 pixel port, in the same order
     - 70
     - 145.500 to 267.708
   * - face 2 pixel port
     - 70
     - 283.740 to 405.948
   * - face 3 pixel port
     - 70
     - 421.980 to 544.188
   * - command stream, box stream, ``core_clk``, ``core_rst_n``,
       ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 187
     - 549.228 to 584.700, about 0.19 apart

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps (see below).

Layers
~~~~~~

Signals use M1 to M7. The router takes signal nets on M2 to M7 and clock nets
on M4 to M7 (``flow/setup.tcl``, ``MAX_ROUTING_LAYER`` in ``flow/flow.mk``).
A face uses nothing above M6, so M7 is the only signal layer over the faces.
M8 and M9 carry the supply alone. The abstract LEF is written with its
occupied layers bloated (``flow/abstract.tcl``), so each layer that the block
uses is blocked over the whole outline and the SoC routes nothing across it.

Power grid
~~~~~~~~~~

The top's grid is built by ``flow/top_pdn.tcl`` and the face's by
``flow/face_pdn.tcl``. The derivation of the pitches is in
``doc/floorplan.rst`` (Power grid, for both levels).

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - spacing
     - pitch
     - where
   * - M1, M2
     - rails
     - 0.018
     -
     - 0.54
     - every row of the top and the faces
   * - M5
     - vertical straps
     - 0.12
     - 0.072
     - 5.4
     - the top's rows and each face
   * - M5
     - vertical straps on the macro's M4 rails
     - 0.12
     - 0.072
     - 2.7
     - over each memory
   * - M6
     - horizontal straps
     - 0.288
     - 0.096
     - 5.4
     - the top's rows, and each face, where they are the face's supply pins
   * - M7
     - vertical straps
     - 0.544
     - 0.128
     - 10.8
     - the whole die, over the faces included
   * - M8
     - horizontal mesh
     - 1.6
     - 1.0
     - 10.8
     - the whole die
   * - M9
     - vertical mesh, the block's supply pins
     - 1.6
     - 1.0
     - 21.6
     - the whole die

The SoC grid meets the block on its M9 straps. From there M8 joins every M9
strap, and M8 feeds each M7 strap every 10.8 um. The M7 straps join the top's
M6 straps and, over each face, the face's M6 supply pins. Below M6 the rails
on M1 and M2 reach the straps through M5, and each memory brings its supply on
M4 rails, which the 2.7 um M5 straps join to M6. The vias from M6 to M7 use a
cut pitch of 0.078 um and those from M8 to M9 one of 0.114 um, because the
default arrays break the V6 spacing and the M9 wire rules.

The kit gives M8 and M9 no resistance. A power analysis of the SoC must set
them first (8.4e-3 and 8.9e-3, as in the extraction rules), as the block's own
analysis did (``doc/floorplan.rst``).

Clocks and modes
----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - uncertainty, setup and hold
     - reaches
   * - ``core_clk``
     - 0.6667 ns (1.5 GHz)
     - port ``core_clk``
     - 21.3 ps, 8 ps
     - the top and every face's core logic, through ``u_core_root``
   * - ``pclk_hiN``
     - 3.2 ns (312.5 MHz)
     - port
     - 96 ps, 8 ps
     - face N's pixel clock mux
   * - ``pclk_loN``
     - 6.4 ns (156.25 MHz)
     - port
     - 192 ps, 8 ps
     - face N's pixel clock mux
   * - ``pix_clk`` of face N
     - 3.2 or 6.4 ns, 5.0 ns in SHIFT
     - output of face N's pixel root mux (``u_clk_mux.u_root_mux``)
     - those of the clock it passes
     - the 617 pixel capture and FIFO write registers of face N
   * - ``scan_clk``
     - 5.0 ns (200 MHz)
     - port ``scan_clk``
     - 150 ps, 8 ps
     - every clock root in SHIFT

The periods are given in ``doc/plan.rst`` and the uncertainties in
``constraints/crp_top/functional.sdc``, ``shift.sdc`` and ``cameras.sdc``.
Cell and net delays take a derate of 5% early and late, and the memory arcs
10%, because the memories have a typical view only
(``constraints/crp_top/environment.sdc``).

The camera clocks are asynchronous to the core and to each other. The hub
keeps both camera clocks of each face running at all times
(``doc/plan.rst``). ``scan_clk`` may run in the functional modes, as it does
in every bench run (``doc/verification.rst``, Stimulus).

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - pixel ports timed against
     - camera branch held off in each face
   * - FUNC_HI
     - 0
     - 0
     - ``pclk_hiN``
     - the ``pclk_lo`` input (B) of ``u_clk_mux.u_pix_or``
   * - FUNC_LO
     - 0
     - 0
     - ``pclk_loN``
     - the ``pclk_hi`` input (A) of ``u_clk_mux.u_pix_or``
   * - SHIFT
     - 1
     - 1
     - ``scan_clk``
     - both, as the pixel root mux passes the face's ``core_clk`` pin

The case values are set in ``constraints/crp_top/functional.sdc`` (read by
``func_hi.sdc`` and ``func_lo.sdc``) and ``constraints/crp_top/shift.sdc``. In
operation the RATE register of each face selects its camera clock. The faces
are independent, so FUNC_HI and FUNC_LO together cover any mix
(``doc/plan.rst``).

The top's constraints time the faces through their views. One set of views
serves every mode, so in each mode the constraints remove the view's checks
on the pixel pins from the clock pins that the mode does not use (the other
camera clock and ``core_clk`` in FUNC_HI and FUNC_LO, both camera clocks in
SHIFT). The face's own constraints and the flat constraints of the top hold
the other camera's input of the OR at 0 instead, and define ``pix_clk`` at
the root mux (``constraints/crp_face/functional.sdc``,
``constraints/crp_top/flat``).

Scan clock path
~~~~~~~~~~~~~~~

The core root mux ``u_core_root`` stands at the ``core_clk`` pin at the east
end of the block. With ``scan_mode`` at 1 it drives ``scan_clk`` onto the core
trunk, a line of ``INVx11`` cells along the south margin with a tap at each
face's ``core_clk`` pin and a second line up the east column to the tap that
takes every register of the top (``doc/floorplan.rst``, Clock trees). In each
face the scan clock reaches the core tree from the ``core_clk`` pin, and the
pixel tree through the scan input of the pixel root mux
(``u_clk_mux.u_root_mux``), which passes the ``core_clk`` pin while
``scan_mode`` is 1. One clock therefore drives every scanned register in
SHIFT.

Pixel clock mux
~~~~~~~~~~~~~~~

Each face's glitch-free mux (``u_clk_mux``) gates each camera clock through a
clock gate on its own clock and joins the two in an OR (``u_pix_or``), which
feeds the root mux. A branch is enabled only after both flops of the other
branch (``hi_arm`` and ``hi_on``, or ``lo_arm`` and ``lo_on``) have been seen
low on the new branch's clock, so a select that reverses in mid-switch cannot
enable both. ``pix_clk`` has no pulse shorter than 1.6 ns, high or low, and a
switch leaves it without an edge for at most 3 cycles of each camera clock
(28.8 ns). The branch status is synchronized into ``core_clk`` and read as
RATE bit 2. After a core reset the mux runs on the reset select
(``pclk_hi``). These rules are in ``doc/plan.rst`` (Rate switch, Resets) and
``rtl/crp_clk_mux.sv``.

Insertion and skew
~~~~~~~~~~~~~~~~~~

``make clock-figures`` times the routed top flat, with each face's final
netlist and parasitics under its instance, at SS, TT and FF
(``build/crp_top/reports/clock_figures_SS.txt``, ``_TT.txt`` and
``_FF.txt``), and ``make clock-table RUN=NAME`` writes the table below from
those reports (``scripts/clock_table.py``, into ``doc/clock_table.rst``),
naming the run and the commit. Insertion is the latest arrival at a register
clock pin from the clock's pin, and skew is the latest less the earliest
within the group. The memories are left out, because their clock gates are
fed one stage early on purpose. The ``core_clk`` figures are the same in
FUNC_HI and FUNC_LO (the script stops if they differ), and the ``pix_clk``
figures of each face are taken from its camera pin through the root mux,
``pclk_hi`` in FUNC_HI and ``pclk_lo`` in FUNC_LO. Every row meets its limits
(``scripts/clock_limits.txt``), which are 650 ps of ``core_clk`` insertion,
120 ps of skew across the block and 60 ps within a face, and 750 ps of
``pix_clk`` insertion with 60 ps of skew. The script stops on a row that does
not.

All values are in ps, from ``make clock-figures`` on top-36. A face counts
10,190 ``core_clk`` registers and 617 pixel registers. The rows top and block
count the top's own 11,809 registers and the block's 52,569.

.. include:: clock_table.rst

The pixel insertion of about 128 to 233 ps lies well inside the 0 to about
1.5 ns of mux and tree latency for which the falling-edge capture keeps the
sample inside the data eye (``doc/plan.rst``, Timing budgets).

Resets
------

Each clock domain has its own reset, and every reset is asynchronous at its
pin. Assertion and release are both synchronized into each domain that a
reset enters, through a 2-flop synchronizer and one more register. That
register drives the logic's synchronous reset and the gating of the ready and
valid outputs, so no port takes or offers a transfer while the logic behind it
is in reset (``doc/plan.rst``, Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``core_rst_n``
     - the top, every face's core side and registers, every face's FIFO
       (both sides)
     - nothing of the core side. The faces' muxes keep running on the reset
       select (``pclk_hi``)
   * - ``pixN_rst_n``
     - face N's pixel side and FIFO (both sides), and face N's frame in
       progress, which is discarded
     - face N's registers and counters, the top and the other faces

Every reset must be held for at least 16 cycles of ``pclk_lo`` (102.4 ns),
alone or together with the others. This covers the mux's dead time in a
switch, the synchronizer and register in the slowest domain, and the pixel
side's acknowledgement back to the core. The rest of the reset behaviour is
as follows.

- During a core reset ``cmd_tready`` and ``box_tvalid`` are low from the
  fourth core edge after ``core_rst_n`` falls until its release
  (``doc/verification.rst``, Checks), and no command is accepted.
  ``cmd_tready`` rises at most 8 core cycles after the release.
- A pixel reset alone drops face N's frame in progress, while the other faces
  and the box stream go on. A RATE write taken by the command port from 4
  core cycles before the fall of ``pixN_rst_n`` until its release opens the
  port after the reset, so a hub may write RATE as it asserts the reset and
  then poll RATE for the open port (``doc/plan.rst``, Rate switch).
- All resets may be asserted together. The bench starts every run that way,
  holding them from time zero for 102.4 ns, and then writes WIDTH, CLASSIFY
  and RATE of each face and waits 64 ns and 48 core cycles before the first
  SOL (``doc/verification.rst``, Stimulus), as a hub of release 1.0 must. ``test=core_reset`` also asserts
  all resets together in mid-traffic.
- After any reset a face's pixel port stays closed until its RATE register is
  written, even where the camera already runs on ``pclk_hi``, because the reset
  value of the select cannot know which camera is attached.

Inside the block, ``core_rst_n`` is bounded to two core periods (1,333.4 ps)
from its pin to the synchronizers, and each ``pixN_rst_n`` to one (666.7 ps).
Both have no hold check (``constraints/crp_top/functional.sdc``).

Rate switch
-----------

A RATE write (face register 0x00, bit 0 at 0 for ``pclk_hi`` and 1 for
``pclk_lo``) whose select differs from the current one switches the face's mux
at once. From the write the port accepts no word, the frame in progress is
discarded and the words in the FIFO are dropped. The switch completes within
64 ns of the write reaching the face (``doc/plan.rst``, Rate switch). From
release 1.1 on the hub changes the rate between frames in four steps.

#. It ends the frame and holds ``pixN_valid`` low for about 30 ns, so that the
   FIFO drains before the write. Words still in the FIFO at the write belong
   to the discarded frame.
#. It writes RATE with the new select.
#. It reads RATE until a read shows bit 1 (port open) at 1 and bit 2 (switch
   in progress) at 0. The same holds after a write that reverses a switch in
   progress.
#. It starts the next frame with a SOL word on the new clock, at once.

Release 1.0 needs a fixed wait in place of step 3. There the hub sends
nothing to the face for 64 ns and 48 core cycles after every RATE write, a
reversing write included, and must not start on the RATE bits alone. After a
reversing write the port of release 1.0 can open a few nanoseconds before
``pix_clk`` skips one pulse (``doc/verification.rst``, Known weaknesses). A
RATE write with the current select and the port open changes nothing, and a
RATE write while the port is closed opens it, after a switch if the select
differs (``doc/plan.rst``).

The rate-switch bench (``doc/verification.rst``, Rate switch) runs face 2
through the switches while faces 0, 1 and 3 stream 64-line frames of 512
pixels at 2.5 Gpix/s. Face 2 switches in mid-frame of such a frame in each
direction, then goes through the reversed points. It runs with the hub's fixed
wait after each RATE write and with a hub that polls RATE and starts at once.
The table gives release 1.0's figures from the ``make signoff`` run at b5e9cfc
(``runs/signoff-2.rst``) and release 1.1's from the run at 7ed9ecf
(``runs/signoff-3.rst``). Release 1.2's equalled release 1.1's. Release 1.3's
come from ``make sim-rate-switch`` and ``make sim-rate-poll`` at 666.7 ps in
the clean run of ``runs/signoff-6.rst``. The shorter core cycle gives the
reversed switch more points. Each run gave the same figures on the RTL and
with the face's final netlist in face 2's place (``RATE_FACE=netlist``,
face-15 for release 1.3). A box counts as equal when
the packet that holds it matches the reference model's beat for beat.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, fixed wait
     - release 1.1, fixed wait
     - release 1.1, polling hub
     - release 1.3, fixed wait
     - release 1.3, polling hub
   * - shortest ``pix_clk`` pulse of face 2, high and low
     - 1.600 ns, 1.600 ns
     - 1.600 ns, 1.600 ns
     - 1.600 ns, 1.600 ns
     - 1.600 ns, 1.600 ns
     - 1.600 ns, 1.600 ns
   * - longest gap of ``pix_clk`` inside a switch in mid-frame
     - 16.8 ns
     - 16.8 ns
     - 16.8 ns
     - 16.8 ns
     - 16.8 ns
   * - words sent and taken after the switches in mid-frame
     - 8,192 and 8,192
     - 8,192 and 8,192
     - 8,192 and 8,192
     - 8,192 and 8,192
     - 8,192 and 8,192
   * - reversed points, from ``pclk_hi`` and from ``pclk_lo``
     - 220 and 209
     - 254 and 238
     - 255 and 233
     - 269 and 243
     - 267 and 243
   * - words sent and taken in the reversed points
     - 13,728 and 13,728
     - 15,744 and 15,744
     - 15,616 and 15,616
     - 16,384 and 16,384
     - 16,320 and 16,320
   * - longest time to a clear status, from the second and from the first
       write of a reversed switch
     - 19.1 ns and 35.5 ns
     - 21.3 ns and 41.1 ns
     - 21.3 ns and 41.1 ns
     - 21.3 ns and 40.7 ns
     - 21.3 ns and 40.7 ns
   * - ``pix_clk`` pulses skipped with the port open
     - 109, all from ``pclk_lo``
     - 0
     - 0
     - 0
     - 0
   * - words lost and duplicated
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - box packets and boxes of face 2 equal to the model
     - 432 and 3
     - 495 and 3
     - 491 and 3
     - 515 and 3
     - 513 and 3

Release 1.0 fails the run with the polling hub (``runs/eco-01.rst``): 107
pulses skipped after the port opened and 107 enable changes after RATE bit 2
fell, on the RTL and the netlist alike. Its figures above come from the fixed
wait, with which it loses no word.

The netlist run uses the kit's cell models without delays. It shows that the
routed gates keep the mux's function, polarity and order of enables, but not a
glitch or a short pulse that the cells' own delays would make. With
delays, the sign-off command's slack check times the routed face and top in
every mode at every corner, and by its own description that takes in the
pulse-width slack of the registers behind ``pix_clk`` and the gating slack of
the mux's clock gates. The moment of a switch itself is
asynchronous to both camera clocks, so no timing check covers it. The mux's
structure (each branch is enabled only after the other has been seen off on
the new branch's clock) is what keeps its pulses whole.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - clock and reference
     - input delay, min and max
     - output delay, min and max
   * - ``pixN_data``, ``pixN_valid``, ``pixN_sol``, ``pixN_eof``
     - FUNC_HI
     - ``pclk_hiN`` edge at the pin
     - 100 ps, 1,280 ps
     -
   * - ``pixN_data``, ``pixN_valid``, ``pixN_sol``, ``pixN_eof``
     - FUNC_LO
     - ``pclk_loN`` edge at the pin
     - 100 ps, 2,560 ps
     -
   * - ``cmd_tdata``, ``cmd_tvalid``, ``cmd_tlast``, ``box_tready`` in,
       ``cmd_tready``, ``box_tdata``, ``box_tvalid``, ``box_tlast`` out
     - FUNC_HI, FUNC_LO
     - ``core_clk`` at the reference register
     - 0, 320 ps
     - 0, 320 ps
   * - ``scan_in``, ``scan_out``
     - FUNC_HI, FUNC_LO
     - ``core_clk`` at the reference register, hold only
     - 0, 320 ps
     - 0, 320 ps
   * - every data input and output
     - SHIFT
     - ``scan_clk`` at the reference register
     - 0, 1,500 ps
     - 0, 1,500 ps

The pixel data is valid at the pin by 40% of the camera clock period after its
rising edge and held for 100 ps, and the face samples it on the falling edge
of ``pix_clk`` (``doc/interface.rst``, Pixel port). The budget stands at the
block's pins, so any skew that the SoC adds between a camera clock and its
data must come out of it. There is no backpressure on the pixel port.

The stream and scan budgets count from the register nearest the mean
``core_clk`` arrival of the top's own registers, with the faces taken as their
views (``constraints/crp_top/functional.sdc``). The register is chosen on the
extracted wires of the routed top in a session of each corner alone, as
sign-off chooses it, and the maximum delays count from the SS session's
register and the minimum ones from the FF session's (``runs/top-33.rst``).
For top-36 these are ``g_face[0].u_close.queue[0][24]`` at SS, at 475.3 ps in
FUNC_HI and FUNC_LO and 499.9 ps for ``scan_clk`` in SHIFT, and
``g_face[0].u_close.u_sram2.write_data_q[3]`` at FF, at 335.7 ps and 348.6 ps
(``build/crp_top/reports/final_ports_MODE_CORNER.txt``). Flat timing with the
faces' netlists and parasitics finds the same registers at the same arrivals
(``make flat-timing``). A hub register that launches into the command port or
captures from the box port must therefore be clocked at about the block's mean
arrival, or the difference comes out of the 320 ps.

Both sides are thin at the stream inputs. At SS ``box_tready`` keeps +1.7 ps
of setup and ``cmd_tdata`` +32.3 ps in the functional modes, so the SoC must
deliver ``box_tready`` within the 320 ps of the budget. At FF the inputs keep
+7.0 ps (``cmd_tdata``) and +8.7 ps (``box_tready``) of hold in FUNC_HI and
FUNC_LO, and +4.9 ps and +6.6 ps in SHIFT
(``build/crp_top/reports/final_ports_MODE_CORNER.txt``), so the SoC must not
deliver them earlier than the minimum delay of 0 after the reference.
Sign-off's own sessions chose other registers at the mean and read the same
input slacks within 0.2 ps (``runs/signoff-6.rst``). About 90 ps of hold
delay stands on each stream input, because the derates act on both clock
trees in full there (``runs/top-35.rst``), and it costs ``box_tready`` its
setup margin (``runs/top-36.rst``). The box outputs keep +33.6 ps of setup
(``box_tdata``), where sign-off reads them 41 ps better.

In the functional modes ``scan_en`` is 0, so setup from ``scan_in`` and to
``scan_out`` is removed and hold stays checked. The resets are bounded as
given under Resets. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every
output drives 5 fF in the block's timing (``constraints/crp_top/environment.sdc``,
``signoff/crp_top.limits.toml``).

Power
-----

The static drop on each supply net is split between the levels. The top's
limit counts from the block's M9 pins and the face's from its own M6 supply
pins, so the SoC's drop up to the M9 pins comes on top of both.

.. list-table::
   :header-rows: 1

   * - share
     - limit
     - from
   * - inside a face, from its M6 supply pins
     - 1.0%
     - ``signoff/crp_face.limits.toml``
   * - at the top, from the M9 pins, with the faces' power drawn through its
       grid
     - 2.0%
     - ``signoff/crp_top.limits.toml``
   * - the block in all, on each of VDD and VSS
     - 3%
     - the sum of both

The top's grid reads 1.07% with the faces' power on top-36, and a face
0.52% on face-15, each on the worse of VDD and VSS (``ir_drop_pct`` of
the sign-off runs of ``runs/signoff-6.rst``,
``build/signoff/crp_top_1_3/report.json`` and ``crp_face_1_3/report.json``).
The top read 1.00% at 709.2 ps in release 1.2. The study that set the grid's pitches fed the
block at sources along every M9 strap (``runs/top-22.rst``, Power grid), so
these figures hold for a SoC grid that feeds each M9 strap.

The power figures take a fixed power for each memory macro.

.. list-table::
   :header-rows: 1

   * - macro
     - where
     - power assumed
     - from
   * - ``fakeram_256x128``
     - 12 in each face
     - 2.0 mW
     - ``signoff/crp_face.limits.toml``
   * - ``fakeram7_128x64``
     - 12 in the top
     - 1.0 mW
     - ``signoff/crp_top.limits.toml``
   * - ``fakeram_256x64``
     - 4 in the top
     - 1.0 mW
     - ``signoff/crp_top.limits.toml``

The sign-off run gives the workload power at TT: 56.0 mW for a
face of face-15 and 272.6 mW for the block of top-36 with its four
faces (``power_mw`` in the same reports, ``runs/signoff-6.rst``), at 666.7 ps. Release 1.2 gave
55.2 mW and 266.2 mW at 709.2 ps. From release 1.2 on, each memory is
clocked only in the cycles in which it is requested, so the memories' share of
the workload power falls. Release 1.1 gave 501.5 mW for the block and
98.75 mW a face (``runs/power-01.rst``).

Scan
----

The block has eight chains, shifted at 200 MHz (``scan_clk`` at 5.0 ns) with
``scan_mode`` and ``scan_en`` at 1. Each chain ``k`` runs from ``scan_in[k]``
through chain ``k`` of ``u_face0``, ``u_face1``, ``u_face2`` and ``u_face3``,
with a ``DLLx1`` lockup latch after each face clocked by that face's
``core_clk`` pin, and then through the top's own flops to ``scan_out[k]``
(``doc/floorplan.rst``, Scan, and ``flow/scan_stitch.tcl``).

Within a face the tree of the scan clock port comes first, and within a tree
the rising-edge flops come before the falling-edge ones. A lockup latch,
clocked by the launching flop, goes at every step from one tree to another
and at every step from a rising to a falling edge. Only chain 0 of a face
needs them (three latches), because it holds the falling-edge flops of the
pixel port. A face's chains 0 to 3 enter and leave in its south strip and
chains 4 to 7 in its north strip, on M4 at its west and east edges. The top's
own flops hang from one tap of the trunk, so their part of each chain needs no
latch. ``scan_en`` is wired to every SE pin and gets its buffer tree in
placement. It is also the test enable of every clock gate (14 in a face, 16
in the top), so the memories are clocked on every edge in SHIFT
(``build/LEVEL/reports/scan_swap.txt``).

The stitch reports of top-36 and face-15 give these chains
(``build/crp_top/reports/scan_stitch.txt``,
``build/crp_face/reports/scan_stitch.txt``).

.. list-table::
   :header-rows: 1

   * - chain
     - flops in each face
     - the top's own flops
     - flops in all
     - lockup latches
   * - 0
     - 1,345
     - 1,475
     - 6,855
     - 16 (3 in each face, 4 at the top)
   * - 4
     - 1,345
     - 1,475
     - 6,855
     - 4
   * - 2, 6
     - 1,345
     - 1,476
     - 6,856
     - 4
   * - 1, 3, 5, 7
     - 1,346
     - 1,476
     - 6,860
     - 4

Flops stay off the chains where the scan clock does not reach them (the four
camera-side enable flops of the pixel clock mux) and inside the synchronizers,
43 in a face and 3 in the top (``build/crp_face/reports/scan_swap.txt``,
``build/crp_top/reports/scan_swap.txt``).

The scan shift simulation of the top traces each chain through both netlists
and shifts a random pattern through all eight (``make sim-scan-shift-top``).
On top-36 it measured 6,855 to 6,860 cycles through the eight chains, and
the face's own run on face-15 (``make sim-scan-shift``) 1,345 to 1,346, both
as expected and with every checked bit right (``doc/verification.rst``, Scan
shift). In SHIFT every data port is timed at 1,500 ps against ``scan_clk``
(``constraints/crp_top/shift.sdc``). ``scan_mode`` and ``scan_en`` are held
constant in every mode, so a change of ``scan_en`` between shift and capture
is not timed by the block's constraints.

Hand-off views
--------------

``make handoff`` copies the views of both levels into
``build/handoff/crp_face`` and ``build/handoff/crp_top`` and writes their
checksums to ``build/handoff/SHA256SUMS`` (``flow/flow.mk``, HAND-OFF). Each
level gives the files below, where ``LEVEL`` is ``crp_face`` or ``crp_top``.
The face's files serve all four instances.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - mode
     - made from
     - estimate
   * - ``LEVEL.gds``
     - all
     - all
     - the routed DEF with the kit's cell layouts, and at the top the face's
       GDS
     - The memories are empty cells, because the fakeram macros have
       abstracts only (``flow/merge_gds.py``).
   * - ``LEVEL.lef``
     - all, written in the SS session
     - all
     - the routed level, occupied layers blocked (``flow/abstract.tcl``)
     -
   * - ``LEVEL_SS.lib``
     - SS
     - every mode, from the port clocks alone
     - the routed level and its parasitics, timed with
       ``constraints/LEVEL/views.sdc``
     - Yes. The memory arcs are those of the typical-only SRAM view, with no
       derate. At the top they also rest on the face's SS view.
   * - ``LEVEL_TT.lib``
     - TT
     - every mode, from the port clocks alone
     - as above
     - At the top it rests on the face's TT view.
   * - ``LEVEL_FF.lib``
     - FF
     - every mode, from the port clocks alone
     - as above
     - Yes. The memory arcs are those of the typical-only SRAM view, with no
       derate. At the top they also rest on the face's FF view.
   * - ``LEVEL.v``
     - all
     - all
     - the routed netlist (``6_final.v``). The top's holds each face as a
       ``crp_face`` cell.
     -
   * - ``LEVEL.spef``
     - one extraction with the platform's rules and the kit's resistance per
       via, used at every corner, as sign-off uses its own
     - all
     - the routed level's DEF (``flow/extract.tcl``). The top's covers its
       own wires.
     -
   * - ``crp_top_pins.csv``
     - all
     - all
     - the hub's pin list and the routed top's DEF, checked against the
       top's LEF (``scripts/pin_order.py``)
     -
   * - ``LEVEL_func_hi.sdc``
     - all
     - FUNC_HI
     - the mode's constraints, resolved against the routed netlist and its
       extracted wires (``flow/handoff_sdc.tcl``)
     - At the top they are resolved with the face views.
   * - ``LEVEL_func_lo.sdc``
     - all
     - FUNC_LO
     - as above
     - At the top they are resolved with the face views.
   * - ``LEVEL_shift.sdc``
     - all
     - SHIFT
     - as above
     - At the top they are resolved with the face views.

The views are timed with ``views.sdc``, which creates only the clocks on the
ports, with no driving cell, derate, case analysis or generated clock. Both
camera clocks then reach the pixel inputs through the mux, and one set serves
every mode. Drivers, derates and the choice of camera clock are left to the
level above (``flow/abstract.tcl``, ``constraints/crp_top/views.sdc``). The
memory arcs at SS and FF are therefore typical ones, and any slack that rests
on them is an estimate, as at sign-off (``runs/signoff-face-10.rst``).

The hand-off constraints are resolved on the routed level with its extracted
wires and propagated clocks (``flow/handoff_sdc.tcl``). Their stream, scan and
register-bus budgets name the reference register that sign-off's session of
each corner chooses: the maximum delays count from the register of the SS
session and the minimum delays from that of the FF session. Both come from the
flow's port reference sessions (``build/LEVEL/reports/final_ports_MODE_SS.sdc``
and ``_FF.sdc``), and the hand-off script refuses a mode whose port delays
those sessions do not cover one for one. A timing of the SoC at TT uses the
SS register for setup and the FF register for hold.

Open items and known weaknesses
-------------------------------

``signoff/pending`` lists one row of an own check at this commit: the face's
setup slack at placement, -35.6 ps with ideal clocks on the gradient's
products, which the routed face meets (``runs/signoff-6.rst``). The README's
Status section gives the sign-off state of each level. The following stand
in ``doc/verification.rst``.

- Release 1.0 only: a RATE write that reverses a switch can find the old
  branch enabled but no longer armed. The status then clears and the port
  opens a few nanoseconds before ``pix_clk`` skips one pulse, and the status is
  set again for a few cycles. No word is lost while the hub keeps its wait of
  64 ns and 48 core cycles after every RATE write, but a hub that starts on the
  RATE bits alone can lose one. The rate-switch bench counts these points
  (``FIGURE reverse_open_skips``). Release 1.1 mends it by the face's ECO,
  and release 1.2 carries the change in its RTL.
- Releases 1.1 to 1.3: in the changed mux, two RATE writes in consecutive
  cycles of a face's register bus would leave a branch's arm flop about 2 ns
  to resolve from metastability before the status clears. Through the command
  port two writes to a face are at least 9 core cycles apart, 6.0 ns at
  666.7 ps (``doc/design_review.rst``, RS-2).
- Release 1.3: each stream input carries about 90 ps of SLVT hold delay,
  because its timing counts from the reference register's clock with the
  derates on both trees and no common path. Hold at FF is thin (+4.8 ps in
  SHIFT at sign-off), and so is setup at SS on ``box_tready``, which that
  delay slows (+1.6 ps at sign-off, ``runs/signoff-6.rst``).
- Release 1.3: the close drops frames with ``box_tready`` high while an
  earlier frame's end pass keeps its queue nearly full, and counts each in
  DROPS_N (``doc/plan.rst``, Sorter and box output).
- Release 1.3: the face's own layout report (``reports/6_final_timing.txt``)
  counts its port budgets from a register that a session of both corners
  chooses before the extraction is read, so at the ports it can differ from
  sign-off. The sessions of one corner (``reports/final_ports_*``) give
  sign-off's figures within 0.2 ps on face-14 and on top-36.
- DR-1 (at most 9 cycles from a pair's FIFO read to its vote) needs the face's
  inner signals and is covered by an RTL assertion on every pair, not by the
  port-level bench.
- The 1.6 ns minimum pulse of the pixel clock mux is probed inside a face by
  the rate-switch bench only.
- Frames of different sizes ending in one core cycle are not covered.
  ``test=same_end`` places the ends of frames of one size only.
- Scan shift has its own simulation and is not part of the port-level bench.
- The netlist simulations have no delays, so they show function and polarity
  but not hold or glitches from the cells' own timing.
- The reset bench runs on the RTL only.
- A difference between the traced chains and the stitch reports fails the
  scan benches only through the length or polarity that it changes.
- Each focused bench runs one seed.
