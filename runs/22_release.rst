Release 1.2 sign-off attempt
============================

This run is the attempt at a sign-off of record for release 1.2, the new
base with spare-cell modules (Layout notes, section Spare cells) and the
metal-revision tie cells (specification, section Revision). It was made in
a clean clone of commit ``2ab0a7c`` on 8 threads. It did not end in a
verdict, and release 1.2 is not signed off.

What was run
------------

``make signoff SIGNOFF_FLAGS=--record`` built the design from synthesis and
ran every project script before sign-off. Each passed, or failed and stood
in ``signoff/pending``::

    PASS  utilization 62.0% at the floorplan
    PASS  utilization 68.9% with 144688 placed cells
    PASS  every one of 12509 scan flops is on a chain
    INFO  clk_core: 12355 registers, insertion 2.139 to 2.484 ns, mean 2.246 ns, skew 0.345 ns
    INFO  clk_axi: 154 registers, insertion 2.445 to 2.561 ns, mean 2.465 ns, skew 0.116 ns
    MISS  clk_core reaches its registers -0.219 ns after clk_axi, limit 0.100 ns
    INFO  clk_core: 12355 registers, insertion 0.884 to 1.071 ns, mean 0.950 ns, skew 0.187 ns
    MISS  clk_core registers lie 0.187 ns apart, budget 0.140 ns
    LISTED  check_clocks failed and stands in signoff/pending
    spares: 8044 logic cells over 100 um from a spare of at least one kind
    spares: 322 modules, 5152 spares, 1288 hold ties, 4 revision spares
    LISTED  check_spares failed and stands in signoff/pending
    SPARES GDS PASS
    SCAN PASS: 16 chains, 1080 shift cycles
    CAPTURE PASS: 4 captures, 8884 cleared, 41152 held, 50036 compared
    RESET PASS: 534 cycles checked, no unknown control output
    VIEWS PASS: netlist
    VIEWS PASS: lef sdc slow typ fast capture_slow capture_typ capture_fast

Both equivalence proofs of the routed netlist ended EQUIVALENT. The final DEF
(SHA-256 ``49da5c8cfbf8...``) equals that of the development build of the
same commit.

Sign-off then started, and was stopped at 3 minutes when the shell that had
started it was restarted. It was started again on the same build, with the
same command (``signoff run signoff/ovc.toml --out build/ovc/signoff -j 8
--record``), while a CI run went on beside it. At 13.5 minutes the machine's
out-of-memory killer stopped it (a 12.4 GB sign-off process, 47 GB in all).
That is the second time that sign-off and CI together have run out of memory
on this machine. The checks that had ended by then::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  placement    3 of 3 items passed, 99 s
    PASS  structure    7 of 7 items passed, 182 s
    PASS  antenna      1 of 1 items passed, 203 s
    PASS  grid         7 of 7 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 272 s
    PASS  crossings    7 of 7 items passed, 283 s
    PASS  equiv        6 of 6 items passed, 304 s
    FAIL  parasitics   0 of 3 items passed, 631 s
            fail slow_1p08V_125C: 1 of 149902 loaded nets have no or partial parasitics (unrouted or open?): spare_m118_low_2
    PASS  electrical   37 of 37 items passed, 633 s
    PASS  slack        78 of 78 items passed, 644 s
    PASS  corners      18 of 18 items passed, 644 s
    PASS  macros       15 of 15 items passed, 809 s

The drop maps that ``make signoff`` draws after sign-off failed:
``make ir-maps`` found the VDD sources of sign-off's configuration at six
points off the supply taps, the first at (485.33, 26.34) um on TopMetal2.

The core of this build is 3,065.28 by 1,916.46 um (``logs/2_1_floorplan.log``:
``Outline: cells 1741721 um2, macros 1898972 um2``), one pair of sites wider
than the 3,064.32 um of releases 1.0 and 1.1. The floorplan sizes the core
from the synthesized cell area at 62% utilization, and the netlist of
release 1.2 is that much larger. The die is then 3,084.48 by 1,939.14 um,
5,981,240 um2 against the frozen outline's 5,979,400 (sign-off's goal, not
reached in this run, stands in ``signoff/pending``), and the supply taps,
placed at shares of the core width, moved off the sources that the sign-off
configuration gives for the frozen core. Holding the core at the frozen
outline is the flow change that the next base needs.

Timing
------

Sign-off's timing of this layout, from its ``sta.tsv`` of each mode and
corner, with no failing endpoint:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS, ns (slow, typical, fast)
     - hold WNS, ns (slow, typical, fast)
   * - ``func`` and ``mbist``
     - +0.149, +2.147, +2.645
     - +0.092, +0.048, +0.031
   * - ``shift``
     - +26.631, +27.880, +28.560
     - +0.290, +0.160, +0.068
   * - ``capture``
     - +19.725, +23.559, +25.763 (recovery)
     - +0.179, +0.115, +0.066

Setup at the slow corner fell from +0.439 ns (release 1.1) to +0.149 ns, and
hold at the fast corner from +0.067 ns to +0.031 ns. The worst hold endpoint
in capture is now ``u_reset_sync_core.stage[0]``, after the delay cell in
front of ``u_reset_sync_axi.stage[0]`` (Layout notes, section Routing).

The open net
------------

``spare_m118_low_2`` is the net from a hold tie of spare module ``m118`` to
eight spare inputs, among them the clock pin of the module's flop. The
router's report of that stage holds no violation, yet sign-off's extraction
finds its parasitics partial at every corner. The module's flop is the one
cell on the net that is not under ``dont_touch``, and the clock-tree stage's
legalization moved it 11.5 um after the net had been made. Whether that
move left a pin unreached was not confirmed. The row stands in
``signoff/pending``.

Not run
-------

* The rest of sign-off: power, IR drop, LVS, rtl, exceptions, mutants, DRC,
  goals and the record, and so also ``signoff run --release``. There was not
  time for another whole run of 73 minutes and a release run of 31 before the
  end of the session.
* The drop maps and tap currents of this layout.
* ``runs/signoff.csv`` was not written again; it holds release 1.1's figures.

CI
--

``.ci/run`` ran on a clean clone of ``63ecd06`` with an empty HOME. Its
first pass stopped at ``make check-routed``, because an earlier CI process,
stopped for memory, had written into the new clone's build folder after it
was made (sign-off refused a folder with files it had not written). With
that folder removed, ``.ci/run`` ran again in the same clone and exited 0,
with every fault seen where it should be. The later commits change only
documents, run records and the pending list's die-area row, which no CI
check judges.
