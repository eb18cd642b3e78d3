Integration notes
=================

``ovc`` is placed on the chip as one hard block of 3,083.52 by 1,939.14 um.
Its signal pins lie on all four edges, its supply enters at twelve TopMetal2
taps on the north and south edges, and it takes two clocks with aligned
rising edges. Release 1.4 is a new layout of the block on the outline and
supply taps that are frozen since release 1.0. It was signed off on its own
in run 26, the sign-off of record of release 1.4, and these notes give what
the chip must provide for those results to hold at the top level. Figures
come from the final DEF, the sign-off and the project's checks of run 26
unless another run is named.

Outline and pins
----------------

The outline is the die of the block, with its origin at the south-west
corner. The core is sized in the layout notes (section Outline), and the
margins around it in ``flow/settings.tcl`` hold the pins and the supply taps.
The outline, core and rows below were read from the final DEF of run 26 and
equal those of release 1.0.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - (0, 0) to (3,083.52, 1,939.14) um, 5,979,377 um2
   * - core
     - (9.60, 11.34) to (3,073.92, 1,927.80) um, 3,064.32 by 1,916.46 um
   * - margins
     - 9.60 um west and east, 11.34 um south and north
   * - sites and rows
     - 0.48 um and 3.78 um

Every signal pin is a rectangle that touches the edge of the outline,
0.20 by 0.72 um on Metal2 on the north and south edges and 0.72 by 0.20 um
on Metal3 on the west and east edges. Neighbouring pins stand at least one
track apart (0.48 um on Metal2, 0.42 um on Metal3). The spans below run from
the first pin centre to the last, along the edge, as placed in the final DEF
of run 26. The pin placer sets each pin within its group's region, so the
pins move with every new layout. The spans of the shot port and of the
south-edge groups differ from those of release 1.0's layout (runs 16 to 19),
and a chip must take every pin position from this layout's abstract.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - layer
     - pins
     - span, um
   * - figure port
     - ``fig_*``
     - west
     - Metal3
     - 130
     - y 631.26 to 1,307.88
   * - shot port
     - ``shot_*``
     - east
     - Metal3
     - 98
     - y 450.66 to 1,307.88
   * - AXI4-Lite and interrupt
     - ``axi_*``, ``irq``
     - north
     - Metal2
     - 115
     - x 1,560.00 to 2,348.16
   * - clocks
     - ``clk_core``, ``clk_axi``
     - south
     - Metal2
     - 2
     - x 1,561.92 and 1,560.48
   * - resets
     - ``rst_core_n``, ``rst_axi_n``
     - south
     - Metal2
     - 2
     - x 1,560.00 and 1,596.96
   * - test mode
     - ``test_mode``
     - south
     - Metal2
     - 1
     - x 1,560.96
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - 33
     - x 1,561.44 to 2,347.68

The north and south pins lie over the logic column, between the coefficient
store and the shot buffer. Inside the block, signals route on Metal2 to
TopMetal1 and TopMetal2 carries power only. The pin layers follow the
preferred directions (Metal2 vertical, Metal3 horizontal), so the block
should be placed unrotated or mirrored (R0, R180, MX or MY). A quarter turn
would put every pin layer across its preferred direction.

Fourteen inputs are read by no logic: ``fig_data[127:118]``, which are
reserved in the figure word, and ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``.
Their pins load nothing, so they can be driven or left open.

Supply taps
-----------

Each rail enters at six taps on TopMetal2, three on the south edge and three
on the north edge, at 1/6, 1/2 and 5/6 of the core width. The VDD tap lies
5 um west of that point and the VSS tap 5 um east of it. Each tap is 30 um
wide and runs from the edge of the outline to the far side of its rail's bus,
so the VSS taps, whose bus is the inner one, reach further in. Only the taps
are pins of the supply nets. The positions below were read from the final
DEF of run 26 and equal those of release 1.0.

.. list-table::
   :header-rows: 1

   * - rail
     - tap centres, x (um)
     - south taps, y (um)
     - north taps, y (um)
   * - VDD
     - 500.33, 1,521.76, 2,543.19
     - 0 to 41.34
     - 1,882.80 to 1,939.14
   * - VSS
     - 540.33, 1,561.76, 2,583.19
     - 0 to 76.34
     - 1,847.80 to 1,939.14

