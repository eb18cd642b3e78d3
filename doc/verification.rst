Verification plan
=================

The block is verified at three levels: the reference model against hand-worked
figures, the RTL against the model through a self-checking top-level
testbench, and the netlists of the flow against the RTL. The sign-off command
then repeats the bench on the synthesized and final netlists and judges
coverage and mutants.

Reference model
---------------

``model/`` holds the C model of the figure checks, the lane arithmetic, the
cut and the shot word, the value of ``ID``, a model of the interrupt
registers edge by edge of ``clk_core``, and ``ovc_cases``, the generator of
the test vectors.
``make -C model check`` runs the self-test (hand-worked figures, each seen to
fail once with a changed expected value, and hand-worked handshake sequences
for the shot stall bit) and regenerates every case to compare it with
``tests/cases/``. ``make -C model tolerance`` cuts 4,000
random figures and holds every shot to the tolerance rules of the
specification with a check that does not share the cut's code.

The interrupt model was compared once with the RTL of ``ovc_registers`` in
a harness kept outside the repository, which fed it a copy of the core's
stall flag. Over 20,000 core edges of random handshakes, stalls of one to
six cycles, other core events and register writes with random strobes, the
status, enables and ``irq`` matched the model at every edge. With the
model's write-1-to-clear applied after the new events, the harness failed at
edge 35.

Test vectors
------------

Each case folder under ``tests/cases/`` holds the files below, written by
the generator; the first line of each says so.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``config.hex``
     - tolerance, centre x and y, number of figures and shot words, expected
       format and range errors, seed
   * - ``subfield.hex``, ``coef.hex``
     - the subfield table and coefficient store in AXI word order
   * - ``figures.hex``
     - figure words in order of acceptance
   * - ``shots.hex``
     - expected shot words in order
   * - ``figinfo.hex``
     - per figure, the corrected vertices and the outcome
   * - ``figstatus.hex``
     - per figure, the outcome [31:28], the number of shot words [27:12] and
       the mode [11:8]
   * - ``groups.hex``, ``misses.hex``
     - burst group sizes; figures that the model's tolerance check lists as
       misses

Testbench runs
--------------

Every run drives both clocks from ``+period_ns``, programs the tables and the
configuration through AXI4-Lite, streams the case's figures, compares every
shot word with ``shots.hex`` in order, and checks every shot against the
corrected polygon independently of the cut (edge lines, corners, overlap,
probes beside every shot edge, sampled interior points, area, markers and
dose). Each run has a watchdog and ends with ``BENCH PASS`` only when every
check passed.

.. list-table::
   :header-rows: 1

   * - run
     - adds
   * - ``sustained``
     - fig_valid and shot_ready always high; figure interval; no stalled
       edge and ``IRQ_STATUS[3]`` clear; then the full-store stream below
   * - ``virus``
     - the power workload: interval 2.0 and the window for power and IR drop;
       shot_ready is high throughout, so ``IRQ_STATUS[3]`` must stay clear
   * - ``burst``
     - groups of 8 to 16 figures into an idle block, all of equal latency
   * - ``backpressure``
     - the shot stall steps below, then random shot_ready and fig_valid,
       hold and gap rules, then a pass with shot_ready high a quarter of the
       time, which keeps the shot buffer full and stalls the re-fracture
       unit at nearly every shot; ``IRQ_STATUS[3]`` must then be set
   * - ``refracture``
     - the cut cases of the reviews, and rectangles whose top edge alone is
       tilted, rising and falling, so that the first row crosses it;
       ``+case=refracture_tol1`` at one step;
       ``+case=refracture_tol1023`` at the largest tolerance, with row heights
       from quotients t*H/\|dev\| of 2\ :sup:`16` and more
   * - ``axi``
     - the fields of ``ID``, register reset values, access types, strobes,
       DECERR, write before read, window read-back, every row of the Enable
       table, disable while figures keep arriving, memory writes during
       traffic; all four enables, with the shot stall of the disable raising
       ``irq``
   * - ``mbist``
     - refused starts, SLVERR during the test, zeros, a second test with
       test_mode high, which holds every macro's enables low, so that all 17
       bits of BIST_RESULT must be set, the length of both tests, RELOAD,
       reload and resume
   * - ``reset_core``
     - core resets at three offsets within the cycle, in traffic, across
       coefficient writes and with the figure queue full, and an access in
       the first cycle after; after the last reset the queue must take a
       figure within 50 cycles of the enable. With the queue full behind a
       held shot, ``IRQ_STATUS[3]`` stays set through a write of 1 and
       through the core reset, and a write of 1 during the reset clears it
       while shot_ready is still low
   * - ``reset_axi``
     - AXI resets with the queue full and with a read in flight, an access in
       the first cycle after, and a read offered from the first edge that
       sees the pin high, while the port is still in reset. An AXI reset
       after a stall reads ``IRQ_STATUS[3]`` clear, and one during a stall
       that outlasts it reads the bit set again, with ``IRQ_ENABLE`` clear
       and ``irq`` low. Last, requests withdrawn before their handshake
       (see Checks around reset)
   * - ``errors``
     - format and range errors figure by figure, field-edge figures kept,
       core resets behind range errors

