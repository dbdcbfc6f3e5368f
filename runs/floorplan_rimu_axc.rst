Top floorplan for routing
=========================

The top's first detailed route left 16,711 of its 21,175 markers in the
band north of the banks over the centre two slices (top routing record).
The scheduler, the merge and the output stage are placed there, and
their density explains the markers. ``runs/scripts/cell_density.tcl``
maps the cell area of a stage in 25 x 10 um tiles against the tile area
outside the macros. After the clock tree of that route the band reached
71%, with 31 tiles over 50%, while the rest of the strip north of the
banks held under 10%. The placer had packed the cluster to its density
target of 0.60, and the tree, the gate delay chains and 12,151 hold
buffers then came on top.

Two floorplans were tried on the current RTL, each from synthesis in a
folder of its own (``BUILD_ROOT``), with the partition views of the
previous partition layout. Both global routes keep more of M2 and M3 for
pin access than before (adjustments 0.60 and 0.45, from 0.45 and 0.35).
A third global route repeated the first trial's with the old adjustments.

.. list-table:: Trials, setup at SS, hold at SS and FF
   :header-rows: 1

   * - Trial
     - Band peak after the tree
     - Clock tree stage
     - Global route rounds, wire
     - Global route parasitics
   * - 130 um core, density 0.60 (routing record, previous RTL)
     - 71%, 31 tiles over 50%
     - -155.5 ps; +5.8, -29.7 ps
     - 1.250 m
     - -253.9 ps; -19.0, -43.0 ps
   * - 130 um core, density 0.45
     - 56%, 18 tiles
     - -47.3 ps; -24.2, -50.5 ps
     - 14 rounds, 1.333 m
     - -462.3 ps; -176.8, -126.6 ps
   * - the same tree, old adjustments
     -
     -
     - 12 rounds, 1.291 m
     - -386.7 ps; -241.0, -126.1 ps
   * - 141 um core, density 0.35
     - 49%, none
     - -50.4 ps; -16.6, -39.7 ps
     - 13 rounds, 1.248 m
     - -210.6 ps; -35.7, -62.1 ps

A lower density alone did not spread the cluster much. At 0.45 the placer
reached its target over the same x range, and global routing then needed
14 rounds against overflow and lost about 400 ps of setup between the tree
and its own parasitics. The old adjustments gave the same loss, so it comes
from the placement, not from the reserved layers. The taller core with a
density of 0.35 kept the cluster under 50% and lost 160 ps, against 98 ps
for the 0.60 placement. It is the committed floorplan (commit bfaabca): a core of
883.3 x 141.2 um in a die of 887.7 x 145.5 um (6.1:1).

The floorplan stage sizes the core by partitions by outline, banks and
synthesized cells grown by a tenth. That estimate fills 48% of the 141 um
core, and the floorplan reports 47.5% (59,278 um2 in 124,735 um2) before
the cells grow.

The top's synthesis stamp counts the partition's RTL files, although the
partition is a black box there. The FIFO change merged after these trials
therefore stamps the top's synthesis as stale. A fresh synthesis of the
top gave a netlist identical to the trials' byte for byte, so the trials'
later stages were run with ``make tcl`` on their own databases.

Detailed route of the 141 um core
---------------------------------

The router ran on the trial's global route with three passes allowed
(``ROUTE_PASSES=3`` through ``make tcl`` on ``flow/rimu_axc.route.tcl``, 8
threads, at a lower priority than the partition's route beside it). Its
first pass took 88 minutes and left 17,586 markers, against 21,175 on the
130 um core at a density of 0.60. The mix of kinds is nearly the same:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    502      0    347      0     59      0     11      0
   EOL                  0    532      0    128      0    181      0     30      0      8      0      2
   Metal Spacing       39    330      0    834      0   1035      0    154      0     50      0     11
   Min Area             0      0      0      0      0     22      0      0      0      0      0      0
   Recheck              8   2662      0   1606      0    876      0    208      0     54      0      7
   Short                0    757     37    322     11    825     41    188      9    142      6      1
   eolKeepOut           0   4074      0    490      0    819      0    129      0     33      0      6

Markers per cell are now about those of the partition's first pass
(8,656 in 31,300 cells against 17,586 in about 60,000). The partition's
second pass cut its markers by seven eighths, while the top's second pass
was at 12,223 markers after 30% of the die and 34 minutes, and was
stopped when this record was written. The router writes no database
before its last pass, so this floorplan has no routed database yet, and
the markers' positions are not known.

The new partition layout is 0.49 um wider than the views that these
trials used, so the top must be floorplanned again on the new views in any
case. ``runs/images/rimu_axc_5_1_cts.png`` is the clock tree stage of the
141 um trial: the scheduler, merge and output stage spread north of the
centre banks, and the writers' bands lie along the partitions.

The project's target scripts on that stage (``make floorplan-targets``,
``targets`` and ``clocks PARTITION_INSERTION_PS=223`` with
``TARGETS_STAGE=5_1_cts``):

.. code-block:: text

   ok    utilization: 49.8% of 124735 um2 core (target 52.0% +- 3.0)
   ok    plain channels: 25 channels, 12 without cells, widest of those 1.86 um (limit 12.0 um)
   FAIL  hold buffer area: 11.43% (limit 10.0%), 13384 buffers, 975.7 um2
   ok    SLVT share: 6.72% (limit 35.0%), 3907 cells
   FAIL  insertion delay ss: 721.2 ps at u_regfile.partition[3].issue_data[0]$_DFF_P_/CLK (limit 595.0 ps)
   FAIL  skew ss: 264.7 ps (limit 100.0 ps)
   ok    insertion delay ff: 477.2 ps at u_ant0/clk_core (limit 595.0 ps), with the partition's 223.0 ps budget inside
   FAIL  skew ff: 162.6 ps (limit 100.0 ps)
