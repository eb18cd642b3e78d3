Register skew of clk_core after the clock tree
==============================================

On the routed design the clock check reads the 12,355 ``clk_core`` registers
at 2.131 to 2.643 ns at the slow corner (0.512 ns of skew) and 0.892 to
1.176 ns at the fast corner, against a limit of 0.1 ns. These runs looked for
a change to the tree stage that closes that gap. Every variant started from
the same detailed placement and ran the tree stage as committed, with only the
tree build changed, on 4 threads (under a minute and 2 GB each).

Where the skew comes from
-------------------------

Only 407 registers hang on the free tree. The other 11,948 sit behind 103
clock gates (``sg13g2_slgcp_1``), which the tree reaches at depth 5 to 11 and
which add 0.15 to 0.27 ns of their own at the slow corner. A gate's registers
are spread far over the core: the 480 registers behind
``u_coef_store.lane[1].u_broadcast_gate`` lie between x = 720 and 1,820 um and
y = 240 and 1,720 um, and its subtree has single hops of 400 to 600 um, some
of them across the coefficient-store macros. Registers behind one gate already
differ by up to 0.22 ns (589 registers behind ``lane[1].u_lane.u_gate_4``).

The tree builder balances these subtrees by its own wire model, which prices
the trunks on the upper layers that it expects them to be routed on. By that
model the tree meets its limit, while the timer does not agree::

    [WARNING CTS-0912] The tree of clk_core has a skew of 116.1 ps, and routing may add 68.8 ps. That passes -max_skew.
    [WARNING CTS-0927] clk_core reaches a clock gate or divider 1225.1 ps before its last register. Reports count that as skew; it passes -max_skew.
    [WARNING CTS-0928] By the timer the registers of clk_core lie 327.8 ps apart, over all ways and edges, derates included. That passes -max_skew.

The same placed tree therefore reads differently by how its wires are
estimated. The committed tree was measured at the slow corner four ways:

.. list-table::
   :header-rows: 1

   * - estimate
     - registers (ns)
     - skew (ns)
   * - placement, trunks priced by their planned layers (the stage's own view, from the .odb)
     - 2.087 to 2.261
     - 0.174
   * - placement, every clock wire at the platform's clock values (the clock check on the DEF)
     - 2.383 to 2.781
     - 0.398
   * - global routes of the tree stage's result
     - 1.853 to 2.309
     - 0.456
   * - extracted, after detailed routing (the ECO stage leaves the tree as it is)
     - 2.131 to 2.642
     - 0.512

Only the global routes come near the routed figure, and there the latest
registers are those of the coefficient store: behind the broadcast, stage and
pin gates they arrive 0.1 to 0.3 ns after the free tree. The early macro
branch costs another 0.055 ns on the clock check, because the feed of one
macro taps a tree net ahead of ``lane[1].u_lane.u_gate_2`` and delays that
gate by 0.074 ns.

Variants
--------

Skew is read by the clock check on each variant's DEF at both corners (the
check that CI runs), and again on global routes of the same layout. Slack is that
which the tree stage prints after its timing repair. The repair alone moves
the global-route figures by about 0.07 ns between runs of one tree (the first
four rows share one tree), so smaller differences there are noise.

.. list-table::
   :header-rows: 1

   * - change to the tree build
     - check, slow / fast (ns)
     - global routes, slow / fast (ns)
     - clk_axi skew, slow (ns)
     - setup / hold (ns)
     - tree buffers
   * - none (committed)
     - 0.398 / 0.363
     - 0.456 / 0.289
     - 0.057
     - +0.29 / +0.09
     - 2,579
   * - ``-may_skew 0 -useful_skew 0``
     - 0.397 / 0.363
     - 0.526 / 0.262
     - 0.056
     - +0.34 / +0.10
     - 2,579
   * - ``repair_clock_tree -no_timing -rounds 4 -more_rounds``
     - 0.398 / 0.363
     - 0.517 / 0.390
     - 0.057
     - +0.31 / +0.10
     - 2,579
   * - ``repair_clock_tree``
     - 0.397 / 0.363
     - 0.526 / 0.262
     - 0.056
     - +0.34 / +0.10
     - 2,579
   * - ``-max_skew 0.05`` (0.02 builds the same tree)
     - 0.353 / 0.353
     - 0.266 / 0.168
     - 0.178
     - +0.57 / +0.10
     - 3,307
   * - ``-max_skew 0``
     - 0.371 / 0.366
     - 0.401 / 0.261
     - 0.056
     - +0.33 / +0.10
     - 2,579
   * - ``-sink_clustering_size 6``
     - 0.450 / 0.456
     - 0.349 / 0.198
     - 0.115
     - +0.40 / +0.10
     - 3,106
   * - ``-sink_clustering_max_diameter 40``
     - 0.362 / 0.346
     - 0.548 / 0.233
     - 0.068
     - +0.30 / +0.10
     - 7,246
   * - ``-load_ratio 0.4``
     - 0.339 / 0.361
     - 0.317 / 0.152
     - 0.114
     - +0.34 / +0.09
     - 4,314
   * - ``-max_skew 0.05 -load_ratio 0.4``
     - 0.333 / 0.414
     - 0.307 / 0.184
     - 0.101
     - +0.29 / +0.10
     - 4,228
   * - ``-distance_between_buffers 200`` (with 0.05 too, the same tree)
     - 0.313 / 0.334
     - 0.425 / 0.229
     - 0.151
     - +0.31 / +0.10
     - 3,166
   * - ``-distance_between_buffers 300``
     - 0.335 / 0.329
     - 0.476 / 0.223
     - 0.132
     - +0.33 / +0.10
     - 3,437
   * - ``-no_timing``
     - 0.475 / 0.496
     - 0.351 / 0.251
     - 0.114
     - +0.49 / +0.10
     - 3,253
   * - ``-buf_list`` of ``sg13g2_buf_2`` to ``sg13g2_buf_16``
     - 0.709 / 0.677
     - 0.735 / 0.440
     - 0.434
     - +0.34 / +0.10
     - 2,628
   * - ``-clone_clock_gates``
     - 0.398 / 0.363
     - 0.456 / 0.289
     - 0.057
     - +0.29 / +0.09
     - 2,579 (no gate copied)
   * - delay on early leaves, stage's own estimate
     - 0.410 / 0.366
     - 0.466 / 0.280
     - 0.057
     - +0.21 / +0.10
     - 2,579 + 3,654
   * - delay on early leaves, clock-value estimate
     - 0.254 / 0.215
     - 0.605 / 0.262
     - 0.056
     - +0.45 / +0.09
     - 2,579 + 5,327
   * - the same with ``-max_skew 0.05``
     - 0.206 / 0.227
     - 0.504 / 0.212
     - 0.178
     - +0.32 / +0.09
     - 3,307 + 5,397
   * - delay on early leaves, global routes
     - 0.510 / 0.403
     - 0.433 / 0.275
     - 0.056
     - +0.43 / +0.09
     - 2,579 + 1,804
   * - the same with ``-max_skew 0.02``
     - 0.581 / 0.349
     - 0.551 / 0.337
     - 0.178
     - +0.31 / +0.10
     - 3,307 + 829