Shot stall
----------

The bench follows ``IRQ_STATUS[3]`` with a model of its own, built from the
rules of the interface (section Registers). Every ``clk_core`` edge with
``shot_valid`` high and ``shot_ready`` low raises the model's core flag for
the next two core cycles, and the flag sets the bit at the ``clk_axi`` edge
that sees it, even when that edge takes a write of 1. Both resets are
followed through their own synchronizer models. A stall at the edge at which
the core reset acts, or at the edge before it, may be lost, so the model then
also accepts a set bit until the next write of 1. Every run ends with a read
of ``IRQ_STATUS`` held to the model, and every read that the steps below
make is held both to the model and to the value the step expects.

The ``backpressure`` run begins with these steps, with ``irq`` checked after
each:

* A stall of one edge at a ``clk_axi`` edge and one between two. Shots keep
  their phase while the shot buffer holds any, so the stream pauses until
  the block drains whenever the wanted phase does not come. Each sets the
  bit with ``IRQ_ENABLE`` clear and ``irq`` low, then ``IRQ_ENABLE[3]`` is
  set and ``irq`` must rise, and a write of 1 clears both.
* A stall of 200 cycles, through which a write of 1 leaves the bit set and a
  write of 1 after it clears it.
* Writes of 1 taken three, two and one ``clk_core`` edges after the last
  stalled edge. The sink ends a held stall against the write's own
  handshake, and the bench checks the distance from the edges it recorded.
  Only the first write clears the bit.

``tb/mutate.sh MUTANT`` copies ``rtl/`` into its build folder, makes one
edit there and runs ``backpressure`` on the copy with ``OVC_TB_RTL``. It
passes only when the bench fails, and for ``none`` only when it passes. Each
mutant was run once in Verilator:

.. list-table::
   :header-rows: 1

   * - mutant
     - edit
     - first failure
   * - ``none``
     - none
     - passes
   * - ``stall_flag_short``
     - the stall flag follows only the current edge
     - one-cycle stall at an AXI edge, bit clear
   * - ``stall_clear_wins``
     - a write of 1 clears bit 3 after the events
     - write taken two edges after the last stalled edge, bit clear
   * - ``irq_without_stall``
     - ``irq`` leaves out bit 3
     - one-cycle stall between AXI edges, enabled, ``irq`` low

With these checks all twelve runs of ``tb/run.sh`` (seed 1) pass in
Verilator and in the project's simulator, and ``make bench-fault``'s store
index fault still fails ``sustained`` at 100.77 us. Sign-off's bench,
coverage and mutant checks (``--only lock,design,bench,coverage,mutants``,
four cores) passed:

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - bench runs
     - 12 of 12, 2.9 s of simulation in all
   * - line coverage
     - 99.08 % (1,078 of 1,088)
   * - branch coverage
     - 99.19 % (615 of 620)
   * - mutants, all
     - 96.7 % (29 of 30), the survivor listed under Mutants
   * - mutants, control
     - 100 % (20 of 20)

Full re-fracture store
----------------------

The re-fracture unit keeps each figure in a store of 14 entries until its
last shot is taken (see Bound checks). When the store is full and the figure
queue empty, the data path is still busy. The ``sustained`` run ends with a
stream that brings the unit into that state, and holds ``STATUS``, the enable
and the memory-test start to the interface (sections Registers, Enable and
Memory test):

