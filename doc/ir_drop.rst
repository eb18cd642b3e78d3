IR drop record
==============

The static drop of ``ovc`` is counted from the supply taps to the supply pins
of every cell and macro. Each rail enters at six TopMetal2 taps, and the
analysis of ``make ir-maps`` feeds it at sign-off's source points, which are
the centres of the taps. The analysis takes the activity of a workload from
the bench on the routed netlist, reads the power at the typical corner
(1.2 V, 25 C) with extracted wires, and solves each rail at the workload's
power and at 1.25 times it.

The specification's limit is 2% per rail at 1.25 times the virus workload's
power, which is 24 mV. At the virus power itself it is 1.6% (19.2 mV), and
that is also the limit of sign-off's drop check. The case at 1.25 times is
solved by the project's analysis alone.

Figures are from run 16 unless another run is named. Run 17, the sign-off
of release 1.0, rebuilt the same final DEF byte for byte, and its drop
analysis gave the same figures and the same four maps. Run 18 added the
currents of the supply taps and the current density of the top metals to
the analysis, on the same DEF, and again gave the same drops. Run 19, the
sign-off of release 1.1, rebuilt the same DEF and gave the same drops, maps,
tap currents and densities.
Every power and drop figure in this note counts the SRAM macros at the power
of their typical views and is an estimate for that reason (section SRAM
power).

Drops of record
---------------

``make signoff`` in run 16 ran ``make ir-maps`` on the final DEF after the
sign-off run. All figures in this table are estimates.

