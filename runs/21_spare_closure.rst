Spare cells and timing closure
==============================

Release 1.2 adds spare-cell modules (Layout notes, section Spare cells) and
the metal-revision tie cells (specification, section Revision). Release 1.1
had closed with +0.338 ns of setup after the ECO rounds and no pin over a
limit. The first build with spares missed setup by 0.69 ns after routing,
with 299 pins over their limits, and its ECO stage stopped on an error. This
record gives the builds that found the causes, all from the same synthesized
netlist of release 1.2 and at a fixed thread count.

Builds
------

Slacks are the flow's worst setup slack at the slow corner: after
legalization, after the repairs on global routes, after detailed routing on
extracted wires and after the ECO rounds.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - placed
     - global routes
     - routed
     - after ECO
   * - release 1.1
     - earlier netlist, no spares
     - +0.41
     - +0.10
     - +0.33
     - +0.338, no pin over
   * - E
     - no spares
     - +0.61
     - -0.70
     - stopped
     -
   * - A
     - 465 modules, two thirds doubled, each module's cells on one spot
     - +0.48
     - -0.43
     - -0.71
     - -0.688, 299 pins; stopped
   * - B
     - A with a fifth doubled, cells on a 5 um grid, logic placed again
       around the spares
     - +0.53
     - -0.15
     - -0.30
     - +0.014, 31 pins
   * - C
     - B without doubled modules
     - +0.45
     - -0.30
     - -0.35
     - -0.082, 17 pins
   * - F1, F2
     - global-routing layer adjustments of 0.65 and 0.4 on Metal2 down to
       0.15 and 0.1 above
     - +0.53
     - -0.70, -0.28
     - -0.77, -0.42
     - not run
   * - H1, H2
     - coefficient pin registers held in their bands, without and with the
       logic placed again
     - +0.45, +0.51
     - -0.51, -0.33
     - -1.01, -0.62
     - -0.449, 9 pins (H2)
   * - Vc, Vd
     - no TopMetal1 over the macros in global routing
     - +0.51
     - -1.11, -2.52
     - stopped
     -
   * - Ve
     - 457 modules, a fifth doubled, second repair pass on global routes
     - +0.51
     - +0.16
     - 105 shorts after routing; stopped
     -
   * - Vb
     - 414 modules within 85 um, none doubled, second repair pass, setup
       sizing in the ECO rounds
     - +0.29
     - +0.16
     - -0.43
     - +0.028, 9 pins (3 rounds); +0.047, 7 pins (5 rounds)
   * - release 1.2
     - 322 modules covering every placeable bin within 75 um, limit
       buffers at the turn of a detour, five ECO rounds
     - +0.54
     - +0.20
     - -0.48
     - +0.042, hold +0.037, no pin over

Causes
------

* Build E, without spares, missed as well. On the netlist of release 1.2 the
  placer drew the 128 pin registers of coefficient macros 6 and 7 two macros
  north into the band of macros 4 and 5. Their wires could not cross the
  macros as global routing had planned and ran up to 2.2 mm for a span of
  420 um, over the slew limit. The registers are now held in their own bands
  through global placement.
* Legalizing the spares into the placed logic moved cells 5.2 um on average,
  against 2.9 um without them, and a module's cells heaped on one spot made
  it worse. The logic is now placed again around the spares, held in place.
* The repairs on global routes cured setup, but their legalization and the
  new routes brought misses of up to 0.5 ns back. A second pass that sizes the
  cells of the failing paths closes that on the global routes.
* From global to detailed routes setup still lost 0.4 to 0.6 ns, where release
  1.1 gained 0.23 ns. The worst paths ran through nets between the
  coefficient bands that the router took round the macros at 2.5 to 3.5
  times their span. Keeping global routing off TopMetal1 over the macros made
  it worse (Vc, Vd), because the block needs those crossings, and layer
  adjustments did not help (F1, F2).
* Doubled modules left the logic column, the densest part of the block,
  unroutable (Ve). Modules are now single.
* The ECO rounds sized drivers and added buffers beside drivers, which left
  the wires that run round the coefficient macros over their slew limit, 7
  to 11 pins. A buffer for such loads now goes where the routed wire turns,
  at the far side of its detour, and the rounds end with no pin over.
* Covering only the logic of the global placement left repair buffers of
  later stages 150 um from the nearest spares, in empty rows of the figure
  queue's channels, so every placeable bin is now covered (322 modules,
  80.6 um at worst after legalization). The release build still misses the
  100 um bar in those channels, see below.
* The ECO stage stopped twice on a pin name that, read as a pattern, matched
  ten pins. Pins are now found by exact name.

What is left
------------

On the release build the spare check finds 8,044 logic cells more than
100 um from a spare of at least one kind (5,290 from a spare flop), at worst
189 um (``xor2``), in the channels of the figure queue. The tie kinds stay within 79 um there. The
modules placed in those narrow rows were spread along them by legalization,
one module's cells up to 300 um apart (module ``m231``: its flop at x =
432 um, its tie-high at x = 710 um), while later repairs filled the rows
with buffers. The project's clock check also misses: register skew at the
fast corner is 0.187 ns against its 0.14 ns budget, and at the slow corner
``clk_core`` reaches its registers 0.219 ns before ``clk_axi``, where the
alignment at the tree stage had stopped at -0.073 ns on estimated wires.
Both stand in ``signoff/pending``. Modules in the channels with their cells
kept together (a fence or a region of their own), and an alignment that
aims at the extracted arrivals, are the changes that the next base needs.