* Subfield entry 0 is moved to the origin (0x40000, 0x40000) with
  coefficient set 0, which is all zero. The case's own figures have all
  been cut by then.
* A figure 20 um wide and 30 um high, with both sides leaning 200 nm, is cut
  in grid mode into 200 rows of three shots. Exactly 13 squares of 100 nm
  follow it at full rate, one shot each, and shot_ready stays high.
* ``STATUS`` is read back to back from the acceptance of the first figure.
  Every read answered while a shot is still to come must have ``EMPTY``
  clear.
* With about a third of the rows cut, the core is disabled and ``TOLERANCE``
  is set to 1. Writes of 1 to ``CONTROL`` and to ``BIST_CONTROL`` then
  alternate with reads of ``STATUS`` until 100 shot words are left. Each
  write must answer SLVERR, and each read must show the core disabled, no
  test running and ``BIST_REFUSED`` set.
* After the last shot ``EMPTY`` must be set and ``CONTROL`` read 0. The core
  is then enabled again with the case's tolerance.

These figures are not in ``tests/cases/``, so the bench appends them to the
case with records of its own. The corrected vertices come from its
correction model, and the shots from a cut by the rules of the specification
(section Re-fracture) that takes only figures whose bottom and top edges
both snap. We compared its 613 shot words for this stream once with those of
the C model for the same figures and tables, and they matched. Every shot is
compared with these words and checked against its polygon like any other.

In both simulators (seed 1) the run makes 248 reads of ``STATUS`` and 56
rounds of refused writes while shots are still to come. It fails if there
are fewer than 40 reads or 8 rounds, so the check cannot pass without
running. On a copy of the RTL, kept outside the repository, whose store
compared its ring indices without a lap bit, a read fails with ``STATUS``
0x03 while 610 of the 613 shot words are still to come. An enable and a
start are then answered OKAY, and after the test that starts, the shots no
longer match.

Checks around reset
-------------------

On the netlists every flop starts in a random state or at one, and the
outputs keep that state until the reset of their domain has acted. Both
resets are synchronous, so a domain enters reset at the second rising edge
of its own clock after its pin falls (see the specification, Clocks and
resets). The bench judges no output of a domain before then:

* The AXI checker follows ``rst_axi_n`` through its own model of the
  synchronizer, started from all ones because that is the latest the first
  reset can act. It judges the response channels from the first AXI edge
  after that reset has acted.
* The core and AXI monitors of the top level are armed eight core cycles
  after both pins rise, when both domains are already out of reset.

After that every check is as strict as before. At each later AXI reset the
checker drops the requests still owed an answer and any held response, at
the edge where the reset acts. A read that the reset cuts off may thus be
answered up to that edge but not after it. In ``reset_axi`` three such reads
are dropped, which would otherwise excuse three stray responses for the rest
of the run.

``tb/run.sh`` was run on three broken copies of the AXI port, kept outside
the repository, to see the checker still fail. With ``bvalid`` set by the
reset, every run fails at 35.2 ns, the first AXI edge after the reset acts.
With one write response raised while the port is idle, 300 AXI cycles after
reset, every run fails between 4.88 and 4.98 us. With a read response in the
first cycle after reset, every run fails at 160.1 ns.

With these rules the gate-level check of sign-off passes all twelve runs on
the synthesized and the final netlist, each from three random starts and from
all ones (96 simulations). Before them, every run failed from all ones and
from one random start at the first AXI edge (3.9 ns), where ``bvalid`` still
held its start state.

The interface (section AXI4-Lite port) carries out a request only at the
edge of its handshake. A master drops its valids while it is in reset, which
is the one way they may fall before the handshake. The ``reset_axi`` run ends
with four such requests, with the core disabled and the data path empty, so
that a write of 1 to ``CONTROL`` would enable the core if it were carried
out:

* a write of 1 to ``CONTROL``;
* a write to word 0 of a subfield entry that the case leaves unused, after a
  normal write of a known value;
* a read of ``ID``, whose answer would come at the edge at which the reset
  acts;
