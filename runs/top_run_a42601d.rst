Rebuild from an empty build folder; second repair round routed only where it changed
=====================================================================================

The build folder was empty at the start of this run, so both levels were
built again from the committed files: the partition by ``make
LEVEL=rimu_ant THREADS=6 gds views`` at flow commit 56c2f14 (01:17 to
02:27), the top by ``make LEVEL=rimu_axc THREADS=13 route`` and ``make
LEVEL=rimu_axc THREADS=13 gds`` (02:28 on). The top's flow up to the
first repair round is that of flow commit 21599ac. The second repair round
is new (flow commits 0569ad4 and a42601d, ``flow/rimu_axc.repair.tcl``):

- it routes again only the nets of the cells that it adds, resizes or
  moves and of the cells that abut them in their row
  (``REPAIR_ROUND2_REROUTE=touched``); every other net keeps the routed
  wire that its repair judged, apart from the wires that the router moves
  to clear its own markers. Before, the second round took every wire off
  and routed the whole top again, and lost 56 ps of setup and 20 ps of
  hold between its estimate and its route (top run of flow commit
  21599ac).
- it upsizes, one size, the buffer that drives a clock net whose loads'
  slew on the routed wires exceeds 60 ps at SS
  (``REPAIR_ROUND2_CLOCK_SLEW_PS``), the limit that the clock tree stage
  meets on the placement's estimate.
- each round is a make target of its own.

Trial on the routed partition
-----------------------------

The script ran in touched mode on a copy of the routed partition
(``5_3_route`` of this rebuild, 6 threads, a build folder of its own): 9
cells changed (7 slew buffers, 2 hold buffers), 49 nets touched, 32 wires
taken off; the router ended with 0 markers. ``runs/scripts/compare_wires.tcl``
found 219 of 31,552 wires lost or changed, the touched nets and those the
router moved. Setup at SS was +127.4 ps on the estimate and +126.9 ps on
the routed extraction; hold at FF +2.1 ps on both. The clock slew repair
found one partition clock net at 60.9 ps (its driver a BUFx12, then not on
the script's size list; the list now holds every buffer size of the
library).

Partition
---------

The partition's rebuild reproduced the figures of its release 1.0 build:
skew 42.2 ps at SS and 34.2 ps at FF, insertion 303.5 ps at SS and 184.5
ps at FF. ``signoff run signoff/rimu_ant.toml -j 2 --record``: ``SIGNOFF
PASS rimu_ant: 27 passed``; scan shift PASS (both chains, 5,536 flops);
area, clock and floorplan targets PASS. ``runs/signoff.csv`` did not
change.

Top stages (own OpenROAD reports, estimates before routing)
-----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Note
   * - floorplan to placement
     -
     -
     - 02:28 to 02:39
   * - clock tree (``5_1_cts``)
     - -11.5
     - 4.0
     - to 02:54; as in the top run of flow commit 21599ac
   * - global route
     - 0.1
     - -47.6
     - overflow 0, to 03:18 (-45.6 ps of hold in the run of 21599ac)
   * - probe route
     -
     -
     - 17,273 markers after one pass, to 03:38
   * - round 1 estimate
     - 15.0
     - 5.1
     - 929 slew nets (943 buffers), 36 setup endpoints, 142 hold buffers; 1,299 cells changed
   * - round 1 route, extracted
     - -111.1
     - -22.1
     - 0 markers after 7 passes, to 04:55; the -111.1 ps on one endpoint
       (``u_regfile.partition[3].issue_data[20]``), -37.1 ps the next
   * - round 2 estimate
     - 15.1
     - 5.0
     - 26 clock drivers upsized (worst net 326.3 ps at SS,
       ``clknet_3_4_1_clk_core``), 196 slew nets (124 buffers), 46 hold
       buffers; 213 cells changed, 700 nets touched
   * - round 2 route, first attempt
     -
     -
     - 5,467 markers after the first pass (05:22 to 05:44), 1,766 after
       the second; stopped in the third pass at 06:25 with DRT-1231 on
       ``u_sched.ring[2].u_ring.write_word[4]`` SI, a scan input whose
       cell no change had touched
   * - round 2, second attempt
     -
     -
     - started 06:26 with that pin's net routed again too (flow commit
       c6018cf); not ended when this record was written

How the round-2 runs came about
-------------------------------

- The first run of the second round, at flow commit 0569ad4, upsized 26
  clock drivers from BUFx16f to BUFx24 (among them the trunk's root and a
  west repeater), then stopped in ``check_placement`` with DPL-0033: the
  clock tree stage leaves its cells FIRM, so the larger drivers stayed
  over their neighbours (16 overlaps). Flow commit a42601d frees a resized
  FIRM cell for the legalization and fixes it again after it.
- Flow commits a42601d and c6018cf change ``flow/rimu_axc.repair.tcl``,
  which the first round's stamp also reads. Neither change acts in the
  first round: no FIRM cell changed its master there (5_3_route against
  5_4_round1, counted by script), and the access list exists only for the
  second round's output. The first round's database was therefore kept,
  dated after the new stamps (``touch``), and not built again.
- The first attempt of flow commit a42601d is kept as
  ``logs/5_4_round2_attempt1.log``; the second attempt ran by hand with
  the command of the stage's recipe and the access list that the recipe
  would have written from that log.

- Flow commit d56a594 keeps the access list across calls of the second
  round on the same first round (the first round's recipe empties it), so
  that a later ``make LEVEL=rimu_axc THREADS=13 gds`` on this build starts
  the second round with the pin found here rather than meeting it again
  after an hour.

Reading: clock slew on the routed wires
---------------------------------------

The second round's survey (``logs/5_4_round2.log``) found 26 clock nets
over 60 ps at SS on the first round's extraction. The worst are upper
levels of the tree and the trunk, not leaves: ``clknet_3_4_1_clk_core``
326.3 ps, ``clknet_3_5_0_clk_core`` 216.2 ps, ``clk_trunk_root_net``
190.7 ps, ``clknet_3_5_1_clk_core`` 197.6 ps, ``clk_core_split_net21``
175.6 ps, ``clknet_3_5_0_clk_reg`` 148.9 ps; every driver was already a
BUFx16f. A net whose slew the clock tree stage held under 60 ps on the
placement's estimate and that reaches 190 to 330 ps routed is slow in its
wire, so one size up in its driver helps little there. Wider and spaced
wires (a non-default rule) on these upper-level nets, or a shorter
segment between buffers, act on the cause; neither has been tried.

Not done in this run
--------------------

The swap stage, the finish, the stream, the whole sign-off of the top and
the top's own checks did not run, since the second round did not end in
time for them. The top's latest signed-off figures remain those of the
top run of flow commit 21599ac.
