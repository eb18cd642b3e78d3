Otago-OVC specification
=======================

Otago-OVC is the field-distortion overlay corrector of a single-column
variable-shaped-beam electron-beam writer. Figures arrive from the pattern
decompressor, each of their four vertices is moved by a bivariate cubic
correction for each axis, figures whose edges are no longer vertical,
horizontal or at 45 degrees are sliced into shots within a programmed
tolerance, and shots leave for the deflection-DAC serializer. The block is
one hardened level, ``ovc``, in IHP SG13G2 at 128 MHz, with 17 SRAM macros.

Ports, registers and the order of competing requests are specified in
:doc:`interface`. The C model in ``model/`` implements every rule of this
document bit for bit, and the testbench takes its expected shots from it.

Units and coordinates
---------------------

* Figure coordinates are unsigned 16-bit offsets on the 1 nm grid from the
  origin of their subfield.
* A field is 2\ :sup:`20` nm wide in x and y. Field positions run from 0 to
  2\ :sup:`20` inclusive.
* Corrected positions and shot coordinates are signed values in units of
  1/8 nm about the field centre. In this document such a unit is called a
  step.
* ``>>>`` is an arithmetic shift right (floor division by a power of two).
  ``fdiv(a, b)`` is floor division of a signed ``a`` by a positive ``b``.

Figure word
-----------

One figure is one 128-bit word on ``fig_data``. It describes a trapezoid
with horizontal bottom and top edges.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``y_bottom``
     - y of the bottom edge, nm from the subfield origin
   * - 31:16
     - ``y_top``
     - y of the top edge
   * - 47:32
     - ``x_bottom_left``
     - x of the bottom-left vertex
   * - 63:48
     - ``x_bottom_right``
     - x of the bottom-right vertex
   * - 79:64
     - ``x_top_left``
     - x of the top-left vertex
   * - 95:80
     - ``x_top_right``
     - x of the top-right vertex
   * - 103:96
     - ``subfield``
     - index into the subfield table
   * - 111:104
     - ``dose``
     - dose code, passed to every shot of the figure
   * - 115:112
     - ``shape``
     - 0 trapezoid, 1 rectangle (top x taken from the bottom x), others reserved
   * - 116
     - ``subfield_start``
     - first figure of a subfield
   * - 117
     - ``field_end``
     - last figure of a field
   * - 127:118
     - reserved
     - ignored

The checks on a figure are made in this order:

1. A reserved shape code, ``y_top < y_bottom``, or an edge whose right x is
   below its left x is a format error. The figure is counted and dropped
   without a shot.
2. A figure of zero area (``y_top = y_bottom``, or both edges of zero width)
   is legal and gives no shot and no end marker.
3. A side that runs further in x than in y
   (``|x_top_left - x_bottom_left| > y_top - y_bottom``, and likewise on the
   right) is a format error, since the decompressor sends such a figure as
   two.
4. The range checks of the section Vertex correction, then the fold check of
   the section Re-fracture, each a range error.

A dropped figure still passes through the pipeline in its place, and its
subfield start and field end markers count as if it had shots.

Subfield table and coefficient sets
-----------------------------------

A subfield table entry holds the origin of the subfield in the field,
``origin_x`` and ``origin_y`` (20 bits each, nm), and an 8-bit coefficient
set index. The table has 256 entries.

A coefficient set is a 512-bit row of the coefficient store. It holds 20
signed 24-bit coefficients, ``c[i]`` at row bits ``24i+23:24i``. Row bits
511:480 are unused. Coefficients 0 to 9 correct x and 10 to 19 correct y,
each group for the monomials 1, u, v, u\ :sup:`2`, uv, v\ :sup:`2`,
u\ :sup:`3`, u\ :sup:`2`\ v, uv\ :sup:`2`, v\ :sup:`3` in that order.

Vertex correction
-----------------

Each figure has four vertices: bottom-left ``(x_bottom_left, y_bottom)``,
bottom-right, top-left ``(x_top_left, y_top)`` and top-right. For each
vertex, with the entry of its subfield and the core's field centre
``(centre_x, centre_y)``:

1. Field position: ``X = origin_x + x``, ``Y = origin_y + y`` (21 bits).
   A vertex with ``X > 2^20`` or ``Y > 2^20`` lies outside the field, and
   its figure is a range error, counted and dropped.
