Top routing
===========

The top was routed twice from its clock tree databases, once from the tree
of commit c890591 (the third run of the top clock tree record) and once from
the tree of the committed flow of commit d1d17d1, each in a folder of its
own.

Global route
------------

Global routing takes 6 minutes on either tree and leaves no overflow. The
repair after it (``repair_design``, then setup and hold repair) had
legalized all 59,000 cells once and not finished ``repair_design`` after
14 minutes on one core. The top's global route script
(``flow/rimu_axc.global_route.tcl``) therefore repairs antennas alone, and
the clock tree stage's repair on placement parasitics stands.

.. list-table:: Global route, on global-route parasitics
   :header-rows: 1

   * - Tree
     - Setup at SS
     - Hold at SS, FF
   * - commit c890591
     - -289.0 ps, TNS -20,566 ps
     - -29.3 ps, -52.7 ps
   * - commit d1d17d1
     - -253.9 ps, TNS -19,631 ps
     - -19.0 ps, -43.0 ps

Detailed route
--------------

The router's first pass is slow at the top, and its second slower still:

.. list-table::
   :header-rows: 1

   * - Tree, threads
     - First pass
     - Violations after it
     - Second pass
   * - c890591, 8
     - 94 minutes, 1.151 m of wire, 675,958 vias
     - 20,609
     - 10% done after 12 minutes, not 20% after 44 minutes; stopped
   * - d1d17d1, 14
     - 54 minutes, 1.140 m of wire
     - 21,175
     - started by ``-droute_end_iter 1``, which counts passes from 0;
       stopped

The first pass of the tree of commit d1d17d1 left these markers:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    553      0    443      0     58      0     15      0
   EOL                  0    778      0    209      0    244      0     43      0     10      0      0
   Metal Spacing       63    433      0   1501      0   1377      0    221      0     72      0     15
   Recheck              7   2221      0   1522      0    679      0    197      0     23      0      2
   Short                0   1366     62    520     19   1115     42    197     12    170      1      3
   eolKeepOut           0   4779      0    731      0   1247      0    180      0     42      0      3

Neither run wrote a database, because the router writes nothing before its
last pass. The top's route script (``flow/rimu_axc.route.tcl``) now takes the
number of passes as a setting, ``ROUTE_PASSES``, one for this first full
pass.

One pass
--------

With one pass (``make LEVEL=rimu_axc BUILD_ROOT=build/c THREADS=10 tcl
TCL=flow/rimu_axc.route.tcl``, commit d5ce4d2 with the pass count fixed)
the router took 73 minutes and left the same 21,175 markers, so its first
pass repeats exactly at another thread count. Its marker file shows where
they lie:

