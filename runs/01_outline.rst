Outline against four rows of two
================================

The first floorplan placed the coefficient store in four rows of two between
the figure queue and the shot buffer. It was run on the RTL as it stood before
the re-fracture unit landed, with a register stand-in for that unit, and
stopped at the macro placement::

    Outline: cells 1283786 um2, macros 1898972 um2, core 2866.08 x 1791.72 um
    Lane bands 419 um high, logic column -234 um wide
    Error: the logic column between the coefficient store and the shot buffer is only -233.86 um wide

Cause
-----

A row of two coefficient macros with the queue and shot-buffer macros beside
it needs 3,100 um of core width before any logic column. At 62% utilization
and 1.6:1 that takes about 2.03 mm2 of synthesized cells, and the RTL gives
1.3 to 1.5 mm2 (the lanes 0.44 mm2 each, the rest of the block about
0.26 mm2, and the re-fracture unit). A core of 2,870 to 2,960 um wide is
therefore too narrow by 230 to 290 um.

Fix
---

The coefficient store now stands in one column of four facing pairs beside a
logic column that takes the vertex lanes. The column arrangement needs
2,275 um plus the logic column, and leaves 591 um for that column at the same
outline. The subfield table moved into the gap between the two queue pairs.

.. list-table::
   :header-rows: 1

   * - arrangement
     - core (um)
     - logic column (um)
     - bands (um)
   * - four rows of two
     - 2866 x 1792
     - -234
     - 419
   * - one column of four pairs
     - 2866 x 1792
     - 591
     - 90

The bands between coefficient pairs are then only 90 um high, so they are
mostly routing channels, and the registers behind the single-port read sit at
their east mouths.

With the whole RTL (1.82 mm2 of cells, the re-fracture unit alone 0.69 mm2)
the core is 3,099.84 by 1,939.14 um. The same check, run with the first
floorplan script on that netlist, still stops::

    Outline: cells 1824216 um2, macros 1898972 um2, core 3099.84 x 1939.14 um
    Lane bands 493 um high, logic column -0 um wide
    Error: the logic column between the coefficient store and the shot buffer is only -0.10 um wide

The column arrangement leaves a logic column of 824 um and bands of 127 um
there (run 03).
