Clock trees and the early macro branch
======================================

The plan gives the macros' clock pins an early branch, about 0.7 ns ahead of
the registers, and balances ``clk_axi`` against ``clk_core``. These runs
decided how the tree stage builds both. All figures are slow-corner arrivals
at the clock pins on wires estimated from the placement, on the whole RTL
before the re-fracture unit was shrunk.

Tree builder alone
------------------

Without a skew limit the tree builder spends skew on the data paths::

    Clock net "clk_core": Sinks 13307, Latency 1266.8 - 2034.4 ps, skew 767.6 ps
    Clock net "clk_axi": Sinks 154, Latency 1499.9 - 1532.7 ps, skew 32.8 ps

The macros came out anywhere from 1.33 to 2.04 ns, inside the spread of the
registers, and ``clk_axi`` reached its registers about 0.5 ns before
``clk_core``.

Skew on purpose from the tree builder
-------------------------------------

A latency of -0.7 ns was then set on the 48 macro clock pins for the tree
builder to turn into skew under a skew limit. The result depended on the
limit and on the draw:

.. list-table::
   :header-rows: 1

   * - skew limit (ns)
     - registers (ns)
     - macros (ns)
     - lead
   * - 0.15
     - 2.29 to 2.38
     - 1.54 to 1.63
     - 0.7 ns, as planned
   * - 0.10
     - 1.81 to 1.92
     - 1.84 to 1.91
     - none; the tool dropped the skew on purpose to keep the limit
   * - 0.20
     - not built
     - not built
     - none; the tool reported that no tree with that skew kept the limit
   * - 0.35
     - 1.91 to 2.03
     - 1.64 to 1.99
     - on some macros only

A lead that comes and goes with the skew limit cannot be relied on, and the
tool's latency setting has no counterpart in other tools.

Fix
---

``cts.tcl`` now takes the macros' clock pins off the clock net before the
tree is built, so the tree balances only registers and clock gates under a
skew limit of 0.1 ns. Afterwards each macro gets a ``sg13g2_buf_8`` beside its
clock pins, fed from the nearest net of the ``clk_core`` tree that carries the
clock in phase, lies ahead of every clock gate, and arrives 0.85 to 1.15 ns
before the registers' mean. The stage prints the lead of each pin. ``clk_axi``
is then delayed at its root by ``sg13g2_buf_4`` stages until the two means lie
within 0.05 ns::

    clk_core reaches its registers 0.234 ns after clk_axi
    clk_core reaches its registers 0.107 ns after clk_axi
    clk_core reaches its registers -0.021 ns after clk_axi

.. list-table::
   :header-rows: 1

   * - tree
     - registers (ns)
     - macros (ns)
     - lead (ns)
     - clk_core after clk_axi (ns)
   * - tree builder alone
     - 2.01 to 2.14
     - 1.33 to 2.04
     - -0.1 to 0.7
     - 0.48
   * - early branch by script
     - 1.84 to 2.01
     - 1.13 to 1.36
     - 0.52 to 0.75
     - -0.02

On the first routed layout with this tree, sign-off's clock check passed all
24 items (clock slew 83 ps at the typical corner, registers on port paths
within 0.21 ns of their mean).
