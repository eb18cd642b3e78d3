A floorplan trunk for the top of the clk_core tree
==================================================

Run 12 found that the tree builder alone leaves 0.512 ns (slow) and 0.284 ns
(fast) of routed skew among the ``clk_core`` registers, and that no setting of
the builder closes it. Instead, this run builds the top of the tree from the
floorplan with a script of its own: a trunk of equal branches from the clock
pin to one tap in each zone, with the tree builder building only below the
taps. It is the structural change that the copies of the clock gates (one per
placement group, built in the same stage) do not make, and the two can be
combined.

Where the sinks are
-------------------

The clock pin stands on the south edge at x = 1,561 um, at the west end of the
logic column. On the detailed placement of the committed flow the net
``clk_core`` reaches 103 clock gates and 407 registers directly (the macros'
clock pins leave it for the early branch). By zone, split at the halos of the
coefficient store and the shot buffer:

.. list-table::
   :header-rows: 1

   * - zone
     - gates
     - registers behind them
     - free registers
     - where
   * - figure queue (west)
     - 29
     - 3,668
     - 219
     - a strip at y = 930 to 1,080 um between the queue pairs
   * - coefficient store
     - 7
     - 448
     - 6
     - the west mouths of the second and third bands from the top
   * - logic column
     - 9
     - 1,960
     - 79
     - gates at (2,010 to 2,120, 980 to 1,070) um; 59 registers near the south edge
   * - east zone
     - 58
     - 5,872
     - 103
     - the re-fracture unit, x = 2,400 to 2,900 um, y = 310 to 1,150 um

The coefficient store's own gates (broadcast, stage, request and read data)
sit with its request logic at the east end of the queue zone, not in the
column, so they join the queue zone's tap. Only the pin gates of the bands lie
in the column itself. The gates lie where their enables are made, up to
1,000 um from the registers that they clock, which is what the gate copies
address.

Trunk
-----

Each tap sits at the mean place of its zone's sinks, a gate weighing as many
as the registers behind it, moved to the nearest cell row. The trunk runs from
the pin north along the west edge of the logic column to a fork at the east
mouth of a coefficient band. From the fork, the branches to the queue and
coefficient taps run west through that band, and the branches to the logic
and east taps run straight to them. The band is the one that gives the
shortest way to the farthest tap (the second band from the bottom, at
y = 730 um).

Every branch is drawn as long as the longest, a shorter one taking a detour
off its last leg. The root and each branch carry cells of one kind at equal
steps of their length (``sg13g2_buf_16`` at most 600 um apart in the
committed settings), so every tap sits behind the same count of the same cell
and the same length of wire. The registers and gates of each zone then move to
its tap net, and the tree builder is given the tap nets and the gated nets, so
that it leaves the trunk alone and builds a tree behind each gate. The trunk
cells are kept from later repairs.

Runs
----

Every run starts from the committed detailed placement and runs a copy of the
tree stage in which the trunk script takes the place of the plain tree build,
on 4 threads. The trunk script hands the tree builder its list of nets through
the layout hook ``build_clock_trees``, which needs a second, optional argument
for that (the nets to build on). The committed hook takes only the skew limit,
so these runs used a copy of the hook with that argument, and the stage does
not source the script yet. The tree builder's own aim stays at
``clock_skew_limit`` (0.1 ns).

The first build listed every tap net and every gated net in one call. The
tree builder then builds each net on its own, and the registers of
``clk_core`` came 2.0 ns apart by its own timer. Building the gated nets first
and the tap nets after them lets the upper trees allow for the lower ones.
The taps then differ by the latency of their zones' trees (the coefficient
tap's registers came 0.2 ns early), so a tap whose registers lie early by the
middle of their span gets trunk cells ahead of its last one, each about
0.1 ns at the slow corner.

With ``sg13g2_buf_8`` at most 300 um apart the trunk has 3 cells to the fork
and 5 to each tap and reaches the taps at about 1.3 ns (slow). With
``sg13g2_buf_16`` at most 600 um apart it has 2 and 3 cells and reaches them
at 0.94 to 0.97 ns, which takes 0.35 ns off every register and reads better
on global routes at the slow corner (0.392 against 0.426 ns), so that variant
was routed. Its taps:

.. list-table::
   :header-rows: 1

   * - tap
     - place (um)
     - trunk wire from the pin (um)
     - arrival on global routes, slow / fast (ns)
   * - figure queue
     - (500, 983)
     - 2,061
     - 0.967 / 0.443
   * - coefficient store
     - (727, 938)
     - 1,800
     - 0.943 / 0.430
   * - logic column
     - (2,059, 986)
     - 1,944
     - 0.953 / 0.439
   * - east zone
     - (2,585, 746)
     - 2,038
     - 1.059 / 0.485 (one pad cell)

