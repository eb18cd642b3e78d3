Flop power against sign-off
===========================

On the routed design of run 11 (the final DEF that ``make final`` built from
commit 81db43f, SHA-256 ``80482e39...``), sign-off reads the virus workload
at 224.84 mW and the drop analysis of ``make ir-maps`` at 207.15 mW. Summed by
instance, the macros agree (63.88 mW in both) and the other cells within
1 mW (99.76 mW in sign-off, 100.70 mW here). The difference lies in the
12,509 scan flops: 61.20 mW in sign-off against 42.58 mW here, of which
55.48 against 36.75 mW is internal power.

Both readings were compared on five flops against a calculation from the
Liberty tables (the table calculation below), which was then repeated on every
flop. All runs used copies of run 11's ``final.def`` and ``final.v`` and the
virus activity of run 10, on 4 threads. Sign-off's figures are those of its
whole run on this DEF.

Cause
-----

The activity is not the cause. On every pin of the five flops, sign-off and
the analysis carry the same toggle rate and duty (sign-off counts
256.016 million clock transitions per second where the clock definition gives
256.000). ``SCE`` is low on every flop for the whole window, because the
workload holds ``scan_en`` low, so the ``!SCE`` conditions apply in both.
Both read the typical library (1.2 V, 25 C). The slow tables (1.08 V, 125 C)
give 10 to 19% less on these flops (2.22 against 2.75 uW for
``hold_field_end``), so neither reading comes from them.

The cause is how the two timers read the flop's internal power tables. For
``sg13g2_sdfrbpq_1`` and ``_2`` the library gives:

* On ``Q`` (from ``CLK``), one table when ``SCE`` (0.021 pJ per transition at
  the analysis' slews and loads), one when ``!SCE`` (0.0108 pJ), and one
  without a condition, which is equal to the ``SCE`` table.
* On ``CLK``, seven tables under conditions on ``RESET_B``, ``SCD``, ``SCE``,
  ``D`` and ``Q``, of 0.010 to 0.011 pJ per transition in the states that
  occur here, and one without a condition (0.0109 pJ). The conditions cover
  every state except ``D`` unequal to ``Q`` with ``SCE`` low (the edge that
  loads a new value) and ``Q`` high in reset.
* On ``D``, one table under ``!CLK * RESET_B * !SCE`` and an equal one
  without a condition.

A table without a condition is the default for the states that no condition
covers. The analysis reads it that way, so a clock edge costs about
0.0108 pJ in every state. Sign-off counts the default table at full weight
on top of the conditional table that holds. That doubles the energy of every
clock edge that loads no new value, and makes a ``D`` transition cost 1.5 to
2 times the library's energy. On ``Q`` it gives the default (``SCE``) table
the same weight as the ``!SCE`` table. The analysis follows the library, and
its power is the right one. Nothing in the script's activity, scan-enable
state, clock-pin activity or corner needs a change.

Named flops
-----------

Toggle rates are in millions of transitions per second, with the duty in
parentheses.

.. list-table::
   :header-rows: 1

   * - flop
     - kind
     - ``CLK``
     - ``D``
     - ``Q``
     - ``SCD``
   * - ``hold_field_end$_DFFE_PP0P_`` (``_1``)
     - free clock, ``Q`` held
     - 256.0 (0.50)
     - 0 (0.00)
     - 0 (0.00)
     - 0 (0.00)
   * - ``lane[0].u_lane.partial_x_4[267]$_DFF_P_`` (``_1``)
     - free clock, lane register
     - 256.0 (0.50)
     - 2.40 (0.014)
     - 2.40 (0.014)
     - 36.7 (0.48)
   * - ``u_refracture.gen_entry[0].figure_q[0]$_DFF_P_`` (``_1``)
     - behind a clock gate open in 3.6% of cycles
     - 9.14 (0.018)
     - 32.1 (0.51)
     - 2.08 (0.48)
     - 2.40 (0.55)
   * - ``in_flight[0]$_DFF_PP0_`` (``_1``)
     - toggles every cycle
     - 256.0 (0.50)
     - 128.0 (0.50)
     - 128.0 (0.50)
     - 128.0 (0.50)
   * - ``hold_dose[7]$_DFFE_PP0P_`` (``_2``)
     - free clock, 88 fF on ``Q``
     - 256.0 (0.50)
     - 31.9 (0.51)
     - 31.9 (0.51)
     - 0 (0.00)

``SCE`` is 0 (duty 0) and ``RESET_B`` 0 (duty 1) on all five. Power in uW,
with the table calculation taken at the typical corner from the analysis'
slews and loads:

.. list-table::
   :header-rows: 1

   * - flop
     - internal, analysis
     - internal, sign-off
     - table calculation, default for uncovered states
     - table calculation, default added
     - switching, analysis / sign-off
   * - ``hold_field_end``
     - 2.746
     - 5.538
     - 2.746
     - 5.538
     - 0 / 0
   * - ``partial_x_4[267]``
     - 3.546
     - 6.287
     - 3.546
     - 6.286
     - 0.035 / 0.034
   * - ``figure_q[0]``
     - 0.816
     - 1.508
     - 0.816
     - 1.508
     - 0.016 / 0.015
   * - ``in_flight[0]``
     - 9.284
     - 12.420
     - 9.283
     - 12.378
     - 1.671 / 1.615
   * - ``hold_dose[7]``
     - 3.926
     - 5.765
     - 3.926
     - 5.731
     - 2.031 / 2.071

Leakage is 0.66 to 0.78 nW in both. For ``in_flight[0]`` the library's
reading is 2.77 uW on ``CLK`` (256 M/s at 0.0108 pJ), 2.59 uW on ``D``
(0.0202 pJ), 2.55 uW on ``SCD`` (its default table alone, as ``SCE`` is low)
and 1.38 uW on ``Q`` (the ``!SCE`` table at 18.1 fF), 9.28 uW in all. Adding
the default tables raises ``CLK`` to 4.15, ``D`` to 3.88 and ``Q`` to 1.80 uW,
12.38 uW in all.

Over all 12,509 flops, with the analysis' activity, slews and loads, the
library's reading gives 36.747 mW of internal power against the analysis'
36.749 mW, no flop differing by more than 1.2 nW. The reading with the
default added gives 55.367 mW against sign-off's 55.476 mW (a median of
0.007 uW and at most 0.14 uW per flop). Of the 18.62 mW it adds, 11.92 mW lie
on ``CLK``, 5.72 mW on ``D`` and 0.99 mW on ``Q``. The last 0.11 mW lies in
how sign-off weighs the ``Q`` tables, which was not reproduced exactly.
OpenROAD 26Q2, the timer that sign-off runs for power, gives 5.538, 12.417
and 5.764 uW on ``hold_field_end``, ``in_flight[0]`` and ``hold_dose[7]``
from run 10's activity file. It annotates only 100,046 pins from that file, so
only flops whose pins it propagates to the same activity compare.