* a read of the same table word.

Each request is offered at an idle port. In the next cycle, as the port
raises its readies, ``rst_axi_n`` falls and the master drops the valids, so
the next edge sees the readies high and the valids low. The pin rises five
``clk_axi`` cycles later. The bench requires the readies to have risen after
the offer, no ``bvalid`` or ``rvalid`` until eight AXI edges after the reset
ends, ``CONTROL`` to read 0 and the table word to keep its value. The
accesses that follow must be answered normally. The master leaves these
requests out of its count of answers owed, so its own checks fail on any
response to them as well.

On a copy of the RTL whose port carried out a command one edge before its
handshake, ``CONTROL`` read 1 and the table word held the withdrawn data.
The response check stays quiet there, because the reset clears the
response. It was seen to fail only on that copy with ``r_valid`` also left
out of the port's reset.

Latency rule
------------

A figure is stalled if ``shot_ready`` was low at any edge from its acceptance
to its first shot, or if at its acceptance an earlier figure was still in the
block and was itself stalled or had extra cells (more than one shot word, or
no first shot). Every unstalled figure with a first shot must have the same
latency, no stalled figure may be faster, and the largest is printed as
``FIGURE latency_cycles`` and held to 36.

Revision
--------

``ID`` reads 0x4F5643 in bits 31:8, the base revision in bits 7:4 and the
metal revision in bits 3:0, each metal bit driven by a tie cell of the RTL
(see the specification, Revision). Every metal bit is driven by a
``sg13g2_tielo``, and ``ID`` reads 0x4F564330 (base revision 3). The ``axi`` run reads ``ID`` once and
compares each field on its own, so a failure names bits 31:8, the base
revision or the metal revision.
Every later read of ``ID``, in ``axi``, ``mbist`` and the four-state reset
check, expects the whole value.

RTL simulations from the repository take the testbench's own models of
``sg13g2_tielo`` and ``sg13g2_tiehi``, as they do for the clock gate cell.
These are ``tb/run.sh`` and the RTL elaboration of the scan capture check.
Sign-off brings its own cell models, and the netlist checks and the RTL of
``make reset-sim`` take the kit's.

With the tie cells in the RTL of release 1.2, the netlists of a fresh synthesis and
placement passed ``make scan-sim``, ``make reset-sim`` (the RTL and the
placed netlist both read ``ID`` as 0x4F564320) and ``make equiv``, and the
capture check passed on the placed netlist with the figures of the routed
one (8,884 flops cleared and 41,152 held). The ``-final`` variants were not
run. These checks see only the value of ``ID``, which is the same whether
the four named tie cells or tie cells added by the placer drive its bits, so
they do not show that the named cells are kept.

Bound checks
------------

``tb/ovc_tb_bind.sv`` holds checks that look inside the design and are
bound into its modules. Sign-off's design check refuses a bench that reaches
inside the design. With the file added to the bench of ``design.json`` in a
scratch copy of the repository, the check failed ``bench/inside`` on the
``bind``. Only ``tb/run.sh`` therefore binds these checks, in Verilator and
in the simulator alike, and ``make function`` and sign-off run the bench
without them.

The re-fracture unit holds each figure in a store of 14 entries (the queue
depth of 8 and 6 in flight) until its last job retires. Its single read port
is ``stored_figure = store_entry[read_index]``, and the 4-bit index could
address entries 14 and 15, which do not exist. The assertion
``store_read_in_range`` requires ``read_index`` below 14 at every rising edge
of ``clk_core`` out of reset at which the stored figure is loaded into a
register:

.. list-table::
   :header-rows: 1

   * - registers
     - loaded from the store when
     - read index
   * - stage 1 (``s1_*``)
     - ``advance & issue_job & ~take_bypass``, a first job from the queue or
       a row or cell job
     - ``issue_index`` or ``commit_index``, ``s9_index`` while stage 9 holds
       a job
   * - stage 10 (``s10_*``)
     - ``advance & valid[9]``
     - ``s9_index``

A first job with ``take_bypass`` high takes the incoming figure, and the read
is then unused. ``scan_en`` opens every clock gate, but in the netlist the
scan flops then load their scan input, so those edges are left out. The bench
holds ``scan_en`` low.

