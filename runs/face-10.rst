face-10: memories streamed as black boxes
==========================================

Cause
-----

The full sign-off of face-09 failed in drc on one rule, while the router's
checker had found nothing::

  FAIL  drc  3 of 4 items passed
    fail rule/M4.S.2: 100 of 'Min. horizontal spacing between M4 : 40nm' at (49.38, 114.54) in crp_face,
         (49.38, 115.69) in crp_face, (49.40, 114.54) and 97 more; stock blocks have none

The markers stood in columns along the pin edges of the ``fakeram_256x128``
macros, 1.152 um apart. The kit ships these memories as LEF abstracts only,
and the GDS merge left each one as KLayout had read it from the LEF, with
every pin drawn on ``M4.PIN`` (40/251). Sign-off counts pin shapes as metal.
In the abstract, each signal pin spans x = 0 to 0.024 um and the VSS and VDD
straps start at x = 0.048 um, so wherever a pin lies beside a strap (every
fourth pin, where the 0.288 um pin pitch meets the 0.384 um strap pitch) the
two are 24 nm apart. That makes 67 such places in each macro. The LEF's M4
obstruction covers the whole macro, so the router never sees them.

The routed wires were not at fault. On all twelve macros every routed M4
shape inside the outline lies on a signal pin (3,204 pins reached, none
overrun), and the pin shapes sit where the DEF places them in both N and FN.

Fix
---

``merge_gds.py`` now clears every placed master that gets no drawn layout, so
the memories are streamed as empty cells. Sign-off then takes them as black
boxes, draws them as their LEF pins, and leaves markers among those pins to
the abstract. Only the GDS was made again, from the DEF of face-09.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - face-09
     - face-10
   * - drc, rule items failed
     - 1 (M4.S.2)
     - 0
   * - M4.S.2 markers in the 93 windows of seed 1
     - 100
     - 0
   * - M4.S.3 markers, a stock rule not judged
     - 217
     - 17
   * - stock markers, not judged
     - 31,675
     - 31,475
   * - router markers after fill
     - 0
     - 0

Sign-off
--------

``signoff run signoff/crp_face.toml --only drc`` on ``6_final.gds`` of
face-10::

  PASS  drc          3 of 3 items passed, 791 s
        note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
        note: the deck ran on 93 of the die's 462 windows; --seed draws others

With ``--seed 2`` drc passed as well (3 of 3 items, 762 s). Its windows held
183 of the macros' pins in six windows, and sign-off left every marker among
them to the abstract. Sign-off still draws the abstract into each window, so
the deck sees the same 24 nm gaps, and a routed wire that ran past a pin into
the macro would fall among them too. That case is left to the router's
checker, which reads the LEF's M4 obstruction.

The rest, on the same database::

  PASS  routing      6 of 6 items passed, 407 s
  PASS  electrical   19 of 19 items passed, 419 s
  PASS  slack        54 of 54 items passed, 420 s
  PASS  clocks       24 of 24 items passed, 831 s
  figures: period_ns=0.7092 setup_slack_ns=0.034934 hold_slack_ns=0.012671
  PASS  lvs          7 of 7 items passed, 59 s

Not checked here: the rest of sign-off, and the top's GDS, which
``merge_gds.py`` now also writes with its memories empty.
