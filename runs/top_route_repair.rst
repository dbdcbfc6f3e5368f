Top run of commit fbef1f6: probe route, repair and final route
==============================================================

The top of commit 9343ef1 routed to zero violations, but its post-route
repair never finished (top clock tree record): the repair of the converged
route added 928 slew and 862 hold buffers, and the router, started on the
routed block with only those nets' wires taken off, went over the whole top
again (first pass 25 minutes at 10 threads, 21,017 violations, more than
its first pass from an empty block) and stopped in its third pass on a pin
without access (``DRT-1231``, on a scan enable pin that the repair had not
touched). That stage also left setup alone (-194.5 ps at SS on the routed
extraction).

Changes (commit 0fd6cc6)
------------------------

- The top's route stage is a probe of one router pass (``ROUTE_PASSES = 1``
  in ``flow/rimu_axc.mk``). Its wires are extracted as before.
- The top has a repair stage of its own, ``flow/rimu_axc.repair.tcl``. On
  the probe's extraction it repairs slew, capacitance and fanout with the
  test inputs free, then setup in the functional mode, then hold; it
  legalizes the new cells with every other cell locked, takes every wire
  off, and routes the whole top again from its guides with no pass limit.
  The partition keeps ``flow/repair.tcl`` (its stage stamps are
  unchanged).

The repair part was first run on the converged route of run 9343ef1 at 4
threads (6 minutes, stopped before the router): setup at SS went from
-194.5 ps to -64.0 ps after the slew repair and to +0.1 ps after the setup
repair, and hold at FF from -61.6 ps to +2.0 ps, on the repair's own
estimates. The repair times its new nets by wire load models
(``EST-0027``, no estimated parasitics after ``read_spef``), so these
figures are optimistic for the nets it splits; the final route's
extraction gives the real ones.

The run
-------

Built in ``build/`` from the synthesized netlist of run 9343ef1 (same RTL
and synthesis script) on the signed-off partition's views, with the
committed scan-port budgets of 10% of the period in the functional mode:
placement and clock tree by ``make LEVEL=rimu_axc THREADS=10 cts`` at
commit 19c5da9, whose placement and clock tree scripts equal those of
fbef1f6, and the rest by ``make LEVEL=rimu_axc THREADS=10 gds`` at commit
fbef1f6. Times are wall clock at 10 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Global placement and placement
     - 4 + 3 min
     -
   * - Clock tree and repair
     - 14 min
     - setup -11.7 ps at SS, hold +23.7 ps at SS and -5.2 ps at FF on
       placement estimates; 4,056 hold buffers
   * - Global route and repairs
     - 34 min (the router itself 18 min, 29 extra iterations)
     - no overflow, 1.179 m; setup -217.0 ps at SS before repair, -24.4
       ps after it, -611.3 ps after the hold buffers' incremental route,
       -26.0 ps after the second setup repair; hold -39.5 ps at FF
   * - Probe route, one pass
     - 23 min
     - 17,317 violations
   * - Extraction of the probe
     - 0.5 min
     - setup -59.0 ps at SS, hold -21.3 ps at SS and -34.7 ps at FF, 928
       slew misses (test inputs free)
   * - Repair
     - 6 min
     - 915 slew buffers and 200 resized cells, 12 cells resized for
       setup, 401 hold buffers; on its own estimates setup +2.1 ps at SS,
       hold +2.0 ps at FF; 1,528 cells added, resized or moved, 47,837
       wires taken off

Targets of the clock tree stage (``make LEVEL=rimu_axc TARGETS_STAGE=5_1_cts
clocks targets floorplan-targets``): skew 105.8 ps at SS (miss, from
antenna 0's merge registers at 482.6 ps to its word-arrived registers at
588.3 ps) and 87.8 ps at FF; insertion 630.0 ps at SS (miss, limit 595) and
443.4 ps at FF; bank offsets 16.9 ps off at SS and 20.3 ps off at FF (miss
by 0.3 ps, limit 20); hold buffers 3.73% of the cell area; SLVT 11.58%;
utilization 50.7%; widest plain channel 1.86 um. The placement of run
9343ef1, with no outside budget on the scan ports, had given 73.3 ps and
617.2 ps at SS.

The late word-arrived registers sit behind antenna 0's arrived-clock gate,
whose clock pin hangs on a split buffer one level below the net that feeds
the merge registers' gate (read with ``runs/scripts/clock_path.tcl``): the
gate's clock pin at 515.8 ps against 426.0 ps, and both gates' own trees of
three levels take about 90 ps.

The setup loss after the first repair at global route sits on a few nets:
the worst path after the incremental route (antenna 3's merge register to
the output stage) has a BUFx3 taking 379.5 ps to drive 8.5 fF and an
AOI211 taking 487.5 ps to drive 1.3 fF, which only a very long or badly
estimated wire ahead of each explains. Which of the two was not read; the
second setup repair mends it.

Trial L: more climbing passes for late gates
--------------------------------------------

From the same placement, at 4 threads in a build folder of its own,
stopped before the timing repair (``CTS_STOP_BEFORE_REPAIR``): the second
alignment of the clock gates ran four passes instead of two, each moving
every gate that was still late up one level of its tree. The late gates
went from 22 to 29, 48 and 53 over the passes, since each move loads the
net above and delays that net's other gates. Skew 156.4 ps at SS and 128.5
ps at FF, insertion 678.7 ps at SS: worse than the committed two passes,
and rejected.