The index cannot reach 14 after a reset. The write, commit, issue and pop
pointers reset to 0 and wrap from 13 to 0, and a kill loads the issue pointer
with the next commit pointer, so each stays within 0 to 13. A job takes its
index from the issue or commit pointer and carries it unchanged in the job
word to stage 9, and ``read_index`` takes ``s9_index`` only while
``valid[9]`` is set. The equivalence check still warns that the read can
pass the end of the store, because it judges the read for every value of
the index, reachable or not.

In the twelve runs of release 1.2's bench (seed 1) the assertion judged 61,228
loads from the store in 308,606 core cycles out of reset: 29,689 job issues
and 31,539 stage-10 loads, never both at one edge. The index reached 13 in
every run. These counts come from a counting module bound for one run, kept
outside the repository.

``make bench-fault`` passes only when all twelve runs pass with the checks
bound and each fault below fails its run with the message given. It is part
of ``make verify-faults``.

.. list-table::
   :header-rows: 1

   * - define
     - fault
     - expected failure
   * - ``OVC_TB_FAULT_STORE_INDEX``
     - ``read_index`` forced to 14 from the first falling edge at which stage
       9 holds a job until that job moves on
     - ``store read index 14 outside the 14 entries`` in ``sustained``, at
       100.77 us in both simulators
   * - ``OVC_TB_FAULT_METAL_REVISION``
     - the metal revision forced to 1, as a metal-only change would set it
     - ``ID metal revision (bits 3:0) reads 1, expected 0`` in ``axi``

Netlist checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - does
   * - scan shift
     - ``make scan-sim``
     - traces the 16 chains in the netlist and shifts a pseudo-random stream
       through all of them in shift mode, comparing each ``scan_out`` at
       exactly its chain's length
   * - scan capture
     - ``make capture-sim-final``
     - shifts a pattern into the routed netlist, pulses ``rst_core_n`` low
       with the clocks held low and ``scan_en`` low, shifts out and compares
       every flop: the flops of the core domain with a reset value must read
       their reset value, and every other flop the value shifted in. It then
       does the same for the pattern's complement and for ``rst_axi_n``. The
       reset values and domains come from the RTL, and each flop is found by
       its register name
   * - four-state reset
     - ``make reset-sim``
     - runs the RTL and the placed netlist from unknown state through reset,
       idle and AXI accesses, and fails on any unknown control output or
       response code
   * - equivalence
     - ``make equiv``
     - proves the synthesized and placed netlists equal to the RTL with scan
       held off
   * - faults
     - ``make verify-faults``, ``make capture-sim-fault``
     - sees each check fail on a faulty netlist, and the capture check also
       on a chain order with two flops swapped

Memory test length
------------------

The memory test is a fixed sequence, and the interface gives its length
(section Memory test). The ``mbist`` run requires exactly that length in both
of its tests, so a change of the sequence or of its drain shows. The count
runs from the ``clk_axi`` edge of the start write's handshake to the
``clk_axi`` edge at which ``irq`` rises. Because ``irq`` is driven by a flop
of ``clk_axi``, the bench samples it half a ``clk_core`` cycle after each
``clk_axi`` edge and gives a rise to that edge. Sampled at the edge itself,
the rise would be counted one ``clk_axi`` edge, or two cycles, late.

Both tests measure the length that the interface gives. With ``irq``
registered one ``clk_axi`` cycle later, in a copy of the RTL, the run fails
with 5,650 cycles.

Mutants
-------

Sign-off's coverage and mutant checks run the same bench, and a surviving
mutant is answered with a better test. One survivor of the current draw
changes nothing that a sequence within the specification can show at the
ports:

* ``range_pending`` of the vertex assembly without its reset. The counter
  holds a range error event that met another in the same cycle, and never
  more than two. Its inputs come from flops that the core reset clears, and
  it counts down at every edge, so it is empty before the reset ends
  whenever the reset pin is low at two or more rising edges. A reset must
  last at least four cycles. The event would reach ``ERROR_COUNT`` only
  after a pulse that is low at a single edge while two events wait, or,
  with ``test_mode`` high, after a pulse that falls between two edges. The
  specification allows neither, so the bench applies no such pulse.