2. Offset from the centre: ``dX = X - centre_x``, ``dY = Y - centre_y``.
3. Normalized coordinates: ``u = clamp(dX >>> 2)`` and ``v = clamp(dY >>> 2)``,
   where clamp limits a value to -131071 ... 131071. Both are 18-bit signed.
4. Monomials, each 18-bit signed within -131071 ... 131071:

   * ``uu = (u*u) >>> 17``, ``uv = (u*v) >>> 17``, ``vv = (v*v) >>> 17``
   * ``uuu = (uu*u) >>> 17``, ``uuv = (uu*v) >>> 17``,
     ``uvv = (uv*v) >>> 17``, ``vvv = (vv*v) >>> 17``

5. Sums, exact (46-bit signed):
   ``S_x = c[0]*2^17 + c[1]*u + c[2]*v + c[3]*uu + c[4]*uv + c[5]*vv
   + c[6]*uuu + c[7]*uuv + c[8]*uvv + c[9]*vvv``, and ``S_y`` likewise
   with ``c[10]`` to ``c[19]``.
6. Corrections, rounded half up to a step: ``corr_x = (S_x + 2^23) >>> 24``.
7. Corrected position in steps: ``P_x = 8*dX + corr_x``, ``P_y = 8*dY + corr_y``
   (25-bit signed). A corrected position outside -2^23 ... 2^23-1 does not fit
   the shot word, and its figure is a range error, counted and dropped.

One coefficient LSB moves a vertex by 2\ :sup:`-7` step at full-scale
monomial, so one term can move it by up to 2\ :sup:`16` steps (8.19 um).

The out-of-field test uses the uncorrected position, so a figure that
touches the field edge is kept when its correction points outward, as long
as the corrected position fits the shot word.

Re-fracture
-----------

The re-fracture unit takes the four corrected vertices, bottom-left
``(x0, y0)``, bottom-right ``(x1, y1)``, top-left ``(x2, y2)`` and
top-right ``(x3, y3)``, and the tolerance ``t`` (1 to 1023 steps). It
writes the shots described below, in order.

Edges and classification
~~~~~~~~~~~~~~~~~~~~~~~~

* Heights of the sides: ``HL = y2 - y0``, ``HR = y3 - y1``. Widths of the
  edges: ``WB = x1 - x0``, ``WT = x3 - x2``. Runs: ``dxl = x2 - x0``,
  ``dxr = x3 - x1``, ``dyb = y1 - y0``, ``dyt = y3 - y2``.
* A corrected figure with ``HL <= 0``, ``HR <= 0``, ``WB < 0`` or ``WT < 0``
  is folded by its correction. It is a range error, counted and dropped.
* The bottom edge snaps when ``|dyb| <= t`` or ``WB = 0``, and the top edge
  when ``|dyt| <= t`` or ``WT = 0``.
* Each side has a slope ``s`` of -1, 0 or +1 and a deviation ``dev = dx - s*H``.
  ``s`` is the value that gives the smallest ``|dev|``, with 0 preferred on a
  tie and then +1. The side snaps when ``|dev| <= t``.

Modes
~~~~~

Let ``Xmin = min(x0, x2)`` and ``Xmax = max(x1, x3)``.

* Row mode applies when both the bottom and the top edge snap and
  ``Xmax - Xmin <= 63487``. The figure is cut only by horizontal lines, and
  its sides keep their slopes of -1, 0 or +1. A figure whose sides also snap
  and whose height is at most 65535 steps is one shot.
* Grid mode applies otherwise. Sides are taken with ``s = 0`` and
  ``dev = dx``, so a 45-degree side becomes a staircase, and rows that the
  bottom or top edge crosses, or that are wider than a shot, are cut into
  columns. Every grid shot is a rectangle.

Steps of the cut
~~~~~~~~~~~~~~~~

* Row height ``h = min(65535, hl, hr)``, where for each side
  ``hX = max(1, floor(t*HX / |devX|))`` if ``devX != 0``, else 65535.
* Column width ``w``: 65535 in row mode. In grid mode ``w = min(65535, wb, wt)``,
  where ``wb = max(1, floor(t*WB / |dyb|))`` if the bottom edge does not snap,
  else 65535, and ``wt`` likewise for the top edge.
* In grid mode a row that no unsnapped edge crosses is cut at 65535 steps
  only. Row ``k`` is crossed when the bottom edge does not snap and
  ``ya < max(y0, y1)``, or the top edge does not snap and ``yb > min(y2, y3)``.

