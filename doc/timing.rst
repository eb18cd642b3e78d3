Timing record
=============

``ovc`` is timed in four modes at three corners on the routed layout, with
parasitics extracted from it and 5% on-chip variation on cells and wires.
Every figure below is from the sign-off of record, run 19 (release 1.1), and
comes from sign-off's timing reports of each mode and corner (``sta.tsv``,
``setup.rpt`` and ``hold.rpt``), tabulated by a script over ``sta.tsv``.
Excerpts of those reports are in the record of run 19. The layout is that of
run 17 (release 1.0), and the ``func``, ``mbist`` and ``shift`` figures are
equal to run 17's.

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - clocks
   * - ``func``
     - ``constraints/ovc_func.sdc``: ``scan_en`` and ``test_mode`` low,
       port budgets of the specification
     - ``clk_core`` 7.8125 ns, ``clk_axi`` 15.625 ns
   * - ``mbist``
     - ``constraints/ovc_mbist.sdc``: as ``func``, since the memory test runs
       on the functional clocks with both test pins low
     - ``clk_core`` 7.8125 ns, ``clk_axi`` 15.625 ns
   * - ``shift``
     - ``constraints/ovc_shift.sdc``: ``scan_en``, ``test_mode`` and both
       resets high
     - both clocks 40 ns (25 MHz)
   * - ``capture``
     - ``constraints/ovc_capture.sdc``: ``scan_en`` low, ``test_mode`` high,
       both reset pins timed as inputs of their own domains with the 10 ns
       budget
     - both clocks 40 ns (25 MHz)