.. list-table::
   :header-rows: 1

   * - workload, solution
     - power solved
     - VDD, 1x
     - VDD, 1.25x
     - VSS, 1x
     - VSS, 1.25x
   * - virus, project's analysis
     - 224.91 mW (sign-off's)
     - 7.70 mV (0.64%)
     - 9.63 mV (0.80%)
     - 4.94 mV (0.41%)
     - 6.18 mV (0.52%)
   * - sustained, project's analysis
     - 158.67 mW (the analysis')
     - 5.56 mV (0.46%)
     - 6.95 mV (0.58%)
     - 3.62 mV (0.30%)
     - 4.53 mV (0.38%)
   * - virus, sign-off
     - 224.91 mW
     - 7.04 mV (0.59%)
     - not solved
     - 4.39 mV (0.37%)
     - not solved
   * - limit
     -
     - 19.2 mV (1.6%)
     - 24 mV (2%)
     - 19.2 mV (1.6%)
     - 24 mV (2%)

The virus is solved at sign-off's power. From the same activity, sign-off
reads 224.91 mW and the analysis 207.01 mW. Run 14 traced the difference to
the scan flops. Sign-off's timer counts each flop's internal power table
without a condition on top of the conditional table that holds, while the
analysis follows the library. Because sign-off judges the virus drop at its
own power, the analysis takes ``power_mw`` from sign-off's report of the same
DEF and raises each instance's power by the same factor (1.087 in run 16).
The sustained workload, which sign-off does not judge, keeps the analysis' own
power.

Both workloads have their worst pins at the same places. On VDD it is a
filler at the east edge of the core half way up (3,066.72, 1,020.60 um). On
VSS it is ``u_fig_queue.u_ram_3.u_macro_clock_driver``, the driver of that
macro's clock branch (668.14, 1,024.02 um). Sign-off's solution finds its
worst VDD pin in the same place (3,063.49, 1,020.72 um) and its worst VSS pin
at ``rebuffer30618`` (2,793.14, 963.57 um). The project's solution reads 9%
more on VDD and 13% more on VSS than sign-off's at the same power, so it is
the stricter of the two.

Drop maps
---------

Each map shows the worst drop of the cell pins in 10 um tiles at 1.25 times
the power solved, with the macros outlined and the rail's taps filled. The two
workloads share one colour scale per rail. The maps were drawn by
``make ir-maps`` in run 16 from the analysis' pin voltages, and are estimates
like the figures above.

.. image:: ../runs/16_ir_virus_vdd.png
   :width: 640
   :alt: VDD drop of the virus workload at 1.25 times 224.91 mW in run 16, highest in a band across the logic column and the east zone and worst at the east edge half way up

.. image:: ../runs/16_ir_sustained_vdd.png
   :width: 640
   :alt: VDD drop of the sustained workload at 1.25 times 158.67 mW in run 16, with the same pattern at a lower level

.. image:: ../runs/16_ir_virus_vss.png
   :width: 640
   :alt: VSS drop of the virus workload at 1.25 times 224.91 mW in run 16, worst at a cluster of macro clock branch cells between the subfield table's macros

.. image:: ../runs/16_ir_sustained_vss.png
   :width: 640
   :alt: VSS drop of the sustained workload at 1.25 times 158.67 mW in run 16

The older maps kept with the run records belong to earlier runs, on the
layout of run 11, before the gate copies. Run 10 drew both workloads at the
analysis' own power (207.15 and 158.40 mW), and run 14 drew the virus at
1.25 times sign-off's 224.84 mW. They do not show the layout of record.

Supply taps
-----------

The analysis also gives the current of each supply tap and the worst
current density in TopMetal2 and TopMetal1, from the same solutions as the
drops. The solver writes the current of every piece of the grid, and the
SPICE deck that it writes of each rail names the nodes that it holds at the
supply. The current of a tap is the sum over the pieces that leave its fed
nodes. Those nodes are at the rail's extreme voltage, so all of these
currents flow the same way and add. The analysis fails when a rail is fed
at fewer than six taps or at any node off them, and when the six taps of a
rail do not carry the current that the rail's cells and macros draw at
1.2 V, within 1%. It writes the figures of each workload to ``taps.csv``
in the workload's output folder.

In run 18 the six taps of each rail carried the rail's current to within
0.01 mA in every case. All figures below are from run 18 and are estimates,
because the macros draw the power of their typical views (section SRAM
power).

The virus workload at 1.25 times sign-off's power (281.14 mW, 234.28 mA a
rail):

.. list-table::
   :header-rows: 1

   * - tap, x of VDD and VSS tap
     - VDD
     - VSS
   * - south, 500.33 and 540.33 um
     - 34.69 mA (14.8%)
     - 39.67 mA (16.9%)
   * - south, 1,521.76 and 1,561.76 um
     - 37.57 mA (16.0%)
     - 39.73 mA (17.0%)
   * - south, 2,543.19 and 2,583.19 um
     - 45.05 mA (19.2%)
     - 41.61 mA (17.8%)
   * - north, 500.33 and 540.33 um
     - 35.10 mA (15.0%)
     - 37.25 mA (15.9%)
   * - north, 1,521.76 and 1,561.76 um
     - 37.01 mA (15.8%)
     - 37.34 mA (15.9%)
   * - north, 2,543.19 and 2,583.19 um
     - 44.87 mA (19.2%)
     - 38.69 mA (16.5%)
   * - all six
     - 234.29 mA
     - 234.29 mA

The sustained workload at its own power (158.67 mW, 132.23 mA a rail):

.. list-table::
   :header-rows: 1

   * - tap, x of VDD and VSS tap
     - VDD
     - VSS
   * - south, 500.33 and 540.33 um
     - 20.08 mA (15.2%)
     - 23.09 mA (17.5%)
   * - south, 1,521.76 and 1,561.76 um
     - 20.97 mA (15.9%)
     - 21.87 mA (16.5%)
   * - south, 2,543.19 and 2,583.19 um
     - 24.75 mA (18.7%)
     - 22.82 mA (17.3%)
   * - north, 500.33 and 540.33 um
     - 20.40 mA (15.4%)
     - 21.79 mA (16.5%)
   * - north, 1,521.76 and 1,561.76 um
     - 20.74 mA (15.7%)
     - 20.57 mA (15.6%)
   * - north, 2,543.19 and 2,583.19 um
     - 25.29 mA (19.1%)
     - 22.10 mA (16.7%)
   * - all six
     - 132.23 mA
     - 132.24 mA

The split follows the buses more than the load. By thirds of the core width,
west to east, the virus draws about a quarter, two fifths and a third of its
power (25.7%, 40.2% and 34.1%, each instance placed at its first supply pin).
The VDD bus is cut at each VSS tap, so each VDD tap feeds only the length of
bus to its west, and the end of the bus beyond the east VSS tap (2,603.19 to
2,984.60 um) has no tap of its own. The east VDD taps, nearest to it, carry
19.2% each. The VSS bus runs through from end to end, and its taps carry
15.9 to 17.8% each.

How a VSS tap's current reaches its bus depends on the solver's source,
a square 30 um on a side at the tap's centre. On the south edge the square
overlaps the VSS bus, whose nodes across the tap are then fed directly, and
the current leaves along the bus both ways and down the TopMetal1 strap under
the tap. On the north edge the square ends 0.67 um short of the bus, and the
tap's whole current passes through its 30 um width into the bus.

The kit's technology LEF limits the average DC current density to
16 mA/um on TopMetal2 and 15 mA/um on TopMetal1 (``DCCURRENTDENSITY
AVERAGE``). The worst piece of each metal lies beside a tap:

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 38

   * - metal, rail
     - limit
     - virus, 1.25x
     - sustained, 1x
     - place
   * - TopMetal2, VDD
     - 16 mA/um
     - 1.50 mA/um (45.05 mA in 30 um)
     - 0.84 mA/um (25.29 mA in 30 um)
     - bus between the east tap and the TopMetal1 strap at x = 2,479.6 um,
       on the south edge (virus) and the north edge (sustained)
   * - TopMetal2, VSS
     - 16 mA/um
     - 1.29 mA/um (38.69 mA in 30 um)
     - 0.74 mA/um (22.10 mA in 30 um)
     - north-east tap where it meets its bus (y = 1,877.8 um)
   * - TopMetal1, VDD
     - 15 mA/um
     - 1.66 mA/um (16.58 mA in 10 um)
     - 0.94 mA/um (9.43 mA in 10 um)
     - strap at x = 2,479.6 um where it leaves the north bus
       (y = 1,881.3 to 1,885.1 um)
   * - TopMetal1, VSS
     - 15 mA/um
     - 0.84 mA/um (8.42 mA in 10 um)
     - 0.49 mA/um (4.91 mA in 10 um)
     - strap at x = 529.6 um under the south-west tap, where it leaves the
       bus (y = 74.1 to 78.6 um)

The worst figure is 11% of its limit. The solver makes a line of nodes of
each shape, so each density is a piece's current over the whole width of its
shape. The crowding where a tap meets its bus is not in it, and the LEF does
not state the temperature at which its limits hold.

SRAM power
----------

The 17 macros draw 63.88 mW of the virus workload's 224.91 mW in sign-off
(``macro_power_mw``, run 16), that is 28%, and the analysis reads the same
63.88 mW. In the sustained workload they draw 57.83 of 158.67 mW (36%). In
the virus run a figure-queue or shot-buffer macro (two-port 512x32) draws
5.1 to 5.2 mW, a coefficient macro (256x64) 3.0 to 3.1 mW and a
subfield-table macro (256x32) 1.6 mW.

The kit's Liberty views of the three macros carry internal power and leakage
at all three corners. The power at the typical corner, in sign-off and in the
analysis alike, reads the typical views alone. There the energy of an
access is a scalar on the clock pin for each state of the enables, such as
63.44 pJ for a write and 49.63 pJ for a read of the 256x64 macro, with much
smaller scalars on the other inputs. None of them depends on slew, load or
data. Leakage is 0.1 to 0.3 uW a macro. The fast views put 23 to 32% more
energy on each read and write, and the slow views 15 to 19% less.

The macros' share of every power and drop figure therefore rests on one
characterized energy per kind of access at one corner, which nothing in the
project measures, so those figures are estimates. If all macros drew the
fast views' 32% more, the virus power would rise by 20.4 mW (9%), which stays
inside the 1.25 times at which the limit is set.

Note that the virus solution raises the macros by sign-off's factor along
with everything else. It therefore carries 69.40 mW of macro power where both
timers read 63.88 mW, and is slightly pessimistic near the macros.

Grid changes
------------

The grid of ``flow/pdn.tcl`` has not changed since before the first routed
layout. The changes below are those that reached a drop analysis, with the
worst drop before and after. All of them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 23 23

   * - change
     - kind
     - reason
     - worst drop before
     - worst drop after
   * - First grid and taps, with the via stacks below TopMetal1 kept where a
       VSS tap crosses the VDD bus (commit ``13a5942``), and sign-off fed at
       the tap centres of the 3,039.36 x 1,901.34 um core
     - grid
     - the budget of the layout notes, section Power grid
     - none, first analysis
     - 0.51% (6.1 mV) at 225 mW, sign-off in run 07
   * - Taps moved with the core to the 3,064.32 x 1,916.46 um outline of the
       retimed lanes (run 09), since the grid stage places them at 1/6, 1/2
       and 5/6 of the core width
     - grid
     - the retimed lanes' larger cell area
     - 0.51% (6.1 mV) at 225 mW, sign-off in run 07, on the earlier layout
     - no figure recorded before the next change
   * - Sign-off's sources moved to the new tap centres (commit ``cb5d887``)
     - sign-off setting
     - on the larger core the east source of each rail, on both edges, lay
       5.8 um west of its tap
     - no figure recorded with the old sources
     - 7.33 mV VDD and 5.18 mV VSS, 9.16 and 6.48 mV at 1.25 times
       207.15 mW (run 10), and 0.54% (6.52 mV) at 224.8 mW in sign-off
       (run 11)
   * - Virus drop solved at sign-off's power (run 14)
     - analysis, grid unchanged
     - sign-off reads 224.84 against 207.15 mW on the same DEF and activity,
       and judges the drop at its own power
     - 9.16 and 6.48 mV at 1.25 times 207.15 mW (run 10)
     - 9.94 and 7.03 mV at 1.25 times 224.84 mW, same DEF (run 14)
   * - Clock gates copied per placement group, and a feed buffer on each
       macro branch (run 13)
     - clock structure
     - ``clk_core`` register skew of 0.512 ns (slow) and 0.284 ns (fast),
       over the budget
     - 9.94 and 7.03 mV at 1.25 times 224.84 mW (run 14), and 6.52 and
       4.49 mV at 224.8 mW in sign-off (runs 10 and 11)
     - 9.63 and 6.18 mV at 1.25 times 224.91 mW, and 7.04 and 4.39 mV at
       224.91 mW in sign-off (run 16)

Notes on the rows:

* Of the old east sources, the two on VDD still fell on the VDD bus, the
  south one on VSS fell on the VDD bus and the north one on VSS on no metal.
  The analysis stops unless each source lies on a single tap of its rail
  and each tap carries one source.
* The layout of run 16 also carries the ECO stage's slew margin (commit
  ``6488bc7``), so the last row is not the clock change alone. With these
  changes the worst VSS pin moved from the west band at (741.6, 1,160.2) um
  to the macro branch driver, and sign-off's worst VDD pin moved to the east
  edge, where the project's solution has its own.
