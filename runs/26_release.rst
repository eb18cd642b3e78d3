Release 1.4 sign-off
====================

This run is the sign-off of record for release 1.4, a new layout of the RTL
that adds the shot-stall interrupt and mends two faults. It was made in a
clean clone of commit ``63b4217`` on 8 threads.

What changed since release 1.2
------------------------------

The shot-stall interrupt (design review, finding F3) was first made in metal
alone on release 1.2's layout (run 25), which was not signed off. Two faults
of the RTL were then found. Both are mended in the RTL, and the block is laid
out anew from it rather than patched in metal a second time:

* ``ovc_refracture.v`` indexed its store of 14 figures modulo 14 and took
  equal write and commit indices as empty, which a full store also gives.
  A figure of 200 grid rows with 13 one-shot figures behind it fills the
  store while the queue is empty, and ``STATUS`` read 0x03 (``EMPTY`` set)
  in the gaps between rows, so an enable and a memory-test start were
  accepted with figures still to come. Each ring index of the store (write,
  commit, issue and pop) now carries a lap bit, so every comparison tells a
  full store from an empty one. The figure queue and the shot buffer count
  their words and had no such fault.
* ``ovc_axi_port.v`` pulsed its command at the edge at which it first saw
  the valids, one edge before the handshake, and the register block carried
  it out at the handshake edge without looking at the valids again. A write
  withdrawn by a master entering AXI reset was carried out, and could enable
  the core. The command is now qualified with the valids at that edge, and
  the port frees itself when they have fallen.
* ``ID`` reads 0x4F564330: base revision 3 for the new base layers, and the
  four metal-revision ties are tie-low again.

The flow, constraints and sign-off configuration are those of release 1.2.

Bench
-----

Two checks were added, each seen to fail on the RTL before its mend, with
the other mend in place, and to pass after both:

.. code-block:: text

    sustained, store mend reverted:
      store full: STATUS 0x03, EMPTY set with 610 shot words still to come at 168090.8 ns
      enable with 396 shot words still to come answered 0, expected SLVERR
      memory test start with 382 shot words still to come answered 0, expected SLVERR
    reset_axi, port mend reverted:
      CONTROL reads 0x1 after a write of 1 withdrawn before its handshake
      subfield entry 255 word 0 reads 0x000fedcb after a write withdrawn before its handshake, expected 0x00012345

The memory-test check now counts to the edge at which ``irq`` rises and
expects 5,648 cycles, as the interface now states.

The first sign-off of the new RTL, on a development build, failed six
gate-level items of ``sustained``, ``virus`` and ``backpressure`` with random
or all-ones initial state. The RTL of commit ``80bc4b3`` failed
``sustained`` and ``backpressure`` the same way under the same initial
state, so the failures came from the stall checks of the bench, which no
gate-level run had met before:

* A stall was counted at the first clock edge, while the core was still in
  reset and ``shot_valid`` held its initial value. Stalls are now counted
  only outside core reset.
* A stall step paused the figure source while a figure was on offer, and
  that figure, which must stay offered, was then taken as one beyond the
  stream. The pause now keeps it in the stream.

After both, fifty RTL runs (ten runs under five initial states) and
sign-off's 24 gate-level items passed.

Flow
----

The final DEF (SHA-256 ``3930e459ad0c...``) equals that of the development
build. Setup read -0.603 ns at the end of detailed routing, against
-1.83 ns in run 23. The ECO stage's rounds (extracted wires, the flow's own
figures):

.. code-block:: text

    round 0: setup -0.603 ns, hold 0.027 ns, 162 pins over limits, skew 0.107 ns, clocks -0.063 ns apart
    round 1: setup -0.011 ns, hold 0.044 ns,   2 pins over limits, skew 0.107 ns, clocks -0.062 ns apart
    round 2: setup +0.001 ns, hold 0.044 ns,   0 pins over limits, skew 0.104 ns, clocks -0.061 ns apart
    round 3: setup +0.001 ns, hold 0.044 ns,   0 pins over limits, skew 0.101 ns, clocks -0.059 ns apart
    round 4: setup +0.001 ns, hold 0.044 ns,   0 pins over limits, skew 0.099 ns, clocks -0.056 ns apart
    round 2 goes on

