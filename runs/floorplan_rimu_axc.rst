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
