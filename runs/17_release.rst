Release 1.0 sign-off
====================

This run is the sign-off of record for release 1.0. It was made by one
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
``38b2baf``, on 8 threads, followed by ``signoff run signoff/ovc.toml
--release`` on the same build. Since run 16 the hand-off views, their
read-back check and the port constraints' switch for undriven clock pins
(which only the views set) have come in, and ``make signoff`` now builds and
checks the views too.

The flow rebuilt the final DEF of run 16 byte for byte (SHA-256
``957944d1153a...``), so the layout, the figures and the drop maps of run 16
are those of this run. ``runs/signoff.csv`` was written again with the same
values.

Sign-off
--------

``make signoff`` took 63 minutes (55 of them sign-off, 55 of those the DRC
deck with all 862 of its rules) and exited 0::

    PASS  electrical   28 of 28 items passed, 431 s
    PASS  slack        57 of 57 items passed, 436 s
    PASS  power        4 of 4 items passed, 912 s
    PASS  ir           2 of 2 items passed, 1295 s
    PASS  lvs          12 of 12 items passed, 1316 s
    PASS  mutants      2 of 2 items passed, 1494 s
    PASS  drc          3 of 3 items passed, 3311 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ovc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/ovc.toml --release`` on the same build took 20 minutes
and ended SIGNOFF PASS, with nothing pending and the record check comparing
the figures with ``runs/signoff.csv``::

    PASS  slack        57 of 57 items passed, 386 s
    PASS  mutants      2 of 2 items passed, 1179 s
    PASS  drc          3 of 3 items passed, 1202 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ovc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's DRC ran 590 of the deck's rules, the whole run all 862.

The project's scripts in the same ``make signoff`` passed::

    PASS  utilization 62.0% at the floorplan
    PASS  utilization 67.9% with 140830 placed cells
    0 router violations in build/ovc/reports/5_3_eco_drc.rpt
    INFO  clk_core: 12355 registers, insertion 1.952 to 2.221 ns, mean 2.067 ns, skew 0.269 ns
    INFO  clk_core: 12355 registers, insertion 0.827 to 0.953 ns, mean 0.882 ns, skew 0.126 ns
    SCAN PASS: 16 chains, 1080 shift cycles
    RESET PASS: 534 cycles checked, no unknown control output
    VIEWS PASS: lef sdc slow typ fast

Both equivalence proofs of the routed netlist ended EQUIVALENT. The drop maps
gave the figures of run 16 (VDD 9.63 mV, VSS 6.18 mV at 1.25 times sign-off's
224.91 mW), and the four maps came out the same byte for byte as the
committed ``runs/16_ir_*.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - this run
   * - setup slack (func and mbist, slow)
     - +0.439 ns
     - +0.439 ns
   * - hold slack (func and mbist, fast)
     - +0.067 ns
     - +0.067 ns
   * - power (virus, typical), static IR drop
     - 224.9 mW, 0.59%
     - 224.9 mW, 0.59%
   * - DRC, LVS
     - 0 markers, matched
     - 0 markers, matched
   * - die area
     - 5,979,377 um2
     - 5,979,377 um2

Hand-off views
--------------

``make check-views`` compared the port slacks of each timing model with the
routed block's at the same corner (tolerance 10 ps)::

    slow setup: 363 port slacks compared, largest difference -0.0055 ns at axi_rdata[12]
    slow hold: 361 port slacks compared, largest difference -0.0038 ns at axi_rresp[1]
    typ setup: 363 port slacks compared, largest difference -0.0014 ns at shot_data[39]
    typ hold: 361 port slacks compared, largest difference -0.0020 ns at axi_rdata[3]
    fast setup: 363 port slacks compared, largest difference -0.0012 ns at axi_wvalid
    fast hold: 361 port slacks compared, largest difference -0.0013 ns at axi_rdata[3]

Each standalone SDC gave the original's worst slacks to the picosecond (for
example ``func slow setup: 0.3379 ns from ovc_func.sdc, 0.3379 ns from the
original``). These slacks are the layout tool's timing on the flow's extraction,
which is also what the SPEF views hold. It reads setup at the slow corner
0.10 ns below sign-off (0.338 against 0.439 ns, as in run 13) and hold at the
fast corner 9 ps above it (0.076 against 0.067 ns). This run did not find
which of the timer and the extraction makes the difference. The cause was
found after the release to be the extraction (run 19, the record of release 1.1,
section Views against sign-off).

Worst paths
-----------

The path with the least slack in sign-off's ``setup.rpt`` and ``hold.rpt`` of
each mode and corner, cut to its summary lines. ``mbist`` gives the same
paths as ``func``, because its constraints are the same. ``doc/timing.rst``
tabulates WNS, TNS and failing endpoints.

``func``, slow, setup (``setup.rpt``)::

    Startpoint: lane[0].u_lane.one_3[22]$_DFF_P_
    Endpoint: lane[0].u_lane.partial_y_4[163]$_DFF_P_
    Path Group: clk_core
    Path Type: max
                                            8.6487   data arrival time
                                 -0.3739    9.0879   library setup time
                                            9.0879   data required time
                                            0.4392   slack (MET)

