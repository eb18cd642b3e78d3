Release 1.2 sign-off
====================

This run is the sign-off of record for release 1.2, the new base with
spare-cell modules (Layout notes, section Spare cells) and the
metal-revision tie cells (specification, section Revision). It was made in
a clean clone of commit ``d377424`` on 8 threads, with nothing else running
on the machine during sign-off itself.

What changed since run 22
-------------------------

Run 22 left four bars open. Commit ``8572368`` changed the layout's scripts
for each, and nothing in the RTL, the constraints or sign-off's
configuration:

* Outline. The floorplan no longer sizes the core from the synthesized
  area; it holds the outline frozen at release 1.0, 3,064.32 by 1,916.46 um,
  and reports the utilization that the netlist gives there (62.0%). The die
  is 3,083.52 by 1,939.14 um again, and the supply taps stand on sign-off's
  sources.
* Spare placement. Each module is a block of its 20 cells in three abutting
  rows, 32.64 by 11.34 um, put on the site grid at the free spot nearest its
  place and fixed there before the logic is placed again around it. In
  run 22 the cells started on a 4 um grid and were legalized with the logic,
  which spread modules in the figure queue's channels along the rows, and a
  spare flop moved after its hold net was made.
* Clocks. The ECO stage now evens out ``clk_core`` and aligns ``clk_axi`` on
  extracted arrivals in each of its rounds (Layout notes, section Routing),
  and hands on the round that meets setup and hold and whose clocks meet the
  clock check. The rounds went up from five to eight. The tree stage had read
  0.11 ns of ``clk_core`` skew at the slow corner on estimated wires where
  the extracted layout of run 22 had 0.345 ns.

What was run
------------

``make signoff SIGNOFF_FLAGS=--record`` built the design from synthesis and
ran every project script before sign-off. Each passed; ``signoff/pending``
was empty::

    PASS  core 3064.3 x 1916.5 um, aspect 1.599
    PASS  utilization 62.0% at the floorplan
    PASS  utilization 69.0% with 144772 placed cells
    PASS  every one of 12509 scan flops is on a chain
    0 router violations in build/ovc/reports/5_3_eco_drc.rpt
    INFO  clk_core: 12355 registers, insertion 2.145 to 2.433 ns, mean 2.244 ns, skew 0.288 ns
    PASS  macros lead the clk_core registers by 0.407 to 0.938 ns
    INFO  clk_axi: 154 registers, insertion 2.226 to 2.311 ns, mean 2.262 ns, skew 0.084 ns
    PASS  clk_core reaches its registers -0.018 ns after clk_axi
    INFO  clk_core: 12355 registers, insertion 0.899 to 1.024 ns, mean 0.946 ns, skew 0.125 ns
    PASS  clk_core skew 0.125 ns
    INFO  clk_axi: 154 registers, insertion 0.964 to 0.993 ns, mean 0.978 ns, skew 0.030 ns
    PASS  clk_core reaches its registers -0.031 ns after clk_axi
    SPARES PASS
    SPARES GDS PASS
    SCAN PASS: 16 chains, 1080 shift cycles
    CAPTURE PASS: 4 captures, 8884 cleared, 41152 held, 50036 compared
    RESET PASS: 534 cycles checked, no unknown control output
    VIEWS PASS: netlist
    VIEWS PASS: lef sdc slow typ fast capture_slow capture_typ capture_fast

Both equivalence proofs of the routed netlist ended EQUIVALENT. The final DEF
(SHA-256 ``d0e7ddd2012b...``) equals that of the development build of the
same commit, on which the ECO trial of run 24 was made.

Spare check
-----------

Every logic cell lies within 79.0 um of a spare of each kind::

    kind   cell              spares  worst um  over
    inv    sg13g2_inv_1         644      78.5     0
    nand2  sg13g2_nand2_1       644      78.1     0
    nor2   sg13g2_nor2_1        644      78.3     0
    aoi    sg13g2_a21oi_1       322      79.0     0
    oai    sg13g2_o21ai_1       322      79.0     0
    mux2   sg13g2_mux2_1        322      78.8     0
    xor2   sg13g2_xor2_1        322      78.8     0
    buf    sg13g2_buf_2         644      78.3     0
    tiehi  sg13g2_tiehi         322      78.8     0
    tielo  sg13g2_tielo         322      78.8     0
    flop   sg13g2_sdfrbpq_1     322      79.0     0
    gate   sg13g2_slgcp_1       322      79.0     0
    revision bits 0 to 3: spare tie-high 3.9, 1.9, 1.9 and 1.9 um from the tie cell
    spares: 322 modules, 5152 spares, 1288 hold ties, 4 revision spares
    spares: 79485.2 um2 with the hold ties and revision spares, 1.353% of the core

The spares stage put 321 modules on the lattice and one more at the worst
bin, every placeable bin within 72.1 um of a block's centre.
``runs/23_spares.png`` is the routed layout with each module's flop marked.

ECO rounds
----------

The routed layout read -1.83 ns of setup at the end of the routing stage.
The ECO stage's rounds (extracted wires, the flow's own figures):

