First whole sign-off
====================

The first run of every check of sign-off on the routed design
(``signoff run signoff/ovc.toml -j 8``, with the main and the extra rules of
the kit's DRC deck) took 67 minutes. It was made on the RTL with the shrunk
re-fracture unit, from the flow as committed with the supply sources of the
3,039.36 x 1,901.34 um core::

    FAIL  slack        55 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.92836 ns (at least 0), u_coef_store.lane[0].broadcast[152]$_DFF_PP0_/Q to lane[0].u_lane.sum_x_4[22]$_DFF_P_/D; 54 of 26127 endpoints miss, by 15.98 ns in all
    FAIL  electrical   9 of 28 items passed
            fail slew/func/slow_1p08V_125C: 184 pins over; worst rebuffer51095/A 1.67 ns (at most 0.75)
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_6_0__f_clk_core/X 10 (at most 8)
    PASS  clocks       24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL ovc (not signed off): 25 passed; failed: gatesim, structure, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core, utilization
     - 3,039.36 x 1,901.34 um, 71.7% (2,243,502 um2 of cells, 159,319 placed)
   * - setup slack, func and mbist
     - -0.928 ns slow, +1.668 ns typical, +2.268 ns fast
   * - hold slack, func and mbist
     - +0.171 ns slow, +0.094 ns typical, +0.029 ns fast
   * - setup and hold slack, shift
     - +26.70 ns, +0.029 ns (fast)
   * - clock latency, skew, slew
     - 1.86 ns mean, 0.52 ns, 78 ps at the typical corner
   * - registers on port paths
     - within 0.22 ns of their mean
   * - wire, vias
     - 9.90 m, 1,314,407; router violations 0
   * - power (virus, typical)
     - 225 mW: 64 mW macros, 19 mW clock, 88 mW combinational
   * - static IR drop
     - 0.51% (6.1 mV), limit 1.6%
   * - DRC, LVS
     - 0 markers with the extra rules, every pin matched

The setup miss is the lane paths of run 06. The slew misses are on long nets
whose far-end slew the layout tool reads below sign-off's (the coefficient
macros' ``A_BIST_EN`` nets among them), and one tree net carries two feed
buffers of the macro branch over the fanout limit. The ``gatesim``,
``structure`` and ``record`` items are not the layout's: the netlists fail the
bench from a start state of ones, synthesized and routed alike, 14 inputs are
read by no logic, and the run was not a recorded one. Each stands in
``signoff/pending`` with its figure.

The project's own checks on the same layout: the floorplan check passed
(71.7% utilization, chains 0 to 14 of 767 or 768 flops and chain 15 of 154),
and the clock
check failed on the skew of ``clk_core`` (0.534 ns at the slow corner against
its limit of 0.1 ns), with the macros 0.52 to 0.91 ns ahead of the registers
and ``clk_axi`` 0.08 ns after ``clk_core``.

.. image:: routed.png

The routed checks of CI (``make check-routed``: placement, macros, grid,
routing, sdc, constrained and slack) took 15 minutes on this layout and ended
PARTIAL, with the two setup items open under their pending rows. On 8
threads the flow took 16 minutes from the floorplan to the timing reports of
the final design: 0.8 for the clock trees, 1.3 for the global route and its
repair, 3.6 for detailed routing and 9.3 for the two ECO rounds that the
stage then set aside. Synthesis takes under a minute more.

