flat-28: flat timing of top-28 against the top's own port reference
===================================================================

The flat timing of the routed top (``make flat-timing``) times top-28 with the
four faces of face-10 in their own cells and wires, in FUNC_HI, FUNC_LO and
SHIFT at SS and FF. These runs took that check from a hold miss on the input
ports to a pass, with the port budgets counted from the register that the top
alone counts from. Every run used four threads, on copies of the routed face
and top in a build folder of their own::

  make flat-timing BUILD=DIR THREADS=4 -o DIR/crp_top/6_final.v ...
  make flat-timing-bad BUILD=DIR THREADS=4 -o DIR/crp_top/6_final.v ...

The ``-o`` options name the routed netlists, parasitics, database and face
views, so that make takes them as they are. The stage stamps of the copies
name the folder that built them, and without ``-o`` every stage would run
again.

Failing lines
-------------

Setup met in every mode, but hold missed at FF on 166 port paths, and at SS on
one path in FUNC_HI and FUNC_LO and 46 in SHIFT, where hold is reported but not
judged::

  FUNC_HI  FF         142.0        0.0         0     -19.5    -2281.3       166         9 / 9  pending
  SHIFT    FF         620.7        0.0         0     -20.0    -2363.4       166         9 / 9  pending
  hold slack -19.5 ps, listed as flat_hold_FUNC_HI in signoff/pending

Every failing path at FF ran from an input port, ``box_tready`` into the box
output's data registers at 132 endpoints and ``cmd_tdata``, ``cmd_tvalid`` and
``cmd_tlast`` into the decoder at 34. The worst one counted its input delay
from a register of face 1::

   0.9  299.1 ^ u_face1/u_classifier.queue[6][28]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   0.0  299.1 v input external delay
   ...
 -19.5   slack (VIOLATED)

Cause
-----

The top's constraints set the stream and scan port delays against
``at_mean_arrival``, which takes the register nearest the mean clock arrival of
all registers of the clock. When the top is timed alone the faces are their
views, so only the top's 10,871 registers count. Flat, the 40,764 registers of
the faces count as well, and they are clocked earlier. The flat mean at FF is
therefore 23.3 ps before the top's, and the register nearest it sits in a face:

.. list-table::
   :header-rows: 1

   * - mean arrival of core_clk, FUNC_HI
     - SS
     - FF
   * - the top's registers
     - 514.3 ps
     - 352.5 ps
   * - the faces' registers
     - 492.6 ps
     - 323.0 ps
   * - all registers of the flat design
     - 497.2 ps
     - 329.2 ps

An earlier reference launches the inputs earlier, which takes the same time
off hold. The launch at the reference moved from 299.1 to 323.1 ps at FF, which
is exactly the 24.0 ps between the flat -19.5 ps and the top alone's +4.5 ps.

Fix
---

Each flat session now follows a session of the top alone
(``scripts/port_reference.tcl``). It loads the routed top with the face views
of its corner through ``flow/setup.tcl``, reads the top's extracted parasitics
and then the mode's own constraints, as sign-off does, so that the reference
is chosen on the extracted wires. It writes the port delays back as the timer
holds them (``reports/top_ports_MODE_CORNER.sdc``) and the reference's arrival
and the worst slack of each port group (``.txt``).

The top's ``functional.sdc`` and ``shift.sdc`` take the reference from
``port_reference`` where that variable exists, and call ``at_mean_arrival`` as
before where it does not. The constraints written back from the top's own
files came out the same line for line before and after this change, in every
mode at SS and FF (1,658 lines in the functional modes and 1,575 in SHIFT), so
sign-off and the flow's stages see no change.

``scripts/flat_timing.tcl`` reads the top alone's port delays and sets
``port_reference`` from them before it reads the flat constraints. It stops
when the file names no reference, several for one clock, a pin missing from
the flat design or a register inside a face. After the constraints are read,
the flat port delays must equal the top alone's line for line, or the run
ends in MISS. The report now names the reference with its arrival in both
sessions, and gives a table of port groups with the flat and the top alone's
slack.

``make flat-timing-bad`` refuses three cases, each in FUNC_HI at SS::

  flat_timing: FUNC_HI SS: setup slack -47.9 ps, not listed as flat_setup_FUNC_HI in /dev/null
  flat_timing: FUNC_HI SS: the reference register u_face2/g_grid[1].u_grid.finished[6][0]$_DFFE_PP_/CLK of core_clk lies inside a face
  flat_timing: FUNC_HI SS: 364 port delays of the top alone are missing and 364 others are set, such as ...

