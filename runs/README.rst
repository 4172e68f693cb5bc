Layout runs
===========

Cell counts of the first synthesis are in :doc:`synthesis`, the face's
whole sign-off run on face-10 in :doc:`signoff-face-10`, the top's whole
sign-off runs on top-22 to top-28 in :doc:`top-22`, the flat timing of top-28
in :doc:`flat-28`, the clean rebuild and sign-off of both levels on face-11
and top-32 in :doc:`signoff-1`, the extraction of record in :doc:`top-33`, and
the clean rebuild and sign-off on face-11 and top-33 in :doc:`signoff-2`, the
face's functional ECO of release 1.1 (face-12) in :doc:`eco-01`, the baseline
of release 1.2's power and cells in :doc:`power-01`, release 1.2's face and
top in :doc:`face-13` and :doc:`top-34`, the rebuild of release 1.1 from its
own commit in :doc:`rebuild-1.1`, the clean
rebuild and sign-off of release 1.1 in :doc:`signoff-3`, and that of release
1.2 in :doc:`signoff-4`, release 1.2's layouts timed at 666.7 ps by path
class in :doc:`speed-01`, and release 1.3's face and top in :doc:`face-14` and
:doc:`top-35`, their sign-off on the working build in :doc:`signoff-5`,
the rebuild of release 1.2 from its own commit in :doc:`rebuild-1.2`, the
face and top with release 1.3's functional mends in :doc:`face-15` and
:doc:`top-36`, and their clean rebuild and sign-off in :doc:`signoff-6`.

