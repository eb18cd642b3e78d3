Global and detailed routing
===========================

The trial global route of the placed design had no overflow, but the router
warned that one spot near coefficient macro 1 asked for 142% of what detailed
routing can fill. These runs read that spot, set the routing stages and
decided the density of the placement.

The crowded spot
----------------

After the clock tree the same warning stands, now at 143 to 152% in one or
two gcells and about 9% of the die over 100%::

    [INFO GRT-9011] Tightest area (993.6, 1569.6) (1022.4, 1598.4) um: 143% of what detailed routing can fill

The spot lies inside coefficient macro 1, a few microns short of its pin edge,
where only Metal5 and TopMetal1 pass over the macro. The guides of the
global route put three nets on Metal5 and five on TopMetal1 through it, so
the nets are few and the capacity is small: the Metal5 straps of the macro
grid (6 um at 40 um) and their vias to TopMetal1 take most of the tracks
there. The router's list of crowded places shows the same pattern over the
other macros, with no net of the design in most of them.

Lowering the global router's capacity of Metal5 and TopMetal1 over every
macro moved the spot instead of removing it, and brought overflow:

.. list-table::
   :header-rows: 1

   * - capacity over the macros
     - tightest spot
     - overflow (tracks)
   * - as the grid leaves it
     - 142% at (1051, 1325)
     - 0
   * - halved
     - 134% at (720, 1411)
     - 237
   * - a fifth
     - 137% at (734, 1411)
     - 2,517

The capacities are kept as they are. Detailed routing closes over these
spots: the first full route ended with no violation after 12 iterations in
four minutes, and no antenna violation.

Placement density
-----------------

On the shrunk re-fracture unit the lanes spread over the whole width of the
die, from the west zone through the coefficient bands into the logic column,
because global placement aims at a density of 0.65 and the cells fill 59% of
the free area. Packing them tighter was tried on the same netlist:

.. list-table::
   :header-rows: 1

   * - density
     - lane cells, 5th to 95th percentile in x (um)
     - setup slack on global routes (ns)
     - detailed route
   * - 0.65
     - 180 to 2,232
     - -0.63
     - no violation
   * - 0.75
     - not measured
     - -0.33
     - 84 violations after 11 iterations, stopped
   * - 0.85
     - 796 to 2,052
     - -0.21
     - 502 violations left, over coefficient macro 5

Denser lanes gain on global routes but do not route, so the density stays at
0.65, and the remaining setup slack is left to the repair rounds on the
routed design (run 06). Global-route slack is read at the slow corner with
the capacitance scaled by 1.12 as sign-off scales it, which reads about
0.3 ns worse than the same layout after extraction.