Edge lines
~~~~~~~~~~

* Left side at height ``y``: ``L(y) = x0 + sl*(y - y0) + fdiv(devl*(y - y0), HL)``.
* Right side: ``R(y) = x1 + sr*(y - y1) + fdiv(devr*(y - y1), HR)``.
* Bottom edge at ``x``: ``B(x) = y0 + fdiv(dyb*(x - x0), WB)`` if it does not
  snap, else ``y0``.
* Top edge: ``T(x) = y2 + fdiv(dyt*(x - x2), WT)`` if it does not snap,
  else ``y2``.

The quotient of every ``fdiv`` is saturated to -2^24 ... 2^24-1. Only a
folded figure, or an edge of almost no width that is tilted, reaches it.

Rows and cells
~~~~~~~~~~~~~~

* The figure spans ``Y0`` to ``Y1``. ``Y0 = y0`` if the bottom edge snaps,
  else ``min(y0, y1)``. ``Y1 = y2`` if the top edge snaps, else ``max(y2, y3)``.
* Row ``k`` (from 0) spans ``ya = Y0 + k*h`` to ``yb = min(ya + h, Y1)``,
  for every ``ya < Y1``. Its extent is ``Lk = L(ya)`` to ``Rk = R(ya)``.
* The scan runs left to right (from ``Lk``) when the bottom edge snaps or
  ``y0 <= y1``, and right to left (from ``Rk``) otherwise, so that the first
  cell holds the lowest bottom vertex.
* Left to right, column ``j`` spans ``xa = Lk + j*w`` to ``xb = min(xa + w, Rk)``,
  with ``w`` the row's own column width,
  for every ``xa < Rk``, and is evaluated at ``xe = xa``. Right to left it
  spans ``xb = Rk - j*w`` to ``xa = max(xb - w, Lk)``, for every ``xb > Lk``,
  and is evaluated at ``xe = xb``. In grid mode a row with ``Rk <= Lk`` has
  one empty cell.
* Cell ``(k, j)`` gives the shot with bottom ``ylo = max(ya, B(xe))``, top
  ``yhi = min(yb, T(xe))``, left ``xa`` and right ``xb``. In a grid-mode row
  that no unsnapped edge crosses, ``ylo = ya`` and ``yhi = yb``, since the
  bottom and top edge lines, taken beyond their ends, would cut the row. In row mode there is
  one cell a row, with ``xa = Lk`` and ``xb = Rk``, and its shot keeps the side
  slopes ``sl`` and ``sr``.
* In grid mode a cell with ``yhi <= ylo`` or ``xb <= xa`` is empty and gives
  no shot.
* In row mode the shot's bottom width is ``xb - xa`` and its top width
  ``(xb - xa) + (sr - sl)*(yhi - ylo)``. A cell is empty when its height is
  zero, its bottom width is negative, or both widths are zero. A shot with a
  bottom width of zero is a triangle standing on its apex. Where the top
  width would be negative, near a top apex, the shot's height is cut to
  ``floor((xb - xa) / (sl - sr))``, and a height of zero makes the cell empty.

Order and markers
~~~~~~~~~~~~~~~~~

Cells are visited row by row from the bottom, each row in the scan
direction. The first shot of a figure is the shot of cell ``(0, 0)`` and
carries the first-shot marker. The last cell visited is the final cell. Its
shot carries the last-shot marker, and if the final cell is empty an end
marker is written in its place: a shot word of type 15 with zero position,
size and dose, and only the last-shot marker set. A figure whose cell
``(0, 0)`` is the final cell is one shot with both markers.

Cell ``(0, 0)`` holds the bottom vertex from which the scan starts, so it is
empty only for a figure whose height at that vertex rounds to zero. Such a
figure gives no first shot at the fixed latency, and the testbench excludes
it from the latency check.

Tolerance
~~~~~~~~~

The tolerance is an edge placement error, measured across the edge. Within
a row a side moves at most ``t`` steps in x away from the shot's side, and
within a column the bottom and top edges move at most ``t`` steps in y away
from the shot's edge. With the rounding of ``fdiv``:

* every part of a shot edge that no other shot of the figure meets lies
  within ``t + 1`` steps of a line of the outline, measured across that line
  (in x for a side, in y for the bottom or top edge), within the line's
  extent plus ``t + 1`` steps at each end;
* shots of one figure do not overlap;
* every point of the polygon further than ``t + 1`` steps from its outline
  is covered.