The coefficient branch came out 253 um short: its detour would cross the
subfield table's macro or the coefficient macros, and the cells went to the
nearest rows. It reaches its tap 0.024 ns before the queue tap all the same.
The east tap carries one pad cell, which its zone's tree asked for.

Results
-------

Skew, insertion and the clock check's other readings are from
``scripts/check_clocks.tcl`` on the ECO stage's DEF at each corner, for the
committed flow on a copy of its DEF and for the trunk on its own. Power is the
clock group of the power report at the typical corner on the ECO stage's
extracted wires, and the clock cells are the buffers and inverters that drive
a clock net, the trunk, the macros' branches and the alignment buffers
included (the tree builder alone made 2,579 of the committed ones).

.. list-table::
   :header-rows: 1

   * - after the ECO stage
     - committed
     - trunk
   * - clk_core, slow (ns)
     - 2.131 to 2.643 (0.512)
     - 2.292 to 2.643 (0.351)
   * - clk_core, fast (ns)
     - 0.892 to 1.176 (0.284)
     - 0.995 to 1.230 (0.235)
   * - clk_axi skew, slow / fast (ns)
     - 0.093 / 0.050
     - 0.056 / 0.032
   * - macros' lead, slow (ns)
     - 0.550 to 0.983
     - 0.336 to 0.759
   * - clk_core after clk_axi, slow / fast (ns)
     - -0.030 / +0.008
     - -0.037 / -0.029
   * - clock cells
     - 2,681
     - 3,394
   * - clock wire (um)
     - 480,191
     - 543,012
   * - clock power, typical (mW)
     - 19.7
     - 30.5
   * - setup / hold, ECO stage (ns)
     - +0.101 / +0.032
     - +0.266 / +0.032

On the budget of the layout notes (0.40 ns slow, 0.14 ns fast) the trunk
passes at the slow corner and still fails at the fast one. Setup gains
0.165 ns. The macros' lead misses its lower bound (0.35 ns) by 0.014 ns after
the ECO stage, which lengthened the branch of one macro; after detailed
routing it read 0.457 to 0.759 ns. The clock costs 10.8 mW more, from 713 more
cells and 13% more wire.

Before routing the readings disagree. The clock check on the tree stage's DEF
reads 0.695 ns (slow) and 0.737 ns (fast) against 0.398 and 0.363 ns for the
committed tree, while global routes of the same stage read 0.392 and
0.282 ns against 0.456 and 0.289 ns. Only the global routes ranked the two
as routing did.

Other variants
--------------

Two more variants were routed the same way. In the first, the tree builder
first builds every clock as the flow always has, and the 249 cells of the
``clk_core`` tree above its gates and registers are then removed before the
trunk goes in, so that ``clk_axi`` and the trees behind the gates stay as
committed. That tree build also moves the gates towards their registers, so
the coefficient tap moved into the second band from the bottom. The second is
the routed trunk with two corrections to the script: the detour is chosen by
where its cells land on rows (the coefficient branch came out 147 um short in
place of 253), and pads are counted against the latest tap before padding,
because counting against the latest tap after each round let two taps pad
each other in turn.

.. list-table::
   :header-rows: 1

   * - tree stage
     - check at the stage, slow / fast (ns)
     - global routes, slow / fast (ns)
     - after the ECO stage, slow / fast (ns)
     - setup after the ECO stage (ns)
   * - committed
     - 0.398 / 0.363
     - 0.456 / 0.289
     - 0.512 / 0.284
     - +0.101
   * - trunk of ``sg13g2_buf_8``, 300 um
     - 0.770 / 0.671
     - 0.426 / 0.238
     - not routed
     -
   * - trunk of ``sg13g2_buf_16``, 600 um (the results above)
     - 0.695 / 0.737
     - 0.392 / 0.282
     - 0.351 / 0.235
     - +0.266
   * - the first tree kept below the gates
     - 0.406 / 0.411
     - 0.348 / 0.159
     - 0.495 / 0.270
     - +0.249
   * - the routed trunk with both corrections
     - 0.708 / 0.744
     - not read
     - 0.437 / 0.265
     - +0.006