The corners are slow (1.08 V, 125 C, extracted capacitance times 1.12),
typical (1.2 V, 25 C, nominal) and fast (1.32 V, -40 C, times 0.88; the
macros' fast view is at -55 C).

Slack
-----

Setup counts every late check: register and clock gate setup, recovery at
the flops' resets, the reset pins' bound and output ports. Hold counts every early check:
register hold, removal and output ports. An endpoint fails when its worst
slack is negative, and TNS sums the negative slacks.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS, ns
     - setup TNS, ns
     - setup failing
     - hold WNS, ns
     - hold TNS, ns
     - hold failing
   * - ``func``
     - slow
     - +0.439
     - 0
     - 0 of 32,345
     - +0.186
     - 0
     - 0 of 32,341
   * - ``func``
     - typical
     - +1.759
     - 0
     - 0 of 32,345
     - +0.111
     - 0
     - 0 of 32,341
   * - ``func``
     - fast
     - +2.492
     - 0
     - 0 of 32,345
     - +0.067
     - 0
     - 0 of 32,341
   * - ``mbist``
     - slow
     - +0.439
     - 0
     - 0 of 32,345
     - +0.186
     - 0
     - 0 of 32,341
   * - ``mbist``
     - typical
     - +1.759
     - 0
     - 0 of 32,345
     - +0.111
     - 0
     - 0 of 32,341
   * - ``mbist``
     - fast
     - +2.492
     - 0
     - 0 of 32,345
     - +0.067
     - 0
     - 0 of 32,341
   * - ``shift``
     - slow
     - +25.504
     - 0
     - 0 of 25,219
     - +0.270
     - 0
     - 0 of 25,219
   * - ``shift``
     - typical
     - +27.184
     - 0
     - 0 of 25,219
     - +0.167
     - 0
     - 0 of 25,219
   * - ``shift``
     - fast
     - +28.108
     - 0
     - 0 of 25,219
     - +0.081
     - 0
     - 0 of 25,219
   * - ``capture``
     - slow
     - +20.859
     - 0
     - 0 of 29,663
     - +0.103
     - 0
     - 0 of 29,663
   * - ``capture``
     - typical
     - +24.262
     - 0
     - 0 of 29,663
     - +0.069
     - 0
     - 0 of 29,663
   * - ``capture``
     - fast
     - +26.152
     - 0
     - 0 of 29,663
     - +0.039
     - 0
     - 0 of 29,663

``func`` and ``mbist`` give the same figures because their constraints are
the same. The memory test controller and the macros' BIST pins are timed in
both, at the functional periods.

Recovery and removal
--------------------

The flops with a reset value take their clear on ``RESET_B``. In ``func`` and
``mbist`` the clear comes from the second stage of each domain's reset
synchronizer, and in ``capture`` straight from the reset pin through the
synchronizer's bypass, with the pin's input delay of 0 to 10 ns from the
tester's clock edge. ``shift`` holds both pins high, so it has no such check.
The 4,442 clear pins are counted in the setup and hold rows above, and their
worst slacks are:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - recovery WNS, ns
     - removal WNS, ns
     - worst removal endpoint
   * - ``func`` and ``mbist``
     - slow
     - +1.387
     - +1.477
     - ``u_coef_store.pin[4].pin_data[27]``
   * - ``func`` and ``mbist``
     - typical
     - +3.736
     - +0.893
     - ``u_coef_store.lane[1].near_high.near_data[46]``
   * - ``func`` and ``mbist``
     - fast
     - +5.067
     - +0.560
     - ``u_mem_access.range_errors[10]``
   * - ``capture``
     - slow
     - +20.859
     - +3.124
     - ``u_registers.command_done`` (from ``rst_axi_n``)
   * - ``capture``
     - typical
     - +24.262
     - +1.897
     - ``u_registers.command_done``
   * - ``capture``
     - fast
     - +26.152
     - +1.237
     - ``u_registers.command_done``

None of the 4,442 clear pins fails in any mode at any corner.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup path
     - worst hold path
   * - ``func`` and ``mbist``, slow
     - ``lane[0].u_lane.one_3[22]`` to ``lane[0].u_lane.partial_y_4[163]``
       (register to register in a vertex lane's adder tree)
     - ``u_refracture.shot_word_q[82]`` to
       ``u_shot_buffer.u_ram_2.u_macro/A_DIN[18]`` (shot word into the
       shot buffer's write port)
   * - ``func`` and ``mbist``, typical
     - ``rst_core_n`` to ``u_reset_sync_core.stage[0]`` (the reset pin's
       3.9 ns bound)
     - ``u_refracture.shot_word_q[82]`` to
       ``u_shot_buffer.u_ram_2.u_macro/A_DIN[18]``
   * - ``func`` and ``mbist``, fast
     - ``rst_core_n`` to ``u_reset_sync_core.stage[0]``
     - ``u_refracture.shot_word_q[88]`` to
       ``u_shot_buffer.u_ram_2.u_macro/A_DIN[24]``
   * - ``shift``, slow
     - ``axi_wvalid`` to ``u_axi_port.u_command_gate.u_cell_clone_1/GATE``
       (an input port into a copy of the AXI command clock gate)
     - ``u_refracture.gen_entry[8].figure_q[137]`` to
       ``u_refracture.gen_entry[9].figure_q[49]`` (scan data, ``SCD``)
   * - ``shift``, typical
     - ``axi_wvalid`` to ``u_axi_port.u_command_gate.u_cell_clone_1/GATE``
     - ``u_refracture.u_width_divider.gen_stage[5].gen_inner.bits_q[0]`` to
       ``u_refracture.u_width_divider.gen_stage[6].gen_last.quotient_q[3]``
       (scan data)
   * - ``shift``, fast
     - ``axi_wvalid`` to ``u_axi_port.u_command_gate.u_cell_clone_1/GATE``
     - ``scan_in[2]`` to ``lane[0].u_lane.negative_3[57]`` (scan data)
   * - ``capture``, slow
     - ``rst_core_n`` to ``u_coef_store.lane[0].broadcast[406]/RESET_B``
       (recovery at a clear, through the synchronizer's bypass)
     - ``rst_axi_n`` to ``u_reset_sync_axi.stage[0]/D`` (the pin into the
       first synchronizer stage, with an input delay of 0)
   * - ``capture``, typical
     - ``rst_core_n`` to ``u_coef_store.lane[0].broadcast[406]/RESET_B``
     - ``rst_axi_n`` to ``u_reset_sync_axi.stage[0]/D``
   * - ``capture``, fast
     - ``rst_core_n`` to ``u_shot_buffer.read_address[5]/RESET_B``
     - ``rst_axi_n`` to ``u_reset_sync_axi.stage[0]/D``

At the slow corner the vertex lanes set the period, as planned. At the
typical and fast corners every register path has more slack than the reset
pins' bound of 3.9 ns, which is a ``set_max_delay`` from the pins to the
first synchronizer stage. Hold is closest on the write data of the shot
buffer's macros, because their clock pins lead the registers by design and
they ask for 0.36 ns of hold at the fast corner. The slack there is
0.067 ns.

In ``capture`` both clocks run at 40 ns, so setup has more than 20 ns to
spare everywhere, and the worst late check is recovery at the clears, whose
reset pin arrives up to 10 ns after the tester's edge and then crosses the
block on the reset tree. Hold is closest where a reset pin with an input
delay of 0 meets the first stage of its synchronizer, which is timed as data
in this mode. The 0.039 ns there at the fast corner is the least hold slack
of any mode. The functional registers' data paths are timed in ``capture``
too, at 40 ns, with ``scan_en`` low.

Release 1.4
-----------

Release 1.4 is a new layout (run 26), so its figures differ from those
above, which are release 1.1's. Worst slack of each mode and corner, from
sign-off's report of run 26:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow / typical / fast, ns
     - hold, slow / typical / fast, ns
   * - ``func``
     - +0.124 / +1.733 / +2.366
     - +0.156 / +0.091 / +0.035
   * - ``mbist``
     - +0.124 / +1.733 / +2.366
     - +0.156 / +0.091 / +0.035
   * - ``shift``
     - +24.772 / +26.661 / +27.745
     - +0.253 / +0.147 / +0.067
   * - ``capture``
     - +21.587 / +24.728 / +26.492
     - +0.253 / +0.147 / +0.067

The least hold slack is now in ``func`` and ``mbist`` at the fast corner.
The per-path tables above were not made again for this layout.

Not covered
-----------

* The capture constraints give both reset pins the whole port budget of
  10 ns and an early arrival of 0. A tester that drives them outside that
  window is not covered.
* The shift mode times both clocks at 40 ns with aligned edges. A divided
  ``clk_axi`` in shift is not timed.