A side that the correction has turned to run more than ``t`` steps in x for
each step in y (possible only with ``t`` = 1 and a strong gradient) is cut
into rows of one step, and its bound is ``|dev|/H + 1`` steps instead.

At a vertex where a side meets a tilted bottom or top edge the two errors
add along the side, so a shot corner can lie up to about ``2t + 2`` steps
from the vertex at a 45-degree corner. The testbench checks these rules on
every shot, independently of the cut. There is no limit on the number of
shots, and the smallest is one step high or wide.

Grid mode cuts a 45-degree side into rows of one step or a few, so a
45-degree figure whose bottom or top edge tilts beyond the tolerance, or one
wider than 63487 steps, gives many shots.

Shot word
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23:0
     - ``x``
     - x of the left end of the bottom edge, signed, steps about the field centre
   * - 47:24
     - ``y``
     - y of the bottom edge
   * - 63:48
     - ``width``
     - width of the bottom edge, steps
   * - 79:64
     - ``height``
     - height, steps
   * - 83:80
     - ``type``
     - bits 81:80 left side, bits 83:82 right side: 0 vertical, 1 leaning right
       (x grows with y), 2 leaning left; 15 is the end marker
   * - 91:84
     - ``dose``
     - the figure's dose
   * - 92
     - ``first``
     - first shot of a figure
   * - 93
     - ``last``
     - last shot of a figure
   * - 95:94
     - reserved
     - zero

The top edge of a shot runs from ``x + L*height`` to
``x + width + R*height``, where ``L`` and ``R`` are +1, 0 or -1 for the left
and right side codes.

Flow control and latency
------------------------

Figures pass the figure queue (512 entries), the subfield table read, the
coefficient read, the vertex lanes, vertex assembly, the re-fracture unit
and the shot buffer (512 entries). The lanes and the front end of the
re-fracture unit form a fixed-latency pipeline with valid bits and no stall.

* ``LANES`` is 2 or 1. Each figure takes two cycles of both lanes (lane 0
  the bottom vertices, lane 1 the top ones) with two lanes, or four cycles of
  the one lane.
* ``fig_ready`` is high only while the core is enabled, out of reset and the
  queue has room. After each acceptance it is low for one cycle with two
  lanes and three with one.
* The queue issues a figure when the issue interval (two or four cycles) has
  passed since the last issue and the re-fracture input buffer holds a place
  for every figure in flight.
* The re-fracture unit writes at most one shot every two cycles. It stalls
  on a full shot buffer, and the shot buffer stalls on ``shot_ready``.
  ``shot_valid`` rises at most once every two cycles.
* A figure that needs no cut gives one shot, so the unit keeps up with a
  figure every two cycles.

Latency is counted from the rising edge at which a figure is accepted
(``fig_valid`` and ``fig_ready`` high) to the rising edge at which its first
shot is taken (``shot_valid`` and ``shot_ready`` high), with ``shot_ready``
held high. It is the same for every figure that has a first shot, except
where the figure waited behind back-pressure from ``shot_ready`` or behind
the extra cells of earlier figures. An earlier figure has extra cells when it
gives more than one shot word, or when it gives no first shot (its cell
``(0, 0)`` is empty). Once the unit has finished such a figure and
``shot_ready`` has stayed high, the fixed latency returns for the next
figure accepted into an empty queue. A dropped or zero-area figure has no
cells and delays no later figure. The budget is:

.. list-table::
   :header-rows: 1

   * - stage
     - edges, ``LANES`` = 2
   * - input register (figure accepted)
     - 0
   * - queue write, two-cycle read
     - 1 to 4
   * - subfield table read
     - 5 to 6
   * - coefficient read, pin register, crossing register, broadcast register
     - 7 to 10
   * - monomials (from edge 7, beside the coefficient read), products, sum, rounding
     - 11 to 13
   * - vertex assembly
     - 14 to 15
   * - classification, divisions, first cell
     - 16 to 27
   * - shot formatting
     - 28
   * - shot buffer write, two-cycle read, output register (first shot taken)
     - 29 to 33

That is 33 cycles. With one lane the four vertices take two more cycles. The limit is 36
cycles. The measured latency of each build is stated in the README, and the
testbench checks that every unstalled figure has the same latency.

