Number of vertex lanes
======================

The plan sets ``LANES`` to the value, 1 or 2, whose synthesized cell count,
buffers and ties aside, comes nearest 105,000. Both values were synthesized
with the project's synthesis script (``make synth LANES=1`` and
``LANES=2``) at the slow corner, on the RTL of commit ``ac95b73`` of the
re-fracture unit, and the cells of each netlist were counted by type.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - buffers
     - ties
     - macros
     - counted
     - from 105,000
   * - 1
     - 86,077
     - 1,197
     - 2
     - 17
     - 84,861
     - -20,139
   * - 2
     - 123,924
     - 4,042
     - 6
     - 17
     - 119,859
     - +14,859

``LANES`` stays at 2, which also gives the figure every two cycles that the
virus workload and the throughput goal ask for. Each lane is about 38,600
cells (0.438 mm2), and the re-fracture unit 0.603 mm2.

The first count, on the first re-fracture unit (41,324 cells) and by a
plain synthesis without the script's register settings, gave 126,042 with
two lanes and 87,368 with one, so one lane would then have come nearer
(17,632 against 21,042). The unit was made smaller, mainly by reading its
figure store through one port and dividing the edges in eight stages, before
the value was fixed.

After the last reduction of the re-fracture unit (commit ``542b22f``, about
33,500 cells alone) the two-lane netlist of the flow counts 119,301 cells, or
114,233 with buffers, ties and macros aside, which keeps two lanes nearer.
