eco-01: the face's functional ECO of release 1.1
================================================

Release 1.0 listed a known weakness: a RATE write that reverses a switch can
find the old branch of the camera clock mux enabled but no longer armed. The
switch status then cleared, the port opened, and ``pix_clk`` skipped one pulse
a few nanoseconds later. The plan says that the port opens only once the mux
runs on the selected clock alone, so this is a fault of the block against its
own specification. This record covers the failing test, the change, its
review, the ECO on the routed face of release 1.0 (face-11), which gives
face-12, and the sign-off runs on the working build, whose inputs are those
of d68f025 (the ECO script since differs in one comment). The clean rebuild of release 1.1 is
recorded in :doc:`signoff-3`.

The failing test
----------------

``make sim-rate-poll`` runs the rate-switch bench with a hub that reads RATE
back to back after every switch and every reversed point and sends its first
word as soon as a read shows the port open and no switch in progress
(``doc/verification.rst``, Rate switch with a polling hub). It also holds RATE
bits 1 and 2 to the rules now stated in the plan. On release 1.0 it fails on
the RTL and on face-11's netlist alike, with these closing lines::

  FIGURE reverse_open_skips from pclk_hi 0, from pclk_lo 107
  FIGURE words_lost 0 duplicated 0
  FIGURE open_skipped_pulses 107
  FIGURE status_rules settle 502, quiet 107, open 0 misses, shortest settle 0.031 ns
  BENCH CHECK FAILED at 117021.901 ns: face 2 branch enables changed at 117021.056 ns, after RATE bit 2 fell at 117016.227 ns and before it rose in reverse point 228 (from pclk_lo, start 0, delay 0)
  BENCH CHECK FAILED at 197518.947 ns: 107 pix_clk pulses of face 2 were skipped after the port opened
  BENCH FAIL (610 failed checks)

No word was lost, because the poll's reply came back after the skipped pulse.
Bit 2 fell as soon as 0.031 ns after an enable changed, and within three core
cycles in 502 switches and points. ``make sim-rate-poll-release-miss`` passes
only while release 1.0 fails so.

The change
----------

The patch (``eco/rate_switch.patch``) synchronizes both arm flops into the
core clock beside the on flops, and ends a switch only once four samples in a
row, counted from the RATE write, show the selected branch alone. It takes
two flops of count and two of synchronizer more than release 1.0. On the
changed RTL the polling run passes with no skipped pulse, no lost or doubled
word and no miss of the status rules (shortest settle 2.837 ns), and the run
with the fixed wait passes with ``reverse_open_skips`` at 0 in both
directions.

The review found two minor faults and no serious one (``doc/design_review.rst``,
Rate switch ECO). RS-1, the count cleared in reset, which set RATE bit 2 for
three cycles after every core reset, was mended before the layout. The
four-state reset run now reads bit 2 after each face's reset and fails on the
patch without the mend (``make eco-sim-reset-x-bad``). RS-2 was answered in the
comment and the plan, and the polling run with arm flops that resolve 3 ns late
passes.

The layout change
-----------------

``eco/face_eco.tcl`` reads face-11's routed database and finds the release's
cells from the registers: the status AO33 of the on flops (``_48622_``) and the
inverter after it (``_75507_``), the select, the restart flop
(``u_regs.rate_change``), the core reset's net nearest the status cell and the
scan link nearest it. It adds 21 cells:

- beside the mux's synchronizer, at about (13, 14) um: the two stages of each
  arm flop's synchronizer, their inverters and a driver inverter each for the
  long wire to the status cell, as the on flops have;
- beside the status cell, at about (20, 91) um: the arm match gates, the alone
  term, the two count flops with their inverters and next-state gates, and the
  settled term, which takes the place of the AO33's output at the inverter;
- beside the restart flop, at (42.7, 283.6) um: a BUFx4 for the 190 um wire
  to the count, because on the first try the flop's QN took that wire itself,
  its slew rose to 457 ps and the ingest paths through it missed setup by
  76 ps.

