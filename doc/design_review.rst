Design review
=============

The plan was reviewed twice before design work, by reading it against the
requirements with concrete cases. Each finding below gives the failing case,
its severity, what the design does about it, and the testbench run or layout
run that covers it. Runs are named by their ``+test=`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Figures offered every cycle into an idle block are read from the queue
       every two cycles, so the sixth one waits five cycles with no
       back-pressure and its latency grows to 37.
     - high
     - ``fig_ready`` is paced to the issue rate (low for one cycle after each
       acceptance with two lanes, three with one). Back-pressure and extra
       shots of earlier figures are the only exceptions to fixed latency.
     - ``burst``; the latency goal and the equal-latency check in every run
   * - R2
     - A vertex near the field edge with an outward correction wrapped in 23
       bits, and the shot word needed 97 bits.
     - high
     - Corrected vertices are 25-bit signed; shot x and y are 24 bits and
       width and height 16 bits, with the maximum shot size enforced by the cut.
     - ``refracture`` (field corners, maximum offsets, 65 um figure); ``errors``
   * - R3
     - A cap of 64 slices left shots outside the tolerance, and tolerance 0 or
       zero height gave zero-height shots.
     - high
     - No slice limit, smallest slice one step, tolerance at least one step,
       zero-area figures give no shot.
     - ``refracture`` (63, 64, 65 and 104 slices, tolerance 1, zero area),
       with the independent polygon check on every shot
   * - R4
     - A field rotation tilts all four edges of a square; cutting in one
       direction leaves tilted row edges out of tolerance.
     - high
     - Grid mode cuts rows crossed by an unsnapped bottom or top edge into
       columns as well.
     - ``refracture`` (rotation-only and corner-cubic sets)
   * - R5
     - Random vertices made every figure slice heavily, so the lanes were
       nearly idle and the virus drew less power than the sustained run.
     - high
     - Virus figures are one shot each, a figure every two cycles.
     - ``virus`` (``figure_interval_cycles`` 2.0); power of both runs on one
       netlist, 207.2 against 158.4 mW (run 10)
   * - R6
     - A rule that forbade any access in the cycle after a two-port read
       blocked the write port of a steady stream.
     - medium
     - The rule applies to port B only; port A is independent; the multicycle
       covers ``B_DOUT`` only; an assertion checks every port B.
     - ``sustained`` with the assertions; timing of ``B_DOUT`` paths in
       ``func`` and ``mbist``
   * - R7
     - A one-cycle BIST read of a two-port macro misses setup by about 0.6 ns.
     - high
     - BIST reads of two-port macros use the two-cycle read and its multicycle.
     - timing in ``mbist`` at the slow corner; ``mbist``
   * - R8
     - A memory test started with shots and figures held zeroed them, and AXI
       writes during the test were answered OKAY and lost.
     - high
     - Start accepted only when disabled and empty, else refused; AXI memory
       accesses during a test get SLVERR; pointers reset and a reload flag set
       afterwards.
     - ``mbist``; assertions on every macro's enables
   * - R9
     - An AXI reset with figures queued cleared the tolerance and field centre
       under them, asynchronously to the core.
     - high
     - The data path's configuration is held in core registers that only the
       core reset clears, loaded by the enable write while empty.
     - ``reset_axi`` with a full queue, compared with the model
   * - R10
     - A core reset just after a coefficient write edge could change a macro's
       address inside its hold window and leave an AXI write unanswered.
     - high
     - Resets are synchronous in assertion as well as release (second review,
       case 2); an access cut off by the reset is answered SLVERR.
     - ``reset_core`` during coefficient writes and during a memory test
   * - R11
     - Two upright queue macros left a 0.46 um channel with 1,504 pins facing
       it.
     - high
     - Every macro lies flat, in facing pairs around channels of at least
       80 um, with 40 um halos on pin edges.
     - floorplan check in CI; global-route overflow per channel
   * - R12
     - Rotated macros put their Metal4 supply bars parallel to the Metal5
       straps and left them unconnected.
     - medium
     - Every macro is R0 or MX.
     - floorplan check in CI; ``signoff run --early``; the grid check
   * - R13
     - 25 multipliers per lane exceeded the estimate, and the outline did not
       give 62%.
     - low
     - About 40,000 cells a lane; the core is sized from the synthesized area.
     - first synthesis cell report; utilization check in CI
   * - R14
     - The latency table left out the coefficient crossing register and gave
       no figure for one lane.
     - low
     - Crossing register added: 33 cycles with two lanes, 35 with one.
     - ``latency_cycles`` goal

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With rows cut by the sides and only the first and last rows cut into
       columns, a tilted bottom edge that crosses several rows exposes area
       outside the figure.
     - high
     - Every row that an unsnapped bottom or top edge crosses is cut into
       columns (grid mode); the testbench checks every shot against the
       corrected polygon, independently of the cut.
     - ``refracture`` (the 20 um by 100 nm case)
   * - S2
     - An asynchronous reset assertion could change the inputs of crossing and
       macro-pin flops at an untimed moment and corrupt a table write.
     - high
     - Both reset synchronizers assert and release synchronously, and every
       flop of a domain takes the synchronized reset, so all reset edges are
       timed. With ``test_mode`` high the synchronizers are bypassed, and the
       capture mode times each reset pin for recovery and removal at the
       clears.
     - ``reset_core``, ``reset_axi``; recovery and removal timing in
       ``func`` and ``capture`` (run 19, Timing record); the scan-capture
       check of the routed netlist
   * - S3
     - The enable could not be cleared while figures kept arriving, so the
       path never emptied for reconfiguration or a memory test.
     - high
     - A write that clears the enable closes ``fig_ready`` at once; the
       configuration loads only with the port disabled and the path empty,
       and is otherwise refused with SLVERR.
     - ``axi``
   * - S4
     - A legal figure at the field edge with an outward correction was dropped
       as out of field.
     - medium
     - The field test uses the uncorrected position; after correction a figure
       is dropped only when it does not fit the shot word.
     - ``errors``
   * - S5
     - Small virus figures keep most multiplier inputs still between a
       figure's vertices, so the virus may draw too little power.
     - medium
     - Virus figures are 6 to 8 um with 45-degree sides, at the widest
       tolerance, with coefficients as large as one-shot figures allow.
     - ``virus``; power of virus against sustained (run 10)
   * - S6
     - The paths between the two clocks had no allowance for skew between their
       pins at chip level.
     - medium
     - The specification allows 100 ps of pin-to-pin skew, and the constraints
       add it to the uncertainty of every path between the clocks.
     - timing in ``func`` and ``mbist``; ``signoff run --early``

Changes after the reviews
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - At the synthesized area (1.82 mm2 of cells) the core is 3,100 um wide,
       and four rows of two coefficient macros with a queue and a shot-buffer
       macro beside them take all 3,100 um, leaving no logic column for the
       lanes.
     - high
     - The coefficient store stands in one column of four facing pairs, and
       the lanes sit in the logic column beside it under the full grid. The
       change was worked through again: the farthest coefficient bits now
       travel about 1 mm to the lanes through the pin, crossing and broadcast
       registers, and each pair's pins leave through a band of 127 um.
     - floorplan runs 01 and 03 (placed setup slack +0.62 ns, trial global
       route without overflow but one spot at 142% of detailed-routing
       capacity at coefficient macro 1); routing in the first full pass
   * - F2
     - After tape-out a fix in metal alone would leave the ``ID`` register
       reading the old revision, since its revision was an RTL constant that
       synthesis could fold into the read logic, so software could not tell
       the two layouts apart.
     - medium
     - Release 1.2 takes the metal revision (``ID`` bits 3:0) from four tie
       cells, one a bit, kept through synthesis and layout, each with a spare
       tie-high beside it, so that a metal-only fix can change the revision
       that the block reports. This is the one RTL change of the release.
     - the ``ID`` check in every bench run; the spare count of each layout
       stage; the metal-only ECO trial of run 20
   * - F3
     - The serializer holds ``shot_ready`` low for one cycle while the block
       offers a shot. That shot and every later one leave a cycle late, so
       the downstream stage tracking, which is delay-matched to the fixed
       latency of 33 cycles, is off by one from then on, and the host has no
       way to see it.
     - high
     - Release 1.4 adds ``IRQ_STATUS[3]`` (shot stall) with its enable
       ``IRQ_ENABLE[3]``. It is set at the ``clk_axi`` edge after any
       ``clk_core`` edge that finds ``shot_valid`` high and ``shot_ready``
       low.
     - the shot-stall checks of the bench (one-cycle and long stalls, a clear
       during a stall, the bit masked and then enabled, both resets during a
       stall, and ``virus`` ending with the bit clear)