Fix
---

Sign-off judges the virus drop at its own, higher power. The analysis
therefore takes sign-off's ``power_mw`` from its report of the same DEF
(``IR_SIGNOFF_REPORT``, which ``make ir-maps`` sets to ``signoff/report.json``
in the build folder). If that power is the larger, it raises every instance's
power by the same factor, at 1 and at 1.25 times. The instances' own figures
do not say where sign-off puts the added power, so the factor is uniform. A
report whose DEF hash differs from the analysed DEF is refused. Without a
report the analysis keeps its own power and says so in its report. The
sustained workload, which sign-off does not judge, keeps its own power.

From ``build/power/ir/virus/virus_ir.rpt``:

.. code-block:: text

    power_mw 207.15
    signoff_power_mw 224.84
    drop_power_mw 224.84
    scaled_power_mw 281.05
    drop VDD plain 7.95 mV 0.662% limit 1.60% pass at FILLER_268_6381 (3072.9600, 1028.1600)
    drop VDD scaled 9.94 mV 0.828% limit 2.00% pass at FILLER_268_6381 (3072.9600, 1028.1600)
    drop VSS plain 5.63 mV 0.469% limit 1.60% pass at _07497_ (741.6070, 1160.1730)
    drop VSS scaled 7.03 mV 0.586% limit 2.00% pass at _07497_ (741.6070, 1160.1730)

.. list-table::
   :header-rows: 1

   * - virus workload
     - drop solved at
     - VDD, 1x
     - VDD, 1.25x
     - VSS, 1x
     - VSS, 1.25x
   * - before (run 10)
     - 207.15 mW
     - 7.33 mV (0.61%)
     - 9.16 mV (0.76%)
     - 5.18 mV (0.43%)
     - 6.48 mV (0.54%)
   * - after
     - 224.84 mW
     - 7.95 mV (0.66%)
     - 9.94 mV (0.83%)
     - 5.63 mV (0.47%)
     - 7.03 mV (0.59%)

The worst points do not move. Sign-off's own solution at the same power reads
6.52 mV on VDD and 4.49 mV on VSS, so the analysis' solution stays the
stricter. The sustained workload is unchanged at 158.40 mW (5.77, 7.21, 3.90
and 4.87 mV).

The maps below are the virus maps of this run at 1.25 times sign-off's power
(281.05 mW), with the colour scale of ``make ir-maps`` for both workloads.

.. image:: power_virus_vdd.png

.. image:: power_virus_vss.png

Runs
----

* ``make BUILD=build/power IR_OUT=build/power/ir
  IR_SIGNOFF_REPORT=build/ovc/signoff/report.json ir-maps``, about 2 minutes.
  Both bench runs passed, and all 503,847 pins were annotated.
* The analysis alone on the same activity without a sign-off report gave
  run 10's figures again (207.15 mW, 7.33, 9.16, 5.18 and 6.48 mV).
* ``make BUILD=build/power IR_OUT=build/power/ir ir-maps-fault``, 14 s. The
  activity under a renamed scope, the nets' activity without pins and a
  sign-off report whose DEF hash is all zeros were each refused:

  .. code-block:: text

      ir-map: FAIL, sign-off's report build/power/ir/fault/signoff_other_def.json is of another DEF than build/power/final.def
      expected failure: seen (exit 1, 'FAIL, sign-off.s report .* is of another DEF')

What was not checked
--------------------

* ``make signoff`` runs ``make ir-maps`` before sign-off and after emptying
  the build folder, so there it finds no report and solves the virus drop at
  the analysis' own power. The report and the map titles say which power was
  used.
* A report without ``power_mw`` and an unreadable report fail in the script,
  but neither was run.
* The table calculation takes the pins of a flop as independent, as both timers
  do. Only the virus workload of seed 1 was compared with sign-off.
* The combinational cells read 0.94 mW more here than in sign-off. That
  difference was not looked into.
