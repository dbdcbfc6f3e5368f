Runs
====

Each row is one run that decided something. Slacks are at SS with 5% OCV
and the specification's uncertainty, hold at FF, with ideal clocks before
the clock tree. Area is standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `Testbenches and mutants <benches.rst>`_
     - ec52ed4
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - `Trial synthesis <trial_synthesis.rst>`_
     - 514c76a
     - synthesis, T = 8, 9, 10
     -
     -
     -
     -
     -
     - 3,912 at T = 8
   * - `Partition placement <place_rimu_ant.rst>`_
     - a4329ce
     - placement
     - +240.9
     - 0
     - -7.3
     -
     -
     - 3,800
   * - `Top placement <place_rimu_axc.rst>`_
     - f9bec9a
     - placement
     - +26.7
     - 0
     - -18.6
     -
     -
     - 5,947
   * - `Top global-route estimate <place_rimu_axc.rst>`_
     - f9bec9a
     - global route (scratch, no repair)
     - -113.5
     - -1,245
     -
     - 0
     -
     -
   * - `Top RTL fixes <top_rtl_fixes.rst>`_
     - 2782689
     - global route (scratch, no repair)
     - -165.1
     - -1,881
     -
     -
     -
     -
   * - `Partition back end <backend_first_pass.rst>`_
     - f37cb88
     - detailed route, stopped at 1 violation
     - +54.4 (global route)
     - 0
     - +2.1
     - 0
     - 1
     - 4,599 after the tree
   * - `Top clock tree <backend_first_pass.rst>`_
     - f37cb88
     - clock tree, stopped
     - -1,396
     -
     - -1,705
     -
     -
     -
   * - `Partition back end at 58% <backend_first_pass.rst>`_
     - 34cb812
     - detailed route, in progress
     - +96.4 (global route)
     - 0
     - +0.9
     - 0
     -
     - 4,599 after the tree
   * - `Top placement, committed flow <place_rimu_axc.rst>`_
     - 52e6b60
     - placement
     - +22.6
     - 0
     - -13.6
     -
     -
     - 6,656
   * - `Partition routing and sign-off <route_rimu_ant.rst>`_
     - d792103
     - routed, GDS, whole sign-off (OPEN)
     - +108.6 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0
     - 4,703
   * - `Top clock tree <clock_rimu_axc.rst>`_
     - 5a18629
     - clock tree
     - -294.2 (before repair)
     -
     - -118.6 (before repair)
     -
     -
     -
   * - `Top clock tree, padded clock gates <clock_rimu_axc.rst>`_
     - d1d17d1
     - clock tree
     - -155.5
     - -2,052
     - -29.7
     -
     -
     - 8,424
   * - `Top routing <route_rimu_axc.rst>`_
     - d5ce4d2
     - global route; first router pass
     - -253.9 (global route)
     - -19,631
     - -43.0
     - 0
     - 21,175 after one pass
     - 8,424
   * - `Partition layout of the current RTL and second sign-off <route_rimu_ant.rst>`_
     - 2303696
     - routed, GDS, views, whole sign-off (FAIL on hold, OPEN on slew)
     - +132.1 (sign-off)
     - 0
     - -3.8 (sign-off)
     - 0
     - 0
     - 4,720
   * - `Top floorplan, 130 um core at 0.45 <floorplan_rimu_axc.rst>`_
     - bfaabca
     - global route; first router pass stopped
     - -462.3 (global route)
     - -153,225
     - -126.6 (global route)
     - 0
     -
     -
   * - `Top floorplan, 141 um core at 0.35 <floorplan_rimu_axc.rst>`_
     - bfaabca
     - global route; first router pass
     - -210.6 (global route)
     - -13,390
     - -62.1 (global route)
     - 0
     - 17,586 after one pass
     - 8,535 after the tree
   * - `Top clock tree, scheduler enables <top_rtl_fixes.rst>`_
     - ecd75b9
     - clock tree
     - +1.9
     - 0
     - -69.6
     -
     -
     -
   * - `Partition repair on the routed database <eco_rimu_ant.rst>`_
     - 2303696 (layout), ECO stage of this record
     - ECO stage's detailed route, not finished
     - +132.1 (before the repair)
     - 0
     - -3.8 (before the repair)
     -
     - 446 after two passes
     -
   * - `Top layout on the routed partition's views <route_rimu_axc.rst>`_
     - 65617ec (flow), fdd6504 (RTL)
     - routed with one router pass, GDS, flat timing, whole sign-off run
       (SIGNOFF FAIL: 20 passed, 8 failed, levels open)
     - -100.1 (sign-off and flat timing)
     - -5,063 (flat timing)
     - -88.3 at SS, -74.9 at FF (sign-off)
     - 0
     - 16,549 after one pass
     - 62,251 (with partitions and banks)
   * - `Top units, placed instances and SRAM power <top_units.rst>`_
     - 09cdf79 (RTL of fdd6504)
     - synthesis by unit of both levels; instance counts of the routed top
       and partition
     -
     -
     -
     -
     -
     - 5,306 (top at synthesis)
   * - `Clock targets <clock_targets.rst>`_
     - b6c4856 (script), 65617ec (layouts)
     - clock targets of the routed partition and top (top skew 129.6 ps at
       SS, miss)
     -
     -
     -
     -
     -
     -
   * - `Top scan ports of the partition chains <top_scan_ports.rst>`_
     - 1ad3dde (flow and RTL), 65617ec (partition views)
     - placement; equiv and rtl on global placement (all items proved)
     - -26.9
     - -84.8
     - -18.1
     -
     -
     - 6,774
   * - `Release and hand-off scripts <handoff_scripts.rst>`_
     - 867e02e (scripts), 65617ec (layouts)
     - hand-off views of both levels read back; release checks and the
       partition's whole sign-off run on copies of the layouts
     - -100.1 (top read-back), +132.1 (partition)
     - -5,048 (top read-back)
     - -74.9 at FF (top), -3.8 at FF (partition)
     -
     -
     -
   * - `Scan shift simulation of the 17 chains <scan_shift.rst>`_
     - 9f52087 (scripts), 1ad3dde (placed top), 65617ec (partition)
     - scan shift simulation of the placed top (17 chains pass) and of the
       last routed top (9 chains, lengths and polarity pass)
     -
     -
     -
     -
     -
     -
   * - `Partition at 58% <partition_58.rst>`_
     - 253496e (flow), 19932a5 (finish report), d417733 (record)
     - routed, repaired, signed off: SIGNOFF PASS, 27 checks passed
     - +126.9
     - 0.0
     - +2.0
     - none
     - 0 markers
     - 4,734.3
   * - `Partition at 58%, rebuilt from an empty build folder <partition_58.rst>`_
     - 5b23590
     - routed, repaired, signed off again: SIGNOFF PASS, 27 checks passed; own targets and scan shift pass
     - +126.9
     - 0.0
     - +2.0
     - none
     - 0 markers
     - 4,734.3
   * - `Top floorplan trials <top_floorplan_trials.rst>`_
     - c1da5c4 (flow of trial 4)
     - clock tree and global route of trials 1 to 5; router first pass of
       trial 4
     - -4.6 (trial 5, after the tree)
     - -12.8
     - +5.8 (trial 5, after the tree)
     - none
     -
     -
   * - `Partition at 58%, second rebuild <partition_58.rst>`_
     - 6c954be
     - routed, repaired, signed off again: SIGNOFF PASS, 28 checks passed
     - +126.9
     - 0.0
     - +2.0
     - none
     - 0 markers
     - 4,734.3
   * - `Top clock tree on fast buffers: trials <top_clock_tree.rst>`_
     - 2f9e664, 0692e44
     - clock tree, on trial views of the partition; skew 116.5 ps at SS
       with the split nets
     - -0.3
     - -0.3
     - +3.0
     -
     -
     -
   * - `Top run of commit 9343ef1 <top_clock_tree.rst>`_
     - 9343ef1
     - clock tree: skew 73.3 ps at SS, 75.6 ps at FF, insertion 617.2 ps
       at SS (miss); WNS, TNS and hold after the tree
     - +0.3
     - 0.0
     - +7.3
     -
     -
     -
   * - `Top run of commit 9343ef1, global and detailed route <top_clock_tree.rst>`_
     - 9343ef1
     - global route and detailed route, converged in 7 passes (16,591 to
       0 violations); WNS, TNS and hold on the routed extraction
     - -194.5
     - -2,831.6
     - -61.6
     - none
     - 0 markers
     -
   * - `Second setup repair after the incremental route, trial <top_clock_tree.rst>`_
     - f1a4542
     - global route from the run's clock tree, 4 threads
     - -64.5
     - -222.5
     - -112.1
     - none
     -
     -
   * - `Repair of the converged route, trial <top_route_repair.rst>`_
     - 0fd6cc6
     - the top repair stage's repair on the route of run 9343ef1, 4
       threads, stopped before the router; on its own estimates
     - +0.1
     - 0.0
     - +2.0
     -
     -
     -
   * - `Top run of commit fbef1f6, clock tree <top_route_repair.rst>`_
     - fbef1f6
     - clock tree: skew 105.8 ps at SS (miss), insertion 630.0 ps at SS
       (miss); on placement estimates
     - -11.7
     - -17.6
     - -5.2
     -
     -
     -
   * - `Climbing trial L <top_route_repair.rst>`_
     - fbef1f6
     - clock tree with four climbing passes, before repair: skew 156.4 ps
       at SS, rejected
     -
     -
     -
     -
     -
     -
   * - `Top run of commit fbef1f6, probe route <top_route_repair.rst>`_
     - fbef1f6
     - global route, one router pass (17,317 violations); its extraction
     - -59.0
     - -724.0
     - -34.7
     - none
     - 17,317
     -
   * - `Top run of commit fbef1f6, final layout <top_route_repair.rst>`_
     - fbef1f6
     - repair, route from the guides converged (0 violations), fill, GDS;
       whole sign-off run SIGNOFF FAIL, flat timing misses, scan shift
       passes
     - -42.8
     - -478
     - -29.3
     - none
     - 0 markers
     - 8,058.1 (sign-off)
   * - `Top power grid trial <top_power_grid.rst>`_
     - 73d32cd
     - the routed layout of run fbef1f6 with its own grid and with M5
       straps at 5.04 um: IR drop on VDD 1.70% and 0.89%, VSS 1.37% and
       0.93% (own OpenROAD analysis)
     -
     -
     -
     -
     -
     -
   * - `Clock slew trials G0 to G3 <top_clock_slew.rst>`_
     - 3c43e97 (G3)
     - clock tree on one placement with the new grid; register clock pins
       over 60 ps at SS on the estimate: 110 without repair, 7 with the
       flow's repair (G3), skew 105.8 and 110.4 ps at SS; G1 rejected
       (skew 218.8 ps)
     - -11.7
     - -16.0
     - -5.2
     -
     -
     -
   * - `Release 1.0 <release_1_0.rst>`_
     - cf35859
     - make signoff from a fresh clone: both levels to GDS, partition
       SIGNOFF PASS, top SIGNOFF OPEN (25 passed), flat timing and top
       clock targets miss, scan shift and four-state pass; make handoff
       PASS
     - -73.2
     - -591
     - -21.4
     - none
     - 0 markers
     - 8,081.2 (sign-off)
   * - `Flat timing at the receive inputs <flat_ingress_hold.rst>`_
     - 8cdb8fc
     - flat timing of release 1.0's layouts (commit cf35859) with the port
       reference over the top's own registers: hold at FF -61.0 to -21.4 ps
       (func) and -61.0 to -13.9 ps (shift), equal to sign-off's; setup
       -73.2 ps at SS unchanged
     - -73.2
     - -644.5
     - -21.4
     -
     -
     -
   * - `Top run of flow commit 1d9fe3f <top_run_1d9fe3f.rst>`_
     - 1d9fe3f (checks at c99e747)
     - both levels routed, whole sign-off: partition SIGNOFF PASS, top
       SIGNOFF FAIL on a stale ir pending row only, open slack, clock slew
       (5 pins), electrical (133 pins); clock and flat targets miss
     - -7.0
     - -9.1
     - -0.7
     - 0
     - 0 markers
     - 8,065.6 (sign-off)
   * - `Gate alignment trials B0 to T3 <top_clock_alignment.rst>`_
     - 540ce57 (T2)
     - clock tree on one placement, stopped before repair; skew at SS on
       the estimate 110.3 (B0), 105.7 (T1), 89.8 (T2, taken), 141.9 (T3,
       rejected); insertion 628.9 to 685.0 ps, over 595 in every trial
     - -150.1
     - -6,873.1
     - -86.2
     -
     -
     -
   * - `Threshold-voltage swap stage, trial <top_swap_stage.rst>`_
     - 2bed931
     - routed top of flow commit 1d9fe3f, swaps only (62 cells), on the
       flow's extraction; slew pins 131 to 86; not signed off
     - +6.3
     - 0
     - +3.0
     -
     - unchanged wires
     -
   * - `Flat timing, wires before constraints <flat_ingress_hold.rst>`_
     - c52af2c
     - flat shift FF on the routed top of flow commit 1d9fe3f: frm_strobe
       -13.6 to +1.7 ps; worst -4.3 ps at u_regport.request_data[31]
     -
     -
     - -4.3
     -
     -
     -
   * - `Top run of flow commit 21599ac <top_run_21599ac.rst>`_
     - 21599ac
     - top rebuilt from its clock tree, two repair rounds and the swap
       stage, whole sign-off: top SIGNOFF FAIL on rewritten pending rows
       (hold 1 endpoint, clock slew 6 pins, port skew at FF, 111 slew
       pins), setup met; clock and flat func targets miss
     - +5.9
     - 0
     - -3.7
     - 0
     - 0 markers
     -
   * - `Rebuild; second round routed where it changed <top_run_a42601d.rst>`_
     - c6018cf
     - both levels rebuilt from an empty build folder: partition SIGNOFF
       PASS as before; top to its first repair round's route (-111.1 ps at
       SS, -22.1 ps at FF, one endpoint under -37.1); the second round
       (touched nets only, clock drivers upsized) met +15.1 ps and +5.0
       ps on its estimate and stopped once on DPL-0033 and once in its
       router on DRT-1231; not signed off
     - -111.1
     -
     - -22.1
     - 0
     - 0 markers (round 1)
     -
   * - `Window planning and register port mends; top of that RTL <top_window_planning.rst>`_
     - 769e530
     - RTL mends with a failing-then-passing bench phase each, function
       checks pass (bench 20 of 20, coverage, mutants 26 of 30 and 14 of
       20), workload 981 words per 1,000 cycles; partition rebuilt, SIGNOFF
       PASS as before; top of the new RTL to its global route (+0.3 ps at
       SS, -43.1 ps at FF, no overflow) and its first repair round's
       route (0 markers after seven passes; -38.2 ps at SS, -13.8 ps at
       FF on its extraction); the second round stopped once on DRT-1231
       and had not ended; not signed off
     - -38.2
     - -205.2
     - -13.8
     - 0
     - 0 markers (round 1)
     - 27,581 (synthesis)
   * - `Frame reach of 32 samples; top of that RTL <top_frame_reach.rst>`_
     - 73dd788
     - RTL mend of the frame rule's wait with a failing-then-passing bench
       phase for each of its three faults, function checks pass (bench 20
       of 20, coverage, mutants 26 of 30 and 14 of 20), workload 983 words
       per 1,000 cycles; top of the new RTL through its first repair
       round's route (0 markers after six passes; -27.9 ps at SS, -20.9
       ps at FF on its extraction); the second round stopped on DRT-1231
       and the top now takes one round; swap stage (+7.0 ps, -11.4 ps),
       finish and GDS; whole sign-off SIGNOFF FAIL (25 passed; clocks failed; slack, electrical and goals open), scan shift and
       area and floorplan targets pass, clock targets and flat func
       timing miss
     - +7.0
     - 0
     - -11.4
     - 0
     - 0 (sign-off drc)
     - 8,450 (routed cells)
   * - `make signoff of commit 05ddf2b <release_check_05ddf2b.rst>`_
     - 05ddf2b
     - dry runs of the top's build from a shell and from a recipe of the
       partition's make (the second fails on commit 92d6de6's files and
       passes on commit 5c2efe8); partition from an empty build folder,
       its repair stage run again once on DRT-1231; make signoff from a
       fresh clone: partition checks and SIGNOFF PASS (26 passed, lock not
       applicable in that clone) on the GDS that the top reads; the top's
       build stopped before its sign-off run
     - +120.6
     - 0
     - +4.2
     - 0
     - 0 markers
     - 4,733.3 (sign-off)