The chip must bring each rail to all six of its taps on TopMetal2, meeting
each tap at the edge of the outline over its full 30 um. Sign-off and the
project's drop analysis feed each rail at the centres of its six taps, as
listed in sign-off's configuration (``signoff/ovc.toml``), all at the same
voltage. The block's drop figures therefore hold only while the chip keeps
the six taps of a rail at one voltage, and any spread between them adds to
the drop inside.

The specification limits the static drop to 2% per rail at 1.25 times the
virus workload's power, counted from the taps. The chip's own drop up to the
taps comes on top of that and must be budgeted by the chip. The cells inside
see the sum, and in a deeper hierarchy the drops of every level add. The
timing corners assume the supply at the cells (1.08 V at the slow corner),
so the chip's supply tolerance, its drop to the taps and the block's drop
must stay within that together.

.. list-table::
   :header-rows: 1

   * - figure at 1.25 times the virus power
     - value
     - source
   * - power, typical corner (1.2 V, 25 C)
     - 284.3 mW
     - 1.25 times sign-off's 227.44 mW, run 26
   * - current per rail
     - 237 mA
     - the power at 1.2 V
   * - worst drop inside the block, VDD
     - 9.84 mV (0.82%)
     - drop maps, run 26
   * - worst drop inside the block, VSS
     - 6.67 mV (0.56%)
     - drop maps, run 26

The drop maps of run 26 also give the current of each tap, at 1.25 times
the virus power (284.31 mW). The six taps of a rail carry its 237 mA, but
not evenly. The VDD bus is cut at every VSS tap and its east end has no tap
of its own, so the east VDD taps carry 45.4 and 45.8 mA. The chip must
deliver the largest of these at each tap. The figures are estimates, because
the SRAM macros draw the power of their typical views.

.. list-table::
   :header-rows: 1

   * - tap, x of VDD and VSS tap
     - VDD
     - VSS
   * - south, 500.33 and 540.33 um
     - 34.96 mA (14.8%)
     - 39.98 mA (16.9%)
   * - south, 1,521.76 and 1,561.76 um
     - 37.91 mA (16.0%)
     - 40.07 mA (16.9%)
   * - south, 2,543.19 and 2,583.19 um
     - 45.41 mA (19.2%)
     - 41.75 mA (17.6%)
   * - north, 500.33 and 540.33 um
     - 35.34 mA (14.9%)
     - 37.39 mA (15.8%)
   * - north, 1,521.76 and 1,561.76 um
     - 37.49 mA (15.8%)
     - 38.13 mA (16.1%)
   * - north, 2,543.19 and 2,583.19 um
     - 45.81 mA (19.3%)
     - 39.59 mA (16.7%)
   * - all six
     - 236.92 mA
     - 236.91 mA

Inside the block the worst current density at that power is 1.53 mA/um in
TopMetal2 (45.81 mA in the 30 um VDD bus beside the north-east tap) and
1.69 mA/um in TopMetal1 (16.92 mA in the 10 um VDD strap at x = 2,479.6 um,
where it leaves the north bus), against average DC limits of 16 and
15 mA/um in the technology LEF. On VSS the worst is 1.32 mA/um in
TopMetal2 (39.59 mA where the north-east tap meets its bus) and 0.85 mA/um
in TopMetal1. The sustained workload at its own power (136.82 mW) draws
17.1 to 22.1 mA a VDD tap and 17.8 to 20.1 mA a VSS tap, and at most
0.82 mA/um. The IR drop record gives this layout's figures in its section
Release 1.4, and how the tap currents are found and what was not checked in
its section Supply taps.

The drop maps, their workloads and the figures at the virus power itself are
in the IR drop record.

TopMetal2 and TopMetal1 over the block
--------------------------------------

The block's grid (layout notes, section Power grid) takes the two top metals
over the whole core. The positions are centres from the final DEF of run 26,
and equal those of release 1.0.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width
     - place
   * - TopMetal2
     - edge buses, one per rail along the south and north edges of the core,
       VDD outside and VSS inside, the VDD bus cut for 40 um around each VSS
       tap
     - 30 um
     - y 26.34 (VDD) and 61.34 (VSS) on the south, 1,862.80 (VSS) and
       1,897.80 (VDD) on the north
   * - TopMetal2
     - horizontal straps, VDD and VSS in turn, 60 um apart
     - 20 um
     - y 111.34 to 1,731.34, 14 per rail
   * - TopMetal1
     - vertical straps, VDD and VSS in turn, 50 um apart
     - 10 um
     - x 29.60 to 3,029.60, 30 for VDD and 31 for VSS
   * - TopMetal1
     - the block's signal wires (275 mm in run 26)
     -
     - over the whole core
   * - Metal5
     - straps over every macro, joined to the TopMetal1 straps
     - 6 um
     - 40 um pitch

