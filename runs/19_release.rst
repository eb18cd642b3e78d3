Release 1.1 sign-off
====================

This run is the sign-off of record for release 1.1. It was made by one
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
``d8468e1``, on 8 threads, followed by ``signoff run signoff/ovc.toml
--release`` on the same build. The RTL is that of release 1.0 (commit
``38b2baf``, run 17). Since then these have come in:

* the capture mode: the locked limits give it the shift mode's 40 ns clocks
  and 10 ns port budgets, ``constraints/ovc_capture.sdc`` times it with
  ``scan_en`` low and ``test_mode`` high and the reset pins as inputs of
  their own domains, and the specification (section Scan and clock gating)
  says how a stuck-at test captures and what the reset pins do;
* the scan-capture check of the routed netlist (``make capture-sim-final``)
  and its faults (``make capture-sim-fault``, in CI);
* SPEF views from OpenROAD's extraction, capture-mode timing models with
  recovery and removal arcs on the reset pins, and the check of both
  netlist views (``make check-netlist-views``);
* the current of each supply tap and the top metals' current density in the
  drop analysis (run 18);
* documents and run records that state what was run, without a person.

The flow rebuilt the final DEF of runs 16 and 17 byte for byte (SHA-256
``957944d1153a...``), since the capture constraints change no stage of the
layout. ``runs/signoff.csv`` was written again.

The first start of this run, on the same commit, was stopped at 21 minutes of
sign-off by the machine's out-of-memory killer (47 GB), while a CI run went on
beside it. The run below was started again alone, on an empty build folder.

Sign-off
--------

``make signoff`` took 87 minutes (73 of them sign-off, most of those the DRC
deck with all 862 of its rules) and exited 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    7 of 7 items passed, 253 s
    PASS  equiv        6 of 6 items passed, 333 s
    PASS  electrical   37 of 37 items passed, 705 s
    PASS  slack        78 of 78 items passed, 716 s
    PASS  power        4 of 4 items passed, 1062 s
    PASS  lvs          12 of 12 items passed, 1599 s
    PASS  ir           2 of 2 items passed, 1686 s
    PASS  rtl          7 of 7 items passed, 1767 s
    PASS  exceptions   3 of 3 items passed, 1993 s
    PASS  mutants      2 of 2 items passed, 2117 s
    PASS  drc          3 of 3 items passed, 4384 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ovc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every one of the 29 checks that apply passed, with ``capture`` among the
timed modes. The figures that sign-off
recorded in ``runs/signoff.csv`` are those of run 17 but for three:

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - this run
   * - ``hold_slack_ns``
     - 0.066568 (func, fast)
     - 0.039103 (capture, fast)
   * - ``timed_endpoints``
     - 89,909
     - 119,572
   * - ``exceptions``
     - 11
     - 13

The new hold figure is the least slack over all modes, now the capture
mode's ``rst_axi_n`` into its synchronizer; the functional mode's hold is
still 0.067 ns. The capture mode adds its 29,663 endpoints. Its constraints add no false
path, multicycle or delay bound; their two ``set_case_analysis`` lines on
``scan_en`` and ``test_mode`` are the only new lines of that kind, and the
count rose by two. Sign-off's exception check found a reason beside each of
the 13 and a path for each.

Release run
-----------

``signoff run signoff/ovc.toml --release --out build/ovc/signoff_release``
on the same build took 31 minutes and ended SIGNOFF PASS, with nothing
pending and the record check comparing the figures with the
``runs/signoff.csv`` that the first run wrote::

    PASS  mutants      2 of 2 items passed, 340 s
    PASS  slack        78 of 78 items passed, 566 s
    PASS  power        4 of 4 items passed, 1018 s
    PASS  ir           2 of 2 items passed, 1307 s
    PASS  lvs          12 of 12 items passed, 1655 s
    PASS  drc          3 of 3 items passed, 1826 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ovc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's DRC ran 590 of the deck's rules, the whole run all 862.

The project's scripts
---------------------

