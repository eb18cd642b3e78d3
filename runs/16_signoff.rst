Sign-off of record on the gate copies
=====================================

This run is the sign-off of record for the frozen RTL. It was made by one
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
``6488bc7``, on 8 threads, with the locked limits in (the die-area goal
among them). The target rebuilt the design from synthesis, ran the project's
floorplan, router, clock, scan, reset and equivalence scripts, then the whole
sign-off, then the drop maps. It took 62 minutes, of which 55 were sign-off
(54 of them the DRC deck), and exited 0.

What changed since run 11
-------------------------

* The tree stage copies each clock gate whose registers spread over more
  than 300 um, one gate per group of registers, and each macro branch joins
  its tree net through a feed buffer (run 13). The trunk of run 15 is not
  used.
* The register skew now has a budget derived in the layout notes (section
  Register skew budget): 0.14 ns at the fast corner, set by hold on a direct
  register link, and 0.40 ns at the slow corner, set by the macros' lead.
* The ECO rounds mend slews against 3% under the 0.75 ns limit, because a
  first routed layout of the gate copies had two pins 0.006 ns over at
  sign-off that the flow read just under.
* The drop analysis solves the virus workload at sign-off's power where that
  is the larger (run 14), and runs after sign-off for that reason.

Sign-off
--------

From the log of ``make signoff``::

    PASS  electrical   28 of 28 items passed, 424 s
    PASS  slack        57 of 57 items passed, 430 s
    PASS  power        4 of 4 items passed, 854 s
    PASS  lvs          12 of 12 items passed, 1171 s
    PASS  ir           2 of 2 items passed, 1302 s
    PASS  mutants      2 of 2 items passed, 1336 s
    PASS  drc          3 of 3 items passed, 3250 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ovc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals item reads ``die_area_um2: 5.9794e+06 (at most 5.9794e+06)``, that
is 5,979,377 um2 for the die of 3,083.52 x 1,939.14 um. The run wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - this run
   * - setup slack (func and mbist, slow)
     - +0.218 ns
     - +0.439 ns
   * - hold slack (func and mbist, fast)
     - +0.020 ns
     - +0.067 ns
   * - setup and hold slack, shift
     - +25.45 / +0.020 ns
     - +25.50 / +0.081 ns
   * - clock latency, skew, slew (sign-off's reading, slow)
     - 2.11 ns, 0.51 ns, 74 ps
     - 1.95 ns, 0.26 ns, 57 ps
   * - port skew
     - 0.10 ns
     - 0.10 ns
   * - cell area, placed cells
     - 2,190,570 um2, 148,828
     - 2,192,833 um2, 146,767 (69.7%)
   * - wire, vias
     - 9.27 m, 1,191,323
     - 9.21 m, 1,177,468
   * - power (virus, typical)
     - 224.8 mW
     - 224.9 mW
   * - clock power
     - 24.5 mW
     - 23.8 mW
   * - static IR drop (virus)
     - 0.54% (6.52 mV)
     - 0.59% (7.04 mV)
   * - DRC, LVS
     - 0 markers, matched
     - 0 markers, matched
   * - coverage, mutants
     - 99.1% / 99.2%; 29 of 30, 20 of 20
     - 99.1% / 99.2%; 29 of 30, 20 of 20

Synthesis gave the same 120,128 cells as in run 11.

The project's own checks
------------------------

* ``make check-floorplan`` passed on the floorplan and the placed design
  (62.0% at the floorplan, 67.9% placed with 140,830 cells, chains 0 to 14
  of 823 or 824 flops).
* ``make check-router``: 0 violations after the ECO stage.
* ``make check-clocks`` passed at both corners, with no pending row:

  .. list-table::
     :header-rows: 1

     * - reading (extracted)
       - slow
       - fast
     * - ``clk_core`` skew (budget 0.40 / 0.14 ns)
       - 0.269 ns
       - 0.126 ns
     * - ``clk_axi`` skew
       - 0.052 ns
       - 0.043 ns
     * - macros' lead over the registers
       - 0.572 to 0.883 ns
       - not judged
     * - ``clk_core`` mean after ``clk_axi``
       - -0.019 ns
       - -0.013 ns

* Scan shift through all 16 chains (1,080 shift cycles), the four-state reset
  simulation (534 cycles, no unknown control output) and both equivalence
  proofs of the routed netlist passed.

Drop maps
---------

``make ir-maps`` ran on the same DEF after sign-off and took sign-off's
224.91 mW for the virus (its own reading is 207.01 mW, for the reason that
run 14 gives). Every instance's power is raised by the same factor.

.. list-table::
   :header-rows: 1

   * - workload
     - power solved
     - VDD, 1x
     - VDD, 1.25x
     - VSS, 1x
     - VSS, 1.25x
   * - virus
     - 224.91 mW
     - 7.70 mV (0.64%)
     - 9.63 mV (0.80%)
     - 4.94 mV (0.41%)
     - 6.18 mV (0.52%)
   * - sustained
     - 158.67 mW
     - 5.56 mV (0.46%)
     - 6.95 mV (0.58%)
     - 3.62 mV (0.30%)
     - 4.53 mV (0.38%)

The worst VDD drop is at the east edge of the core half way up, as in
run 10. The worst VSS drop moved to the clock driver of
``u_fig_queue.u_ram_3``'s branch (668, 1,024 um), and the other hot VSS
tiles are single drivers of that kind. The maps show no hot spot at the
gate copies.

.. image:: 16_ir_virus_vdd.png

.. image:: 16_ir_sustained_vdd.png

.. image:: 16_ir_virus_vss.png

.. image:: 16_ir_sustained_vss.png

CI on a clean clone
-------------------

``.ci/run`` on a clean clone of commit ``8cbc851`` (the run-16 record and
README changes on top of ``6488bc7``), with an empty ``HOME``, took 27 minutes
on 8 threads and exited 0. It rebuilt the same final DEF as this run, byte
for byte. Its routed sign-off checks, the router, clock, scan, reset and
equivalence checks passed, and each faulty input failed as it must.

Not covered
-----------

* DRC density, for the reason that the README gives.
* The rtl check leaves 431 of 42,409 compare points to 20,000 random cycles.
* Mutant 7 survives, as in run 11.
* The drop maps were drawn with seed 1 only.
