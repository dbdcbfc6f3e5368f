Release and hand-off scripts
============================

``make signoff`` builds both levels in ``build/``, the partition first
(``gds views``), then the top (``gds``), and runs the checks that ``make
signoff-checks`` runs alone on builds that exist: scan shift through both
final netlists, the four-state reset simulation, flat timing of the top in
both modes at SS and FF, the area, clock and floorplan targets of each
level, and each level's whole sign-off run with ``--record``. A check
passes only on a zero exit status with its pass line in its log. ``make
handoff`` writes the views of both levels from their final layouts into
``build/handoff/`` and reads each one back. Neither runs in CI.

The top's grant-to-beat target (exactly 5 cycles) has no script of its own.
It is an assertion in the top's RTL, which the top bench checks in every
run, within sign-off's bench check.

Both were run on copies of the last layouts, in ``build/h_release/levels``:
the partition of flow commit 65617ec and the top built on its views (top
routing record, layout on the routed partition's views). The copies equal,
by SHA-256, the inputs of the last whole sign-off run of each level. The
runs were made in a clone of commit 867e02e whose ``build`` links to that
folder, at 3 threads, so that the sign-off configurations read the copies.

Hand-off
--------

``make THREADS=3 handoff`` took 21 minutes: 5 for the partition's views, 13
for the top's, and the rest for the read-back. The partition's abstract and
its three Liberty files came out byte for byte equal to the views that the
top was built and signed off on. The SPEF of each level comes from the
project's extraction script, which sets the platform's cut resistances and
extracts with the platform's one rule set. At both levels it equals the
finish stage's ``6_final.spef``, which sets no cut resistance, but for its
date line, so the cut resistances do not reach the extraction.

The partition's mean ``clk_core`` arrival from its pin reads 260.2 ps at SS
and 152.1 ps at FF in the hand-off and in sign-off, against 199.1 and
116.3 ps in the finish stage's clock report of the same layout. A script
that loads the layout as the finish stage does reads 199.1 ps both before
and after its extraction, the figure without wire parasitics, while one
that reads the SPEF at both corners reads 260.2 ps from either file. The
top's clock tree stage takes the partition's arrival from the finish
report (197 ps).

The read-back timed each level's netlist with its SPEF and the SDC written
by the hand-off, and each level's Liberty as a cell of its own. The netlist
read-back gives sign-off's figures:

.. list-table:: Netlist read-back against the last whole sign-off runs
   :header-rows: 1

   * - Figure
     - Sign-off
     - Read-back
   * - partition, setup and hold at SS
     - +132.1, +8.7 ps
     - +132.1, +8.7 ps
   * - partition, setup and hold at TT
     - +395.0, +2.7 ps
     - +395.0, +2.7 ps
   * - partition, setup and hold at FF
     - +474.0, -3.8 ps
     - +474.0, -3.8 ps
   * - top, setup and hold at SS
     - -100.1, -88.3 ps
     - -100.1, -88.3 ps
   * - top, setup and hold at TT
     - +115.7, -78.8 ps
     - +116.4, -78.8 ps
   * - top, setup and hold at FF
     - +169.4, -74.9 ps
     - +170.1, -74.9 ps
   * - partition, mean ``clk_core`` arrival at SS and FF
     - 260.2, 152.1 ps
     - 260.2, 152.1 ps
   * - top, mean ``clk_core`` arrival at SS and FF
     - 555.5, 333.3 ps
     - 555.5, 333.3 ps

.. code-block:: text

   readback: ok    abstract pins: 415 signal pins, 2 supply pins (VSS, VDD), 415 ports in the netlist
   readback: ok    Liberty pins ss: 415 signal pins against 415 ports
   readback: ok    timed setup ss: WNS 198.4 ps, TNS 0.0 ps
   readback: ok    timed hold ff: WNS -82.8 ps, TNS -7444.3 ps
   readback: PASS views of rimu_axc (model)
   handoff: PASS, every view written and read back into build/handoff

The model read-back times the wrapper against the level's own port
budgets with ideal clocks, so its hold figures at FF (-27.2 ps at the
partition, -82.8 ps at the top) show only that the models time, not a miss.

The committed top constraints name the 17 scan chains, while the copied
top layout still has nine. The hand-off of the top therefore warned of 16
missing scan ports in each of its constraint runs, and its SDC names only
the chains that the layout has.

Release checks
--------------

``make signoff-checks RELEASE_THREADS=3 RELEASE_PARTITION_THREADS=3
RELEASE_SIGNOFF_LEVELS=rimu_ant`` took 80 minutes, 31 of them in the
partition's whole sign-off run and 30 in the top's scan shift simulation.
It ended with exit status 2:

.. code-block:: text

   Release checks, build root build, commit 867e02e
   PASS  scan rimu_ant              scan: PASS, both chains shift all 5536 flops
   FAIL  scan rimu_axc              scan: FAIL u_ant3/out0: 7270 flops behind in3, but inverted (exit status 1)
   PASS  fourstate                  FOURSTATE PASS
   FAIL  flat func ss               FAIL: 2 flat timing targets of rimu_axc missed in func at ss (exit status 2)
   FAIL  flat func ff               FAIL: 1 flat timing targets of rimu_axc missed in func at ff (exit status 2)
   PASS  flat shift ss              PASS: flat timing of rimu_axc in shift at ss
   FAIL  flat shift ff              FAIL: 1 flat timing targets of rimu_axc missed in shift at ff (exit status 2)
   PASS  targets rimu_ant           PASS: area targets of rimu_ant
   PASS  clocks rimu_ant            PASS: clock targets of rimu_ant
   FAIL  floorplan-targets rimu_ant FAIL: 1 floorplan targets of rimu_ant missed (exit status 2)
   FAIL  targets rimu_axc           FAIL: 1 area targets missed (exit status 2)
   FAIL  clocks rimu_axc            FAIL: 1 clock targets of rimu_axc missed (exit status 2)
   PASS  floorplan-targets rimu_axc PASS: floorplan targets of rimu_axc
   FAIL  signoff rimu_ant           SIGNOFF FAIL rimu_ant (not signed off): 23 passed; failed: goals; open: slack, electrical; ... (exit status 1)
   FAIL  signoff rimu_axc           not run (RELEASE_SIGNOFF_LEVELS=rimu_ant )
   release: FAIL, 9 of 15 checks failed

Every failure is a known miss of these layouts. The scan row is chain 3's
polarity (top scan ports record). The flat timing rows give the top
routing record's figures (setup -100.1 ps and hold -88.3 ps at SS, hold
-74.9 ps at FF in ``func``, hold -13.8 ps at FF in ``shift``). The targets
rows are the partition's routed utilization (64.6%), the top's hold buffers
(10.23%) and the top's skew at SS, 129.6 ps over its 29,212 sequential
sinks. The partition's skew (60.2 ps at SS) now passes, since skew counts
sequential sinks only. The partition's sign-off run gave its earlier
figures (setup +132.1 ps, hold -3.8 ps at FF on the six listed endpoints,
122 slew pins), open on its pending rows, and failed the locked goal
``die_area_um2`` (7,742.7 against at least 8,150 um2), which the fixed
outline answers. In the clone there is no locked copy beside the project,
so its lock check was not applicable rather than failed.