Keeping the first tree gave the best readings before routing and lost them
after it. Its registers behind ``u_coef_store.lane[0].u_broadcast_gate``
read 2.197 to 2.343 ns on global routes and 2.411 to 2.759 ns routed, at the
slow corner. The two corrections changed only the trunk's geometry, and still
moved the routed skew by 0.086 ns and setup by 0.26 ns. The flow itself
repeats: the committed script, run again from the same placement, gave the
same figures to the picosecond. Small changes to the trunk's geometry
therefore move the routed result by that much, and a single routed run ranks
two variants only where they differ by more. The committed script is
the routed trunk, with its nets left free of the keep-out that holds its cells:
the macros' branch stopped (ODB-0373) in the run that kept the first tree,
where it chose a trunk net to tap.

With the gate copies
--------------------

The tree stage as committed since this run began copies each clock gate whose
registers spread wider than 300 um (316 copies of 107 gates) before the tree
is built. That stage was run with the trunk script in place of its tree build,
the rest as above. The copies take the gates to their registers, so the taps
moved (queue (287, 997), coefficient (1,129, 1,130), logic (2,075, 868) and
east (2,676, 897) um) and the fork went to the band at y = 1,210 um. The
logic tap's tree came out latest, and 12 pad cells brought the others to it.

.. list-table::
   :header-rows: 1

   * - after the ECO stage
     - committed (run 11 flow)
     - trunk
     - gate copies (their own run)
     - trunk and gate copies
   * - clk_core, slow (ns)
     - 0.512
     - 0.351
     - 0.454
     - 2.695 to 2.982 (0.287)
   * - clk_core, fast (ns)
     - 0.284
     - 0.235
     - 0.185
     - 1.153 to 1.302 (0.149)
   * - clk_axi skew, slow / fast (ns)
     - 0.093 / 0.050
     - 0.056 / 0.032
     -
     - 0.045 / 0.054
   * - macros' lead, slow (ns)
     - 0.550 to 0.983
     - 0.336 to 0.759
     -
     - 0.589 to 0.964
   * - clock cells
     - 2,681
     - 3,394
     -
     - 3,698
   * - clock wire (um)
     - 480,191
     - 543,012
     -
     - 433,218
   * - clock power, typical (mW)
     - 19.7
     - 30.5
     -
     - 34.7
   * - setup / hold, ECO stage (ns)
     - +0.101 / +0.032
     - +0.266 / +0.032
     -
     - +0.363 / +0.074

The two changes add. Together they pass the slow budget by 0.113 ns and miss
the fast one (0.14 ns) by 0.009 ns, with every other reading of the clock
check passing. The figures of the gate copies alone are those of their own
routed run, which was not repeated. The price is 15.0 mW more clock power
than committed and 0.567 ns more mean insertion at the slow corner (2.823
against 2.256 ns). Routed, the widest spread behind one gate is 0.040 ns,
and the skew now lies between the zones: the logic zone's registers span
2.695 to 2.891 ns and the coefficient zone's 2.821 to 2.982 ns, at the slow
corner.

What binds
----------

For the trunk alone, on global routes the largest spreads are among the
registers of one gate, which the trunk does not touch: 0.251 ns behind
``u_coef_store.lane[0].u_broadcast_gate``, 0.243 ns behind
``lane[0].u_lane.u_gate_1`` (81 registers between x = 90 and 2,058 um),
0.231 and 0.178 ns behind the two stage gates and 0.159 ns behind
``u_mem_access.u_config_gate`` at the slow corner. Routed, the queue zone's
registers span 2.322 to 2.643 ns and the east zone's 2.292 to 2.478 ns. These
are the subtrees that the gate copies split, and with them the skew between
zones binds, as above.

Outcome
-------

The trunk is not applied. With the macro branches' feed buffer of run 13,
the gate copies alone route to 0.269 ns (slow) and 0.126 ns (fast), within
both budgets, at 0.4 mW more clock power than committed, where the trunk
with the earlier copies missed the fast budget at 15.0 mW more. The script
was taken out of the flow again, and it stands in the history at commit
c907fb2.

One fault of the script showed only at sign-off. It named each trunk net as
the cell that drives it, and sign-off's timing read those 27 nets at
18.6 fF, the load of one pin, without their wires. Its launch clock at the
fast corner then came 0.26 ns earlier than the flow's, and 17 paths from
``clk_core`` to ``clk_axi`` missed hold by up to 0.041 ns
(``signoff run --only slack,electrical`` on the combined layout). The flow's
own timing read the same DEF correctly. Nets of a later trunk need names of
their own.

Not done
--------

* The corrections to the detour and to the pad count were routed once and
  are not in the committed script.
* Only one routed run of each variant.
* Clock power, cells and wire were read for the routed trunk and the combined
  run only. Equivalence, scan and reset runs were not run on any variant.
* The pads balance the taps by the stage's own estimate, which disagrees with
  the routed arrivals by up to 0.1 ns. A tap that stays latest could instead
  be moved or given a shorter tree.
