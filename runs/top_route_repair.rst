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

   * - Final route from the guides, no pass limit
     - 67.5 min, peak 29.0 GB
     - converged: 18,483, 2,029, 1,149, 28 and 0 violations in five
       passes; 1.036 m of wire
   * - Fill, final database and extraction (``6_final``), GDS
     - 3 min and 2 min
     - setup -64.6 ps at SS, hold +2.8 ps at SS and -29.3 ps at FF on the
       final extraction, the partitions by their Liberty views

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

Checks of the final layout
--------------------------

``make signoff-checks RELEASE_THREADS=6 RELEASE_PARTITION_THREADS=3
RELEASE_SIGNOFF_LEVELS=`` at commit 19ca6a6 (the checks alone, on the
builds that exist, with the two sign-off runs left out and made by hand,
below; its summary therefore lists them as not run):

.. code-block:: text

   PASS  scan rimu_ant              scan: PASS, both chains shift all 5536 flops
   PASS  scan rimu_axc              scan: PASS, all 17 chains shift all 32095 flops, every partition chain on a top chain of its own
   PASS  fourstate                  FOURSTATE PASS
   FAIL  flat func ss               FAIL: 2 flat timing targets of rimu_axc missed in func at ss (exit status 2)
   FAIL  flat func ff               FAIL: 1 flat timing targets of rimu_axc missed in func at ff (exit status 2)
   FAIL  flat shift ss              FAIL: 1 flat timing targets of rimu_axc missed in shift at ss (exit status 2)
   FAIL  flat shift ff              FAIL: 1 flat timing targets of rimu_axc missed in shift at ff (exit status 2)
   PASS  targets rimu_ant           PASS: area targets of rimu_ant
   PASS  clocks rimu_ant            PASS: clock targets of rimu_ant
   PASS  floorplan-targets rimu_ant PASS: floorplan targets of rimu_ant
   PASS  targets rimu_axc           PASS: area targets of rimu_axc
   FAIL  clocks rimu_axc            FAIL: 5 clock targets of rimu_axc missed (exit status 2)
   PASS  floorplan-targets rimu_axc PASS: floorplan targets of rimu_axc

The scan shift simulation of the final top netlist (with the partition's
final netlist in each copy) passes all 17 chains, the first pass on a
routed top with 17 chains.

Flat timing (both netlists, both extractions):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func SS
     - -55.6 ps (miss)
     - -31.9 ps (miss)
   * - func FF
     - +173.5 ps
     - -66.7 ps, TNS -3,562.4 ps (miss)
   * - shift SS
     - +457.6 ps
     - -28.2 ps (miss)
   * - shift FF
     - +685.1 ps
     - -66.7 ps (miss)

The worst flat hold paths run from the receive inputs (``scan_in[13]``,
``rx1_data[0]``, ``rx2_carrier[1]``) into the top's ingress registers of
their antenna clock: launched at 112.5 ps of clock latency and captured
at 212 to 230 ps, so that a path of 45 to 75 ps misses by up to 66.7 ps.
Sign-off, which times the partitions by their views, gives -29.3 ps at FF
on the writers' scan inputs instead; why flat timing takes the input
reference 100 ps before the ingress registers' clock was not read.

Own clock targets of ``6_final``: skew 114.4 ps at SS (from antenna 0's
merge registers at 485.8 ps to its event-loss registers at 600.2 ps) and
109.0 ps at FF, insertion 644.0 ps at SS (miss) and 458.0 ps at FF, bank
offsets 32.7 ps off at SS and 20.3 ps at FF (misses, limit 20). Area and
floorplan targets: hold buffers 4.08% of the cell area (4,508 buffers,
328.6 um2), SLVT 12.23%, utilization 50.8%, widest plain channel 1.86 um.

Whole sign-off
--------------

