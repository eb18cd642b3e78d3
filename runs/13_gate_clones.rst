Clock gate copies ahead of the clk_core tree
============================================

On the committed layout (runs 11 and 12) the 12,355 ``clk_core`` registers
lie 0.512 ns apart at the slow corner and 0.284 ns at the fast corner after
routing. Run 12 traced the skew to the gated subtrees. Of those registers,
11,948 sit behind 103 clock gates (``sg13g2_slgcp_1``), and the 480
registers behind
``u_coef_store.lane[1].u_broadcast_gate`` span about 1,100 by 1,480 um,
with single tree hops of 400 to 600 um across the coefficient macros. Run 12
changed only the tree builder's settings and reached 0.386 ns at best.

Reason
------

A gate that clocks registers all over the core gets one long subtree, which
the tree builder balances against the rest of the tree only coarsely. Every
gate whose registers fall into more than one placement group is therefore
copied, one gate per group, and each copy is placed in the middle of its
group. The tree then reaches each group at its top level, where the builder
balances best, and only a short subtree hangs below each gate. Copies cost
gates, enable fanout (which the repairs after the tree buffer) and a netlist
change made in the layout, which the equivalence check of the routed netlist
has to prove.

The step
--------

The tree stage (``flow/cts.tcl``, section CLOCK GATE COPIES) runs before the
tree is built:

* A gate's registers are halved along the longer side of their bounding box,
  at the cut that leaves the two halves tightest (the least sum of squared
  distances from each half's mean), until no group is wider than
  ``clock_gate_span``, 300 um. The method is deterministic.
* The gate keeps the group nearest to it. Each other group gets a copy
  (``GATE_clone_N``) with the gate's clock, enable and test enable, driving
  a new clock net (``NET_clone_N``) that carries only that group's clock
  pins. Every gate is placed on the register nearest its group's mean and
  legalized.
* 316 copies come from 107 gates, so the design has 423 gates. The 300 um
  span keeps each subtree under the 400 to 600 um hops of run 12; 200 um
  would give 703 groups, 158 of them under 8 registers.

Two changes to the early macro branch came with it. With the gates copied,
the tree's in-phase nets run from the root straight to about 1.2 ns, later
than the planned lead allows, and the first build stopped with no tap for
``u_coef_store.u_ram_0.u_macro``. A branch may therefore start from an
inverted tree net, through an inverter. The routed tree then showed the
coefficient store's gates latest, behind a tree net driven by an
``sg13g2_buf_1`` that also carried two macro feeds of drive 8, a stage of
0.41 ns (0.722 to 1.132 ns). Each branch now joins its tree net
through an ``sg13g2_buf_2`` feed and a second buffer, and the window of
``macro_branch_delay`` moves from 0.25 to 0.55 ns to 0.35 to 0.65 ns for
the extra cell.

The tree builder's ``-balance_levels`` was tried in the same stage. It built
exactly the same tree (3,414 buffers, latency 1,918.9 to 2,019.3 ps, 297.3 ps
by the timer), since the builder always balances gated branches. It is not
used.

Results
-------

Every variant ran the tree stage on the same detailed placement, which the
committed flow rebuilds byte for byte, and then the committed global route,
detailed route, ECO and final stages. Skew and insertion delay are read by
the clock check on ``final.def`` with extracted wires, and setup and hold by
the ECO stage on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - tree stage
     - skew, slow / fast (ns)
     - setup / hold after the ECO (ns)
     - pins over limits
   * - committed (runs 11 and 12)
     - 0.512 / 0.284
     - +0.101 / +0.032
     - 0
   * - copies, feeds on the tree nets (commit ``15c2e9b``)
     - 0.454 / 0.185
     - +0.254 / +0.057
     - 0
   * - feed buffer alone, no copies
     - 0.479 / 0.251
     - +0.020 / +0.032
     - 1
   * - copies and feed buffer (commit ``33b7556``)
     - 0.269 / 0.126
     - +0.338 / +0.076
     - 0
   * - copies, and balance rounds on global routes
     - 0.386 / 0.177
     - +0.266 / +0.066
     - 0
   * - copies, feed buffer and balance rounds
     - 0.309 / 0.137
     - +0.173 / +0.051
     - 12
   * - copies and feed buffer, ``test_mode`` free in the tree stage's repairs
     - not read
     - -0.081 / +0.059
     - 9

The balance rounds routed the tree globally after the build and put an
``sg13g2_buf_2`` in front of each gate, and before the registers of each leaf
net of the free tree, whose latest register lay over 0.1 ns ahead of the 99th
percentile, six rounds at most. They did not converge (0.271 ns on global
routes in the first round, 0.186 ns in the sixth). These global routes,
taken before the macro branches and the repairs, read 0.27 ns where the
routed tree without rounds reads 0.45 ns, so the rounds delayed gates by the
wrong figures. They are not used. The copies and the feed buffer together
gain much more than either alone. A first build of the feed buffer named it apart from the feeds, so
that the ECO stage split an overloaded tree net (``clknet_3_0_0_clk_core``,
11 pins) by its last loads instead of the feeds. It read 0.284 / 0.129 ns
with +0.337 / +0.076 ns, and the committed naming lets the ECO stage move
the feeds as it was written to.

The committed step against the committed layout, at the slow corner unless
stated:

.. list-table::
   :header-rows: 1

   * - figure
     - committed (runs 11 and 12)
     - gate copies
   * - ``clk_core`` skew, slow / fast
     - 0.512 / 0.284 ns
     - 0.269 / 0.126 ns
   * - ``clk_core`` insertion, slow
     - 2.131 to 2.643 ns
     - 1.952 to 2.221 ns
   * - ``clk_core`` insertion, fast
     - 0.892 to 1.176 ns
     - 0.827 to 0.953 ns
   * - ``clk_axi`` skew, slow / fast
     - 0.093 / 0.050 ns
     - 0.052 / 0.043 ns
   * - ``clk_core`` tree buffers after the tree stage
     - 2,579
     - 3,414
   * - ``clk_core`` tree wire by the tree builder
     - 468 mm
     - 400 mm
   * - clock gates
     - 107
     - 423
   * - clock power (Clock group of ``report_power``)
     - 15.9 mW
     - 16.3 mW
   * - setup / hold after the ECO stage
     - +0.101 / +0.032 ns
     - +0.338 / +0.076 ns
   * - setup / hold at sign-off
     - +0.218 / +0.020 ns
     - +0.439 / +0.067 ns
   * - macros' lead
     - 0.55 to 0.98 ns
     - 0.572 to 0.883 ns
   * - ``clk_core`` mean after ``clk_axi``
     - within 0.1 ns (passed)
     - -0.019 ns
   * - router violations
     - 0
     - 0

Clock power is that of ``report_power`` on the routed DEF at the slow corner,
with extracted wires and the timer's default activity, for both layouts (the
committed one in the build that run 12 measured, with 2,579 tree buffers).
The check's lines for the new layout::

    INFO  clk_core: 12355 registers, insertion 1.952 to 2.221 ns, mean 2.067 ns, skew 0.269 ns
    PASS  macros lead the clk_core registers by 0.572 to 0.883 ns
    INFO  clk_core: 12355 registers, insertion 0.827 to 0.953 ns, mean 0.882 ns, skew 0.126 ns

