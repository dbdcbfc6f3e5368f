make signoff of commit 05ddf2b
==============================

``make signoff`` from a clean checkout of commit 92d6de6 failed the top's
levels item on the partition: ``rimu_axc:levels:rimu_ant: no run of its
own has judged this GDS``. The levels check looks for a whole partition
run whose inputs hold the digest of ``build/rimu_ant/6_final.gds`` as the
top's run finds it. Commit 5c2efe8 keeps every level's settings out of
the environment of a call of another level's make and of the release
script (``CLEAN_ENV`` in the Makefile), and commit 05ddf2b lets the
one-round repair stage run again on a pin without an access point, which
stopped the partition's build from an empty folder in this session. This
record gives what was run on both commits. The top's build of the
release run had not ended when the session's runs were stopped, so the
top's sign-off run, and with it the levels item, did not run here.

Dry runs of the top's build
---------------------------

``bash tests/level_env/run.sh`` (in ``make ci`` as ``ci-level-env``)
stamps the partition's stages on a copy of the flow, puts empty files in
place of its layout, dated in stage order, and runs ``make -n LEVEL=rimu_axc
THREADS=2 gds`` from a shell and from a recipe of the partition's make.

On the files of commit 92d6de6 (the script copied into a clone of that
commit)::

    PASS  top build from a shell: only the partition's GDS is copied among its views
    FAIL  top build from a recipe of the partition's make: the partition would be built again
          stamp: Files .../stamps_before/repair and build/rimu_ant/stamps/repair differ
          command: EXTRACT_INPUT=5_3_route openroad ... flow/extract.tcl ...
          command: REPAIR_OUTPUT=5_4_repair openroad ... flow/repair.tcl ...
          command: openroad ... flow/finish.tcl ...
    LEVEL ENV FAIL: 1 of 2 calls would build the partition again

On commit 5c2efe8 both calls pass (``LEVEL ENV PASS``), and the CI dry
run of commit 5c2efe8 from a clean clone with an empty HOME printed
``ci: every check passed`` in 23 min 5 s, beside the partition's build.

Partition from an empty build folder
------------------------------------

``make LEVEL=rimu_ant THREADS=6 gds views`` on flow commit 5c2efe8 gave
the placement and clock tree figures of the partition at 58% record
(+186.6 ps and +156.5 ps at SS) and a global route of +119.1 ps at SS
(+118.9 ps there). The repair stage added 7 slew buffers, and its router
stopped in its second pass::

    [ERROR DRT-1231] Pin u_array.g_cell\[6\].u_cell.product_sum\[2\]$_DFF_P_/D does not have access point

With commit 05ddf2b the stage ran again from the same route: its first
attempt stopped on the same pin in the same pass, and its second took
that pin's net (``u_array.g_cell[6].u_cell.level4_sum[2]``) off too, 14
nets and 7 wires in all::

    repair: attempt 1 stopped on u_array.g_cell\[6\].u_cell.product_sum\[2\]$_DFF_P_/D without access (DRT-1231); its net is routed again
    Repair: 7 cells added, resized or moved, 14 nets touched, 7 wires taken off
    Repair: 0 markers left
    6_final ss: setup WNS 120.6 ps, TNS 0.0 ps, hold WNS 15.9 ps
    6_final ff: setup WNS 473.2 ps, TNS 0.0 ps, hold WNS 4.2 ps

The router converged in five passes (528, 389, 387, 9 and 0 markers). The
GDS's SHA-256 is ``7b66d7b4ba2a7055e3da7944f3031fedd2daa9a064a4e92c03b06a5a1d48be80``.

The release run
---------------

``make signoff`` ran from a fresh clone of commit 05ddf2b whose ``build``
linked to the build folder above. Its first step, ``make LEVEL=rimu_ant
THREADS=6 gds views``, built no stage and copied the GDS among the views.
The release script's environment, read from the running process, held
none of the level settings (no ``REPAIR_HOLD_MARGIN_PS``, ``DESIGN``,
``RTL_FILES`` or ``VT_LIST``). The first call was stopped in the top's
global placement and the command started again, so that every check below
is of one call. Its partition rows::

    PASS  fourstate                  FOURSTATE PASS
    PASS  scan rimu_ant              scan: PASS, both chains shift all 5536 flops
    PASS  targets rimu_ant           PASS: area targets of rimu_ant
    PASS  clocks rimu_ant            PASS: clock targets of rimu_ant
    PASS  floorplan-targets rimu_ant PASS: floorplan targets of rimu_ant
    PASS  signoff rimu_ant           SIGNOFF PASS rimu_ant: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The lock check had no locked copies to compare in that clone's place, so
it was not applicable there; in the project's own checkout ``signoff
lock`` gave ``LOCK PASS``. The partition's run judged setup +120.6 ps at SS
and hold +4.2 ps at FF, 4,733.3 um2 of cells, 243,881 um of wire and
12.795 mW. Its own targets: insertion 298.1 ps at SS and 182.6 ps at FF,
skew 39.2 ps at SS and 33.9 ps at FF, hold buffers 5.01% (3,251), SLVT
5.74%, utilization 58.2%.

The run's ``build/signoff/rimu_ant/report.json`` gives the digest
``7b66d7b4...48be80`` for ``build/rimu_ant/6_final.gds``, and the file
held that digest when the run ended and again when the top had reached
its clock tree and global route; the partition's stage stamps were the
same as before the release started, byte for byte.

Not run
-------

The release run was stopped in the top's global route (10 threads), in
the router's extra iteration 26 of 50 for overflow, after its clock tree
stage (-14.7 ps at SS, +8.3 ps at FF), since the top's route and sign-off
run would not have ended within the session. The top's sign-off run, its
own checks and so the levels item of a whole ``make signoff`` were not
run, and the release summary was not written.