The first is the tighter core clock as before. The second
(``tests/cases/flat_face_reference.sdc``) names the face register that the
flat mean chose at SS. The third (``tests/cases/flat_mean_reference.sdc``)
reads the flat constraints without ``port_reference``, which is the old
behaviour.

Results
-------

A session of the top alone takes about 2 s and a flat session 8 to 10 s, so
``make flat-timing`` took 63 s for its twelve sessions.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS, before
     - hold WNS, after
     - hold endpoints failing, before and after
     - result, before and after
   * - FUNC_HI at SS
     - +11.3 ps
     - -0.2 ps
     - +18.2 ps
     - 1, 0
     - pass, pass
   * - FUNC_LO at SS
     - +11.3 ps
     - -0.2 ps
     - +18.2 ps
     - 1, 0
     - pass, pass
   * - SHIFT at SS
     - +135.7 ps
     - -8.8 ps
     - +15.4 ps
     - 46, 0
     - pass, pass
   * - FUNC_HI at FF
     - +142.0 ps
     - -19.5 ps
     - +4.5 ps
     - 166, 0
     - pending, pass
   * - FUNC_LO at FF
     - +142.0 ps
     - -19.5 ps
     - +4.5 ps
     - 166, 0
     - pending, pass
   * - SHIFT at FF
     - +620.7 ps
     - -20.0 ps
     - +3.0 ps
     - 166, 0
     - pending, pass

Setup WNS did not change, because the worst setup paths run between registers.
Inside the faces, hold stands at +12.8 ps at FF and +32.5 ps at SS in every
mode, against +12.8 ps for the face alone in the flow and +12.7 ps in its
sign-off, so we saw no loss there. The worst hold path of the top is still
``box_tready`` into ``u_box_out.box_tdata[25]`` at FF.

Reference registers
-------------------

The register that the top alone chooses is not the one that the top's
sign-off chose, although both count only the top's registers:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - top alone, flow
     - top alone, sign-off
     - flat mean, before
   * - FUNC_HI and FUNC_LO at SS
     - ``g_face[1].relay_rdata[12]``
     - ``g_face[0].u_close.u_sram2.write_data_q[48]``
     - ``u_face2/g_grid[1].u_grid.finished[6][0]``
   * - FUNC_HI and FUNC_LO at FF
     - ``g_face[2].u_close.u_sram1.read_data[50]``
     - ``u_sorter.keep_data[1287]``
     - ``u_face1/u_classifier.queue[6][28]``
   * - SHIFT at SS
     - ``g_face[1].relay_rdata[12]``
     - ``g_face[0].u_close.u_sram2.write_data_q[46]``
     - ``u_face1/g_grid[0].u_grid.u_sram_lo.write_data_q[75]``
   * - SHIFT at FF
     - ``g_face[2].u_close.u_sram1.read_data[50]``
     - ``g_face[2].u_close.u_sram2.read_data[37]``
     - ``u_face3/u_classifier.item_row[2][7]``

At FF, 1,278 registers of the top lie within 1 ps of the mean (661 at SS), so
which one is nearest depends on the extraction and on the timer. Sign-off
extracts the top again with its own via resistances and times it in OpenROAD.
In the flow's parasitics its FF register sits 0.4 ps from the flow's choice,
and its SS register 6.0 ps early. The flat run is held against the top alone
in the same parasitics and timer, which is what the port delay check compares.

Flat against the top alone
--------------------------

Worst slack in ps of each port group, flat, the top alone in the flow, and the
top's sign-off. The stream inputs are ``cmd_tdata``, ``cmd_tvalid``,
``cmd_tlast`` and ``box_tready``, and the stream outputs ``cmd_tready``,
``box_tdata``, ``box_tvalid`` and ``box_tlast``. A dash is a group with no
timed path, such as the scan ports' setup in the functional modes.

