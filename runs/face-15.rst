face-15: the face of release 1.3 with the port mends
====================================================

The face was synthesized, placed, clocked and routed again on the RTL of
8fd3ad5, with ``make final equiv LEVEL=crp_face THREADS=4``. The flow,
constraints and floorplan are face-14's (:doc:`face-14`). Two faults of the
pixel port changed the RTL:

- A pixel reset withdrew a pending RATE request when the core saw the pixel
  side's acknowledgement, up to about 20 ns after the pin fell on
  ``pclk_lo``, so a RATE write that reached the face in that time was lost
  and the port never opened. The request is now withdrawn on the reset pin
  synchronized straight into ``core_clk`` (``u_pix_reset_early_sync``).
- RATE bit 1 read the core's port level, which the pixel side sees two
  ``pix_clk`` flops later, so a hub that sent its first word on the read
  could lose it. Bit 1 now also waits for the pixel side's copy to come back
  (``u_ingest.u_open_seen_sync``), and falls as soon as the core sees the
  reset pin fall.

``test=rate_in_reset``, ``test=first_word`` and ``test=poll_in_reset`` failed
on the RTL before (18 of 80 writes lost, 37 of 200 rounds short, 18 of 24
rounds short) and pass now (``doc/verification.rst``). The new synchronizers
are named in the face's crossing entries and left out of the scan chains by
the scan swap.

.. list-table::
   :header-rows: 1

   * - figure
     - face-14
     - face-15
   * - synthesized cells
     - 41,732
     - 41,668
   * - setup WNS at SS, routed, extraction of record, flow's report
     - +21.3 ps
     - +23.0 ps
   * - hold WNS at FF, routed
     - +8.3 ps
     - +10.8 ps
   * - timing and electrical repair cells
     - 4,154
     - 3,545
   * - hold buffers
     - 1,848
     - 2,179
   * - placed logic cells
     - 47,373
     - 47,368
   * - SLVT share of logic cells
     - 12.8%
     - 12.5%
   * - routed design area with the macros, utilization
     - 24,390 um2, 62.5%
     - 24,401 um2, 62.5%

The worst setup path is the ingest read, ``u_ingest.read_word[1]`` into
``u_ingest.first_data[9]``, and the worst hold a scan input at FF. At
placement, with ideal clocks, the gradient's products missed setup by
35.6 ps (``u_gradient.product_y[0][5][16]``), where face-14 had placed with
no negative slack. The repair after the tree closed them, but CI's placed-slack
check fails on the placed figure, which ``signoff/pending`` lists as
``placed_setup_crp_face`` (:doc:`signoff-6`). The
first layout of the mends (afe5bbd, before the port's fall in a pixel reset)
gave +22.4 and +10.6 ps. Sign-off of this layout is in :doc:`signoff-6`.
