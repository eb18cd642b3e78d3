Otago-OVC interface
===================

This document gives what is seen at the ports and registers of ``ovc``.
The formats of figures and shots, the correction and the cut are in
:doc:`specification`.

Ports
-----

Every output is driven by a flop, and every input goes to flops of its own
clock domain, except the clocks, resets and test controls.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 128 MHz
   * - ``clk_axi``
     - in
     - 1
     -
     - AXI4-Lite clock, 64 MHz, divided from ``clk_core`` outside the block
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``rst_axi_n``
     - in
     - 1
     -
     - AXI reset, active low
   * - ``fig_valid``, ``fig_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - figure handshake
   * - ``fig_data``
     - in
     - 128
     - ``clk_core``
     - figure word
   * - ``shot_valid``, ``shot_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - shot handshake
   * - ``shot_data``
     - out
     - 96
     - ``clk_core``
     - shot word
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - ``clk_axi``
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``clk_axi``
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``clk_axi``
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 16
     - ``clk_axi``
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``clk_axi``
     - read data channel
   * - ``irq``
     - out
     - 1
     - ``clk_axi``
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses reset synchronizers and holds the SRAM enables low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - chain 15 on ``clk_axi``, the others on ``clk_core``
     - scan chains, stitched in the layout; ``scan_out`` is low in the RTL

In functional operation ``scan_en`` and ``test_mode`` are low.

Handshakes
----------

Both streams follow the valid/ready rule: a word moves at a rising edge of
``clk_core`` where valid and ready are both high, and a valid word is held
unchanged until it moves. ``fig_ready`` may fall without a transfer.
``shot_valid`` is low in the cycle after each transfer. ``fig_ready`` is low
while the core is disabled, in reset, or in a memory test.

AXI4-Lite port
--------------

The port is an AXI4-Lite slave with 16-bit byte addresses and 32-bit data,
with no protection signals. It handles one transaction at a time. A request
is taken at the ``clk_axi`` edge of its handshake, and it is carried out only
at that edge. The port chooses a request at the first edge at which one
waits, and takes it at the next edge. When a write (address and data both
valid) and a read wait at the choosing edge, the write is chosen. A request
whose valids fall before its handshake (a master entering reset drops them)
is not carried out and gets no response, and the port is free again from the
next edge. ``axi_awaddr`` and ``axi_araddr`` bits 1:0 are ignored.
Responses:

.. list-table::
   :header-rows: 1

   * - ``resp``
     - meaning
   * - 0 OKAY
     - done
   * - 2 SLVERR
     - refused, with no effect: the core is in reset or was reset during the
       access, a memory test is running, or a configuration write is not
       allowed now
   * - 3 DECERR
     - no register or memory at that address, with no effect, in every
       state

The AXI domain stays in reset until the second ``clk_axi`` edge after
``rst_axi_n`` rises. A request that waits at the first or second edge after
the rise is taken at the fourth, wherever in the cycle the pin rises.
While ``rst_axi_n`` holds the AXI domain in reset, ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low.
The first access after the reset ends is handled normally.

Registers
---------