Up to round 2 the trim bypassed one ``clk_core`` buffer and put 61
``sg13g2_buf_1`` in front of early leaves, and the alignment put five
buffers at the ``clk_axi`` root.

Project scripts
---------------

``make signoff`` ran every project script before sign-off. Each passed, and
``signoff/pending`` was empty::

    PASS  utilization 62.0% at the floorplan
    PASS  utilization 68.9% with 144594 placed cells
    PASS  every one of 12517 scan flops is on a chain
    0 router violations in build/ovc/reports/5_3_eco_drc.rpt
    INFO  clk_core: 12361 registers, insertion 2.405 to 2.755 ns, mean 2.514 ns, skew 0.350 ns
    PASS  macros lead the clk_core registers by 0.488 to 0.811 ns
    INFO  clk_axi: 156 registers, insertion 2.539 to 2.593 ns, mean 2.575 ns, skew 0.054 ns
    PASS  clk_core reaches its registers -0.061 ns after clk_axi
    INFO  clk_core: 12361 registers, insertion 0.988 to 1.103 ns, mean 1.031 ns, skew 0.115 ns
    PASS  clk_core reaches its registers -0.014 ns after clk_axi
    SPARES PASS
    SPARES GDS PASS
    SCAN PASS: 16 chains, 1081 shift cycles
    CAPTURE PASS: 4 captures, 8900 cleared, 41168 held, 50068 compared
    RESET PASS: 534 cycles checked, no unknown control output
    VIEWS PASS: netlist
    VIEWS PASS: lef sdc slow typ fast capture_slow capture_typ capture_fast

Both equivalence proofs of the routed netlist ended EQUIVALENT. Every logic
cell lies within 79.1 um of a spare of each kind, and each metal-revision
tie has its spare tie-high 1.9 to 3.8 um away.

Sign-off
--------

``signoff run signoff/ovc.toml --out build/ovc/signoff -j 8 --record`` ran
alone on the machine (a gate-level sign-off of the development build ran
beside the flow's first ten minutes only) and ended ``SIGNOFF PASS ovc: 29 passed`` in 67
minutes, DRC taking most of it; the whole ``make signoff`` took 84 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 46 s
    PASS  coverage     3 of 3 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 269 s
    PASS  electrical   37 of 37 items passed, 509 s
    PASS  slack        78 of 78 items passed, 515 s
    PASS  gatesim      24 of 24 items passed, 1089 s
    PASS  ir           2 of 2 items passed, 1195 s
    PASS  lvs          12 of 12 items passed, 1336 s
    PASS  mutants      2 of 2 items passed, 1477 s
    PASS  drc          3 of 3 items passed, 3990 s
    SIGNOFF PASS ovc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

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

Power at the typical corner with the virus workload is 227.44 mW, of which
25.76 mW in the clock network. The drop is 6.94 mV (0.58%) on VDD and
6.37 mV (0.53%) on VSS. ``make ir-maps`` gave 9.84 mV (0.82%) on VDD and
6.67 mV (0.56%) on VSS at 1.25 times that power, with taps of 35.0 to
45.8 mA on VDD and 37.4 to 41.7 mA on VSS (maps ``runs/26_ir_*.png``). Cell
area is 2,267,635 um2 against run 23's 2,291,640, wire length 9.24 m
against 9.37 m.

Release run
-----------

``signoff run signoff/ovc.toml --out build/ovc/signoff_release -j 8
--release`` on the same build, with the new ``runs/signoff.csv``, then ended
``SIGNOFF PASS ovc: 30 passed`` in 25 minutes, its record check comparing
all 20 figures.

CI
--

``.ci/run`` on a clean clone of commit ``30aed4b`` (this record's figures on
``63b4217``), with an empty HOME, exited 0 in 52 minutes, beside light scripts that read
run 26's build for the Integration notes. Later commits hold documents and run records only.

Not checked
-----------

* The Timing record's per-path tables are release 1.1's. The Timing record
  and the IR drop record have a section with this release's figures, and the
  Integration notes give this release's figures. The reset pins' figures of
  the Layout notes are still those measured on release 1.0's layout (run 17).
* The expected shots of the full-store check come from the bench's own cut,
  compared once with the model.