* The clock trunk of run 15 is not in the table. It was not applied, and no
  drop was solved on it, although its clock drew 30.5 mW against 19.7 mW.
* Metal5 straps halved over the macros (4 um at 80 um) were tried against
  routing congestion in run 03 and not kept. No drop was solved on them.

Margin and local reinforcement
------------------------------

At 1.25 times the virus power the worst drop is 9.63 mV on VDD and 6.18 mV on
VSS (run 16), 40% and 26% of the limit. The figures below on the two worst
zones are read from the pin voltages of that run.

* VDD. The worst pins lie at the east edge of the core half way up, in the
  east zone between the south shot-buffer macro and the output pair, where
  the re-fracture unit's dividers reach the edge. The last VDD TopMetal1
  strap stands at x = 2,979.6 um, so the last 89 um of rails to the core edge
  are fed from one side only, and the VDD TopMetal2 straps and buses stop at
  2,984.6 um. The VSS straps run on to 3,029.6 um. Between y = 660 and
  1,200 um the pins beside the last strap read 8.6 to 8.9 mV and those at
  the edge up to 9.63 mV. Most of the drop thus lies in the grid between the
  taps and the middle of the east half, 530 um east of the nearest taps and
  about 900 um from either bus (run 10).
* VSS. The worst pins are a cluster of macro clock branch cells around
  (668, 1,024) um in the queue zone, between the subfield table's macros:
  the drivers of the branches of ``u_fig_queue.u_ram_3`` and ``u_ram_2``, a
  tree buffer, two buffers and two branch feeds, within about 20 um on two
  rows. They read 6.0 to 6.18 mV against a median of 4.55 mV in the 140 by
  70 um around them. A VDD strap (x = 679.6 um) passes over the cluster, and
  the nearest VSS straps are at x = 629.6 and 729.6 um. The next VSS spots
  are single cells, mostly buffers and clock buffers, at 5.5 to 6.13 mV, the
  worst of them at (736, 1,161) um, near run 10's worst VSS pin.

