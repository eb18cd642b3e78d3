Timing record
=============

``ovc`` is timed in three modes at three corners on the routed layout, with
parasitics extracted from it and 5% on-chip variation on cells and wires.
Every figure below is from the sign-off of record, run 17 (release 1.0), and comes
from sign-off's timing reports of each mode and corner. Excerpts of those
reports are in ``runs/17_release.rst``.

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

``func`` and ``mbist`` give the same figures because their constraints are
the same. The memory test controller and the macros' BIST pins are timed in
both, at the functional periods.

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

At the slow corner the vertex lanes set the period, as planned. At the
typical and fast corners every register path has more slack than the reset
pins' bound of 3.9 ns, which is a ``set_max_delay`` from the pins to the
first synchronizer stage. Hold is closest on the write data of the shot
buffer's macros, because their clock pins lead the registers by design and
they ask for 0.36 ns of hold at the fast corner. The slack there is
0.067 ns.

Not covered
-----------

* No capture mode is timed. The paths that exist only with ``test_mode``
  high, from the reset pins to the flops' clears, are timed in no mode.
* The shift mode times both clocks at 40 ns with aligned edges. A divided
  ``clk_axi`` in shift is not timed.
