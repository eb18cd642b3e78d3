Metal-only ECO trial
====================

Release 1.2 carries spare cells so that a fix after tape-out can be made in
metal. This run is the first use of the metal-only ECO stage
(``flow/eco_metal.tcl``, ``make eco-metal``, Layout notes, section Spare
cells, ECO stage) on a base with spares. The edit must not change the
function: a spare buffer takes the loads of a long net that has setup and
hold slack to spare.

What was run
------------

Everything ran on 4 threads in a clone of commit ``2ab0a7c``, whose ``build``
held a copy of the release-1.2 base built from that commit (``final.def``
SHA-256 ``49da5c8cfbf8...``)::

    make final -o gds THREADS=4
    BUILD_DIR=<scratch> ECO_BASE=build/ovc THREADS=4 <layout tool> flow/eco/pick_buffer.tcl
    make eco-metal THREADS=4
    signoff run signoff/ovc_eco.toml --only frozen,equiv,routing,lvs,slack --out build/ovc_eco/signoff

The first line wrote the base's own timing reports, for the comparison below.
Afterwards ``make check-views BUILD=build/ovc_eco -o gds THREADS=4`` read the
ECO's views back in 26 s and passed (``VIEWS PASS: netlist`` and ``VIEWS PASS:
lef sdc slow typ fast capture_slow capture_typ capture_fast``, largest model
difference 3.9 ps).
Sign-off's DRC was not run. A scratch session on each database gave the
slacks to four digits.

Choice of the net
-----------------

``pick_buffer.tcl`` looks for the longest timed signal net with 400 um of
wire or more, one driver no stronger than the spare ``sg13g2_buf_2``, 1 ns of
setup and 0.2 ns of hold slack through the driver, and a free spare buffer
within 30 um of the driver. Its first rows:

.. code-block:: text

    net                          um   setup    hold spare                um loads
    net39499                 1296.4   5.426   0.439 spare_m237_buf_1    8.7     3
    net50149                 1240.1   1.904   0.763 spare_m304_buf_1   22.6     1
    net57134                 1239.1   2.815   0.616 spare_m304_buf_1    3.9     3

``net39499`` is driven by ``rebuffer39499`` and runs 1,296 um to three gates
about 320 um south. Its loads saw a slew of 0.640 ns at the slow corner,
close to the 0.75 ns limit, so a buffer beside the driver is also a plausible
fix. The edit list, ``flow/eco/trial.txt``, creates ``eco_buffered``, puts
the spare's input on ``net39499`` and its output on the new net, and moves the
three loads there. The script gave the same list on the base of ``d7e609c``.

Results
-------

From ``reports/6_1_eco_metal.rpt`` and the stage's log:

.. code-block:: text

    eco: spare_m237_buf_1/A from spare_m237_low_2 to net39499
    eco: spare_m237_buf_1/X from no net to eco_buffered
    cells 259568 before, 259568 after, 0 differing
    router violations 0
    antenna violations 0
    nets edited 3: eco_buffered net39499 spare_m237_low_2
    nets rerouted 39: ...
    run time 18 s

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - after the ECO
   * - spares connected
     -
     - 1 (``spare_m237_buf_1``)
   * - cells added, removed, resized, moved (sign-off's frozen check)
     -
     - 0, 0, 0, 0
   * - nets whose wires changed (stage, sign-off)
     -
     - 39, 38
   * - router and antenna violations
     - 0, 0
     - 0, 0
   * - setup and hold slack through ``rebuffer39499``, ns
     - +5.426, +0.439
     - +5.689, +0.387
   * - slew at the three loads, slow corner, ns
     - 0.640
     - 0.301
   * - worst setup slack (slow) and hold slack (fast) of the flow, ns
     - +0.0421, +0.0369
     - +0.0421, +0.0369
   * - worst setup and hold slack of sign-off, ns
     - +0.148909, +0.031242
     - +0.148909, +0.031242
   * - run time of the stage, of ``make eco-metal``, of sign-off
     -
     - 18 s, 4 min 43 s, 20 min

Of the 39 nets the stage reports, 36 are neighbours of the three edited nets
that the router moved, three of them ``clk_core`` tree nets
(``clknet_7_1_0_clk_core``, ``clknet_8_4__f_clk_core``,
``clknet_leaf_5_clk_core``). Sign-off counts 38, since ``eco_buffered`` has no
wire in the base. The flow's reports of all four modes give the same worst
slacks as the base's to two digits. At sign-off the worst slacks of the other
modes and corners moved by 0.7 ps at most (capture hold at the slow corner).
The base's sign-off figures are those of the sign-off slack run that came
with the base, on the same final DEF by its input hash. Sign-off's checks
of the ECO::

    PASS  equiv        6 of 6 items passed, 227 s
    PASS  slack        78 of 78 items passed, 484 s
    PASS  frozen       3 of 3 items passed, 533 s
    PASS  routing      6 of 6 items passed, 932 s
    PASS  lvs          12 of 12 items passed, 1191 s
    SIGNOFF PARTIAL ovc-eco (not signed off): 5 passed; not run: ...

The same list was run first on the base of commit ``d7e609c``, which lacks
the capture-hold delay cell of ``2ab0a7c``. The stage gave the same 39 nets
and the same final DEF on 4 and on 8 threads (``THREADS``), and sign-off
failed only in slack, on the capture-mode hold of ``rst_axi_n`` into the
``clk_axi`` reset synchronizer (-0.045 ns slow to -0.090 ns fast). The flow's
capture report of that base read the same miss, so it was the base's, and
``2ab0a7c`` mends it.

Faults
------

The stage was seen to stop on a bad list and on a moved cell:

* ``make eco-metal ECO_EDITS=flow/eco/faults.txt ECO_BUILD=build/ovc_eco_faults``
  exited 2 with 13 faults, one for each bad line: an existing net created,
  an unknown verb, a missing cell, pin and net, ``spare`` on a logic cell and
  on a hold tie, ``move`` on a spare and on an output, a pin moved to its own
  net, a pin edited twice, a new net without a driver, and a net with two
  drivers. No database was written.
* A copy of the stage, outside the repository, that shifts one fill cell by
  0.48 um after routing stopped with
  ``FILLER_0_3245 was sg13g2_fill_4 1567200 11340 R0 PLACED and is
  sg13g2_fill_4 1567680 11340 R0 PLACED`` and wrote no database.

Not checked
-----------

* Sign-off's DRC and its antenna, electrical, structure and crossing checks
  were not run on the ECO. The stage's own antenna check found no violation.
* The list was tried on bases built from ``d7e609c`` and ``2ab0a7c``. A base
  rebuilt later must keep the names ``net39499``, ``rebuffer39499``,
  ``spare_m237_buf_1``, ``_10049_``, ``_10047_`` and ``_09676_``, and the
  stage stops if any is missing.
