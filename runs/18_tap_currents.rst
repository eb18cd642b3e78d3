Supply tap currents and top-metal current density
=================================================

The drop analysis solved each rail but gave neither the share of each supply
tap nor the current density in the grid, so the integration notes could only
assume an even 39 mA a tap at 1.25 times the virus power. Commit ``3a6eef1``
adds both to ``scripts/ir_map.tcl``, and commit ``90e3bfa`` adds their faults
to ``make ir-maps-fault``.

The layout tool's solver writes the current of every piece of the grid
(``-enable_em -em_outfile``), and the SPICE deck that it writes of each rail
names the nodes that it holds at the supply. A tap's current is the sum over
the pieces that leave its fed nodes. The density of a piece is its current
over the width of the narrowest shape holding both its ends, and the limits
are the ``DCCURRENTDENSITY AVERAGE`` values of TopMetal2 and TopMetal1 in the
kit's technology LEF (16 and 15 mA/um). OpenROAD's solver was not needed.

What was run
------------

Both targets ran on 4 threads on copies of run 17's ``final.def`` (SHA-256
``957944d1153a...``, the DEF of runs 16 and 17) and ``final.v``, with run 17's
sign-off report as ``IR_SIGNOFF_REPORT`` (``power_mw`` 224.91)::

    make ir-maps BUILD=<copy> IR_OUT=<folder> IR_THREADS=4 THREADS=4 IR_SIGNOFF_REPORT=<run 17 report.json>
    make ir-maps-fault BUILD=<copy> IR_OUT=<folder> IR_THREADS=4 THREADS=4

``make ir-maps`` simulated both workloads on the routed netlist, solved both
rails of each at 1x and 1.25 times its power, and drew the four maps in
2 min 10 s. ``make ir-maps-fault`` took 1 min 1 s and saw each of its seven
faults refused. Every drop figure and map equals run 16's.

Results
-------

From ``virus/virus_ir.rpt``:

.. code-block:: text

    drop VDD scaled 9.63 mV 0.803% limit 2.00% pass at FILLER_267_6365 (3066.7200, 1020.6000)
    drop VSS scaled 6.18 mV 0.515% limit 2.00% pass at u_fig_queue.u_ram_3.u_macro_clock_driver (668.1400, 1024.0220)
    taps VDD scaled 234.29 mA of the rail's 234.28 mA, south 34.69 37.57 45.05 north 35.10 37.01 44.87
    density VDD scaled TopMetal2 1.502 mA/um limit 16 mA/um pass, 45.05 mA in 30.00 um from (2481.5600, 26.3400) to (2528.1900, 26.3400)
    density VDD scaled TopMetal1 1.658 mA/um limit 15 mA/um pass, 16.58 mA in 10.00 um from (2479.6000, 1881.3400) to (2479.6000, 1885.0600)
    taps VSS scaled 234.29 mA of the rail's 234.28 mA, south 39.67 39.73 41.61 north 37.25 37.34 38.69
    density VSS scaled TopMetal2 1.290 mA/um limit 16 mA/um pass, 38.69 mA in 30.00 um from (2583.1900, 1877.8000) to (2583.1900, 1878.4700)
    density VSS scaled TopMetal1 0.842 mA/um limit 15 mA/um pass, 8.42 mA in 10.00 um from (529.6000, 74.0800) to (529.6000, 78.5600)

From ``sustained/sustained_ir.rpt``, at the workload's own 158.67 mW:

.. code-block:: text

    taps VDD plain 132.23 mA of the rail's 132.23 mA, south 20.08 20.97 24.75 north 20.40 20.74 25.29
    density VDD plain TopMetal2 0.843 mA/um limit 16 mA/um pass, 25.29 mA in 30.00 um from (2481.5600, 1897.8000) to (2528.1900, 1897.8000)
    density VDD plain TopMetal1 0.943 mA/um limit 15 mA/um pass, 9.43 mA in 10.00 um from (2479.6000, 1881.3400) to (2479.6000, 1885.0600)
    taps VSS plain 132.24 mA of the rail's 132.23 mA, south 23.09 21.87 22.82 north 21.79 20.57 22.10
    density VSS plain TopMetal2 0.737 mA/um limit 16 mA/um pass, 22.10 mA in 30.00 um from (2583.1900, 1877.8000) to (2583.1900, 1878.4700)
    density VSS plain TopMetal1 0.491 mA/um limit 15 mA/um pass, 4.91 mA in 10.00 um from (529.6000, 74.0800) to (529.6000, 78.5600)

Taps are listed from west to east. The VDD taps lie at x = 500.33, 1,521.76
and 2,543.19 um and the VSS taps 40 um east of them. All figures are
estimates, because the SRAM macros draw the power of their typical views.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - VDD and VSS drop, virus at 1.25 times 224.91 mW
     - 9.63 and 6.18 mV
     - 9.63 and 6.18 mV
   * - VDD taps, virus at 1.25 times
     - not measured (39 mA if even)
     - 34.69 to 45.05 mA
   * - VSS taps, virus at 1.25 times
     - not measured (39 mA if even)
     - 37.25 to 41.61 mA
   * - worst TopMetal2 density, virus at 1.25 times
     - not checked
     - 1.50 mA/um (limit 16)
   * - worst TopMetal1 density, virus at 1.25 times
     - not checked
     - 1.66 mA/um (limit 15)

The east VDD taps carry 19.2% of the rail each. The VDD bus is cut at every
VSS tap, so each VDD tap feeds only the bus to its west, and the bus beyond
the east VSS tap has no tap of its own. The VSS bus runs through and its
taps carry 15.9 to 17.8% each.

Cross-check
-----------

The two decks of the virus at 1.25 times were also solved by ngspice 45
(``.op``, about 3 minutes each, with the ``R=`` prefixes and the
``.SAVE`` line taken out). The currents of its voltage sources, summed by
tap, equal the analysis' figures within 0.01 mA on every tap, and total
234.28 mA a rail. The deck is the layout tool's own network, so this checks
the summing over fed nodes, not the solver's model of the grid.

Faults
------

From ``make ir-maps-fault``:

.. code-block:: text

    ir-map: FAIL, the sources of VSS reach 5 of its 6 taps
    expected failure: seen (exit 1, 'FAIL, the sources of VSS reach 5 of its 6 taps')
    ir-map: FAIL, the solver feeds VDD at 6 of its 6 taps and at 3 nodes off them, the first at (471.33, 26.34) on TopMetal2
    expected failure: seen (exit 1, 'FAIL, the solver feeds VDD at .* nodes off them')
    ir-map: FAIL, the taps of VDD carry 53.23 mA, the rail's cells and macros draw 172.42 mA (plain case)
    expected failure: seen (exit 1, 'FAIL, the taps of VDD carry')
    ir-map: FAIL, the current density of the virus workload is over the technology's limit
    expected failure: seen (exit 1, 'FAIL, the current density of the virus workload is over')

The third fault is a DEF whose standard cells are not joined to VDD. Before
this change the analysis passed it with a VDD drop of 2.08 mV at 1.25 times,
solved for the macros alone, with only a warning from the solver.

Not checked
-----------

* The vias, among them the TopMetal1 to TopMetal2 arrays beside the taps,
  and the metals below TopMetal1.
* Crowding across a wide shape. The solver makes a line of nodes of each
  shape, so a density is the average over the shape's width, and the corner
  where a tap meets its bus is not resolved.
* The temperature of the LEF's limits, which the LEF does not state. The
  currents are those of the typical corner.
* Other seeds, corners and dynamic currents.
