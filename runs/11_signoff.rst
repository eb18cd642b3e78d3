Targeted ECO and whole sign-off of the retimed lanes
====================================================

Run 09 left the retimed lanes routed clean with setup met on the flow's
extraction, but with hold missed by 0.05 ns on scan-data pins and 94 pins
over the slew limit. The ECO stage's repair rounds rerouted about 3,700 nets
and left faults that stopped extraction, so the stage kept the edited design
as routed.

Cause and fix
-------------

The hold misses were scan-data (``SCD``) pins fed straight from a
neighbouring flop, whose capture clock arrives up to 0.27 ns after the launch
clock at the fast corner. The slew misses were small inverters and buffers
that setup repair had left driving 1 to 2.2 mm of wire across the coefficient
store, the inverter on the ``A_BIST_EN`` pins of coefficient macros 6 and 7,
and three coefficient pin registers at their largest size driving 1.2 mm to
the ``near_data`` registers.

The ECO stage now mends only the pins that miss. It sizes up the driver of
each net over a limit (50 drivers, one step at a time), hangs part of the
loads on a ``sg13g2_buf_4`` where the driver can grow no more (6 nets), and
puts a delay cell before each endpoint under 0.03 ns of hold at the fast
corner (38 endpoints). The router then goes on from the wires as they stand.
Destroying the wires of the changed nets first, as in the earlier rounds,
brought long nets back at up to three times their length and moved their
neighbours, clock nets among them. That lost 0.17 ns of setup.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - edited design
     - after the ECO rounds
   * - setup, slow corner
     - +0.101 ns
     - +0.101 ns
   * - hold, fast corner
     - -0.050 ns
     - +0.032 ns
   * - pins over slew, load or fanout limits
     - 94
     - 0
   * - nets routed again
     - 14
     - 177 and 2
   * - router violations
     - 0
     - 0

Sign-off
--------

The whole sign-off ran on the layout that ``make final`` built from commit
``81db43f`` (``signoff run signoff/ovc.toml -j 8 --record``, 64 minutes).
Every design item passed. The verdict was FAIL only because six rows of
``signoff/pending`` described run 07 and nothing failed under them::

    FAIL  electrical   28 of 31 items passed, 427 s
            fail pending/slew/*: nothing fails under the pending row ovc:electrical:slew/*: remove the row
    FAIL  slack        57 of 59 items passed, 433 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ovc:slack:setup/func/slow_1p08V_125C: remove the row
    PASS  lvs          12 of 12 items passed, 1234 s
    PASS  ir           2 of 2 items passed, 1242 s
    PASS  drc          3 of 3 items passed, 3399 s
    SIGNOFF FAIL ovc (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

The rows were removed and the whole run was repeated on the same layout,
with the pending list and the bench as committed in ``6e44865``, whose bench
has new checks for mutants 11, 33 and 98. It took 59 minutes, wrote
``runs/signoff.csv`` and ended::

    PASS  electrical   28 of 28 items passed, 430 s
    PASS  slack        57 of 57 items passed, 434 s
    PASS  mutants      2 of 2 items passed, 1307 s
    PASS  lvs          12 of 12 items passed, 1431 s
    SIGNOFF PASS ovc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures below are from both runs, which agree.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core, placed cells
     - 3,064.32 x 1,916.46 um, 69.6% (2,190,570 um2 of cells, 148,828 placed)
   * - setup slack, func and mbist
     - +0.218 ns slow, +2.364 ns typical, +2.826 ns fast
   * - hold slack, func and mbist
     - +0.189 ns slow, +0.092 ns typical, +0.020 ns fast
   * - setup and hold slack, shift
     - +25.45 ns (slow), +0.020 ns (fast)
   * - clock latency, skew, slew
     - 2.11 ns, 0.51 ns, 74 ps (slow); port skew 0.10 ns
   * - wire, vias
     - 9.27 m, 1,191,323; router violations 0
   * - power (virus, typical)
     - 224.8 mW: 63.9 mW macros, 24.5 mW clock, 61.2 mW sequential, 75.2 mW combinational
   * - static IR drop (virus)
     - 0.54% (6.52 mV), limit 1.6%
   * - DRC, LVS
     - 0 markers with the extra rules, every pin matched
   * - coverage, mutants
     - 99.1% of lines, 99.2% of branches; 29 of 30 and 20 of 20 caught (second run)

The worst setup path is the lanes' stage 4 (``lane[0].u_lane.one_3[76]`` to
``partial_y_4[115]``, +0.218 ns). The worst hold paths run from the
coefficient store's ``near_data`` registers into its ``broadcast`` registers
(+0.020 ns at the fast corner), which the flow held to 0.03 ns on its own
extraction.

The project's own checks on the same layout
--------------------------------------------

* The router left no violation (``make check-router``).
* ``make check-floorplan`` passed: 62.0% at the floorplan, 67.9% placed
  (140,830 cells before the tree), chains 0 to 14 of 823 or 824 flops and
  chain 15 of 154.
* ``make check-clocks`` misses the project's skew target of 0.1 ns on
  ``clk_core``: its 12,355 registers lie between 2.131 and 2.643 ns at the
  slow corner (0.512 ns) and between 0.892 and 1.176 ns at the fast corner
  (0.284 ns). ``clk_axi`` has 0.093 ns, and the macros lead the registers by
  0.55 to 0.98 ns. The miss is listed in ``signoff/pending``.
* Scan shift through all 16 chains, the four-state reset simulation and the
  equivalence of the routed netlist with the synthesized one all passed.

CI on a clean clone
-------------------

``.ci/run`` on a clean clone of commit ``0f3cc5d``, with an empty ``HOME``,
took 27 minutes on 8 threads and passed. It rebuilt the same final DEF, byte
for byte, and its routed sign-off checks (placement, macros, grid, routing,
sdc, constrained and slack) all passed, as did the router, scan, reset and
equivalence checks on the routed netlist. The clock check's miss stood under
its pending row.

Not covered
-----------

* Sign-off's rtl check proved 42,409 compare points less 432, which rest on
  20,000 random cycles (``negative_3`` bits of the lanes).
* The drop maps and the sustained workload's power are in run 10. Sign-off
  reads the flops' power 18.6 mW above the project's script, which is not
  resolved.
* Mutant 7 (``range_pending`` never reset) survives. The verification plan
  explains why only a reset shorter than the specification allows shows it.
* The DRC's density rules were not checked.
