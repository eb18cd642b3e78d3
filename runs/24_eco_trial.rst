Metal-only ECO trial on the release-1.2 base
============================================

This run tries the metal-only ECO stage (``flow/eco_metal.tcl``, ``make
eco-metal``, Layout notes, section Spare cells, ECO stage) once on the base
of record of release 1.2, commit ``d377424`` (run 23), with an edit that does
not change the function. The trial is not released. Run 20 made a trial on
release 1.2's first build, whose DRC was not run.

What was run
------------

Everything ran in the development checkout, whose ``build`` held the base
built from ``d377424``; its ``final.def`` (SHA-256 ``d0e7ddd2012b...``)
equals that of the clean clone of run 23::

    BUILD_DIR=<scratch> ECO_BASE=build/ovc THREADS=4 <layout tool> flow/eco/pick_buffer.tcl
    make eco-metal THREADS=4
    signoff run signoff/ovc_eco.toml --only frozen,equiv,routing,drc,lvs,slack --out build/ovc_eco/signoff -j 8

A first start of the sign-off, beside the sign-off of record, was stopped
at 20 minutes by a watch script of the session when free memory fell under
6 GB; it had passed equiv, frozen and slack. The run above was made after
the release run had ended, with a CI rehearsal beside it.

Choice of the net
-----------------

``pick_buffer.tcl`` takes the longest timed signal net with 400 um of wire
or more, one driver no stronger than the spare ``sg13g2_buf_2``, 1 ns of
setup and 0.2 ns of hold slack through the driver, and a free spare buffer
within 30 um of the driver. Its first rows:

.. code-block:: text

    net            um   setup    hold spare                um loads
    net66314   1386.7   3.864   0.909 spare_m254_buf_0   10.7     1
    net72439   1370.7   5.365   0.544 spare_m320_buf_1   28.5     1
    net13610   1238.9   2.153   0.693 spare_m225_buf_0    9.0     1

``net66314`` is driven by ``rebuffer67960`` (``sg13g2_inv_2``) and runs
1,387 um to ``rebuffer67961``. The edit list, ``flow/eco/trial.txt``,
creates ``eco_buffered``, puts the spare's input on ``net66314`` and its
output on the new net, and moves the load there.

Results
-------

From ``reports/6_1_eco_metal.rpt``:

.. code-block:: text

    cells 265140 before, 265140 after, 0 differing
    router violations 0
    antenna violations 0
    nets edited 3: eco_buffered net66314 spare_m254_low_2
    nets rerouted 75
    run time 31 s

``make eco-metal``, with the GDS, the timing reports and the views, took
about 5 minutes on 4 threads. Of the 75 rerouted nets, 72 are neighbours of
the three edited nets that the router moved, two of them ``clk_core`` tree
nets (``clknet_8_2_0_clk_core``, ``clknet_9_6_0_clk_core``).

Sign-off of the ECO::

    PASS  equiv        6 of 6 items passed, 181 s
    PASS  slack        78 of 78 items passed, 445 s
    PASS  frozen       3 of 3 items passed, 498 s
    PASS  routing      6 of 6 items passed, 1250 s
    PASS  lvs          12 of 12 items passed, 1305 s
    PASS  drc          3 of 3 items passed, 3564 s
    SIGNOFF PARTIAL ovc-eco (not signed off): 6 passed; not run: ...

The run took 60 minutes, DRC most of it. ``PARTIAL`` is sign-off's word for
a run of chosen checks; the six that the trial asks for all passed.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 23)
     - after the ECO
   * - spares connected; cells added, removed, moved
     -
     - 1 (``spare_m254_buf_0``); 0, 0, 0
   * - nets edited, nets rerouted
     -
     - 3, 75
   * - worst setup slack of sign-off (func, slow), ns
     - +0.114686
     - +0.114686
   * - worst hold slack of sign-off (func, slow), ns
     - +0.018914
     - +0.018489
   * - wire length, um
     - 9,366,200
     - 9,367,100
   * - DRC markers, LVS
     - 0, matched
     - 0, matched

Setup is unchanged at every mode and corner. Hold moved by 0.43 ps at most
(func and mbist, slow corner), on neighbours of the edited nets that the
router moved; the other modes and corners moved by less than 0.1 ps.
Slack through the edited net itself was not read out of a timing session
for this run.