``func``, slow, hold (``hold.rpt``)::

    Startpoint: u_refracture.shot_word_q[82]$_DFF_P_
    Endpoint: u_shot_buffer.u_ram_2.u_macro
    Path Group: clk_core
    Path Type: min
                                            2.4705   data arrival time
                                  0.9599    2.2842   library hold time
                                            2.2842   data required time
                                            0.1863   slack (MET)

``func``, typical, setup (``setup.rpt``)::

    Startpoint: rst_core_n (input port)
    Endpoint: u_reset_sync_core.stage[0]$_DFF_P_
    Path Group: path delay
    Path Type: max
                                            1.9307   data arrival time
                                  3.9000    3.9000   max_delay
                                 -0.2099    3.6901   library setup time
                                            3.6901   data required time
                                            1.7595   slack (MET)

``func``, typical, hold (``hold.rpt``)::

    Startpoint: u_refracture.shot_word_q[82]$_DFF_P_
    Endpoint: u_shot_buffer.u_ram_2.u_macro
    Path Group: clk_core
    Path Type: min
                                            1.5503   data arrival time
                                  0.5778    1.4395   library hold time
                                            1.4395   data required time
                                            0.1108   slack (MET)

``func``, fast, setup (``setup.rpt``)::

    Startpoint: rst_core_n (input port)
    Endpoint: u_reset_sync_core.stage[0]$_DFF_P_
    Path Group: path delay
    Path Type: max
                                            1.2772   data arrival time
                                  3.9000    3.9000   max_delay
                                 -0.1308    3.7692   library setup time
                                            3.7692   data required time
                                            2.4920   slack (MET)

``func``, fast, hold (``hold.rpt``)::

    Startpoint: u_refracture.shot_word_q[88]$_DFF_P_
    Endpoint: u_shot_buffer.u_ram_2.u_macro
    Path Group: clk_core
    Path Type: min
                                            1.0201   data arrival time
                                  0.3599    0.9535   library hold time
                                            0.9535   data required time
                                            0.0666   slack (MET)

``shift``, slow, setup (``setup.rpt``)::

    Startpoint: axi_wvalid (input port clocked by clk_axi)
    Endpoint: u_axi_port.u_command_gate.u_cell_clone_1
    Path Group: clk_axi
    Path Type: max
                                           15.2987   data arrival time
                                 -0.3489   40.8026   library setup time
                                           40.8026   data required time
                                           25.5039   slack (MET)

``shift``, slow, hold (``hold.rpt``)::

    Startpoint: u_refracture.gen_entry[8].figure_q[137]$_DFF_P_
    Endpoint: u_refracture.gen_entry[9].figure_q[49]$_DFF_P_
    Path Group: clk_core
    Path Type: min
                                            2.0906   data arrival time
                                 -0.2326    1.8208   library hold time
                                            1.8208   data required time
                                            0.2698   slack (MET)

``shift``, typical, setup (``setup.rpt``)::

    Startpoint: axi_wvalid (input port clocked by clk_axi)
    Endpoint: u_axi_port.u_command_gate.u_cell_clone_1
    Path Group: clk_axi
    Path Type: max
                                           13.2238   data arrival time
                                 -0.2145   40.4074   library setup time
                                           40.4074   data required time
                                           27.1836   slack (MET)

``shift``, typical, hold (``hold.rpt``)::

    Startpoint: u_refracture.u_width_divider.gen_stage[5].gen_inner.bits_q[0]$_DFF_P_
    Endpoint: u_refracture.u_width_divider.gen_stage[6].gen_last.quotient_q[3]$_DFF_P_
    Path Group: clk_core
    Path Type: min
                                            1.2961   data arrival time
                                 -0.1541    1.1292   library hold time
                                            1.1292   data required time
                                            0.1669   slack (MET)

``shift``, fast, setup (``setup.rpt``)::

    Startpoint: axi_wvalid (input port clocked by clk_axi)
    Endpoint: u_axi_port.u_command_gate.u_cell_clone_1
    Path Group: clk_axi
    Path Type: max
                                           12.0983   data arrival time
                                 -0.1308   40.2066   library setup time
                                           40.2066   data required time
                                           28.1083   slack (MET)

``shift``, fast, hold (``hold.rpt``)::

    Startpoint: scan_in[2] (input port clocked by clk_core)
    Endpoint: lane[0].u_lane.negative_3[57]$_DFF_P_
    Path Group: clk_core
    Path Type: min
                                            0.9388   data arrival time
                                 -0.1084    0.8576   library hold time
                                            0.8576   data required time
                                            0.0811   slack (MET)

Not covered
-----------

* DRC density, as before, and the kit's extra DRC rules in the release run,
  which sign-off leaves out for a design of over 10,000 cells. The whole run
  of ``make signoff`` ran them.
* The rtl check leaves 431 of 42,409 compare points to 20,000 random cycles.
* Mutant 7 survives, as in run 16.
