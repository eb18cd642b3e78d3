Lane retiming and lane regions
==============================

The flow as committed at the start of this run, rebuilt from synthesis on 8
threads (15 minutes to GDS), gave the routed figures of run 07 again. On the
flow's extraction, scaled as sign-off scales it, the ECO stage read:

.. code-block:: text

    ECO round 0: setup slack -1.099 ns, hold slack 0.029 ns, 210 pins over their limits
    ECO round 1: setup slack -1.611 ns, hold slack 0.074 ns, 50 pins over their limits
    ECO round 2: setup slack -2.008 ns, hold slack 0.104 ns, 42 pins over their limits

The worst path runs from ``u_coef_store.lane[0].broadcast[152]`` through the
booth selection and all ten carry-save levels of the lane's adder tree into
``sum_x_4[22]``: 7.9 ns of data path, of which about 3 ns are six hops that
drive 0.22 to 0.37 pF of wire. The lanes' cells lay over x = 140 to 2,037 um
(5th to 95th percentile) at the placement density that routes.

Two cures were tried, each from the same floorplan:

* Regions (``odb::dbRegion``) holding each lane to one half of the logic
  column. Over the whole half column, the rest of the logic was pushed into
  the coefficient bands, and global routing overflowed at 124 gcell edges
  (145 with the retimed lanes). Sized from the lane's area at a density of
  0.75, the reset net's recovery path reached -2.64 ns after the tree and
  detailed routing stopped with 3 violations. Both were dropped.
* Retiming in the RTL: the tree stops at six words after seven levels, and
  its last three levels join the final adder in stage 5, which had nothing
  else. Latency is unchanged (33 cycles), the bench passes, and the netlist
  has 836 more flops (120,145 cells, 3,638,183 um2).

.. list-table::
   :header-rows: 1

   * - build
     - placed WNS
     - after clock tree
     - routed setup (slow)
     - routed hold (fast)
     - pins over limits
   * - committed flow
     - +0.13 ns
     - +0.13 ns
     - -1.099 ns
     - +0.029 ns
     - 210
   * - retimed lanes
     - +0.41 ns
     - +0.29 ns
     - +0.101 ns
     - -0.050 ns
     - 94

The retimed design routed with no violation in one pass. Its hold miss is on
scan-data pins of ``lane[0].u_lane.dx_2`` (shift paths, which the flow times
in every mode), and most pins over the slew limit are on ``rebuffer*`` cells
that setup repair left on long wires. The ECO stage's first repair round
routed 3,684 nets again and left the wiring with faults, so the stage kept
round 0. A second limit repair behind setup repair at the global route
changed little (setup +0.065 ns, hold -0.045 ns, 97 pins over their limits)
and was dropped. With every unchanged cell locked while the ECO round
legalizes, the round still routed about 3,700 nets again and left faults, so
round 0 went on again. The ECO stage now keeps each round's router report and
hands on the one of the round it chooses, which ``make check-router`` counts.
No sign-off run was made on the retimed layout.
