Top run of flow commit 1d9fe3f: new grid, clock slew repair, two repair rounds
===============================================================================

``make signoff RELEASE_THREADS=13 RELEASE_CHECK_THREADS=2`` in the working
build folder, started at flow commit 1d9fe3f (the top's own power grid of
73d32cd, ``repair_clock_slew`` of 3c43e97 and ``REPAIR_ROUNDS=2`` of
6186f75, none of them routed before). The partition's build was up to date
(nothing rebuilt). The top was built at 13 threads from the floorplan on.
Commits 8cdb8fc and c99e747 landed during the build; they change only the
flat timing script, its setting and records, which no stage reads, so the
checks after the build ran at c99e747 (the summary's commit) with the flat
port reference over the top's own registers.

Stages (own OpenROAD reports, estimates before routing)
-------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Note
   * - clock tree (``5_1_cts``)
     - -11.7
     - -5.2
     - same as clock slew trial G3; 12:48 to 13:03
   * - global route (``5_2_global_route``)
     - 0.3
     - -18.7
     - overflow 0; 13:03 to 13:36
   * - probe route, extracted (``5_4_round1_before``)
     - -55.7
     - -19.9
     - 16,375 markers after one pass
   * - round 1 repair estimate
     - 1.6
     - 2.0
     - 910 slew misses found, 193 hold buffers
   * - round 1 route, extracted (``5_4_repair_before``)
     - -47.6
     - -18.9
     - 17,543 -> 2,077 -> 1,133 -> 27 -> 3 -> 2 -> 2 -> 0 markers
   * - round 2 repair estimate
     - 2.4
     - 2.1
     - 193 slew misses found, 61 hold buffers
   * - round 2 route (final, ``6_final``)
     - -7.0
     - -0.6
     - 17,480 -> 2,176 -> 1,193 -> 38 -> 4 -> 4 -> 0 markers, 56 minutes

Sign-off (``signoff run signoff/rimu_axc.toml --record``)
---------------------------------------------------------

``SIGNOFF FAIL rimu_axc (not signed off): 25 passed; failed: ir; open:
slack, clocks, electrical``. The ir group failed only on its pending row:
"nothing fails under the pending row rimu_axc:ir:drop/VDD: remove the row";
static drop is within the limit on the top's own grid. The row is removed
in the commit that carries this record. A run of the ir group alone
afterwards (``signoff run signoff/rimu_axc.toml --only ir -j 6 --out
build/signoff/rimu_axc_ir``, commit e6073ac, same layout) passed: drop
0.906% on VDD and 0.957% on VSS (limit 1.5%), the worst at
``clk_core_split_buffer21``, against 1.70% on release 1.0's grid; the own
analysis of the new grid on run fbef1f6's cells had given 0.89% and 0.93%
(top power grid record).

- slack: setup -7.0 ps at SS on 2 of 22,752 endpoints
  (``u_regfile.ring[0].size[4]`` to antenna[0]'s writer pointer
  ``next_row[3]``); hold -0.7 ps at FF on 6 endpoints in both modes, from
  the input ``reg_wdata[31]`` to ``u_regport.request_data[31]``. Release
  1.0: -73.2 ps and -21.4 ps.
- clocks: slew 162.86 ps at TT on 5 of 9,951 clock pins, worst at
  ``u_regport.request_data[2]`` (release 1.0: 240.2 ps on 66 pins).
- electrical: 133 slew pins over at SS (59 at TT, 52 at FF), worst
  ``place13752/A`` 0.546 ns (release 1.0: 261, 0.577 ns).
- levels PASS, drc, lvs, routing, grid, power PASS.

Own checks
----------

- Scan shift: PASS, 17 chains, 32,095 flops. Four-state PASS.
- Area targets PASS: hold buffers 3.90% (4,320 buffers, 314.9 um2), SLVT
  12.48%. Floorplan targets PASS: 50.8% of the 128,580 um2 core.
- Clock targets FAIL: skew 124.1 ps at SS (490.2 ps at antenna[0]'s merge
  registers to 614.3 ps at ``u_regfile.partition[1].issue_data[20]``), 96.0
  ps at FF; insertion 658.8 ps at SS; bank offsets 22.6 ps off at SS
  (tolerance 20), 19.9 ps at FF. The partitions' pins came at 268.5 to
  284.4 ps at SS, and u_ant1's registers alone reach 606.2 ps.
- Flat timing (port reference over the top's registers): func SS setup
  -7.0 ps (as sign-off); func FF hold -1.3 ps; shift SS PASS; shift FF hold
  -13.6 ps at ``u_frame.strobe``, a miss that sign-off's timing with the
  partition views does not show. Its cause was not read.
- The partition: SIGNOFF PASS (27 passed), scan, area, clock and floorplan
  targets PASS, unchanged from release 1.0.

Layout picture
--------------

.. image:: images/rimu_axc_1d9fe3f.png

Drawn from ``5_4_repair.odb`` (routed, before fill) by ``make
LEVEL=rimu_axc PICTURE_STAGE=5_4_repair picture``.

Reading
-------

The second repair round took setup from -47.6 to -7.0 ps and hold from
-18.9 to -0.6 ps on the routed layout; both rounds lost about 45 to 50 ps
of setup between their estimates and the routed extraction. The grid fix
holds at sign-off. The clock tree of this run is the flow of 1d9fe3f;
the gate alignment change of the next commit (runs/top_clock_alignment.rst)
is in no routed layout.
