A floorplan trunk for the top of the clk_core tree
==================================================

Run 12 found that the tree builder alone leaves 0.512 ns (slow) and 0.284 ns
(fast) of routed skew among the ``clk_core`` registers, and that no setting of
the builder closes it. This run builds the top of the tree by hand from the
floorplan instead: a trunk of equal branches from the clock pin to one tap in
each zone, with the tree builder building only below the taps. It is the
structural change that the copies of the clock gates (one per placement
group, built in the same stage) do not make, and the two can be combined.

Where the sinks are
-------------------

The clock pin stands on the south edge at x = 1,561 um, at the west end of the
logic column. On the detailed placement of the committed flow the net
``clk_core`` reaches 103 clock gates and 407 registers directly (the macros'
clock pins leave it for the early branch). By zone, split at the halos of the
coefficient store and the shot buffer:

.. list-table::
   :header-rows: 1

   * - zone
     - gates
     - registers behind them
     - free registers
     - where
   * - figure queue (west)
     - 29
     - 3,668
     - 219
     - a strip at y = 930 to 1,080 um between the queue pairs
   * - coefficient store
     - 7
     - 448
     - 6
     - the west mouths of the second and third bands from the top
   * - logic column
     - 9
     - 1,960
     - 79
     - gates at (2,010 to 2,120, 980 to 1,070) um; 59 registers near the south edge
   * - east zone
     - 58
     - 5,872
     - 103
     - the re-fracture unit, x = 2,400 to 2,900 um, y = 310 to 1,150 um

The coefficient store's own gates (broadcast, stage, request and read data)
sit with its request logic at the east end of the queue zone, not in the
column, so they join the queue zone's tap. Only the pin gates of the bands lie
in the column itself. The gates lie where their enables are made, up to
1,000 um from the registers that they clock, which is what the gate copies
address.

Trunk
-----

Each tap sits at the mean place of its zone's sinks, a gate weighing as many
as the registers behind it, moved to the nearest cell row. The trunk runs from
the pin north along the west edge of the logic column to a fork at the east
mouth of a coefficient band. From the fork, the branches to the queue and
coefficient taps run west through that band, and the branches to the logic
and east taps run straight to them. The band is the one that gives the
shortest way to the farthest tap (the second band from the bottom, at
y = 730 um).

Every branch is drawn as long as the longest, a shorter one taking a detour
off its last leg. The root and each branch carry ``sg13g2_buf_8`` cells at equal
steps of their length, at most 300 um apart, so every tap sits behind the same
count of the same cell and the same length of wire. The registers and gates of
each zone then move to its tap net, and the tree builder runs with every tap
net and every gated net listed, so that it leaves the trunk alone and builds a
tree behind each gate. The trunk cells are kept from later repairs.