.. code-block:: text

    round 0: setup -1.848 ns, hold 0.052 ns, 311 pins over limits, skew 0.177 ns, clocks -0.018 ns apart
    round 1: setup -0.249 ns, hold 0.052 ns,   8 pins over limits, skew 0.155 ns, clocks -0.018 ns apart
    round 2: setup -0.012 ns, hold 0.052 ns,   2 pins over limits, skew 0.142 ns, clocks -0.018 ns apart
    round 3: setup -0.014 ns, hold 0.038 ns,   0 pins over limits, skew 0.134 ns, clocks -0.016 ns apart
    round 4: setup +0.004 ns, hold 0.039 ns,   0 pins over limits, skew 0.115 ns, clocks -0.018 ns apart
    round 5: setup +0.006 ns, hold 0.021 ns,   0 pins over limits, skew 0.127 ns, clocks -0.017 ns apart
    round 6: setup +0.005 ns, hold 0.023 ns,   0 pins over limits, skew 0.113 ns, clocks -0.018 ns apart
    round 7: setup +0.005 ns, hold 0.023 ns,   0 pins over limits, skew 0.113 ns, clocks -0.015 ns apart
    round 8: setup +0.005 ns, hold 0.023 ns,   0 pins over limits, skew 0.108 ns, clocks -0.015 ns apart
    round 6 goes on

The skew is that of the early arrivals at the fast corner, which the stage
holds under 0.127 ns (the check's 0.14 ns times 0.95/1.05). Before round 6
the trim had bypassed 66 single-load buffers of the ``clk_core`` tree and
put 226 ``sg13g2_buf_1`` in front of early leaves, and the alignment had
added one buffer at the ``clk_axi`` root, six in all. Round 5 shows that a
pass can make the skew worse: a leaf that gets a buffer in front lightens
the net above it, and that net's other loads come earlier. Rounds 7 and 8
met the clocks as well; round 6 goes on by the choice's last criterion,
setup slack, which is equal to the picosecond in the three rounds.

Sign-off
--------

Sign-off then ran alone on the machine (``signoff run signoff/ovc.toml --out
build/ovc/signoff -j 8 --record``) and ended SIGNOFF PASS in 77 minutes, DRC
taking most of it; the whole ``make signoff`` took 101 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  placement    3 of 3 items passed, 80 s
    PASS  antenna      1 of 1 items passed, 181 s
    PASS  grid         7 of 7 items passed, 182 s
    PASS  structure    7 of 7 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  crossings    7 of 7 items passed, 311 s
    PASS  equiv        6 of 6 items passed, 454 s
    PASS  parasitics   3 of 3 items passed, 701 s
    PASS  electrical   37 of 37 items passed, 714 s
    PASS  slack        78 of 78 items passed, 724 s
    PASS  corners      18 of 18 items passed, 726 s
    PASS  gatesim      24 of 24 items passed, 1042 s
    PASS  power        4 of 4 items passed, 1052 s
    PASS  exceptions   3 of 3 items passed, 1317 s
    PASS  constrained  33 of 33 items passed, 1317 s
    PASS  clocks       32 of 32 items passed, 1317 s
    PASS  sdc          39 of 39 items passed, 1318 s
    PASS  ir           2 of 2 items passed, 1444 s
    PASS  rtl          7 of 7 items passed, 1529 s
    PASS  macros       15 of 15 items passed, 1542 s
    PASS  lvs          12 of 12 items passed, 1609 s
    PASS  routing      6 of 6 items passed, 1732 s
    PASS  mutants      2 of 2 items passed, 1831 s
    PASS  drc          3 of 3 items passed, 4646 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ovc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutant 7 survives as before (``u_vertex_assembly.range_pending`` is never
reset; only an out-of-spec reset shows it), within the bar of 26 of 30.

``signoff run signoff/ovc.toml --release --out build/ovc/signoff_release
-j 8`` on the same build, with the new ``runs/signoff.csv``, then ended
``SIGNOFF PASS ovc: 30 passed`` in 25 minutes, its record check comparing
all 20 figures.

Figures of sign-off:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow / typical / fast, ns
     - hold, slow / typical / fast, ns
   * - ``func``
     - +0.115 / +1.970 / +2.546
     - +0.019 / +0.037 / +0.024
   * - ``mbist``
     - +0.115 / +1.970 / +2.546
     - +0.019 / +0.037 / +0.024
   * - ``shift``
     - +26.776 / +27.963 / +28.619
     - +0.168 / +0.096 / +0.037
   * - ``capture``
     - +21.305 / +24.508 / +26.341
     - +0.108 / +0.066 / +0.030

Power at the typical corner with the virus workload is 228.64 mW (224.91 in
release 1.1), of which 24.94 mW in the clock network. The drop is 7.60 mV
(0.63%) on VDD and 5.47 mV (0.46%) on VSS; ``make ir-maps`` gave 0.84% VDD
and 0.82% VSS at 1.25 times that power (IR drop record, section Release
1.2). DRC found no marker and LVS matched. Cell area is 2,291,640 um2
against release 1.1's 2,192,830, wire length 9.37 m against 9.21 m.

Hold is thinner than release 1.1's (+0.019 ns against +0.039 ns). The ECO
stage's hold margin of 0.03 ns is held at the fast corner, and the worst
hold here is at the slow corner, in ``func`` and ``mbist``.

CI
--

``.ci/run`` on a clean clone of commit ``d8aaca4`` (``d377424`` with the
ECO trial's edit list), with an empty HOME, exited 0 in 46 minutes. It ran
beside the ECO trial's sign-off (run 24), under a watch script that would
have stopped it below 5 GB of free memory, and was not stopped. Later
commits hold documents and run records only.