Local reinforcement would follow the method of A. M. Danielyan,
*Development of methods for reducing energy consumption of power supply
networks in integrated circuits* (author's abstract of the dissertation,
National Polytechnic University of Armenia, Yerevan, 2025), chapter 2,
section "Method of power grid reinforcement in areas of high voltage drop".
It works on the finished layout. The grid is kept as it stands, the zones
of high drop from the drop analysis are projected onto the layout, and power
and ground metal and vias are added in those zones on chosen layers and at a
chosen density. Each
addition is held to the layer's width, spacing and area rules, and timing is
repaired and the drop solved again afterwards. Its static gains are modest
(13.8 to 12.5 mV and 12.9 to 12.0 mV on its two designs), and its larger gains
are in dynamic drop, which the project does not analyse.

Applied here, the first additions would be:

* On VDD, a 10 um TopMetal1 strap between the last VSS strap and the core
  edge, over y = 650 to 1,250 um, joined to the VDD TopMetal2 straps at
  y = 771.3, 891.3, 1,011.3, 1,131.3 and 1,251.3 um extended east from
  2,984.6 um, with a via stack to each VDD rail that it crosses. It would
  gain about the 0.7 mV between the edge and the last strap. The pins from
  x = 2,900 um to the last strap read up to 8.95 mV, and the worst VDD drop
  would then lie among them.
