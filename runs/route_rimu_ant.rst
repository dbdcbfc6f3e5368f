Partition routing and sign-off
==============================

The partition was routed from its global-route database of commit 34cb812
(``make LEVEL=rimu_ant THREADS=8 route``). Detailed routing took 75 minutes
at 8 threads and ended with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:04:04, elapsed time = 01:14:50, memory = 10313.68 (MB)
   Total wire length = 222030 um.
   Route: 0 markers left

The finish stage first stopped at fill placement (``DPL-0050 No fillers
found for RVTN``), because it was given only the LVT fill while the rows
hold cells of all three flavours. With the fill of every flavour it placed
93,404 fill cells and wrote the GDS.

First whole sign-off run
------------------------

``signoff run signoff/rimu_ant.toml -j 6`` on that layout (commit 26d9577
for the configuration) passed 25 checks and failed three:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - structure
     - 5 unread inputs
     - ``cfg_addr[1:0]`` and ``cfg_wdata[15:13]`` are unused by design (byte
       addresses of 32-bit registers, no field in bits 15:13). Listed under
       ``[[allow]]`` with that reason.
   * - electrical
     - 153 pins over the 250 ps slew limit at SS, 25 at FF
     - The worst were the clock gates' ``SE`` pins on ``test_mode`` (443 ps),
       a net that case analysis kept from every repair. The new electrical
       repair stage on the routed database (``flow/eco.tcl``) frees
       ``scan_en`` and ``test_mode``, repairs and routes the touched nets
       again.
   * - record
     - no row in runs/signoff.csv
     - The next whole run records its figures.

Every slack item passed in both modes at SS, TT and FF, as did DRC, LVS,
IR drop, clocks, crossings, equivalence, gate-level simulation, coverage and
mutants. The run's figures:

.. code-block:: text

   setup_slack_ns=0.10862 hold_slack_ns=0.001254 power_mw=12.623
   cell_area_um2=4702.9 core_area_um2=7315.7 wire_length_um=2.2203e+05

The electrical repair stage (``make LEVEL=rimu_ant ECO=1 eco``) buffered
``test_mode`` with 3 cells and took the wires off 8 nets. Its first version
extracted the routed wires before its detailed route. Extraction drops the
router's patches from the block, and the router then found 417,386
violations at 30% of its first pass, so that run was stopped. The second
version judged placement estimates, but its detailed route re-routed the
whole partition rather than the 8 nets, and did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 563.
   [INFO DRT-0199]   Number of violations = 448.

Each pass took about 20 minutes on 4 threads, so the run was stopped and
the stage made optional. The layout stays the detailed route with fill, and
the slew misses stand in signoff/pending. Not tried: destroying every wire
and routing again from the saved guides, or an incremental route of the
touched nets alone.

Second whole sign-off run
-------------------------

With the unused inputs listed and the slew misses in signoff/pending,
``signoff run signoff/rimu_ant.toml -j 5 --record`` on the same layout
(configuration and pending list of commit 5a18629) gave:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 283 s
   PASS  slack        30 of 30 items passed, 287 s
   PASS  drc          3 of 3 items passed, 1234 s
   PASS  ir           2 of 2 items passed, 1008 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rimu_ant (not signed off): 26 passed; open: electrical

IR drop was 0.35% (2.43 mV), against the partition's share of 1.5%.
Three mutants survive, as listed in the testbench record. The scan shift
simulation (``tests/scan/run.sh``) on the routed netlist shifted both chains
through all 5,530 flops with no mismatch:

.. code-block:: text

   scan: chain 0 holds 4874 flops, 977 bits compared, 0 mismatches
   scan: chain 1 holds 656 flops, 5195 bits compared, 0 mismatches
   scan: PASS, both chains shift all 5530 flops

.. image:: images/rimu_ant_layout.png

Targets of the routed partition
-------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Limit
   * - clk_core insertion delay (``make clocks``)
     - 222.6 ps at SS, 130.9 ps at FF
     - 350 ps
   * - clk_core mean register arrival
     - 197.1 ps at SS, 115.1 ps at FF
     -
   * - Skew, registers and clock gates
     - 127.9 ps at SS (miss), 76.1 ps at FF
     - 100 ps
   * - Hold buffers (``make targets``)
     - 4.99% of cell area (3,221 buffers)
     - 8%
   * - SLVT share
     - 5.00% of cells
     - 35%
   * - Utilization (``make floorplan-targets``)
     - 58.0% at the floorplan, 64.6% routed (miss)
     - 58%

The skew at SS is set by the clock gates' own clock pins, which the tree
builder drives 80 to 130 ps ahead of the registers behind them. The
routed core holds the clock tree and 3,221 hold buffers that the floorplan
did not count, so the routed utilization is 6.6 points over the target.
