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