The chip routes none of its own wires over the block, on any layer. Metal1
to TopMetal1 carry the block's signals and grid everywhere over the core.
TopMetal2 leaves gaps of 40 um between the straps, but a chip wire in such a
gap would lie over the block's TopMetal1 signals, which the block's
extraction and timing saw with nothing above them. TopMetal2 is the top
metal of the kit, so the chip cannot strap the block's grid from above
either. Its supply reaches the block at the taps alone. The only other chip
shapes inside the outline are the wires that meet the pins and taps at the
edge, and the fill that the section Fill and density asks for.

Clocks
------

``clk_core`` runs at 128 MHz (7.8125 ns). ``clk_axi`` runs at 64 MHz and is
divided from ``clk_core`` outside the block, with its rising edges aligned
with those of ``clk_core`` at the pins. Every path between the two clocks is
timed as a synchronous path and none has a synchronizer, so the chip must
keep the two pins within 100 ps of each other at every corner. The
constraints add those 100 ps to the uncertainty of every path between the
clocks (0.35 ns for setup and 0.15 ns for hold, against 0.25 and 0.05 ns
within one clock).

The insertion delay is the mean arrival of each clock at the block's
registers, from its pin, midway between the early and late arrivals.

.. list-table::
   :header-rows: 1

   * - figure, ns
     - slow (1.08 V, 125 C)
     - typical (1.2 V, 25 C)
     - fast (1.32 V, -40 C)
     - source
   * - ``clk_core`` insertion delay
     - 2.328
     - 1.451
     - 0.959
     - sign-off, run 26
   * - ``clk_axi`` insertion delay
     - 2.401
     - 1.489
     - 0.979
     - sign-off, run 26
   * - ``clk_core`` register skew
     - 0.350
     - not measured
     - 0.115
     - clock check, run 26
   * - ``clk_axi`` register skew
     - 0.054
     - not measured
     - 0.045
     - clock check, run 26
   * - macros' lead over the registers
     - 0.488 to 0.811
     - not measured
     - 0.214 to 0.341, not judged
     - clock check, run 26

The macros' clock pins see each edge 0.49 to 0.81 ns before the registers at
the slow corner, which the layout notes plan in the sections on the clock
trees and the register skew budget. The earliest sinks inside the block are
therefore the macros, about 1.5 to 1.85 ns after the pin at the slow corner.

The port budgets count from the mean clock arrival at the block's
registers. The block was closed with the part of each path outside the
block taking at most the budget below, after the clock edge at the
registers for an input and before the next edge for an output. Minimum
delays outside are zero. The constraints take every input as driven by an
``sg13g2_buf_4`` and every output as loaded with 20 fF. Chip timing with the
Liberty views replaces these budgets, which tell how much of each period the
chip may take.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``fig_valid``, ``fig_data``, ``fig_ready``
     - ``clk_core``
     - 3.5 ns
   * - ``shot_ready``, ``shot_valid``, ``shot_data``
     - ``clk_core``
     - 3.9 ns
   * - ``axi_*``, ``irq``
     - ``clk_axi``
     - 6.2 ns
   * - ``scan_in``, ``scan_out``
     - ``clk_axi`` for chain 15, ``clk_core`` for the others
     - 3.9 ns, and 10 ns in shift

The clock arrivals of the port registers lie within 0.129 ns of the mean
for ``clk_core`` at the slow corner, and within 0.038 ns for ``clk_axi`` at
every corner (sign-off, run 26).

Resets
------

``rst_core_n`` and ``rst_axi_n`` are active low. Each is sampled by a
two-flop synchronizer of its own clock, so the pin may change at any time,
and both assertion and release take effect on clock edges. A domain is in
reset from the second rising edge of its clock after its pin falls until the
second rising edge after the pin rises. The clock must run during reset, and
a pulse must last at least four cycles of the domain's clock, that is
31.25 ns for ``rst_core_n`` and 62.5 ns for ``rst_axi_n``. Inside the block
each reset pin reaches its synchronizer within 3.9 ns.

The two domains can be reset apart from each other:

* A core reset empties the figure queue, lanes, re-fracture unit and shot
  buffer, and clears the counters and the core configuration. The AXI-side
  registers and the memories' contents stay. ``fig_ready`` and
  ``shot_valid`` are low while it lasts, and AXI accesses that reach the
  core are answered SLVERR.
* An AXI reset clears the AXI port and the AXI-side registers. The core
  keeps its configuration and figures keep flowing.

The specification gives the full behaviour (section Clocks and resets), and
the interface gives the answers on the AXI4-Lite port during and after each
reset. With ``test_mode`` high the synchronizers are bypassed and each reset
pin clears its domain's flops directly, so functional operation needs
``test_mode`` low.

In capture (``test_mode`` high) the tester drives each reset pin as an input
of its own domain, and the capture constraints time it for recovery and
removal at the flops' clears. The capture timing models carry these checks
apart from the data checks of the same pins:

.. list-table::
   :header-rows: 1

   * - pin
     - arcs
     - from
   * - ``rst_core_n``
     - ``recovery_rising``, ``removal_rising`` to ``clk_core``
     - the clears of the ``clk_core`` flops
   * - ``rst_axi_n``
     - ``recovery_rising``, ``removal_rising`` to ``clk_axi``
     - the clears of the ``clk_axi`` flops
   * - ``rst_core_n``
     - ``setup_rising``, ``hold_rising`` to ``clk_core`` and ``clk_axi``
     - the synchronizer's first stage and the flops and clock gates that
       the pin reaches through logic
   * - ``rst_axi_n``
     - ``setup_rising``, ``hold_rising`` to ``clk_axi``
     - as above

Recovery is the tighter late check on both pins, by 2.02 ns on
``rst_core_n`` and 0.39 ns on ``rst_axi_n`` at the slow corner in run 26's
check of the views, and the data hold check is the tighter early one. A
chip that times capture with these models finds the recovery and removal
checks in its asynchronous path group and the data checks in the groups of
``clk_core`` and ``clk_axi``. The layout notes (section Hand-off views) give
the figures of every corner as measured on release 1.0's layout in run 17.

Scan
----

Every flop of the logic is on one of 16 chains, stitched by location after
the first placement. No chain inverts its data. The 322 spare flops are on
no chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - ports
   * - 0 to 14
     - ``clk_core``
     - 824, or 825 on chain 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
   * - 15
     - ``clk_axi``
     - 156
     - ``scan_in[15]``, ``scan_out[15]``

The lengths are those of the stitching stage and of the scan-shift check on
the routed netlist in run 26, 12,517 flops in all. The SRAM macros hold no
scan flops and are covered by the memory test.

.. list-table::
   :header-rows: 1

   * - pin or cell
     - shift
     - capture
   * - ``scan_en``
     - high
     - low
   * - ``test_mode``
     - high
     - high
   * - ``rst_core_n``, ``rst_axi_n``
     - high
     - driven by the tester, straight to the flops' clears
   * - clock gates
     - open (their test enable is ``scan_en``)
     - follow their enables
   * - SRAM enables
     - held low
     - held low

Both clocks shift at 25 MHz. The shift-mode constraints time both at 40 ns
with aligned rising edges (setup slack +24.77 ns, hold slack +0.067 ns at
sign-off, run 26), and the scan-shift check runs them so. In shift the chip
must therefore give both pins the same 40 ns clock, with the divider of
``clk_axi`` bypassed. A divided ``clk_axi`` in shift was neither timed nor
simulated.

Capture runs on the same 25 MHz clock on both pins, with ``scan_en`` low
and ``test_mode`` high (specification, section Scan and clock gating). The
capture-mode constraints time it so, with every input and output at a 10 ns
budget, and the reset pins as inputs of their own domains. The paths from
the reset pins to the flops' clears exist only with ``test_mode`` high, and
are timed there for recovery and removal. The tester may therefore change a
reset pin in capture, within 10 ns after a rising edge, and a reset pulse
with the clocks held low clears every flop of its domain that has a reset
value and leaves the rest as shifted in. The scan-capture check on the
routed netlist applies such pulses to both pins and reads every flop back.
The project writes no test patterns.

Memory test
-----------

The memory test runs March C- on all 17 macros together, through their BIST
pins, on ``clk_core``. It is started over AXI4-Lite:

1. Write 0 to ``CONTROL`` and wait until ``STATUS.EMPTY`` is set.
2. Set ``IRQ_ENABLE[1]`` if the end is to raise ``irq``.
3. Write 1 to ``BIST_CONTROL``. The write answers OKAY and sets
   ``BIST_BUSY``, or answers SLVERR and sets ``BIST_REFUSED``.
4. Wait for ``BIST_DONE`` or ``irq``, and read ``BIST_FAIL`` and
   ``BIST_RESULT``, which has one bit a macro.

The test leaves every macro holding zeros and sets ``RELOAD``, so the
subfield table and the coefficient store must be written again before the
core is enabled. Its length is fixed and given in the interface (section
Memory test), together with the registers. ``test_mode`` must be low, since
with it high every macro fails. The memory-test mode is timed with the
functional clocks and port budgets.

Fill and density
----------------

The block's GDS carries filler cells in every free site of the rows and no
Activ, GatPoly or metal fill. The kit's density rules are judged in windows
over the whole die, and a window at the block's edge takes in the chip
around it, so the block was not checked against them (layout notes, section
Fill). The chip must therefore:

* fill Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2 over the
  whole die with the block in place, keeping the fill off the cells'
  outlines on Activ and GatPoly and at each layer's spacing from the block's
  wires, pins and grid;
* expect sparse areas in the macro halos, the two-port channels and the
  coefficient bands on the lower metals, and between the TopMetal2 straps;
* run the kit's density rules on the filled die;
* extract the block's nets again with the fill in place before timing the
  chip, because the block's sign-off read no fill capacitance.

Antenna information on the pins
-------------------------------

The LEF abstract gives each signal pin its ``ANTENNAGATEAREA``, the gate
area on the pin's net inside the block, which a chip wire on that pin
charges, and its ``ANTENNADIFFAREA``, the diffusion of the block's drivers
and diodes on that net, which discharges the wire. The chip's antenna check
reads both for the wires that it joins to the pins.

The block's own check covers every net inside the block as routed, up to its
pins. The routing stages add ``sg13g2_antennanp`` diodes with 10% margin under
the kit's ratios (seven in the final DEF of run 26), and sign-off's antenna
check found no net over a rule in run 26. The chip must still check each wire
that it adds to a pin, and add a diode outside the block where a long wire to
an input breaks a rule. The abstract gives no area for the block's own wire
between a pin and its gate, so a chip check that reads the abstract alone
leaves that part of each port net out.

Views
-----

``make views`` writes every view into ``build/ovc/views/``, and
``make check-views`` checks them.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - serves
   * - layout
     - ``ovc.gds``
     - the merge into the chip's GDS, DRC and LVS
   * - abstract
     - ``ovc.lef``
     - placement and routing
   * - Liberty, functional
     - ``ovc_slow.lib``, ``ovc_typ.lib``, ``ovc_fast.lib``
     - top-level timing with ``test_mode`` low, one corner at a time
   * - Liberty, capture
     - ``ovc_capture_slow.lib``, ``ovc_capture_typ.lib``,
       ``ovc_capture_fast.lib``
     - top-level timing of stuck-at capture (``test_mode`` high,
       ``scan_en`` low), one corner at a time
   * - netlist
     - ``ovc.v``
     - simulation, without supplies
   * - netlist with supplies
     - ``ovc_pg.v``
     - LVS
   * - parasitics
     - ``ovc_slow.spef``, ``ovc_typ.spef``, ``ovc_fast.spef``
     - flat timing of the chip with the block's netlist, one per corner
   * - constraints
     - ``ovc_func.sdc``, ``ovc_mbist.sdc``, ``ovc_shift.sdc``,
       ``ovc_capture.sdc``
     - the block's own timing, standalone, one per mode

The parasitics are extracted as sign-off extracts them and equal its files
but for the date line (run 26).
Both netlists are written from the database of the final DEF, without the
fill cells. ``ovc.v`` holds the same instances and connections as the
netlist that the block's simulations and equivalence checks read, and
``ovc_pg.v`` adds the ports ``VDD`` and ``VSS`` with every supply pin of the
cells and SRAMs on its rail. Sign-off's LVS compared the GDS with the nets
of the final DEF, not with ``ovc_pg.v``.

The views of release 1.4 were built and checked in run 26, where ``make
check-views`` passed on the netlists, the abstract, the standalone SDC and
the functional and capture models of every corner. The margins of the reset
pins in the section Resets are the routed block's own slacks from that
check. None of the figures in these notes was read from the views.