Each row is one layout of a level at the slow corner (SS), with the scan
flops, lockup latches and clock gates in. A placed row is timed with placement
parasitics and ideal clocks, and a routed row with extracted parasitics and
propagated clocks. Routed rows up to top-32 read the router's own extraction,
which sign-off read up to 25 ps slower on setup; top-33 reads the extraction
of record, which equals sign-off's (:doc:`top-33`). WNS and TNS are the worse of FUNC_HI and FUNC_LO, which came
out equal in every run. Hold is not judged before the clock tree, and after it
is the worst of all modes at SS and FF. For a placed row, overflow is the
busiest spot of the router's trial route (``check_routability``), as a share of
what detailed routing fills with ease. For a routed row it is the global
route's overflow, and DRC is the count of the router's checker after fill.
Area is the report's design area with the macros, and utilization is that area
over the core.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - face-00
     - crp_face
     - placement, electrical repair only
     - -177.1
     - -8,238.7
     - not judged
     - not checked
     - not routed
     - 24,030
     - 57.7%
   * - face-01 (:doc:`face-01`)
     - crp_face
     - placement with timing repair
     - -0.7
     - -0.7
     - not judged
     - not checked
     - not routed
     - 24,261
     - 58.3%
   * - face-02
     - crp_face
     - as face-01, 20 ps setup margin
     - -8.7
     - -16.3
     - not judged
     - not checked
     - not routed
     - 24,279
     - 58.3%
   * - face-03 (:doc:`face-03`)
     - crp_face
     - as face-02, SLVT open to repair
     - +30.1
     - 0
     - not judged
     - 132%
     - not routed
     - 24,233
     - 58.2%
   * - face-04 (:doc:`face-03`)
     - crp_face
     - as face-03, legalized before repair
     - +35.9
     - 0
     - not judged
     - 132%
     - not routed
     - 24,236
     - 58.2%
   * - face-05
     - crp_face
     - placement, clock mux held to the south strip
     - -23.9
     - -608.3
     - not judged
     - not checked
     - not routed
     - 24,193
     - 58.1%
   * - face-06 (:doc:`face-06`)
     - crp_face
     - face-05 to detailed routing, extracted
     - +23.5
     - 0
     - +11.9
     - 0
     - 4
     - 24,447
     - 58.7%
   * - face-07 (:doc:`face-06`)
     - crp_face
     - as face-06, histogram bands 0.48 um apart
     - +21.5
     - 0
     - -3.3
     - 0
     - 0
     - 24,351
     - 58.5%
   * - face-08 (:doc:`face-06`)
     - crp_face
     - as face-07, hold repaired on extracted wires
     - +21.5
     - 0
     - +12.9
     - 0
     - 0
     - 24,403
     - 58.6%
   * - face-09 (:doc:`face-09`)
     - crp_face
     - as face-08, port buffers
     - +27.7
     - 0
     - +12.8
     - 0
     - 0
     - 24,385
     - 58.6%
   * - face-10 (:doc:`face-10`)
     - crp_face
     - face-09 with the memories streamed as black boxes
     - +27.7
     - 0
     - +12.8
     - 0
     - 0
     - 24,385
     - 58.6%
   * - top-00
     - crp_top
     - placement, electrical repair only
     - -1,724.3
     - -137,231
     - not judged
     - not checked
     - not routed
     - 185,388
     - 82.3%
   * - top-01 (:doc:`top-01`)
     - crp_top
     - placement with timing repair, regions on registers
     - -11,675.1
     - -16,047,963
     - not judged
     - not checked
     - not routed
     - 194,661
     - 86.4%
   * - top-02
     - crp_top
     - as top-01, regions with their logic
     - -3,010.6
     - -858,317
     - not judged
     - not checked
     - not routed
     - 185,861
     - 82.5%
   * - top-03
     - crp_top
     - as top-02, wires cut to 150 um
     - -3,313.8
     - -827,785
     - not judged
     - not checked
     - not routed
     - 185,841
     - 82.5%
   * - top-04 (:doc:`top-04`)
     - crp_top
     - as top-03, regions removed before repair
     - -2,167.0
     - -108,954
     - not judged
     - not checked
     - not routed
     - 185,547
     - 82.3%
   * - top-05 (:doc:`top-05`)
     - crp_top
     - as top-04, legalized before repair
     - -473.1
     - -11,399
     - not judged
     - not checked
     - not routed
     - 185,460
     - 82.3%
   * - top-06
     - crp_top
     - as top-05, placement to 3% overflow
     - -401.4
     - -13,803
     - not judged
     - not checked
     - not routed
     - 185,554
     - 82.3%
   * - top-07 (:doc:`top-07`)
     - crp_top
     - as top-05, east column region, face scan inputs false in functional modes
     - +48.4 (registers)
     - 0
     - not judged
     - not checked
     - not routed
     - 185,445
     - 82.3%
   * - top-08 (:doc:`top-07`)
     - crp_top
     - as top-07, face chain ends false as well, reset bound in SHIFT
     - +48.0 (registers)
     - 0
     - not judged
     - 124%
     - not routed
     - 185,479
     - 82.3%
   * - top-09 (:doc:`top-07`)
     - crp_top
     - as top-08, face chain ends taken through their pins
     - +52.1
     - 0
     - not judged
     - 122%
     - not routed
     - 185,509
     - 82.3%
   * - top-10 (:doc:`top-07`)
     - crp_top
     - top-09 repeated
     - +30.8
     - 0
     - not judged
     - 128%
     - not routed
     - 185,653
     - 82.4%
   * - top-11 (:doc:`top-11`)
     - crp_top
     - top-10 from the floorplan on the face-09 views, port buffers
     - +20.6
     - 0
     - not judged
     - not checked
     - not routed
     - 185,672
     - 82.4%
   * - top-12 (:doc:`top-11`)
     - crp_top
     - clock trunk of buffers, seven register taps
     - -61.5
     - -6,336.8
     - +10.1
     - not checked
     - not routed
     - 186,198
     - 82.6%
   * - top-13 (:doc:`top-11`)
     - crp_top
     - trunk of inverters, seven register taps
     - -44.0
     - -2,548.6
     - +10.1
     - not checked
     - not routed
     - 186,191
     - 82.6%
   * - top-14 (:doc:`top-11`)
     - crp_top
     - one tap for the top's registers
     - -56.4
     - -3,534.8
     - +9.4
     - not checked
     - not routed
     - 186,049
     - 82.6%
   * - top-15 (:doc:`top-11`)
     - crp_top
     - as top-14, stream logic held to the south of the east column
     - -41.3
     - -624.6
     - +9.6
     - not checked
     - not routed
     - 186,214
     - 82.6%
   * - top-16 (:doc:`top-16`)
     - crp_top
     - new synthesis with the table read relays, relays left free
     - -221.8 (placed)
     - -5,252.6
     - not judged
     - not checked
     - not routed
     - 185,984
     - 82.5%
   * - top-17 (:doc:`top-16`)
     - crp_top
     - relays in the region of their midpoint
     - +5.6
     - 0
     - +9.4
     - 218%, global route failed
     - not routed
     - 186,347
     - 82.7%
   * - top-18 (:doc:`top-16`)
     - crp_top
     - as top-17, placement density 0.40
     - +1.9
     - 0
     - +10.0
     - 284%, global route failed
     - not routed
     - 186,764
     - 82.9%
   * - top-19 (:doc:`top-16`)
     - crp_top
     - as top-17, logic driven by the east column kept there
     - +8.2
     - 0
     - +10.0
     - 0
     - stopped
     - 186,528
     - 82.8%
   * - top-20 (:doc:`top-16`)
     - crp_top
     - top-19 routed without electrical repair on global routes
     - +0.4
     - 0
     - +10.3
     - 0
     - 0
     - 186,718
     - 82.9%
   * - top-21 (:doc:`top-16`)
     - crp_top
     - as top-20, 20 ps setup margin on extracted wires
     - +19.2
     - 0
     - +10.3
     - 0
     - 0
     - 186,701
     - 82.8%
   * - top-22 (:doc:`top-22`)
     - crp_top
     - top-21's layout from the tree on, with face views that stop core_clk at
       the pixel root mux
     - +17.4
     - 0
     - +10.3
     - 0
     - 0
     - 186,463
     - 82.7%
   * - top-23 (:doc:`top-22`)
     - crp_top
     - as top-22, the last face's chain ends freed from the scan ports
     - +21.1
     - 0
     - +10.1
     - 0
     - 0
     - not read
     - not read
   * - top-24 (:doc:`top-22`)
     - crp_top
     - as top-23, M8 at 10.8 um and M9 at 21.6 um
     - +0.9
     - 0
     - +10.1
     - 0
     - 0
     - 186,655
     - 82.8%
   * - top-25 (:doc:`top-22`)
     - crp_top
     - top-24 with the ECO stage, hold buffers removed only
     - +4.8
     - 0
     - +10.2
     - 0
     - 0
     - not read
     - not read
   * - top-26 (:doc:`top-22`)
     - crp_top
     - top-24 with the ECO stage, hold buffers removed and made SLVT
     - +3.9
     - 0
     - +10.2
     - 0
     - 0
     - 186,660
     - 82.8%
   * - top-28 (:doc:`top-22`)
     - crp_top
     - as top-26, M7 straps at 10.8 um
     - +20.4
     - 0
     - +10.1
     - 0
     - 0
     - 186,749
     - 82.9%
   * - top-27 (:doc:`top-22`)
     - crp_top
     - as top-24, a midway register stage on each face's register bus
     - stopped in routing
     -
     -
     -
     -
     -
     -
   * - face-11 (:doc:`face-11`)
     - crp_face
     - face-10 on the outline for 62 to 63%, 128.088 x 312.12
     - +34.9
     - 0
     - +13.0
     - 0
     - 0
     - 24,427
     - 62.6%
   * - top-29 (:doc:`top-29`)
     - crp_top
     - top-28 on the outline of face-11, box output starting packets only into an empty register
     - -80.5
     - -3,038
     - +10.6
     - not read
     - 0
     - 175,858
     - 81.7%
   * - top-30 (:doc:`top-29`)
     - crp_top
     - as top-29, midway register stage on each face's register bus
     - stopped in routing
     -
     -
     - not read
     -
     -
     -
   * - top-31 (:doc:`top-29`)
     - crp_top
     - as top-30, north strip 48.6 um
     - +6.2
     - 0
     - +4.5
     - not read
     - 0
     - 176,207
     - 81.8%
   * - top-32 (:doc:`top-29`)
     - crp_top
     - as top-31, ECO and report on the port reference of the extracted top
     - +19.0
     - 0
     - +10.0
     - not read
     - 0
     - 176,197
     - 81.8%
   * - top-33 (:doc:`top-33`)
     - crp_top
     - as top-32, on the extraction of record, hold at the ports from the FF
       reference, ECO margins of 30 and 15 ps
     - +16.3
     - 0
     - +11.4
     - not read
     - 0
     - 176,247
     - 81.8%
   * - face-12 (:doc:`eco-01`)
     - crp_face
     - face-11 changed by the functional ECO of release 1.1: 21 cells added,
       none moved, 31 nets routed again, on the extraction of record
     - +40.0
     - 0
     - +9.4
     - not read
     - 0
     - 24,430
     - 62.6%
   * - top-34a (:doc:`top-34`)
     - crp_top
     - top-33's netlist placed with repair to the limits: no 150 um length
       limit, none of the router's crosstalk buffering
     - +59.8
     - 0
     - not judged
     - not checked
     - not routed
     - 174,549
     - 81.1%
   * - top-34b (:doc:`top-34`)
     - crp_top
     - as top-34a, with a trunk along the north strip and a tap for each
       slice and for the east column; tree stage only
     - +1.2
     - 0
     - -56.4 at FF on global routes
     - not checked
     - not routed
     - 174,810
     - 81.2%
   * - face-13, first (:doc:`face-13`)
     - crp_face
     - release 1.2's RTL with the memories' clock gates, repair to the
       limits, margins of release 1.1
     - +3.0
     - 0
     - +10.8
     - not read
     - 0
     - 24,403
     - 62.5%
   * - top-34, first (:doc:`top-34`)
     - crp_top
     - release 1.2's RTL on the first face-13, repair to the limits, hold
       only on extracted wires with 10 ps in hand
     - +16.2
     - 0
     - -6.3
     - not read
     - 0
     - 174,867
     - 81.2%
   * - face-13 (:doc:`face-13`)
     - crp_face
     - as the first face-13, 5 ps of hold and 10 ps of setup in hand at
       routing
     - +14.8
     - 0
     - +8.8
     - not read
     - 0
     - 24,408
     - 62.5%
   * - top-34, stale (:doc:`top-34`)
     - crp_top
     - 20 ps of hold in hand at routing, ends under 3 ps on the extraction of
       record buffered in the ECO stage; placed on the first face-13's views
       and routed on face-13's
     - +21.5
     - 0
     - +5.4
     - not read
     - 0
     - 174,861
     - 81.2%
   * - top-34 (:doc:`top-34`)
     - crp_top
     - as the stale top-34, every stage on face-13's views; equal byte for
       byte to CI's build at 4fe8531
     - +23.0
     - 0
     - +4.6
     - not read
     - 0
     - 175,092
     - 81.3%
   * - face-14, first (:doc:`face-14`)
     - crp_face
     - release 1.2's RTL, constraints and flow at 666.7 ps
     - +12.0
     - 0
     - +7.6
     - not read
     - 0
     - not read
     - not read
   * - face-14 (:doc:`face-14`)
     - crp_face
     - 40 ps minimum delay on the register bus, 10 ps port margin in layout
     - +21.3
     - 0
     - +8.3
     - not read
     - 0
     - 24,390
     - 62.5%
   * - top-35, first (:doc:`top-35`)
     - crp_top
     - release 1.2's RTL, constraints and flow at 666.7 ps, on the first
       face-14
     - -25.9
     - -602.5
     - +27.3 at SS, hold at FF not read
     - not read
     - 0
     - not read
     - not read
   * - top-35a to top-35e (:doc:`top-35`)
     - crp_top
     - port margins, SLVT hold delay at the stream inputs, SLVT root mux,
       trim stage, on face-14
     - -66.5 to -23.9
     - not read
     - +4.5 to +6.0
     - not read
     - 0
     - not read
     - not read
   * - top-35 (:doc:`top-35`)
     - crp_top
     - two-entry box output buffer, new synthesis, with the steps of top-35e
     - +22.1
     - 0
     - +6.3
     - not read
     - 0
     - 175,008
     - 81.3%
   * - face-15, first (:doc:`face-15`)
     - crp_face
     - RATE request withdrawn on the reset pin, RATE bit 1 after the pixel
       side's copy (afe5bbd)
     - +22.4
     - 0
     - +10.6
     - not read
     - 0
     - not read
     - not read
   * - face-15 (:doc:`face-15`)
     - crp_face
     - RATE bit 1 also falls on the reset pin (8fd3ad5)
     - +23.0
     - 0
     - +10.8
     - not read
     - 0
     - 24,401
     - 62.5%
   * - top-36, first (:doc:`top-36`)
     - crp_top
     - close's queue of eight with room for the END, drops counted (afe5bbd),
       on the first face-15
     - +14.3
     - 0
     - +7.0
     - not read
     - 0
     - 175,376
     - 81.4%
   * - top-36 (:doc:`top-36`)
     - crp_top
     - START hold in the close (8fd3ad5), on face-15; equal byte for byte to
       the clean build of :doc:`signoff-6`
     - +1.7
     - 0
     - +4.1
     - not read
     - 0
     - 175,590
     - 81.5%

