Release 1.0
===========

Release 1.0 is commit cf35859. ``make signoff`` ran from a fresh clone of
that commit whose ``build`` linked to an empty folder, from 05:53 to
10:48 (4 hours 55 minutes), at 6 threads for the partition's build, 10
for the top's build and the top's sign-off run, and 4 for the checks beside them. The
release builds nothing that the later commits of the flow (the top's own
power grid, the clock slew repair and the second repair round) change, so
its layouts are those of the flow of commit cf35859.

Summary
-------

.. code-block:: text

   Release checks, build root build, commit cf35859
   PASS  build rimu_ant             release-build: PASS rimu_ant 6_final.gds and views written
   PASS  build rimu_axc             release-build: PASS rimu_axc 6_final.gds written
   PASS  fourstate                  FOURSTATE PASS
   PASS  scan rimu_ant              scan: PASS, both chains shift all 5536 flops
   PASS  targets rimu_ant           PASS: area targets of rimu_ant
   PASS  clocks rimu_ant            PASS: clock targets of rimu_ant
   PASS  floorplan-targets rimu_ant PASS: floorplan targets of rimu_ant
   PASS  signoff rimu_ant           SIGNOFF PASS rimu_ant: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  scan rimu_axc              scan: PASS, all 17 chains shift all 32095 flops, every partition chain on a top chain of its own
   FAIL  flat func ss               FAIL: 2 flat timing targets of rimu_axc missed in func at ss (exit status 2)
   FAIL  flat func ff               FAIL: 1 flat timing targets of rimu_axc missed in func at ff (exit status 2)
   FAIL  flat shift ss              FAIL: 1 flat timing targets of rimu_axc missed in shift at ss (exit status 2)
   FAIL  flat shift ff              FAIL: 1 flat timing targets of rimu_axc missed in shift at ff (exit status 2)
   PASS  targets rimu_axc           PASS: area targets of rimu_axc
   FAIL  clocks rimu_axc            FAIL: 3 clock targets of rimu_axc missed (exit status 2)
   PASS  floorplan-targets rimu_axc PASS: floorplan targets of rimu_axc
   FAIL  signoff rimu_axc           SIGNOFF OPEN rimu_axc (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record (exit status 0)
   release: FAIL, 6 checks failed or did not end

The release is not signed off. The partition gives SIGNOFF PASS and the
top SIGNOFF OPEN, so ``signoff run --release`` was not run at either
level.

Partition
---------

The partition took 71 minutes to GDS and views. Its final DEF, netlist,
abstract and the three Liberty views came out byte for byte equal to those
of its previous build (partition at 58% record and its rebuilds), and its
GDS differs only in its stream header. Its figures are those of the README
targets table: setup +126.9 ps at SS and hold +2.0 ps at FF on the final
extraction, SIGNOFF PASS with 27 checks passed, skew 42.2 ps at SS and 34.2
ps at FF, insertion 303.5 ps at SS and 184.5 ps at FF, utilization 58.2%,
hold buffers 5.03% (3,265), SLVT 5.74%, IR drop 0.33% on VDD and VSS. Both
scan chains shift all 5,536 flops.

Top
---

The top's synthesized netlist equals that of run fbef1f6 byte for byte. Its
placement, tree and routes came out close to, not equal to, those of run
fbef1f6 (the clock tree stage's figures are the same; global route starts
12.6 ps worse at SS), so this is a layout of its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - Synthesis, floorplan, grid, placement
     - 07:16
     -
   * - Clock tree and repair
     - 07:32
     - setup -11.7 ps at SS, hold -5.2 ps at FF on estimates, 4,056 hold
       buffers
   * - Global route and repairs
     - 08:13
     - setup -229.6 ps at SS before repair, -19.1 ps after it on its
       estimate, -211.6 ps after the hold buffers' incremental route,
       +0.5 ps after the second setup repair; hold -58.9 ps at FF
   * - Probe route, one pass
     - 08:34
     - 17,434 violations
   * - Repair and final route from the guides
     - 09:51
     - repair: setup -64.9 ps at SS and hold -38.3 ps at FF on the probe's
       extraction; 908 slew buffers, 192 resized cells, 769 hold buffers;
       +0.5 ps and +2.0 ps on its estimates. Route converged in 72 minutes:
       18,371, 2,077, 1,076, 68, 4, 4 and 0 violations
   * - Fill, final database, GDS
     - 09:54
     - setup -73.2 ps at SS, hold -21.4 ps at FF on the final extraction,
       the partitions by their views

The worst path after the hold buffers' incremental global route (report
``5_2_global_route_before_second_repair_timing.rpt``) runs from
``antenna[0].u_writer.merge_data[120]`` to ``u_output.fft_data[120]``: a
BUFx3 (``place11472``) drives 17 loads and 57.3 fF with 244.7 ps of slew,
and the AOI211x1 behind it takes 363.9 ps into 1.35 fF. That is the slow
gate into a small load that run fbef1f6 showed too. The stage's slew
repair runs before the setup repair, not after the incremental route, so
the second setup repair is what mends it. Whether that net's wire grew in
the incremental route was not read.