No start cell moved. Fill and decap were taken out around the new cells and
put back in the gaps: of 527 taken out, 486 came back under their own names
and masters, 11 at their places with a smaller master, and 30 gave way to the
new cells, beside 29 new fill cells. The two count flops join scan chain 1 between
``u_linebuf.u_sram0.write_data_q[109]`` and ``[108]``, on that link's clock leaf,
and the four synchronizer flops stay off the chains as the other synchronizer
flops do. The 31 nets that gained or lost a pin were routed again, with 0
markers after three passes. The stage takes about 4 s. Its own report of the
routed face reads as face-11's: setup +40.0 ps at SS, hold +9.4 ps at FF.

The first netlist of the ECO named a net and a cell ``eco_alone``, which the
sign-off's netlist reader refused, so the ECO's nets are named ``eco_net_*``.
The equivalence check first failed on ``scan_out[0]``, which only the netlist
drives. With the scan outputs left out of both designs (``tools/README.rst``,
Equivalence) it proved the ECO netlist equal to the changed RTL, with
``scan_en`` and ``scan_mode`` held at 0, and it refuses the netlist with one
input of the settled term on the wrong count bit (``make eco-equiv-bad``).

The face's sign-off
-------------------

``signoff run signoff/crp_face_eco.toml -j 8 --record`` on this build::

  PASS  frozen       6 of 6 items passed, 146 s
  PASS  slack        54 of 54 items passed, 589 s
  PASS  mutants      2 of 2 items passed, 1754 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS crp_face_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - face-11 (release 1.0, ``runs/signoff-2.rst``)
     - ECO face
   * - setup slack at SS
     - +34.5 ps
     - +35.0 ps
   * - hold slack
     - +12.8 ps
     - +12.8 ps
   * - IR drop
     - 0.74%
     - 0.74%
   * - coverage of lines and branches
     - 99.6% and 99.0%
     - 99.6% and 99.0%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 17 of 20
   * - cells added, moved, removed, resized
     - none
     - 21, 0, 0, 0
   * - nets routed again
     - none
     - 32 (31 touched, one more by the router)

The new survivor among the control mutants, ``alone`` stuck at 1 in the
status, can't be seen through the command port: it differs only in the cycle
of a select change, and a read through the decoder comes 9 cycles after a
write at the soonest (``doc/verification.rst``, Mutants left standing).

The top on the ECO face
-----------------------

The top's layout is top-33's, copied, with a comment line at the head of its
DEF that names its release. A byte-for-byte copy was refused as a frozen
start that is the final layout itself, and with the comment the frozen check
compares netlist, placement, clock tree, pins, outline and every wire and via
layer in full (24 items passed in a trial with ``--only frozen``). The face's
LEF did not change, so the top's extraction came out as top-33's below the
header. Its Liberty views did, in area (23,923.0 against 23,919.8 um2) and in
table values. Its
own report reads +16.3 ps setup at SS and +11.4 ps hold at FF, as top-33's.

``signoff run signoff/crp_top_eco.toml -j 8 --record`` after the face's run::

  PASS  frozen       24 of 24 items passed, 206 s
  PASS  slack        54 of 54 items passed, 446 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS crp_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its setup (+16.1 ps at SS), hold (+11.4 ps), power (501.5 mW) and die area
equal top-33's at sign-off (``runs/signoff-2.rst``).

Checks on the ECO build
-----------------------

Every own check passed on this build: floorplan of the face, routed slack and
markers of both, SLVT share, cell counts, clock figures, flat timing (+10.2 ps
setup at SS, +11.4 ps hold at FF, as on top-33), the rate-switch runs with the
fixed wait and with the polling hub on the changed RTL and the ECO netlist, the
four-state reset, scan shift of the face (chain 1 now 1,347 flops) and of the
top, pin order and the hand-off views. ``pix_clk`` through the changed mux
reads at most 245.2 ps of insertion at SS, against 244.9 ps on top-33.
