Repairs and legalization at placement
=====================================

The placement stage first repaired setup on the globally placed cells and then
legalized them. On the RTL as it stood before the re-fracture unit landed,
with a register stand-in for that unit, the setup repair ended at a worst
slack of +0.67 ns with ideal clocks. The legalization after it moved cells by
4.9 um on average and up to 453 um, and the worst slack fell to -2.14 ns.

Cause
-----

The global placement leaves cells overlapping in the denser parts of the logic
column. The repair sized and buffered them where they stood, and legalization
moved some of them hundreds of microns, so that gates sized for a short wire
drove 0.07 to 0.08 pF with slews of 0.9 to 1.5 ns. The worst path, inside a
vertex lane's sum, had six such stages. The netlist had been synthesized
without a transition limit, so nothing bounded those slews.

Fix
---

The design rules now hold transitions to 0.75 ns instead of the library's
2.5 ns, and the stage legalizes first, repairs slews and loads and then setup
on the legal placement, and legalizes the changed cells again.

.. list-table::
   :header-rows: 1

   * - netlist
     - order
     - WNS func (ns)
     - TNS func (ns)
   * - without transition limit
     - setup repair, legalize
     - -2.14
     - -12.15
   * - without transition limit
     - legalize, setup repair, legalize
     - +0.44
     - 0.00
   * - with transition limit
     - setup repair, legalize
     - +0.28
     - 0.00
   * - with transition limit
     - legalize, setup repair, electrical repair, legalize
     - +0.16
     - 0.00
   * - with transition limit
     - legalize, electrical repair, setup repair, legalize
     - +0.59
     - 0.00

All are with ideal clocks at the slow corner with 5% derates and 0.25 ns of
uncertainty. Hold (-0.58 ns into the SRAM inputs) and the slews that the last
legalization leaves are for the clock-tree stage. The electrical repair after
the setup repair cost 0.43 ns on the same database, because it buffered
critical nets that the setup repair had just sized.