Seen to fail
------------

Each check was seen to fail on a bad input. These runs were made from the
working checkout just before commit 867e02e, which then only added the
last error line to a row that has no verdict line.

* ``make signoff-checks BUILD_ROOT=build/h_release/empty`` on an empty
  build root failed 14 of 15 rows, each with its reason (``scan: FAIL no
  netlist at ...``, ``FAIL: flat timing not judged``, the targets scripts'
  own lines or the missing database), and passed the four-state simulation,
  which reads only the RTL. The sign-off rows failed as not run, because
  the configurations read ``build/``. It ended ``release: FAIL, 14 of 15
  checks failed`` with exit status 2.
* The model read-back on a copy of the partition's views whose tt Liberty
  lacked ``cfg_ack`` failed with ``Liberty pins tt: 256 signal pins against
  257 ports``.
* ``make handoff`` on that empty build root stopped at ``handoff: FAIL no
  build/h_release/empty/rimu_ant/6_final.odb``.

Not run
-------

* ``make signoff`` itself, whose build takes hours at the top. Its build
  rows run ``make LEVEL=rimu_ant gds views`` and ``make LEVEL=rimu_axc
  gds`` in ``build/``.
* The top's whole sign-off run (2.5 hours at 12 jobs). The check above was
  made with ``RELEASE_SIGNOFF_LEVELS=rimu_ant``, so the top's sign-off row
  failed as not run.
* The read-back of the shift-mode SDC. Only the functional one is read
  back.

Partition hand-off on the signed-off partition
----------------------------------------------

``make LEVEL=rimu_ant PARTITION_BUILD=build/rimu_ant THREADS=4
handoff-level`` on the partition of commit 6c954be first stopped at its
first Liberty: the target had moved the extracted SPEF out of the work
folder, and the partition's view script, which reads it there since it
times the final extraction, found none (``views: no parasitics``). With a
copy instead (commit fbef1f6) the target passed, and ``handoff-readback``
passed both steps. The abstract and the three Liberty files equal the
views in ``build/rimu_ant/views`` byte for byte. The netlist read-back
gives +126.9 ps setup at SS and +2.0 ps hold at FF, sign-off's figures.
The model step, which times the Liberty model as a cell of its own in a
wrapper with the partition's functional constraints, reads -35.3 ps of
hold at FF; it shows that the views load and time, and judges no slack.
Then ``make THREADS=4 handoff`` at commit 7f2c917 wrote and read back
both levels, the top from the routed top of run fbef1f6 (record of the top
probe route, repair and final route), in 28 minutes beside a sign-off run:
``handoff: PASS, every view written and read back into build/handoff``.
The top's netlist read-back, with its SPEF and the written SDC, gives
-42.7 ps setup at SS, -16.9 ps hold at TT and -29.3 ps hold at FF, the
figures of that layout's whole sign-off run; its Liberty model, as a cell
in a wrapper, loads and times at all three corners (431 pins). The views
were not committed.