The writer's stage tracking is delay-matched to this latency, which holds
only while ``shot_ready`` stays high. Once the serializer holds a shot back,
that shot and every later one leave late. A ``clk_core`` edge that finds
``shot_valid`` high and ``shot_ready`` low is therefore a shot stall, and it
sets ``IRQ_STATUS[3]`` (:doc:`interface`, section Registers).

Clocks and resets
-----------------

``clk_core`` runs at 128 MHz (7.8125 ns). ``clk_axi`` runs at 64 MHz and is
divided from ``clk_core`` outside the block, its rising edges aligned with
those of ``clk_core`` at the pins. Paths between the two are timed as
synchronous paths, with no synchronizer. Integration must keep the skew
between the two clock pins within 100 ps, and the constraints add that
figure to the uncertainty of every path between the clocks.

Each domain has its own active-low reset. ``rst_core_n`` and ``rst_axi_n``
are sampled by two-flop synchronizers of their own clocks, and the
synchronized reset clears every flop of its domain that has a reset value.
The data registers behind a valid flag have none. Assertion and release
are therefore both synchronous: a domain is in reset from the second rising
edge of its clock after its reset pin falls until the second rising edge
after it rises. The clock must run during reset, and a reset pulse must last
at least four cycles of its domain's clock. ``test_mode`` bypasses both
synchronizers.

A reset of the core domain alone empties the figure queue, lanes,
re-fracture unit and shot buffer, clears the counters and the core
configuration (enable, tolerance, field centre), and leaves the AXI-side
registers and every memory's contents as they were. ``fig_ready`` and
``shot_valid`` are low while the core is in reset. AXI accesses that reach
core logic are answered with an error response without touching it, and an
access that the reset cuts off is answered the same way.

A reset of the AXI domain alone clears the AXI port and the AXI-side
registers. The core keeps its configuration, and figures keep flowing. A
memory write whose request had reached the core before the reset completes.

Configuration
-------------

Tolerance and field centre are written to AXI-side registers and loaded
into core registers by a write that sets the enable bit while the core is
disabled and the data path is empty. A write that sets it while the path is
not empty is refused with an error response and changes nothing. After a
write that clears the enable bit, figures can still be accepted at the first
two ``clk_core`` edges after the write's handshake, ``fig_ready`` is low from
the third, and the path drains. Software stops intake, waits for the path to
be empty, and then reconfigures.

Revision
--------

The ``ID`` register tells software which layout it runs on. Bits 31:8 read
0x4F5643 (``OVC``), bits 7:4 the base revision and bits 3:0 the metal
revision.

* The base revision is a constant of the RTL. It changes only with a new set
  of base layers.
* Each bit of the metal revision is driven by a tie cell of its own, kept
  through synthesis and layout, with a spare tie cell of the other value beside
  it. A metal-only change raises the metal revision by rewiring bits to the
  spare, without new base layers.

Releases 1.0 and 1.1 read 0x4F564301, before the field was split. Release 1.2
is base revision 2 with metal revision 0 and reads 0x4F564320. Release 1.4 is
base revision 3 with metal revision 0 and reads 0x4F564330. It adds the
shot-stall interrupt (``IRQ_STATUS[3]``) on new base layers. Release 1.3, a
metal-only change to the layout of release 1.2 that would read 0x4F564321,
was not released.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - use
   * - figure queue
     - 4 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 512 figures, written on port A, read on port B
   * - subfield table
     - 2 x ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 256 entries
   * - coefficient store
     - 8 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 256 sets, macro ``k`` holds row bits ``64k+63:64k``
   * - shot buffer
     - 3 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 512 shots, written on port A, read on port B

Port B of a two-port macro is read in two cycles, because its clock-to-output
time (6.62 ns at the slow corner) leaves no room for logic behind it: port B
takes ``MEN`` and ``REN`` for one cycle, holds its address through the next
cycle with ``MEN`` low, and its output register captures the data two edges
after the read edge. Port A writes independently. The single-port macros are
read in one cycle into a register next to their pins. ``A_DLY`` and ``B_DLY``
are tied high. A core reset ends a port-B read in flight, and its data is
discarded.

Memory test
-----------

The memory BIST controller runs March C- on each macro through its BIST
pins at 128 MHz: up (w0), up (r0, w1), up (r1, w0), down (r0, w1),
down (r1, w0), up (r0), with the two-cycle read on the two-port macros
(write on port A, read on port B). ``MEN`` and ``BIST_MEN`` are low in the
cycle before and after each change of ``BIST_EN``. A start is accepted only
while the core is disabled and the data path is empty. After a test the
queue and shot-buffer pointers are reset and the reload flag is set, since
the test leaves every macro holding zeros.