======= ====== ============== ========== ========= ============== ========= ======== =============
mode    corner group          flat setup top setup sign-off setup flat hold top hold sign-off hold
======= ====== ============== ========== ========= ============== ========= ======== =============
FUNC_HI SS     stream inputs  +43.5      +43.5     +47.0          +18.2     +18.2    +19.2
FUNC_HI SS     stream outputs +106.3     +106.3    +142.7         +95.6     +95.6    +128.8
FUNC_HI SS     scan_in        \-         \-        \-             +743.8    +761.1   +753.2
FUNC_HI SS     scan_out       \-         \-        \-             +182.8    +182.8   +212.6
FUNC_HI SS     pixel inputs   +321.9     +334.0    +334.6         +1468.5   +1480.8  +1480.5
FUNC_HI FF     stream inputs  +169.4     +169.4    +171.6         +4.5      +4.5     +3.9
FUNC_HI FF     stream outputs +229.2     +229.2    +251.7         +52.2     +52.2    +74.9
FUNC_HI FF     scan_in        \-         \-        \-             +347.2    +357.6   +362.4
FUNC_HI FF     scan_out       \-         \-        \-             +79.0     +79.0    +100.5
FUNC_HI FF     pixel inputs   +286.0     +292.6    +292.9         +1568.5   +1575.0  +1574.9
FUNC_LO SS     stream inputs  +43.5      +43.5     +47.0          +18.2     +18.2    +19.2
FUNC_LO SS     stream outputs +106.3     +106.3    +142.7         +95.6     +95.6    +128.8
FUNC_LO SS     scan_in        \-         \-        \-             +743.8    +761.1   +753.2
FUNC_LO SS     scan_out       \-         \-        \-             +182.8    +182.8   +212.6
FUNC_LO SS     pixel inputs   +543.4     +555.3    +555.9         +3070.4   +3082.7  +3082.5
FUNC_LO FF     stream inputs  +169.4     +169.4    +171.6         +4.5      +4.5     +3.9
FUNC_LO FF     stream outputs +229.2     +229.2    +251.7         +52.2     +52.2    +74.9
FUNC_LO FF     scan_in        \-         \-        \-             +347.2    +357.6   +362.4
FUNC_LO FF     scan_out       \-         \-        \-             +79.0     +79.0    +100.5
FUNC_LO FF     pixel inputs   +508.4     +514.9    +515.2         +3169.7   +3176.2  +3176.1
SHIFT   SS     stream inputs  +3022.9    +3022.9   +3026.4        +15.4     +15.4    +16.5
SHIFT   SS     stream outputs +3088.4    +3088.4   +3124.9        +95.6     +95.6    +128.8
SHIFT   SS     scan_in        +1489.8    +1510.4   +1560.1        +741.0    +758.3   +750.4
SHIFT   SS     scan_out       +2580.6    +2580.6   +2624.2        +182.8    +182.8   +212.5
SHIFT   SS     pixel inputs   +545.3     \-        \-             +2501.6   \-       \-
SHIFT   FF     stream inputs  +3150.0    +3150.0   +3151.9        +3.0      +3.0     +2.1
SHIFT   FF     stream outputs +3211.3    +3211.3   +3234.2        +52.2     +52.2    +75.3
SHIFT   FF     scan_in        +2366.3    +2378.5   +2398.9        +345.7    +356.1   +360.5
SHIFT   FF     scan_out       +2948.1    +2948.1   +2974.4        +79.0     +79.0    +100.8
SHIFT   FF     pixel inputs   +647.7     \-        \-             +2535.8   \-       \-
======= ====== ============== ========== ========= ============== ========= ======== =============

The stream ports and ``scan_out`` read the same to the 0.1 ps of the report
in the flat run and in the top alone, in every mode and corner, so those paths
now see the top's own budgets. ``scan_in`` and the pixel inputs end inside the faces, and read 6 to
21 ps lower flat in setup and hold alike. A face view checks a pixel pin with
one setup or hold value, while the flat run times the face's own clock path
to the capture register, about 110 ps at FF, with the top's 5% derates, which
accounts for about that loss. In SHIFT the top alone has no timed path from
the pixel inputs, because there its constraints take the pixel checks of the
views off.

Sign-off reads the stream inputs 0.6 to 3.5 ps differently from the flow,
through its other reference register and extraction, and the outputs 21 to
44 ps better in setup and hold. That gap lies between the timers and not in
the flat run. With the flow's parasitics, hold at ``box_tdata[64]`` at FF is
+52.8 ps in the router's timer and +75.9 ps in OpenROAD. The router's timer
counts the required time from the late arrival of its reference register
(382.0 ps) less 35.7 ps of reconvergence credit, and OpenROAD from the early
arrival of its own (``u_sorter.count[5]``, 323.3 ps) with none.

Not checked
-----------

- Only the port delays are judged against the top alone. The slack table is
  reported but has no limit, because the paths into the faces differ on
  purpose.
- The sign-off column of the inputs comes from sign-off's worst path at each
  endpoint, so an input group whose paths are never the worst at their
  endpoint is missing there. Sign-off was not run again.
- TT is not part of the flat check.
- The rows ``flat_hold_FUNC_HI``, ``flat_hold_FUNC_LO`` and
  ``flat_hold_SHIFT`` in ``signoff/pending`` no longer stand for a miss.