* On VSS, a TopMetal1 segment in the 40 um between the VSS strap at
  x = 629.6 um and the VDD strap at 679.6 um, from the VSS TopMetal2 strap at
  y = 951.3 um to the one at 1,071.3 um, with a via stack to each VSS rail
  that it crosses, about 16 of them. It halves the rail length from the
  cluster to a strap. The worst VSS figure would then move to the spot at
  (736, 1,161) um, only 0.05 mV lower, unless that spot were reinforced too.

Neither zone lies over the logic column. The VDD strap takes the east zone's
last 40 um of TopMetal1 beside the shot pins, which enter that edge on
Metal3, and each of its via stacks takes a site on Metal2 to Metal5 where
their wires come in. The VSS segment takes 10 um of TopMetal1 over 120 um of
the queue zone. To reach the bulk of the VDD drop, the method would have to add
straps over the band of 8 to 9 mV across the logic column and the east zone.
There one more 10 um strap per 100 um takes another tenth of the TopMetal1
tracks on top of the 20% that the grid takes now (layout notes, section
Power grid), and a via stack at each rail that it feeds blocks the layers
below.

None of this was applied, because the drop is within the limit with 60% of it
to spare on the worse rail. None of it was solved either.

Counting from the taps
----------------------

The 2% is counted from the taps, which the analysis and sign-off hold at the
ideal supply. The chip's grid must deliver the supply at the taps, and since
the drops of the levels of a hierarchy add, the chip's drop from its
supply to the taps comes on top of the block's.

Release 1.2
-----------

