Shot-stall interrupt in metal alone on the release-1.2 base
==========================================================

This run makes the first change of function of the block in metal alone:
the shot-stall interrupt of release 1.3 (``IRQ_STATUS[3]``, ``IRQ_ENABLE[3]``
and ``ID`` 0x4F564321, design review finding F3), on the layout of release
1.2 (commit ``d377424``, run 23). It was made in the development checkout,
whose base build has the final DEF of run 23 (SHA-256 ``d0e7ddd2012b...``).
It is not a sign-off of release 1.3.

What was run
------------

::

    make synth BUILD=<new>                                  # this RTL, 16 s
    make eco-patch PATCH_BASE=<base> BUILD=<new>            # edit list, 15 s
    make eco-metal ECO_BASE=<base> ECO_EDITS=<list> ECO_BUILD=<eco> THREADS=4
    signoff run signoff/ovc_eco.toml --only frozen,equiv,slack,clocks -j 4
    make compare-masks, scan_sim.sh, capture_sim.sh, reset_sim.sh, equiv.sh,
    check_spares.py and check_clocks.tcl on the ECO's netlist and DEF

Patch
-----

From ``build/patch/patch.rpt``, ten compare points differ between the base
and this RTL's netlist: the data and reset pins of the four new registers
(``stall_event``, ``stall_flag``, ``u_registers.irq_enable[3]``,
``u_registers.irq_status[3]``), the data pins of ``u_registers.irq`` and
``u_registers.read_data[3]`` (the last found only by the SAT solver), and
the revision tie of ``ID`` bit 0, which goes to ``spare_revision_0_tiehi``.
Their cones hold 25 gates of the new netlist, which map onto 40 spare gates:

.. list-table::
   :header-rows: 1

   * - kind
     - used
   * - ``nand2``, ``inv``, ``aoi``, ``nor2``, ``oai``, ``mux2``
     - 15, 9, 7, 5, 3, 1
   * - ``flop``
     - 4
   * - revision tie-high
     - 1

A first placement put the stall registers near the register file, 1,400 um
from ``shot_ready``, and the stage's report read -0.07 ns on
``stall_flag``. Drawing the logic between an input port and its first
register to the port moved them beside the port and cleared that path.

Results
-------

From ``reports/6_1_eco_metal.rpt`` and sign-off:

.. code-block:: text

    cells 265140 before, 265140 after, 0 differing
    router violations 0
    antenna violations 0
    run time 26 s
    PASS  frozen       3 of 3 items passed, 221 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  slack        78 of 78 items passed, 557 s
    FAIL  clocks       28 of 32 items passed, 1118 s
            fail slew/func/typ_1p20V_25C: 194.94 ps (at most 150), spare_m021_flop_0/CLK

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 23)
     - after the change
   * - worst setup and hold slack of sign-off, ns
     - +0.115, +0.019
     - +0.109, +0.024
   * - setup slack on the new logic in the flow's report (func, slow), ns
     -
     - ``irq`` +0.05, ``read_data[3]`` +0.96
   * - nets edited, nets whose wires changed
     -
     - 122, 394
   * - masks that differ (project's compare, 4.5 minutes)
     -
     - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1,
       TopMetal1; no other layer
   * - logic cells over 100 um from a free spare
     - none
     - 1,162 (728 for ``nand2``, 298 ``flop``, 125 ``aoi``, 11 ``nor2``)

The project's checks on the ECO's netlist, with the edit list naming the
spares in use, all passed: scan shift (16 chains), scan capture (the four
registers of the change stand outside the chains and are not captured),
four-state reset and equivalence with this RTL's netlist. The project's
clock check misses: the two ``clk_core`` spare flops are clocked at 1.74 ns,
0.41 ns before any other register, so the register skew is 0.693 ns against
the budget of 0.40 ns at the slow corner, and 0.300 ns against 0.14 ns at
the fast one.

Picture
-------

``runs/25_eco.png`` is the routed layout of the change, drawn by
``flow/eco_picture.py`` from its GDS, DEF and edit list. The 45 spares in use
are red squares, and each of the 85 edited nets is a magenta star from its
first cell to the others, so the reset and clock nets that the change
extends show as long spokes.

.. image:: 25_eco.png
   :width: 600

Open
----

* The clock slew at ``spare_m021_flop_0/CLK`` and the ``clk_core`` skew
  above. A trial that clocked the new registers from full leaves (four to
  seven registers) read -0.62 ns on the leaves' own registers in the flow's
  report; its skew was not measured.
* The flow's report (func, slow) has 60 pins over the 0.75 ns slew limit, up
  to 1.82 ns, on the long nets between spare gates and on the reset net
  ``_01721_``, which the change extends to the two ``clk_core`` spare flops.
  The patch puts no spare buffer on a long net yet.
* DRC, LVS, the other sign-off checks and the hand-off views' check were not
  run on the change.