``signoff run signoff/rimu_axc.toml -j 6 --record`` at commit 19ca6a6, about
78 minutes:

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 85 s
           fail pending/macros: nothing fails under the pending row rimu_axc:equiv:macros: remove the row
   FAIL  rtl          6 of 8 items passed, 471 s
   FAIL  lvs          7 of 8 items passed, 702 s
           fail pending/shorts: nothing fails under the pending row rimu_axc:lvs:shorts: remove the row
   OPEN  electrical   13 of 19 items passed, 2194 s
           fail slew/func/SS: 285 pins over; worst _33179_/A 0.619 ns (at most 0.25), place13752/A 0.5575 ns (at most 0.25)
   OPEN  slack        31 of 36 items passed, 2196 s
           fail setup/func/SS: -0.04277 ns (at least 0), scan_in[3] to u_ant3/scan_in[0]; 33 of 22752 endpoints miss, by 0.478 ns in all
           fail hold/func/TT: -0.016883 ns (at least 0), antenna[0].u_writer.pointer[1].base[7]$_DFF_P_/QN to antenna[0].u_writer.pointer[2].next_row[7]$_SDFFE_PN0P_/SI; 3 of 22654 endpoints miss, by 0.02402 ns in all
           fail hold/func/FF: -0.029295 ns (at least 0), antenna[0].u_writer.pointer[1].base[7]$_DFF_P_/QN to antenna[0].u_writer.pointer[2].next_row[7]$_SDFFE_PN0P_/SI; 80 of 22654 endpoints miss, by 0.4645 ns in all
   OPEN  clocks       38 of 40 items passed, 2738 s
           fail slew/func/TT: 185.15 ps (at most 60), u_regport.request_data[2]$_DFF_P_/CLK; 47 of 9951 pins over
   FAIL  drc          3 of 4 items passed, 3179 s
           fail pending/rule/*: nothing fails under the pending row rimu_axc:drc:rule/*: remove the row
   FAIL  routing      6 of 7 items passed, 3530 s
   FAIL  ir           1 of 2 items passed, 3782 s
           fail drop/VDD: 1.7027 % (at most 1.5), 11.9 mV at clkbuf_leaf_59_clk_core (533.088, 87.21)
   FAIL  levels       1 of 2 items passed, 0 s
   SIGNOFF FAIL rimu_axc (not signed off): 19 passed; failed: equiv, rtl, routing, ir, drc, lvs, levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check but ir that failed did so only on a pending row with nothing
left under it: equiv and rtl pass every other item on the final netlist
with the partitions' own scan ports, lvs finds no short, the routing check and the
DRC deck (on 276 of 1,380 windows, as it samples) find nothing, and levels
reads the partition's whole run. Those rows were removed (commit
225be15). IR drop is a new miss (1.70% on VDD at a clock leaf buffer; the
earlier top of 65617ec dropped 0.89% with its slower tree); it is listed.
Bench, coverage, mutants, gatesim, crossings, placement, power (168.75 mW),
grid, macros, sdc, constrained, exceptions and goals pass.

A second whole run, ``signoff run signoff/rimu_axc.toml -j 5`` at commit
225be15 with those pending rows, on the same layout (about 80 minutes
beside other runs):

.. code-block:: text

   SIGNOFF OPEN rimu_axc (not signed off): 26 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

A second repair round, trial
----------------------------

The top repair stage's script was run once more on the final route, in a
build folder of its own (its input a copy of ``5_4_repair.odb`` with the
final extraction, ``6_final.spef``), at 3 threads for the repair and 8 for
the route. On the final route it found 215 slew nets (119 buffers, 8
resized cells) and 113 hold endpoints (117 buffers), and reached +1.2 ps
setup at SS and +2.0 ps hold at FF on its own estimates, with 253 cells
added, resized or moved. Its route from the guides left 18,441 violations
after the first pass, as the full routes did; it was then stopped, since
with the whole sign-off run beside it the machine had 3 GB of its 47 GB
left. Whether a second round closes the top is open.

Second repair round in the flow
-------------------------------

The top's repair stage now runs twice (``REPAIR_ROUNDS = 2`` in
``flow/rimu_axc.mk``, with the stage read and written named by
``REPAIR_INPUT`` and ``REPAIR_OUTPUT``): the first round repairs the
probe route and routes the whole top from the guides into
``5_4_round1.odb``; that layout is extracted in a session of its own, and
the second round repairs it on that extraction and routes it again into
``5_4_repair.odb``, which the finish stage reads as before. The partition
keeps one round.

The second round's repair part was run on the routed top of run fbef1f6
with the flow's scripts of this change, in a build folder of its own (a
copy of ``5_4_repair.odb`` as ``5_4_round1.odb``, extracted by the flow's
extraction script), at 3 threads and stopped before the route
(``REPAIR_STOP_BEFORE_ROUTE``), 2.5 minutes in all:

.. code-block:: text

   5_4_repair_before ss: setup WNS -64.6 ps, TNS -499.9 ps, hold WNS 2.8 ps
   5_4_repair_before ff: setup WNS 183.3 ps, TNS 0.0 ps, hold WNS -29.3 ps
   [INFO RSZ-0038] Inserted 119 buffers in 215 nets.
   [INFO RSZ-0032] Inserted 117 hold buffers.
   5_4_repair_estimate ss: setup WNS 1.2 ps, TNS 0.0 ps, hold WNS 18.5 ps
   5_4_repair_estimate ff: setup WNS 249.5 ps, TNS 0.0 ps, hold WNS 2.0 ps
   Repair: 253 cells added, resized or moved; 50383 wires taken off

On the final route's extraction the stage's hold at FF (-29.3 ps) equals
sign-off's on that layout, and its setup at SS (-64.6 ps) is 21.8 ps below
sign-off's -42.8 ps. The second round's route and the layout it gives have
not run; a top run now routes twice, about 70 minutes a route at 10
threads.