Registers are in the AXI domain unless the table says core. Bits not listed
read as zero and ignore writes. Byte strobes apply to every writable
register. A write to a read-only register answers OKAY and is ignored, and
``BIST_CONTROL`` reads as zero. A ``CONTROL`` write without the strobe of byte
0, or a ``BIST_CONTROL`` write of 0, does nothing and answers OKAY, except
during a memory test or a core reset, when it answers SLVERR.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4F564330
     - [31:8] 0x4F5643 (``OVC``), [7:4] base revision, [3:0] metal
       revision (specification, section Revision)
   * - 0x004
     - ``CONTROL``
     - RW, core
     - 0
     - [0] ``ENABLE``: see below. Reads give the core enable.
   * - 0x008
     - ``TOLERANCE``
     - RW
     - 8
     - [9:0] tolerance in steps; a write that leaves the field at 0
       stores 1
   * - 0x00C
     - ``CENTRE_X``
     - RW
     - 0x80000
     - [19:0] field centre x, nm
   * - 0x010
     - ``CENTRE_Y``
     - RW
     - 0x80000
     - [19:0] field centre y, nm
   * - 0x014
     - ``STATUS``
     - RO, core except bit 7
     - 0x02 after reset
     - [0] ``ENABLED``, [1] ``EMPTY`` (queue, pipeline, re-fracture unit, shot
       buffer and output all empty, and set during a memory test),
       [2] ``CORE_RESET``, [3] ``BIST_BUSY``,
       [4] ``BIST_DONE``, [5] ``BIST_FAIL``, [6] ``BIST_REFUSED``,
       [7] ``RELOAD`` (AXI domain, write 1 to clear)
   * - 0x018
     - ``FIGURE_COUNT``
     - RO, core
     - 0
     - figures accepted, wraps
   * - 0x01C
     - ``SHOT_COUNT``
     - RO, core
     - 0
     - shots sent, end markers included, wraps
   * - 0x020
     - ``ERROR_COUNT``
     - RO, core
     - 0
     - [15:0] format errors, [31:16] range errors, each saturating
   * - 0x024
     - ``SUBFIELD_COUNT``
     - RO, core
     - 0
     - figures with the subfield start marker, wraps
   * - 0x028
     - ``BIST_RESULT``
     - RO, core
     - 0
     - [16:0] one bit a macro that failed: figure queue 0 to 3, subfield
       table 4 and 5, coefficient store 6 to 13, shot buffer 14 to 16
   * - 0x02C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [3:0] enables of the bits below
   * - 0x030
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] field done (the re-fracture unit finished a figure with the field
       end marker, dropped and zero-area figures included), [1] memory test
       done, [2] a format or range error, [3] shot stall (a ``clk_core``
       edge found ``shot_valid`` high and ``shot_ready`` low)
   * - 0x034
     - ``BIST_CONTROL``
     - WO, core
     - 
     - [0] ``START``

``irq`` is high while any bit of ``IRQ_STATUS`` and its enable are both set.
Events of the core domain set their ``IRQ_STATUS`` bit once each, however
short they are. A write of 1 that meets a new event in the same cycle
leaves the bit set.

The shot stall bit is present from release 1.4 on (specification, section
Revision). It tells software that the fixed latency (specification, section
Flow control and latency) no longer holds for the shots that follow. The
core registers each stalled ``clk_core`` edge and holds its stall flag high
for the two core cycles after it, as it does for its other events, so
exactly one ``clk_axi`` edge sees a stall of one cycle and a longer stall
keeps the flag high. The rules that follow from this are:

* A ``clk_axi`` edge that comes one or two ``clk_core`` edges after a
  stalled edge sets the bit, even when it takes a write of 1 to it.
* A write of 1 clears the bit only when it is taken at least three
  ``clk_core`` edges after the last stalled edge.
* The stall flag belongs to the core domain and is cleared by the core
  reset, while ``IRQ_ENABLE`` and ``IRQ_STATUS`` are cleared only by the AXI
  reset. A stall at the edge at which the core reset acts, or at the edge
  before it, may therefore not reach ``IRQ_STATUS``.

Enable
~~~~~~

A write to ``CONTROL`` is carried out in the core:

.. list-table::
   :header-rows: 1

   * - written ``ENABLE``
     - state
     - outcome
   * - 0
     - any, no memory test
     - the core is disabled (specification, section Configuration); OKAY
   * - 1
     - enabled
     - no change; OKAY
   * - 1
     - disabled, data path empty
     - ``TOLERANCE``, ``CENTRE_X`` and ``CENTRE_Y`` are loaded into the core
       and the core is enabled; OKAY
   * - 1
     - disabled, data path not empty
     - SLVERR, no change
   * - any
     - memory test running, or core in reset
     - SLVERR, no change

Memory test
~~~~~~~~~~~