.. list-table:: Markers by height above the core's south edge
   :header-rows: 1

   * - Band
     - Markers
   * - 0 to 60 um (partitions, bank bottoms)
     - 1,616
   * - 60 to 100 um (banks' upper half)
     - 2,587
   * - 100 to 130 um (scheduler and output stage)
     - 16,711
   * - 130 um and above
     - 261

Across the die, 19,362 of them lie between x = 200 and 600 um, over the
centre two slices. So the detailed router fails in the band north of the
banks, where the scheduler, the merge and the output stage are placed,
although global routing found no overflow there. Of the nets that the
markers name, 7,060 are clock nets and 28,021 others. The hold buffers are not the cause: 1,502
of 12,151 lie within 15 um of a bank. The next placement needs a lower
density or more room in that band, and global routing needs its lower
layers reserved there, before the router is run again.

The finish stage placed fill and extracted the routed top. On that
extraction it reports setup +127.5 ps at SS and hold -85.8 ps at SS and
-57.9 ps at FF. With 3,371 shorts and 136 cut shorts in the route these
figures are not sign-off figures. The GDS step first stopped on the kit's
missing layout of ``fakeram_256x128``, which the stream step now leaves
out (the banks stay empty cells, as before).

The GDS of the one-pass route streams in about 2 minutes (256 MB).
``runs/images/rimu_axc_layout.png`` is its picture
(``flow/layout_picture.py``), with the 21,175 markers still in it: the
top's power straps cover most of the view, the banks stand in pairs beside
the four partitions.

Layout on the routed partition's views
--------------------------------------

The top was laid out again from synthesis in the committed floorplan of the
top floorplan record (141 um core, placement density 0.35), on the views of
the routed partition (commit 65617ec for the flow, the top's RTL of commit
fdd6504): ``make LEVEL=rimu_axc THREADS=12 ROUTE_PASSES=1 gds``.

.. code-block:: text

   4_place ss: setup WNS -39.0 ps, TNS -39.0 ps, hold WNS 10.5 ps
   5_1_cts ss: setup WNS -49.3 ps, TNS -63.5 ps, hold WNS -55.1 ps
   5_1_cts ff: setup WNS 97.1 ps, TNS 0.0 ps, hold WNS -69.6 ps
   5_2_global_route ss: setup WNS -181.2 ps, TNS -15628.9 ps, hold WNS -111.5 ps
   5_2_global_route ff: setup WNS 155.5 ps, TNS 0.0 ps, hold WNS -94.9 ps

The clock tree stage added 11,909 hold buffers and left the design at 50%
of the core (62,251 um2). Global routing left no overflow after 12 extra
rounds (1.265 m of wire). Its worst setup path runs from a writer's merge
register at the west end (``antenna[0].u_writer.merge_data[124]``) to the
output stage in the centre: 400 ps lie in one buffer driving 26 fF of
global-route wire, and the capture clock arrives 116 ps before the launch
clock.

The detailed router ran twice on that global route. Allowed six passes,
its first pass took 62 minutes at 12 threads and left 16,549 violations,
and its second had reached 30% of the die with 11,337 after 22 minutes. At
that rate the six passes would have taken several hours more, so the
router was stopped and run again with one pass, to reach a routed database
and a whole sign-off run first. That run repeated the first pass exactly
(59 minutes, 16,549 violations):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    458      0    369      0     52      0      8      0
   EOL                  0    510      0    127      0    165      0     29      0     11      0      1
   Metal Spacing       83    323      0    879      0   1015      0    153      0     42      0      5
   Recheck             10   1906      0   1488      0   1082      0    304      0     63      0      5
   Short                0    736     22    254     13    770     50    186     24    154      6      0
   eolKeepOut           0   3837      0    470      0    756      0    132      0     48      0      3
   Total wire length = 1151647 um.

The finish stage filled the rows, wrote the netlist and parasitics and
streamed the GDS, with the partition's layout after its repair on the
routed database (partition repair record) in each of the four places. The
partition's abstract from that layout equals the one that the top was
placed and routed on byte for byte; its timing views changed with the
repair. The finish stage's own report on the extracted wires, with the
markers still in them:

.. code-block:: text

   6_final ss: setup WNS 202.7 ps, TNS 0.0 ps, hold WNS -114.1 ps
   6_final ff: setup WNS 372.5 ps, TNS 0.0 ps, hold WNS -74.8 ps

Flat timing of this layout, with each partition copy's crossing exceptions
(``make flat-all``, commit 13b394e):

.. code-block:: text

   FAIL  setup func ss: WNS -100.1 ps, TNS -5063.1 ps (limit 0.0 ps)
   FAIL  hold func ss: WNS -88.3 ps, TNS -3069.2 ps (limit 0.0 ps)
   ok    setup func ff: WNS 175.4 ps, TNS 0.0 ps (limit 0.0 ps)
   FAIL  hold func ff: WNS -74.9 ps, TNS -4378.6 ps (limit 0.0 ps)
   ok    setup shift ss: WNS 447.1 ps, TNS 0.0 ps (limit 0.0 ps)
   ok    hold shift ss: WNS 2.6 ps, TNS 0.0 ps (limit 0.0 ps)
   ok    setup shift ff: WNS 680.2 ps, TNS 0.0 ps (limit 0.0 ps)
   FAIL  hold shift ff: WNS -13.8 ps, TNS -36.2 ps (limit 0.0 ps)

Before the crossing exceptions were added, the same run read -702.4 ps of
setup and -379.4 ps of hold at SS, all on the partitions' FIFO
synchronizers, which the top's constraints do not name. The worst setup
paths now end at ``u_output.fft_data`` and ``u_output.entry[*].content``,
from the writers' merge registers at the die's ends; the worst hold paths
end at scan inputs of ``antenna[2].u_writer.merge_data``. The paths from
``fft_ready`` keep +33.5 ps of setup at SS and miss hold by 2.5 ps at FF
into ``u_output.transfer``.

The project's target scripts on the final database (``make
floorplan-targets``, ``targets`` and ``clocks PARTITION_INSERTION_PS=223``):