Release 1.2 (run 23) has a new layout: the spare modules, the logic placed
again around them, a new clock tree and new repairs, on the outline frozen
at release 1.0, so its taps stand on sign-off's sources as before. Its
first build (run 22) came out one pair of sites wider and its drop was not
analysed. ``make signoff`` in run 23 ran ``make ir-maps`` after sign-off;
all figures are estimates.

.. list-table::
   :header-rows: 1

   * - workload, solution
     - power solved
     - VDD, 1x
     - VDD, 1.25x
     - VSS, 1x
     - VSS, 1.25x
   * - virus, project's analysis
     - 228.64 mW (sign-off's; this timer's 210.85 mW)
     - 8.05 mV (0.67%)
     - 10.07 mV (0.84%)
     - 7.85 mV (0.65%)
     - 9.81 mV (0.82%)
   * - sustained, project's analysis
     - 162.14 mW
     - 5.79 mV
     - 7.24 mV
     - 6.20 mV
     - 7.75 mV
   * - virus, sign-off
     - 228.64 mW
     - 7.60 mV (0.63%)
     - not solved
     - 5.47 mV (0.46%)
     - not solved

At 1.25 times the virus power the VDD taps carry 35.3 to 46.1 mA and the
VSS taps 37.3 to 42.5 mA, 238.18 mA a rail, and the worst current density
is 1.54 mA/um on TopMetal2 (limit 16) and 1.68 mA/um on TopMetal1 (limit
15). Release 1.1 (run 19) read 0.80% VDD and 0.52% VSS at 1.25 times its
sign-off power of 224.91 mW. The spares add 0.96 uW of leakage and no
switching, since every input is tied; the rest of the change (VSS from 0.52
to 0.82% at 1.25 times) comes with the new placement, tree and repairs, and
its split among them was not analysed.

Release 1.4
-----------

Release 1.4 (run 26) is laid out anew from the mended RTL on the same
outline and taps, by the flow of release 1.2. ``make signoff`` ran ``make
ir-maps`` after sign-off; all figures are estimates.

.. list-table::
   :header-rows: 1

   * - workload, solution
     - power solved
     - VDD, 1x
     - VDD, 1.25x
     - VSS, 1x
     - VSS, 1.25x
   * - virus, project's analysis
     - 227.44 mW (sign-off's; this timer's 209.67 mW)
     - 7.88 mV (0.66%)
     - 9.84 mV (0.82%)
     - 5.34 mV (0.45%)
     - 6.67 mV (0.56%)
   * - sustained, project's analysis
     - 136.82 mW
     - 4.94 mV
     - 6.18 mV
     - 3.81 mV
     - 4.77 mV
   * - virus, sign-off
     - 227.44 mW
     - 6.94 mV (0.58%)
     - not solved
     - 6.37 mV (0.53%)
     - not solved

At 1.25 times the virus power the VDD taps carry 35.0 to 45.8 mA and the
VSS taps 37.4 to 41.7 mA, 236.92 mA a rail, and the worst current density
is 1.53 mA/um on TopMetal2 (limit 16) and 1.69 mA/um on TopMetal1 (limit
15). The maps are ``runs/26_ir_virus_vdd.png``, ``runs/26_ir_virus_vss.png``
and those of the sustained workload beside them. Why VSS came out lower
than in release 1.2 (0.56% against 0.82% at 1.25 times) was not analysed.

Not covered
-----------

* Apart from run 18 (section Supply taps), no analysis was run for this
  note. Its figures come from the records of runs 07, 10, 11, 14 and 16,
  and the strap positions, pin voltages and sign-off's figures per rail were
  read from the run-16 build (final DEF, the analysis' solution and
  sign-off's report).
* Only the static drop at the typical corner. Dynamic drop and the other
  corners were not analysed.
* Current density was checked on TopMetal2 and TopMetal1 alone. The vias,
  among them the TopMetal1 to TopMetal2 arrays beside the taps, and the
  lower metals were not checked.
* Only seed 1 of each workload.
* The split of the drop between the macros and the cells was not solved.
* No drop was solved with the old sources on the larger core, nor on the
  trunk of run 15.