Scan and clock gating
---------------------

Every flop is on one of 16 scan chains. Chains 0 to 14 hold the
``clk_core`` flops, balanced to within 10%, and chain 15 the ``clk_axi``
flops. Scan ports stand in the RTL with their outputs tied low and are
stitched after the first global placement. Register banks with an enable
are clock-gated through ``ovc_clock_gate`` (``sg13g2_slgcp_1``, test
enable from ``scan_en``). ``test_mode`` bypasses the reset synchronizers and
forces the SRAM enables low.

A stuck-at test alternates shift and capture, and the tester drives the
same 25 MHz clock on ``clk_core`` and ``clk_axi``, with the chip's divider
of ``clk_axi`` bypassed, so that their rising edges are aligned.
``test_mode`` stays high through the whole test.

.. list-table::
   :header-rows: 1

   * - pin or cell
     - shift
     - capture
   * - ``scan_en``
     - high
     - low
   * - ``rst_core_n``, ``rst_axi_n``
     - held high
     - driven by the tester
   * - clock gates
     - open
     - follow their enables
   * - SRAM enables
     - held low
     - held low

In capture every flop loads its functional input on a clock pulse, and the
tester may also drive either reset pin. The reset pins are inputs of their
own domains then, changed by the tester within the 10 ns input budget after
a rising edge, and the constraints time them for recovery and removal at
the flops' clears. Because the synchronizers are bypassed, a low reset pin
clears at once, without a clock edge, every flop of its domain that has a
reset value, and the flops leave reset when the pin rises. The flops without
a reset value (the data registers behind a valid flag, and the synchronizer
stages) are not cleared. With the clocks held low they keep their values,
so a reset pulse between two shifts is a capture of its own. On a clock
pulse the first synchronizer stage loads its reset pin and the second loads
the first.

Floorplan
---------

The core is sized from the synthesized cell area and the 1.899 mm2 of
macros at 62% utilization, 1.6 times as wide as it is tall. The RTL is frozen
at the retimed vertex lanes. Its synthesis gives 1.740 mm2 of cells, so the
core is 3,064.32 by 1,916.46 um (5.873 mm2) and the die, with the margins for
pins and supply taps, 3,083.52 by 1,939.14 um (5.979 mm2). This outline is a
limit from the freeze on.
Every macro lies flat (R0 or MX), on the manufacturing grid, with 40 um kept
free of cells on its pin edge and 20 um on the others, and every pin edge
faces logic.

* West zone: the figure queue in two facing pairs, one at the north and one
  at the south edge, each around a 140 um channel between its pin edges. The
  figure pins, the input register and the subfield table lie between the
  pairs.
* Middle zone: the coefficient store in one column of four facing pairs.
  Four rows of two, as first planned, need 3,100 um of core width before any
  logic column, which the synthesized area does not give.
* Logic column: the vertex lanes, the re-fracture unit and the AXI-side
  logic, between the coefficient store and the shot buffer, with the
  AXI4-Lite pins over it on the north edge and the clock, reset and test pins
  under it on the south edge.
* East zone: the shot buffer, a facing pair at the north edge around the
  output channel and one more macro at the south edge, with the output stage
  and the shot pins between them.

The layout notes, section Outline, derive the widths of the zones and the
bands between the coefficient pairs.

Power grid
----------

VDD and VSS each enter at six TopMetal2 taps, three on the north edge and
three on the south, at 1/6, 1/2 and 5/6 of the core width. Only these taps
are pins of the supply nets. A TopMetal2 bus runs along each of those edges,
horizontal TopMetal2 straps and vertical TopMetal1 straps cover the core,
Metal5 straps cross every macro's Metal4 supply bars, and Metal1 follows the
rows. Signals route on Metal1 to TopMetal1 and never on TopMetal2.

The limit is a static drop of 2% per rail at 1.25 times the virus workload's
power, which is 1.6% at the virus power itself. The plan expects 150 to
250 mW at the typical corner, so up to 0.26 A per rail at 1.25 times, and
about 0.09 ohm from the taps to the worst cell. The layout notes, section
Power grid, share that budget between the buses, straps and rails; the
power estimate of the placed design and the drop maps replace the plan's
figures.

The drops of record, their maps and the changes to the grid are kept in
:doc:`ir_drop`.