.. code-block:: text

   ok    utilization: 49.7% of 125157 um2 core (target 52.0% +- 3.0)
   ok    plain channels: 25 channels, 12 without cells, widest of those 1.86 um (limit 12.0 um)
   FAIL  hold buffer area: 10.23% (limit 10.0%), 11909 buffers, 868.2 um2
   ok    SLVT share: 5.63% (limit 35.0%), 3174 cells
   ok    insertion delay ss: 465.2 ps at u_sched.ring[5].u_ring.read_row[0]$_DFF_P_/CLK (limit 595.0 ps)
   FAIL  skew ss: 229.1 ps (limit 100.0 ps), 206.1 ps at antenna[2].u_writer.u_arrived_gate.u_icg/CLK to 435.2 ps at u_sched.ring[5].u_ring.read_row[0]$_DFF_P_/CLK, 10040 sinks
   ok    insertion delay ff: 313.5 ps at u_ant0/clk_core (limit 595.0 ps), with the partition's 223.0 ps budget inside
   FAIL  skew ff: 132.4 ps (limit 100.0 ps), 122.5 ps at antenna[2].u_writer.u_arrived_gate.u_icg/CLK to 254.9 ps at u_sched.ring[5].u_ring.read_row[0]$_DFF_P_/CLK, 10040 sinks

The die is 888.9 x 145.8 um and the core 884.6 x 141.5 um (125,157 um2).
At 52% the 62,203 um2 that the routed top fills would need a core of about
119,600 um2, 884.6 x 135.2 um at the present width (die about
888.9 x 139.5 um). ``runs/images/rimu_axc_layout.png`` is the picture of
this layout's GDS (``make layout-picture``); the top's M7 power straps cover
most of it.

The scan shift simulation of the final netlist (``LEVEL=rimu_axc bash
tests/scan/run.sh``) shifted all nine chains with no mismatch and counted
every one of the 32,095 scan flops, but failed on polarity:

.. code-block:: text

   scan: chain 3 holds 7270 flops (2394 at the top, 4876 in u_ant3 chain 0), 353 bits compared, 0 mismatches
   scan: FAIL out3: 7270 flops behind in3, but inverted
   scan: FAIL u_ant3/in0: 2394 flops behind in3, but inverted

Each scan flop inverts, so 2,394 flops should hand ``u_ant3`` the pattern
as it went in. One more inversion lies in the top's part of chain 3; it
has not been traced.

Whole sign-off run
------------------

