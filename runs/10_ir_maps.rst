Power and static drop of the virus and sustained workloads
==========================================================

The plan expects the virus workload to draw more standard-cell power than the
sustained one, and sign-off judges the virus alone. ``make ir-maps`` was run
on the routed design that ``make final`` built from commit 81db43f (the
targeted ECO rounds on the retimed lanes), on 4 threads. It took 2 minutes:
about 40 s of gate-level simulation and 17 s of power and drop analysis per
workload.

The activity comes from the bench run of each workload on ``final.v``, over
its steady window, from the 17th acceptance to the last:

* virus: 3,000 figures, 640,791.018 to 687,397.410 ns, which is the bench's
  own ``virus_start_ns`` and ``virus_end_ns``
* sustained: 3,069 figures, 100,825.578 to 148,510.026 ns

Both runs passed the bench. The simulator's activity file holds the nets
only, so ``scripts/saif_pins.py`` hands each net's activity to the pins on it,
and all 503,847 pins were annotated. Nets held unknown for part or all of the
window take 0.15% of the net time, and their toggles there are lost. The virus toggles 42% more than the sustained run
(253.2 against 178.3 million transitions in windows of 46.6 and 47.7 us).

Results
-------

Power is taken at the typical corner (1.2 V, 25 C) with extracted wires. Each
rail is solved at the workload's power and at 1.25 times it. The limit is
1.6% of 1.2 V (19.2 mV) at the workload's power and 2% (24 mV) at 1.25 times.

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - VDD, 1x
     - VDD, 1.25x
     - VSS, 1x
     - VSS, 1.25x
   * - virus
     - 207.15 mW
     - 7.33 mV (0.61%)
     - 9.16 mV (0.76%)
     - 5.18 mV (0.43%)
     - 6.48 mV (0.54%)
   * - sustained
     - 158.40 mW
     - 5.77 mV (0.48%)
     - 7.21 mV (0.60%)
     - 3.90 mV (0.33%)
     - 4.87 mV (0.41%)

The virus draws 48.75 mW (31%) more than the sustained run, and every rail
drops more with it, so the virus is the case that sign-off should judge. The
difference lies in the lanes' logic and registers:

.. list-table::
   :header-rows: 1

   * - group
     - virus
     - sustained
   * - combinational
     - 75.8 mW
     - 48.8 mW
   * - macros
     - 63.9 mW
     - 57.8 mW
   * - sequential
     - 42.6 mW
     - 29.0 mW
   * - clock tree
     - 24.9 mW
     - 22.8 mW

From ``build/ir/virus/virus_ir.rpt``:

.. code-block:: text

    activity 100.00% of 503847 pins
    power_mw 207.15
    drop VDD plain 7.33 mV 0.610% limit 1.60% pass at FILLER_268_6381 (3072.9600, 1028.1600)
    drop VDD scaled 9.16 mV 0.763% limit 2.00% pass at FILLER_268_6381 (3072.9600, 1028.1600)
    drop VSS plain 5.18 mV 0.432% limit 1.60% pass at _07497_ (741.6070, 1160.1730)
    drop VSS scaled 6.48 mV 0.540% limit 2.00% pass at _07497_ (741.6070, 1160.1730)

The worst VDD drop of both workloads lies at the east edge of the core, half
way up, 530 um east of the nearest taps and about 900 um from both edge
buses. The
worst VSS drop lies in the west logic band between the coefficient macros.

Grid
----

The grid is the one ``flow/pdn.tcl`` builds, on a core of 3,064.32 x
1,916.46 um:

* Metal1 rails (0.44 um) along the rows.
* TopMetal1 straps, 10 um wide at a 100 um pitch from 20 um, vertical (30 on
  VDD, 31 on VSS), joined to the rails by via stacks.
* TopMetal2 buses along the south and north edges, 30 um wide and 5 um apart,
  VDD outside, and 14 horizontal TopMetal2 straps per rail, 20 um wide at a
  120 um pitch from 100 um.
* Metal5 straps over the SRAM macros, 6 um wide at a 40 um pitch, joining
  the macros' Metal4 supply bars to the TopMetal1 straps.

Each rail enters at six TopMetal2 taps, 30 um wide, at 1/6, 1/2 and 5/6 of
the core width on the south and north edges. The analysis feeds each rail at
the sources that sign-off uses, and checks that each lies on exactly one tap
of its rail:

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
   * - VDD
     - 500.33, 1,521.76, 2,543.19
     - 20.67 and 1,910.97
   * - VSS
     - 540.33, 1,561.76, 2,583.19
     - 38.17 and 1,893.47

Maps
----

Each map shows the worst drop of the cell pins in 10 um tiles at 1.25 times
the workload's power, with the macros outlined and the rail's taps filled.
Both workloads share one colour scale per rail.

.. image:: ir_virus_vdd.png

.. image:: ir_sustained_vdd.png

.. image:: ir_virus_vss.png

.. image:: ir_sustained_vss.png

Against sign-off
----------------

The sign-off run on the same DEF reads the virus at 224.8 mW, with drops of
6.52 mV (0.54%) on VDD and 4.49 mV (0.37%) on VSS. The record "Flop power
against sign-off" (run 14, Cause) traces the flops' 18.6 mW to sign-off's
reading of their unconditioned internal power tables, and solves the drop at
sign-off's power from then on (9.94 mV on VDD and 7.03 mV on VSS at 1.25
times). Per watt this run's solution is the stricter one (35.4 against
29.0 mV/W on VDD, 25.0 against 20.0 mV/W on VSS). It places the worst VDD
drop at the east edge, where sign-off places it 340 um further west and 160 um
lower, and the worst VSS drop in the west band, where sign-off finds it in the
east half (2,876, 971 um).

What was not checked
--------------------

* OpenROAD's drop heat map was tried for the pictures first. With the same
  source file, its solution put 152 mA through one segment of the south VDD
  bus and gave 35.1 mV for the virus at 1.25 times, against 9.15 mV from the
  layout tool, whose largest segment current is 41 mA (about a sixth of the
  rail's current, as six taps should give). The maps are therefore drawn from
  the layout tool's pin voltages by ``scripts/ir_plot.py``.
* Glitches are not counted, because the netlist runs in zero delay. Only seed
  1 was run.
* The maps need ImageMagick (``magick``), which the project's files do not
  install; the target fails without it.
* The faulty inputs of ``make ir-maps-fault`` (the activity under a renamed
  scope, and the nets' activity without its pins) both failed as they must.
  The drop limit was seen to fail once, on a copy of ``ir_map.tcl`` with the
  limit set to 0.5%, which is not kept.