The equivalence of the routed netlist with the synthesized one (``make
BUILD=build/clone equiv-final``, both proofs EQUIVALENT), the scan shift
through all 16 chains and the four-state reset simulation on the routed
netlist passed. The router left no violation.

What binds now
--------------

The skew meets the register skew budget (0.40 ns slow, 0.14 ns fast) at
both corners but not the project's 0.1 ns. Below each gate the registers
now lie within 0.06 ns of one another, so what is left sits above the gates.
Arrivals at the slow corner on the routed design:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - gate's clock pin (ns)
     - registers (ns)
   * - ``u_coef_store.pin[3].u_pin_gate``
     - 15
     - 1.639
     - 2.208 to 2.221
   * - ``u_coef_store.lane[0].u_stage_gate``
     - 24
     - 1.639
     - 2.172 to 2.201
   * - ``u_coef_store.u_request_gate.u_cell_clone_4``
     - 21
     - 1.658
     - 2.193 to 2.199
   * - free tree (no gate)
     - 407
     -
     - 1.979 to 2.171
   * - ``u_coef_store.lane[0].u_broadcast_gate.u_cell_clone_8``
     - 4
     - 1.632
     - 1.971
   * - ``u_refracture.u_width_divider.gen_stage[2].u_clock_gate``
     - 66
     - 1.384
     - 1.954 to 1.970

* The latest registers are those of the coefficient store's gates. Their
  clock pins see the edge 0.25 ns after those of the re-fracture unit's
  dividers in the east zone. The way to them has nine cells against eight,
  with tree nets of 1,318, 882 and 986 um of wire and an ``sg13g2_buf_4``
  stage of 0.22 ns that drives a single load.
* Small copies have less below the gate: 0.34 to 0.38 ns for 4 to 11
  registers against 0.57 to 0.60 ns for a group of 66. The tree above does
  not make that up, so they are among the earliest.
* The 407 registers on the free tree alone span 0.192 ns.
* At the fast corner the latest are ``lane[1].u_lane.u_gate_1.u_cell_clone_1``
  (0.953 ns), a copy of ``u_fig_queue.u_output_gate`` and the coefficient
  store's gates (0.944 ns), and the earliest are small copies such as
  ``u_vertex_assembly.two_lanes.u_hold_gate.u_cell_clone_4`` (6 registers,
  0.827 ns), with 0.14 to 0.15 ns below the gate.

The tree builder meets its own aim by its model (100.4 ps), while the timer
reads 297 ps on the same placed tree, so the builder still misprices the long
trunks to the coefficient store. A trunk laid from the floorplan to each
zone takes the top of the tree out of its hands, and the copies give such a
trunk groups of registers under 300 um to end on. Merging groups of fewer
than about 16 registers into their neighbours is untried and would remove
the shortest subtrees.

Not done
--------

* A whole sign-off was not run. Sign-off's slack and electrical checks ran
  on the routed result of each commit (``signoff run`` with ``--only
  slack,electrical``, on a copy of the configuration that names this build's
  files). Slack passed both times: +0.273 / +0.049 ns on ``15c2e9b`` and
  +0.439 / +0.067 ns on ``33b7556``.
* The electrical check failed both times on slew at the slow corner, in
  every mode. On ``33b7556`` two pins are over, ``rebuffer25800/A`` and
  ``rebuffer25754/A`` at 0.756 ns against 0.75 ns, at the ends of data nets
  of 926 and 2,779 um that the flow reads at 0.741 and 0.749 ns. The ECO
  stage repairs up to the limit itself, with no margin for the difference
  between its extraction and sign-off's.
* On ``15c2e9b`` ten pins were over, five of them on the buffer tree of
  ``test_mode`` (up to 0.968 ns), which the flow reads without slews: every
  repair and the ECO stage time with ``test_mode`` held low, so that tree is
  never repaired, and the committed layout met the limit there by chance of
  placement. Lifting that case in the tree stage's repairs alone cost setup
  (the last row of the variants) and was dropped.
* Other spans than 300 um were not routed, and the copies were not tried with
  the tree builder's skew limit of 0.05 ns from run 12.
* The clock check's gap between the two clocks' means on the committed
  layout is not recorded, only that it passed.
