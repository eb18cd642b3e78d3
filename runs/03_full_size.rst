First placement at full size
============================

This is the first run of the flow on the whole RTL, with ``LANES`` = 2, from
synthesis through detailed placement (``make place``), followed by
``make check-floorplan`` and ``make early``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 127,481 (13,413 flops), 1,824,216 um2 without macros
   * - largest units
     - re-fracture unit 41,324 cells (687,140 um2), each vertex lane 38,611
       cells (438,089 um2)
   * - core, die
     - 3,099.84 x 1,939.14 um, 3,119.04 x 1,961.82 um
   * - utilization at the floorplan
     - 61.9%
   * - after scan swap, repair and legalization
     - 69.3% (2,231,997 um2 of cells), 149,957 components
   * - logic column, coefficient bands
     - 824 um wide, 127 um high
   * - scan chains
     - 0 to 14 with 883 or 884 clk_core flops, 15 with 154 clk_axi flops

Timing at the slow corner with ideal clocks, scan flops and clock gates in,
5% derates and 0.25 ns of setup uncertainty:

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - worst path
   * - func
     - +0.62
     - 0.00
     - -0.57
     - re-fracture height divider, stage 3 to 4 remainder
   * - mbist
     - +0.62
     - 0.00
     - -0.57
     - the same path
   * - shift
     - +26.92
     - 0.00
     - +0.28
     - flop to ``scan_out``

The worst clk_axi path (read data of the AXI-side registers) has 2.69 ns to
spare, and the reset bounds 2.25 ns. The hold misses are the SRAM inputs
(``A_DIN`` of the shot buffer among them), whose hold of 0.85 to 1.03 ns is
left to the early clock branch and the hold repair after the tree.

The trial global route has no overflow and uses 20% of Metal2, 27% of Metal3,
37% of Metal4, 21% of Metal5 and 21% of TopMetal1. The router warns that 10%
of the die asks for more than detailed routing can fill, up to 142% near
(979, 1570) um. That spot lies on coefficient macro 1 next to its pin edge, where only Metal5
and TopMetal1 pass over the macro. Halving the Metal5 straps over the macros
(4 um at 80 um in place of 6 um at 40 um) moved it to 146% with the same
usage, so the straps are not its cause, and they stay. Detailed routing, not
run here, will tell whether the pin edges of the coefficient column need a
wider band.

The floorplan check passed on the floorplan and on the placed design. On a
copy of the placed DEF with coefficient macro 0 turned to R90 (the command in
the layout notes) it failed as it should::

    MISS  u_coef_store.u_ram_0.u_macro stands in R90; macros lie flat (R0 or MX)
    check_floorplan: 1 misses

The early sign-off (lock, sdc, constrained, exceptions) passed in every mode.
It notes that the two multicycle paths through the port-B outputs need the
project's own proof, which the port-B assertions in the RTL give.

.. image:: placed.png