A write of 1 to ``BIST_CONTROL[0]`` starts the test if the core is disabled,
the data path is empty and no test runs. It then answers OKAY, clears
``BIST_DONE``, ``BIST_FAIL``, ``BIST_REFUSED`` and ``BIST_RESULT``, and sets
``BIST_BUSY``. Otherwise it answers SLVERR and sets ``BIST_REFUSED``. At the
end ``BIST_BUSY`` clears, ``BIST_DONE`` sets, ``BIST_FAIL`` is the OR of
``BIST_RESULT``, the queue and shot buffer are empty, every macro holds
zeros, and ``RELOAD`` and ``IRQ_STATUS[1]`` are set.
A test run with ``test_mode`` high, which holds every macro's enables low,
fails every macro: ``BIST_RESULT`` reads 0x1FFFF and ``BIST_FAIL`` is set.

A test takes 5,648 cycles of ``clk_core``, counted from the ``clk_axi`` edge
at which the write to ``BIST_CONTROL`` is taken to the edge at which ``irq``
rises with ``IRQ_ENABLE[1]`` set. The 17 macros are tested together, so this
is the length of the whole test, with ``test_mode`` high or low. The march
takes 5,637 cycles:

* 512 for the first element, which writes each address once;
* 1,024 for each of the other five, which spend two cycles on each address
  (a read, then a write or the idle cycle of the two-port read);
* one between each pair of elements.

The controller's two cycles of entry and five of drain, and two cycles each
to carry the start into the core domain and the end back to ``irq``, add 11.
The march runs over the addresses 0 to 511 for every macro, and the
single-port macros are enabled only for 0 to 255 and idle for the rest.

A core reset during the test ends it. ``BIST_BUSY`` and ``BIST_DONE`` then
read 0, and ``RELOAD`` is unchanged. Each macro word may hold its old value,
zeros or ones, so the subfield table and the coefficient store must be
written again before the core is enabled.

Memory windows
--------------

.. list-table::
   :header-rows: 1

   * - addresses
     - memory
     - layout
   * - 0x2000 to 0x27FF
     - subfield table
     - entry ``i`` at 0x2000 + 8i: word 0 [19:0] ``origin_x``; word 1
       [19:0] ``origin_y`` and [27:20] coefficient set
   * - 0x4000 to 0x7FFF
     - coefficient store
     - set ``s`` at 0x4000 + 64s; word ``w`` (0 to 15) holds row bits
       ``32w+31:32w``

Reads return the 32 bits stored. Writes store the bytes whose strobes are
set, through the macros' bit masks. The other bits of a 64-bit coefficient
macro word are not touched.

Where requests meet
-------------------

* A figure's read of the subfield table or coefficient store and an AXI
  access to the same macro in the same cycle: the figure's read goes first
  and the AXI access one cycle later. A figure therefore sees every AXI write
  that was carried out before its read and none after it. A write to a set
  in use is allowed, and a figure that reads the set while software rewrites
  it can see old and new words together.
* Figures are read at most once every two cycles from each memory, so an
  AXI access waits at most one cycle.
* An access to a memory window, or a write to ``CONTROL`` or
  ``BIST_CONTROL``, during a memory test is answered SLVERR and has no effect,
  except that a refused start sets ``BIST_REFUSED``.
* An access to a memory window, or a write to ``CONTROL`` or
  ``BIST_CONTROL``, that is taken while the core is in reset is answered
  SLVERR and has no effect. The core's state at the edge at which the access
  is taken decides, so an access offered during a core reset and taken after
  it ends is carried out. If the core reset takes effect while such an access
  waits for the core, it is answered SLVERR, and a write that the core had
  already carried out stays done.
* Register reads, ``CONTROL`` included, answer OKAY during a core reset and
  during a memory test, with core fields at their reset values in a reset and
  ``STATUS.CORE_RESET`` set.
* After an AXI reset, a memory write that had reached the core completes;
  its response is lost with the reset.