face-02, top-06 and top-18 were tried and dropped. At top-07 and top-08 the report
gives 0.0 ps, which is lockup latches borrowing time at their D pins (see
:doc:`top-07`), and the table gives the worst path that ends at a register
or a port instead.

The top runs up to top-06 read the face views of face-03, and those from
top-07 on the views of face-04.

Early sign-off
--------------

The early check (``signoff run ... --early``) was run on the placed DEF of
face-04 and top-10.

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - verdict
   * - crp_top
     - ``signoff/crp_top.toml`` as committed
     - SIGNOFF PARTIAL, lock, placement, constrained, exceptions and sdc pass
   * - crp_face
     - ``signoff/crp_face.toml`` as committed
     - SIGNOFF FAIL in sdc
   * - crp_face
     - a copy with the pixel port entries ahead of ``name = "*"``
     - SIGNOFF PARTIAL, all five pass

The face fails because the first ``[[timing.port]]`` entry that matches a
port binds it, and the face's ``name = "*"`` entry for FUNC_HI and FUNC_LO
stands ahead of the pixel entries::

  fail input_delay/FUNC_HI: pix_data[0], pix_data[10], pix_data[11] and 64 more:
       [0.1, 1.28] ns as written at SS (min at most 0, max at least 0.4255)

The top's check also notes that the setup false paths through the faces'
scan pins (``functional.sdc`` lines 56 and 57) lie inside one clock and need
the project's proof or an assertion that ``scan_en`` is 0 in the functional
modes.
