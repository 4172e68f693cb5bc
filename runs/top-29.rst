top-29 to top-31: the top on the smaller outline
================================================

These runs put the top on the outline that follows from face-11, with the box
output's new packet start in the RTL. Each was built with
``make final LEVEL=crp_top THREADS=4``.

top-29: setup on the register bus
---------------------------------

With the faces 4.1 um narrower and 10.3 um lower, the die is 586.872 x 367.2.
Placement already missed setup, and the miss grew through routing::

  mode FUNC_HI, corner SS, placement parasitics, ideal clocks
  worst slack max -39.9
  SS                -80.5      -3038.3       27.9          0.0   (6_final)

The worst paths were the register bus between the decoder in the east column
and the relays above the faces, up to 680 um long. The read data of face 0
(``g_face[0].relay_rdata[5]`` to ``u_cmd.rdata_q[5]``) went through 16
repeaters of about 40 ps each, where top-28 had had 14 of 33 ps on the same
distance. Placement repair had stopped early, because it took the decoder's
own address register (``u_cmd.reg_addr[7]``) to be out of reach: the buffer
tree of that bus net took the register's hold loop 600 ps out and back.

The fix is the midway register stage on each face's bus that was tried at
2a3e123 and taken out because the box output then sent a packet ahead of a
queued reply. With the box output mended, the stage returns, and every bench
run passes with it.

top-30: the corridor under the north strip memories
---------------------------------------------------

With the midway stage, placement met setup with +54.1 ps. Global routing
missed setup by 163 ps at ``u_face3/reg_addr[6]`` and its repair was taken
back. Detailed routing did not converge: 212 violations after eleven passes,
then 29 to 500 in every round of repair on the extracted wires, and shorts
between nets (248 warnings that a net touches another net's metal), which read
as a setup miss of 628 ps at ``g_face[2].relay_entry_data[1]``. The run was
stopped in that repair.

The global route's congestion report puts almost all of the overflow at y 320
to 345 and x 200 to 550::

  (x, y) bin   edges   overflow
  400, 320       403        592
  450, 320       283        490
  350, 320       321        433
  250, 320       221        299

That is the east-west corridor between the faces' north edge (320.76) and the
close memories (from 344.5), 23.8 um high and 3.4 um under each region
memory, through which the register bus, the table reads, the results and the
midway and relay registers of all four faces pass. Only M7 crosses the faces,
so there is no other way east. top-27 had stopped in routing the same way
with the midway stage on the larger outline.

The north strip goes from 45.36 to 48.6 um, which the memories, flush with
the core's north edge, leave entirely to the corridor: 27 um under the close
memories and 6.6 um under the region memories. The die becomes 586.872 x
370.44, 217,402 um2, under the outline goal of 218,000 um2, at an aspect of
1.584.

top-31
------

With the taller strip, global routing left about half the overflow of top-30
and its repair ended at -11.3 ps. The first pass of detailed routing stopped
with 776 markers, and the repair on the extracted wires routed them away (0
markers on the filled layout). The flow's report then read +6.2 ps setup at
SS and +4.5 ps hold at FF.

The flat timing disagreed, and so did a session of the top alone that reads
its extracted wires before the constraints, as sign-off does::

  FUNC_HI  SS         -19.7     -432.7        70      28.2  ...  MISS
  slack box_tready input setup -19.7
  slack cmd_tdata input setup -10.0

The stream inputs' budgets count from the register nearest the mean clock
arrival. The flow's stages read the constraints before the extracted wires,
so they chose that register, and its arrival, on other wires, and put the
stream inputs 26 ps ahead of sign-off's timing. The ECO stage now counts the
port budgets from the register that the extracted top gives at SS in each mode
(a stage of its own runs the port reference script on the routed database).
With the register given, the constraints no longer propagate their mode's
clocks as a side effect of measuring the mean, which left FUNC_HI on ideal
clocks in the first try, so the ECO and the final report propagate every
mode's clocks themselves.

top-32
------

top-32 is top-31 with that ECO stage. The ECO starts from -20.4 ps, as the
top alone does, and ends at +20.5 ps setup and +10.7 ps hold. The final report
uses the same port reference.

.. list-table::
   :header-rows: 1

   * - figure
     - top-29
     - top-30
     - top-31
     - top-32
   * - die (um)
     - 586.872 x 367.2
     - 586.872 x 367.2
     - 586.872 x 370.44
     - 586.872 x 370.44
   * - setup WNS at placement, SS
     - -39.9
     - +54.1
     - +23.4
     - as top-31
   * - setup WNS after global route repair
     - -157.3
     - -163.0
     - -11.3
     - as top-31
   * - global route overflow left after its repair
     - 10,464
     - 15,322
     - 6,850
     - as top-31
   * - router markers on the final layout
     - 0
     - stopped
     - 0
     - 0
   * - setup WNS at SS, final report
     - -80.5
     - stopped
     - +6.2
     - +19.0
   * - hold WNS at FF, final report
     - +10.6
     - stopped
     - +4.5
     - +10.0
   * - flat setup at SS, hold at FF
     - not run
     - stopped
     - -19.7, +10.7
     - +7.4, +5.8

The top's own sign-off on top-32's layout, rebuilt from a clean checkout, is
in ``runs/signoff-1.rst``.

Hold on the top
---------------

The thinnest hold of the top is on the stream inputs at FF: +5.8 ps on
``cmd_tdata`` and +6.6 ps on ``box_tready``, in the top alone and flat alike.
The input delay of 0 counts from the reference register, which at FF is
``g_face[3].midway_wdata[19]``, clocked at 293.1 ps (early derate), while the
decoder's input register ``u_cmd.in_data_q[10]`` is clocked at 363.8 ps (late
derate). Six hold buffers on each of these inputs take up the 70 ps::

   0.0  293.1 v input external delay
  12.4  305.9 v input51828/Y (BUFx2_ASAP7_75t_R)
  11.8  317.7 v hold74811/Y (BUFx2_ASAP7_75t_R)
  ...
  16.9  385.3 v hold78311/Y (BUFx4_ASAP7_75t_R)
   5.8   slack (MET)

The ECO stage repairs hold with 10 ps in hand against the reference that the
extracted top gives at SS (``u_sorter.keep_data[409]``), which it uses at both
corners. At FF the register nearest the mean is another one, so these inputs
keep 5.8 ps rather than the repair's 10.