.. image:: images/rimu_axc_release_1_0.png
   :alt: Release 1.0 top after repair and final route, before fill

The picture is ``make LEVEL=rimu_axc PICTURE_STAGE=5_4_repair picture``
in the release clone, after the release.

Own checks of the top's final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - PASS, all 17 chains shift all 32,095 flops
   * - Four-state reset simulation
     - PASS
   * - Area targets
     - PASS: hold buffers 4.37% (4,841, 352.9 um2), SLVT 12.16%
   * - Floorplan targets
     - PASS: utilization 50.8%, widest plain channel 1.86 um
   * - Clock targets
     - FAIL: skew 122.0 ps at SS and 113.0 ps at FF (limit 100),
       insertion 649.8 ps at SS (limit 595); banks' offsets within 18.6
       and 17.6 ps of schedule (pass)
   * - Flat timing, func
     - FAIL: setup -73.2 ps at SS, hold -26.0 ps at SS and -61.0 ps at FF
   * - Flat timing, shift
     - FAIL: hold -22.3 ps at SS and -61.0 ps at FF; setup passes

The top's whole sign-off run (``signoff run signoff/rimu_axc.toml -j 10
--record``, 53 minutes beside the own checks and the hand-off):

.. code-block:: text

   SIGNOFF OPEN rimu_axc (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Open check
     - Release 1.0
     - Run fbef1f6
   * - Setup, SS
     - -73.2 ps on 20 endpoints (inside antenna 0's writer pointer)
     - -42.8 ps on 33
   * - Hold, FF and TT
     - -21.4 ps on 19 and -8.7 ps on 2
     - -29.3 ps on 80 and -16.9 ps on 3
   * - Slew, SS
     - 261 pins, worst 0.577 ns
     - 285 pins, worst 0.619 ns
   * - Clock slew, TT
     - 240.2 ps on 66 pins (u_regport.request_data[2])
     - 185.2 ps on 47 pins
   * - IR drop, VDD
     - 1.70%
     - 1.70%

Every other check passes, equiv, rtl, lvs, drc, routing and levels among
them. Each open item is in the pending list with its cause. Power is
168.7 mW.

Hand-off
--------

``make THREADS=3 handoff`` in the release clone, after the build (17
minutes, beside the top's sign-off run), wrote GDS, abstract, Liberty at
ss, tt and ff, netlist, SPEF and both modes' constraints of each level
into ``build/handoff/`` and read every view back:

.. code-block:: text

   readback: ok    timed setup ss: WNS -73.2 ps, TNS -591.4 ps
   readback: ok    timed hold ff: WNS -21.4 ps, TNS -72.7 ps
   readback: PASS views of rimu_axc (netlist)
   readback: PASS views of rimu_axc (model)
   handoff: PASS, every view written and read back into build/handoff

The top's netlist read back with its SPEF and the partition's views times
as the final database did (-73.2 ps at SS, -21.4 ps at FF). None of the
views is committed.

What did not run
----------------

``signoff run --release`` (both levels must pass first). The changes
that landed after commit cf35859 (top power grid, top clock slew and the
second repair round) are not in this release.