The delay rows put an ``sg13g2_buf_2`` (0.10 ns at the slow corner) before
the register pins of every leaf net whose latest register lies more than one
buffer's delay ahead of the 99th percentile, in up to six rounds right after
the tree. Judged by the clock-value estimate they bring the clock check
nearest its limit, but the global routes of the same layout read worse than
without them. Judged by global routes they do not converge, because each new
global route moves the untouched clock nets by up to 0.1 ns. No variant meets
0.1 ns on any of the three readings. Every variant ends the stage with
positive setup and hold slack.

``-max_skew 0.05`` is the one change that improves every reading of
``clk_core``: the stage's own estimate from 0.174 to 0.102 ns, the clock check
from 0.398 to 0.353 ns, and global routes from 0.456 to 0.266 ns (slow) and
0.289 to 0.168 ns (fast). Setup after the stage goes from +0.29 to +0.57 ns.
It costs 728 tree buffers and 8% more clock wire. The macro lead passes the
check (0.640 to 0.997 ns, where the committed tree reads 0.503 to 1.120 ns
against an allowed 0.35 to 1.05 ns), and so does the gap between the two
clocks' means. It also takes ``clk_axi`` from 0.057 to 0.178 ns of skew,
because the limit binds that tree as well.

This variant was routed with the committed global and detailed routing stages
to see whether the gain holds, and the committed tree was routed the same way:

.. list-table::
   :header-rows: 1

   * - routed and extracted
     - committed tree
     - ``-max_skew 0.05``
   * - clk_core, slow
     - 2.131 to 2.642 ns (0.512 ns)
     - 2.006 to 2.392 ns (0.386 ns)
   * - clk_core, fast
     - 0.892 to 1.176 ns (0.284 ns)
     - 0.894 to 1.101 ns (0.207 ns)
   * - clk_axi skew, slow / fast
     - 0.093 / 0.050 ns
     - 0.161 / 0.100 ns
   * - setup / hold after routing
     - +0.10 / -0.05 ns
     - +0.22 / -0.04 ns

The gain holds after routing, at a quarter less skew than on the committed
tree, and setup improves by 0.12 ns. The clock check would still fail on
``clk_core`` at both corners and would now fail on ``clk_axi`` as well. The
ECO stage was not run on it. The change is to give the tree builder its own
limit, which leaves the check's limit at 0.1 ns:

.. code-block:: tcl

    # flow/settings.tcl, CLOCK TREE
    set clock_tree_skew_aim 0.05            ;# ns, the tree builder's -max_skew

    # flow/cts.tcl, CLOCK TREES
    build_clock_trees $clock_tree_skew_aim

Not tried
---------

* A limit for ``clk_core`` alone, so that ``clk_axi`` keeps its 0.057 ns.
* Routing layers for the long trunks as a tree-stage setting. Set directly on
  the committed tree (Metal3 to TopMetal1 for the 915 nets that drive no
  register), they moved the global-route skew from 0.456 to 0.420 ns, and
  Metal4 to Metal5 to 0.534 ns, so this was taken no further.
* Moving or splitting the coefficient-store gates so that their registers
  lie closer together, which would need a change to the RTL or the placement.
* Routing of the other variants, delays judged on detailed routes, and the
  ECO stage on any variant.
