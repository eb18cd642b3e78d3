Timing and limits on the routed design
======================================

These runs took the routed design to sign-off's timing and electrical checks
(``signoff run --only slack,electrical,clocks``) and brought the flow's own
timing into line with them. All are on the RTL with the shrunk re-fracture
unit except the first.

First routed layout
-------------------

The flow timed the routed design at +0.05 ns of setup slack. Sign-off found::

    fail setup/func/slow_1p08V_125C: -0.19831 ns, lane[0].u_lane.one_3[41]$_DFF_P_/Q to lane[0].u_lane.sum_y_4[15]$_DFF_P_/D; 10 of 29608 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.012692 ns, ... crossing_data[186]$_DFF_PP0_/Q to ... broadcast[442]$_DFF_PP0_/SCD
    fail slew/func/slow_1p08V_125C: 1043 pins over; worst lane[0].u_lane.two_3[1]$_DFF_P_/RESET_B 2.25 ns (at most 0.75)
    fail capacitance/func/slow_1p08V_125C: 91 pins over; worst u_fig_queue.u_ram_3.u_macro/B_DOUT[9] 166.2 fF (at most 64)

Causes and fixes
----------------

* Sign-off scales the extracted capacitance by 1.12 at the slow corner and
  0.88 at the fast one. The flow now writes a SPEF per corner scaled the same
  way, and its wire estimates at both corners are scaled alike.
* The platform's wire script sets every via to a tenth of the technology
  LEF's resistance, and the flow extracted with those values, while sign-off
  restores the LEF's. The flow's extraction now restores them too. With both
  fixes the flow read the worst setup path within 10 ps of sign-off (-0.162
  against -0.168 ns on the same wires).
* The 2.25 ns slews sat on trees of buffers under the two tie cells that hold
  the reset pins of the lanes' unreset registers high. A constant net carries
  no timing, so the repairs never looked at those trees. Every tied input now
  gets its own tie cell before global placement (9,234 high, 512 low), and no
  tie net is buffered.
* The ``B_DOUT`` loads came from the 80 um channels of the two-port pairs,
  which had no rows between the pin halos. The channels are now 140 um wide
  (layout notes, section Macros). Sign-off then found no pin over its
  capacitance limit.
* A macro branch hung directly on a tree net slowed that net's own registers
  by up to 1 ns, because the net's ``sg13g2_buf_1`` driver then saw the long
  wire to the macro (registers 0.97 to 2.92 ns in the clock check, which failed
on it, and a port register 0.86 ns from the mean in sign-off's). Each
  branch now starts with a buffer of its own beside the tree net's driver.

Repair rounds on the routed design
----------------------------------

The first repair rounds added buffers on extracted wires. In the dense lane
rows the new buffers were legalized far from their nets (one ``sg13g2_buf_8``
came to drive 0.554 pF), and after routing the worst slack fell from -0.35 to
-0.45 ns. Sizing alone did no better once the extraction was right. The
layout tool's own routed repair, which undoes rounds that lose, undid both of
its rounds on the same design. Routing again after a round could stop with
violations (118 over coefficient macro 4 after 6,382 nets were routed again),
so a round now continues the route from its wires up to twice.

Even rounds that repair only hold and the limits lost setup, because the
nets of every moved cell are routed again in the crowded lane rows:

.. list-table::
   :header-rows: 1

   * - round
     - setup (ns)
     - hold (ns)
     - pins over limits
     - nets routed again
   * - 0, as routed
     - -0.462
     - +0.048
     - 174
     -
   * - 1
     - -0.693
     - +0.076
     - 62
     - 1,469
   * - 2
     - -1.244
     - +0.103
     - 59
     - 1,421

The ECO stage therefore keeps every round on disk and hands on the one with
the best setup slack among those that meet hold, which here is the routed
design itself.

Repairing on global routes with the LEF's via resistance in the estimates
made the repair buffer long wires that then routed slower:

.. list-table::
   :header-rows: 1

   * - estimates
     - setup margin (ns)
     - global routes (ns)
     - routed, extracted (ns)
   * - platform's vias
     - 0.1
     - -0.27
     - -0.46
   * - technology LEF's vias
     - 0.2
     - -0.83
     - -1.19

Setup slack is at the slow corner with the capacitance scaled by 1.12.
Bounding every unbuffered wire to 500 um in the repairs, against the slews
that sign-off finds on long nets and the repairs read too low, cost the same
way: -0.82 ns on global routes against -0.30 ns without the bound, on the
netlist of the shrunk re-fracture unit, so the bound was dropped again.
Sizing alone moved the second layout from -1.19 to -1.196 ns, so the
remaining setup miss is not one that an ECO of this kind closes. It lies in
the last stage of lane 1's sum (``carry_x_4``, ``sum_x_4``) and in the
coefficient broadcast into the lanes, whose cells spread across the width of
the die at the placement density that routes (run 05).