``signoff run signoff/rimu_axc.toml -j 12 --record`` on this layout
(commit 65617ec for the configuration, with the partition's third whole run
beside it on the layout that the top holds). Its results, in the order that
they ended:

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, gatesim, crossings, mutants,
         grid, placement, power, macros, ir, parasitics, corners, constrained, exceptions, sdc
   FAIL  equiv        5 of 6 items passed, 517 s
         fail macros: 8 of 2576 macro inputs differ from the synthesised netlist: u_ant3/scan_in[0], u_ant3/scan_in[1], ...
   FAIL  rtl          4 of 6 items passed, 1403 s
         error registers: 6 of 9872 registers' next states are undecided, with differences elsewhere: u_sched.u_planner.new_start_hold[10], ...
         fail macros: 8 of 2576 macro inputs differ from the RTL: u_ant3/scan_in[0], ...
   FAIL  lvs          6 of 7 items passed, 2237 s
         fail shorts: 757 shorts: VDD to VSS to _00049_ to _00129_, ...
   FAIL  drc          3 of 20 items passed, 4319 s
         fail rule/M4.AUX.3: 299 of 'M4 may not bend' ...
         fail rule/M4.S.1: 274 ..., rule/M4.S.2: 260 ..., rule/M5.S.2: 50 ... and 13 more rules
   FAIL  electrical   13 of 19 items passed, 5714 s
         fail slew/func/SS: 2153 pins over; worst u_sched.ring[0].u_ring.u_write_gate.u_icg/SE 1.443 ns (at most 0.25)
   FAIL  slack        29 of 36 items passed, 5716 s
         fail setup/func/SS: -0.10007 ns (at least 0), antenna[0].u_writer.merge_data[41]$_DFF_P_/QN to u_output.fft_data[41]$_DFF_P_/D; 191 of 22751 endpoints miss
         fail hold/func/SS: -0.088348 ns, u_sched.ring[3].u_ring.mark_row[6]$_DFF_P_/QN to antenna[2].u_writer.merge_data[84]$_DFF_P_/SI; 111 endpoints miss
         fail hold/func/TT: -0.078824 ns; 130 endpoints miss
         fail hold/func/FF: -0.074943 ns, antenna[2].u_writer.pointer[1].base[3]$_DFF_P_/QN to antenna[2].u_writer.merge_data[124]$_DFF_P_/SI; 472 endpoints miss
         (the same in the shift mode)
   FAIL  clocks       38 of 40 items passed, 6666 s
         fail slew/func/TT: 236.19 ps (at most 60), u_regfile.partition[0].issue_data[17]$_DFF_P_/CLK; 226 of 9951 pins over

The ir check read 0.89% of drop on VDD (6.25 mV) and 0.86% on VSS, with
the grid fed at every top strap and each partition at its own run's power.
Sign-off's slack equals the project's flat timing to the picosecond at SS
(-100.07 ps of setup, -88.35 ps of hold), so the flat script's crossing
exceptions and parasitics agree with sign-off's.

The causes, each in signoff/pending:

- equiv and rtl, macros: the partitions' ``scan_in`` pins are tied in the
  synthesized top and driven by the top's chains after stitching, and the
  configuration's ``[[inserted]]`` entry can name only the top's own ports
  (a trial entry with ``u_ant*/scan_in*`` was refused: it matches no port
  of the final netlist). The top's RTL must bring each partition's chain to
  scan ports of its own.
- rtl, registers: six planner registers undecided beside those
  differences; not examined apart from them.
- lvs, drc and the clock slews: the markers that one router pass left.
- electrical: the ring write gates' ``SE`` pins (1.443 ns), whose net case
  analysis keeps from every repair, as the partition's were before its
  test inputs were freed at placement.
- slack: the merge path above, and hold on scan inputs of one writer's merge
  registers; the top has no hold repair after global routing.

The routing check ended last, after 2 hours and 20 minutes: it runs the
router's checker tile by tile and splits a tile that runs out of time (one
tile alone took from 20:31 to 22:11 with its four parts). It failed on the
router's markers (3,798 end-of-line keep-out markers on M2 among them, and
cut spacing and cut shorts on V2 to V6, some against VDD and VSS). The run
took 2 hours and 24 minutes and ended:

.. code-block:: text

   OPEN  levels       0 of 1 items passed, 0 s
         fail rimu_ant: build/signoff/rimu_ant/report.json says OPEN [open: listed at the block's level]
   figures: bench_words_per_kcycle=1000 bench_cycles=15131 synth_cells=33840 die_area_um2=1.2961e+05
            core_area_um2=1.2516e+05 cell_area_um2=8490.2 wire_length_um=1.1516e+06 power_mw=166.68
            period_ns=1.0172 setup_slack_ns=-0.10007 hold_slack_ns=-0.088348 timed_endpoints=45854
   SIGNOFF FAIL rimu_axc (not signed off): 20 passed; failed: equiv, rtl, routing, drc, lvs, slack,
            clocks, electrical; open: levels

The top's rows in signoff/pending were written while the run was going,
after the run had read the list, so the run reports those checks as failed
rather than open. The levels check is open because the partition's own
run is OPEN on its two listed items. The run recorded its figures in
runs/signoff.csv.