The same ``make signoff`` ran the project's checks before sign-off, and each
passed::

    PASS  utilization 62.0% at the floorplan
    PASS  utilization 67.9% with 140830 placed cells
    0 router violations in build/ovc/reports/5_3_eco_drc.rpt
    INFO  clk_core: 12355 registers, insertion 1.952 to 2.221 ns, mean 2.067 ns, skew 0.269 ns
    INFO  clk_core: 24 macro clock pins, insertion 1.185 to 1.495 ns
    INFO  clk_axi: 154 registers, insertion 2.057 to 2.109 ns, mean 2.087 ns, skew 0.052 ns
    INFO  clk_core: 12355 registers, insertion 0.827 to 0.953 ns, mean 0.882 ns, skew 0.126 ns
    INFO  clk_core: 24 macro clock pins, insertion 0.493 to 0.650 ns
    INFO  clk_axi: 154 registers, insertion 0.863 to 0.905 ns, mean 0.896 ns, skew 0.043 ns
    SCAN PASS: 16 chains, 1080 shift cycles
    CAPTURE PASS: 4 captures, 8884 cleared, 41152 held, 50036 compared
    RESET PASS: 534 cycles checked, no unknown control output
    ovc.v: 146784 instances and 494424 connections compared with final.v, 116128 instances without signal pins left out (sg13g2_fill_1, sg13g2_fill_2, sg13g2_fill_4, sg13g2_fill_8)
    ovc_pg.v: 146784 instances compared with ovc.v, 146801 supply pins on VDD and 146784 on VSS
    VIEWS PASS: netlist
    VIEWS PASS: lef sdc slow typ fast capture_slow capture_typ capture_fast

