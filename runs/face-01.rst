face-01: timing repair at placement
===================================

The face came to placement with only electrical repair, and missed the core
clock by 177 ps (face-00). The worst paths ran from the ingest's pair register
into the line buffer's alignment registers, through the high-fanout select
nets that the electrical repair had only buffered for slew::

  u_ingest.first_pair[1]$_DFF_P_/QN     58.59
  load_slew3480/Y (BUFx3)              126.71   501.08
  u_linebuf.previous_pair[15]$_DFF_P_/D         826.05   -177.08 (VIOLATED)

Nothing in these paths needs more than one cycle, so we added setup repair
after the electrical repair in ``flow/place.tcl`` and estimated the clock nets
with M5's resistance (``set_wire_rc -clock -layer M5``), where the tree will be
routed, in place of the platform's clock value of about 51 ohm/um.

.. list-table::
   :header-rows: 1

   * - figure
     - face-00
     - face-01
   * - WNS, FUNC_HI and FUNC_LO (ps)
     - -177.1
     - -0.7
   * - TNS (ps)
     - -8,238.7
     - -0.7
   * - failing endpoints
     - 163
     - 1
   * - design area (um2)
     - 24,030
     - 24,261

The line buffer paths closed with sizing and a few buffers. What remained was
the gradient lane, a chain of four FAx1 carries and a MAJ cell::

  u_linebuf.previous_left[1]$_DFFE_PP_/QN    82.63
  _68033_/CON (FAx1) ... _68064_/SN (FAx1)
  u_gradient.gradient_y[0][8]$_DFF_P_/D       659.40    -0.74 (VIOLATED)

With 20 ps of setup margin for the clock tree and SLVT still barred
(face-02), repair could not go past this chain and the worst slack fell to
-8.7 ps. The chain is the ripple adder that synthesis maps for the gradient
differences, so the next step was to open SLVT to repair (:doc:`face-03`).
