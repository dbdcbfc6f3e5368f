Partition repair on the routed database
=======================================

The partition's second whole sign-off run missed hold by 3.8 ps at FF on
six scan shift paths and slew on 122 pins at SS (partition routing and
sign-off record). Both need a repair on the routed wires, so the ECO stage
(``make LEVEL=rimu_ant ECO=1 eco``) was written again:

- ``flow/extract.tcl`` extracts the routed database in a session of its
  own, with the platform's cut resistances set on the technology's cut
  layers, and writes ``5_3_route.spef``. An extraction in the repair's own
  session drops the router's patches from the block (partition routing
  record), so the repair never extracts.
- ``flow/eco.tcl`` reads that file at both corners, frees ``scan_en`` and
  ``test_mode``, runs ``repair_design`` and ``repair_timing -hold`` with
  their own margins (``ECO_SLEW_MARGIN``, ``ECO_CAP_MARGIN``,
  ``ECO_HOLD_MARGIN_PS``), locks every cell that the repair left as it
  was while the rest are legalized, takes the wires off every net of an
  added, resized or moved cell, and routes again (incremental global
  route, then the detailed router).

The stage's own report before the repair agrees with sign-off on the same
layout:

.. code-block:: text

   5_4_eco_before ss: setup WNS 132.1 ps, TNS 0.0 ps, hold WNS 8.7 ps
   5_4_eco_before ff: setup WNS 474.0 ps, TNS 0.0 ps, hold WNS -3.8 ps
   max slew: 122 pins VIOLATED, worst _41116_/A1 250.00 281.97 -31.97

Sign-off read +132.1 ps setup, -3.8 ps hold at FF and 122 slew misses with
the worst at 282 ps on the same database.

First round: 10 ps hold margin, 20% slew margin
-----------------------------------------------

At 10 threads (``make LEVEL=rimu_ant THREADS=10 ECO=1 eco``, with the
margins of the first version of the stage) the repair found 195 slew
violations and 249 hold endpoints under the margin, resized 11 cells and
added 250 buffers and 253 hold buffers. The stage took the wires off 453
nets (956 nets touched). The router re-examines the whole partition in
each pass, whatever the size of the change:

.. code-block:: text

   pass 0: 4,208 violations, 16.9 minutes
   pass 1:   616 violations, 15.0 minutes
   pass 2: [ERROR DRT-1231] Pin u_array.g_cell\[3\].u_cell.product_carry\[21\]$_DFF_P_/D
           does not have access point

The router stopped at the start of its third pass on a pin of a cell that
the repair had not touched, and wrote no database.

Second round: 2 ps hold margin, 3% slew margin
----------------------------------------------

Since the stage's extraction matched sign-off's figures, the margins were
cut to 2 ps of hold and 3% of slew (the stage's defaults now). The repair
then found 21 slew violations (21 nets) and 15 hold endpoints, and added 28
buffers and 15 hold buffers; 43 cells and 79 nets were touched. This round
ran at 3 threads beside the top's detailed route, and its router passes take
about 55 minutes each there.

The router's passes in this round (pin access 14 minutes first):

.. code-block:: text

   pass 0: 865 violations, 53 minutes on 3 threads
   pass 1: 446 violations, 47 minutes
   pass 2: 443 violations, 21 minutes
   pass 3:   3 violations, 22 minutes
   pass 4:   0 violations,  2 minutes
   ECO: 0 markers left

The routed repair took 2 hours 25 minutes in the router at 3 threads
(``make LEVEL=rimu_ant THREADS=3 ECO=1 eco``, the stage of commit 65617ec).
A session of its own extracted the repaired database as the stage does and
timed it (``flow/extract.tcl`` and a report script in a scratch folder):

.. code-block:: text

   5_4_eco_after ss: setup WNS 133.6 ps, TNS 0.0 ps, hold WNS 12.9 ps
   5_4_eco_after ff: setup WNS 474.0 ps, TNS 0.0 ps, hold WNS 2.8 ps
   slew violators: 0

The repaired layout is not yet the partition's final layout. ``make
LEVEL=rimu_ant ECO=1 gds`` filled and streamed it, but the next call, which
wrote the views, was made without ``ECO=1``: the finish stage's stamp then
named the unrepaired route as its input, and make filled and streamed that
again, with the views from it. The partition's final layout, its views and
its third whole sign-off run (below) are therefore those of the unrepaired
route, which the top's layout also holds. ``ECO=1`` must be given to every
later call.

Third whole sign-off run
------------------------

``signoff run signoff/rimu_ant.toml -j 6 --record`` on the refilled
unrepaired layout (commit 65617ec) gave the figures of the second run
exactly (setup +132.1 ps, hold -3.766 ps at FF on the same six endpoints,
122 slew pins, worst 282 ps). With those two items in signoff/pending it
ends in SIGNOFF OPEN: 25 checks passed, slack and electrical open.