Both equivalence proofs of the routed netlist ended EQUIVALENT. The drop
maps gave the figures of run 16 (VDD 9.63 mV and VSS 6.18 mV at 1.25 times
sign-off's 224.91 mW), with the tap currents of run 18.

Capture mode
------------

Sign-off timed ``capture`` at every corner with no failing endpoint
(29,663 setup and 29,663 hold endpoints a corner). The Timing record
tabulates WNS, TNS and failing endpoints of every mode, and its section
Recovery and removal the clears. The worst path of each corner in
sign-off's ``setup.rpt`` and ``hold.rpt`` of ``capture``, cut to its summary
lines:

``capture``, slow, setup (``setup.rpt``)::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_coef_store.lane[0].broadcast[406]$_DFF_PP0_
    Path Group: asynchronous
    Path Type: max
                                           20.4940   data arrival time
                                 -0.2280   41.3526   library recovery time
                                           41.3526   data required time
                                           20.8586   slack (MET)

``capture``, slow, hold (``hold.rpt``)::

    Startpoint: rst_axi_n (input port clocked by clk_axi)
    Endpoint: u_reset_sync_axi.stage[0]$_DFF_P_
    Path Group: clk_axi
    Path Type: min
                                            1.9680   data arrival time
                                 -0.2348    1.8651   library hold time
                                            1.8651   data required time
                                            0.1029   slack (MET)

``capture``, typical, setup (``setup.rpt``)::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_coef_store.lane[0].broadcast[406]$_DFF_PP0_
    Path Group: asynchronous
    Path Type: max
                                           16.5065   data arrival time
                                 -0.1319   40.7680   library recovery time
                                           40.7680   data required time
                                           24.2615   slack (MET)

``capture``, typical, hold (``hold.rpt``)::

    Startpoint: rst_axi_n (input port clocked by clk_axi)
    Endpoint: u_reset_sync_axi.stage[0]$_DFF_P_
    Path Group: clk_axi
    Path Type: min
                                            1.2460   data arrival time
                                 -0.1502    1.1767   library hold time
                                            1.1767   data required time
                                            0.0694   slack (MET)

``capture``, fast, setup (``setup.rpt``)::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_shot_buffer.read_address[5]$_DFFE_PP0P_
    Path Group: asynchronous
    Path Type: max
                                           14.2254   data arrival time
                                 -0.1120   40.3777   library recovery time
                                           40.3777   data required time
                                           26.1524   slack (MET)

``capture``, fast, hold (``hold.rpt``)::

    Startpoint: rst_axi_n (input port clocked by clk_axi)
    Endpoint: u_reset_sync_axi.stage[0]$_DFF_P_
    Path Group: clk_axi
    Path Type: min
                                            0.8480   data arrival time
                                 -0.0956    0.8089   library hold time
                                            0.8089   data required time
                                            0.0391   slack (MET)

The late check that binds is recovery at a clear: the reset pin arrives
10 ns after the tester's clock edge at the reference register and crosses
the block on the reset tree, 8.5 ns at the slow corner. The early check
that binds is the ``rst_axi_n`` pin into the first stage of its
synchronizer, which capture times as data, with an early arrival of 0.

The scan-capture check of the routed netlist (``make capture-sim-final``)
shifted a pattern into the 16 chains, pulsed one reset pin with both clocks
still, shifted out and compared every flop with the value that the RTL's
reset gives it: cleared to its reset value for the pulsed domain's
registers with a reset, and holding its shifted-in value for the rest. Each
pin was pulsed on a pattern and on its complement::

      clk_axi: 149 flops cleared, reset value 0
      clk_axi: 3 flops cleared, reset value 1
      clk_axi: 2 flops held
      clk_core: 4286 flops cleared, reset value 0
      clk_core: 4 flops cleared, reset value 1
      clk_core: 8065 flops held
    rst_core_n pulse on a pattern: 4290 flops cleared, 8219 held
    rst_core_n pulse on its complement: 4290 flops cleared, 8219 held
    rst_axi_n pulse on a pattern: 152 flops cleared, 12357 held
    rst_axi_n pulse on its complement: 152 flops cleared, 12357 held
    CAPTURE PASS: 4 captures, 8884 cleared, 41152 held, 50036 compared

Views against sign-off
----------------------

Run 17 left open whether the timer or the extraction made the views read
0.10 ns less setup at the slow corner (0.338 against 0.439 ns) and 9 ps
more hold at the fast corner (0.076 against 0.067 ns) than sign-off. In this
run the SPEF views come from OpenROAD's extraction of the final DEF, with
the kit's rules and the technology LEF's via resistances, and the layout
tool still times them. The differences are gone:

.. list-table::
   :header-rows: 1

   * - corner
     - SPEF view
     - sign-off's parasitics
     - lines that differ
   * - slow
     - ``ovc_slow.spef``, 6,399,136 lines
     - ``parasitics/slow_1p08V_125C.spef``
     - the ``*DATE`` line only
   * - typical
     - ``ovc_typ.spef``, 6,399,136 lines
     - ``parasitics/typ_1p20V_25C.spef``
     - the ``*DATE`` line only
   * - fast
     - ``ovc_fast.spef``, 6,399,136 lines
     - ``parasitics/fast_1p32V_m40C.spef``
     - the ``*DATE`` line only

(``diff`` of each pair in this run's build.)

With the same parasitics as sign-off, the layout tool's timer gives
sign-off's worst slacks (0.4394 ns setup at slow and 0.0668 ns hold at fast,
from both the standalone SDC and the original). The 0.10 ns of run 17 was
therefore the extraction: the layout tool's own extractor reads 3.7% more
wire capacitance on this layout (commit ``bd017d4``), and the timers agree.

``make check-views`` compared each model's port slacks with the routed
block's at the same corner (tolerance 10 ps), and each capture model's
reset arcs with the block's recovery, removal, setup and hold slacks of
those pins::

    func slow setup: 0.4394 ns from ovc_func.sdc, 0.4394 ns from the original
    func fast hold: 0.0668 ns from ovc_func.sdc, 0.0668 ns from the original
    capture slow setup: 20.8608 ns from ovc_capture.sdc, 20.8608 ns from the original
    capture fast hold: 0.0390 ns from ovc_capture.sdc, 0.0390 ns from the original
    slow setup: 363 port slacks compared, largest difference -0.0054 ns at axi_rdata[12]
    slow hold: 361 port slacks compared, largest difference -0.0037 ns at axi_bresp[1]
    fast setup: 363 port slacks compared, largest difference -0.0012 ns at axi_wvalid
    fast hold: 361 port slacks compared, largest difference -0.0015 ns at axi_rdata[0]
    capture slow setup: 363 port slacks compared, largest difference -0.0054 ns at axi_rdata[12]
    capture slow hold: 363 port slacks compared, largest difference -0.0037 ns at axi_bresp[1]
    capture slow rst_core_n: recovery 30.7955/30.7955, setup 32.3083/32.3083, removal 2.5843/2.5843, hold 1.4795/1.4795 ns (block/ovc_capture_slow.lib)
    capture slow rst_axi_n: recovery 31.5295/31.5295, setup 31.8969/31.8969, removal 1.7692/1.7692, hold -1.2454/-1.2454 ns (block/ovc_capture_slow.lib)
    capture typ setup: 363 port slacks compared, largest difference -0.0013 ns at shot_data[39]
    capture typ hold: 363 port slacks compared, largest difference -0.0020 ns at axi_rdata[3]
    capture fast setup: 363 port slacks compared, largest difference -0.0012 ns at axi_wvalid
    capture fast hold: 363 port slacks compared, largest difference -0.0015 ns at axi_rdata[0]

The check's own port constraints give every input an early arrival of
0.5 ns at the clock pin, without the clock tree's latency, so the hold of
``rst_axi_n`` reads negative in the block and in the model alike; the
chip's input delays decide it. The typical and fast corners' reset-pin
lines give the figures of the Layout notes (section Hand-off views) to the
0.1 ps.

The netlist check held ``ovc.v`` to ``final.v``, the netlist that the scan,
capture, reset and equivalence checks read, and ``ovc_pg.v`` to ``ovc.v``::

    ovc.v: 146784 instances and 494424 connections compared with final.v, 116128 instances without signal pins left out (sg13g2_fill_1, sg13g2_fill_2, sg13g2_fill_4, sg13g2_fill_8)
    ovc_pg.v: 146784 instances compared with ovc.v, 146801 supply pins on VDD and 146784 on VSS
    VIEWS PASS: netlist

Sign-off's LVS compares the GDS with the nets of the final DEF, from whose
database both netlist views are written.

CI
--

``.ci/run`` in a clean clone of commit ``54c1ef2`` (``d8468e1`` with three
documents changed), with an empty HOME and 8 threads, ended with exit 0 in
32 minutes, with the scan-capture check's faults and the views' netlist
faults each seen to fail. It ran beside the first, stopped start of this
sign-off. ``.ci/run`` in a clean clone of commit ``dddda9b``, which adds this
record and the README's declaration of release 1.1, with an empty HOME and
without ``PDK_ROOT`` or ``FLOW_HOME`` set, ended with exit 0 in 44 minutes,
alone on the machine, with each of its 13 expected failures seen.

Not covered
-----------

* DRC density, as before, and the kit's extra DRC rules in the release run,
  which sign-off leaves out for a design of over 10,000 cells. The whole run
  of ``make signoff`` ran them.
* The scan-capture check pulses the reset pins with both clocks still. A
  capture clock pulse, which loads each flop's functional input, is timed
  in ``capture`` but not simulated on the netlist.
* A register that resets to 1 is stored complemented, because the scan
  flop can only clear, so its flop reads 0 after the pulse like every
  other cleared flop. The scan-capture check takes that inversion from the
  register's reset value and does not look at the inverter behind the flop.
  Seven flops reset to 1 (three of ``clk_axi``, four of ``clk_core``).
* The rtl check leaves 431 of 42,409 compare points to 20,000 random cycles.
* A divided ``clk_axi`` in shift is not timed.
* The current density is averaged over the width of each grid shape, and
  vias and the lower metals are not checked against their limits.
