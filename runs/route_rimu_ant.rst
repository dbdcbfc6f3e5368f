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

Layout of the current RTL
-------------------------

The FIFO flush handshake and the held flush acknowledge (Specification,
FIFO flush) changed the partition's RTL after that run, so the partition
was laid out again from synthesis with the committed flow (commit 28ba1ca,
``make LEVEL=rimu_ant THREADS=6 gds``, then ``views``). Placement now frees
``scan_en`` and ``test_mode`` while it buffers ports and repairs slew.

Synthesis gave 27,900 cells (3,856.3 um2), and the floorplan sized a core
of 121.45 x 60.48 um (7,345 um2) in a die of 123.61 x 62.64 um, 0.49 um
wider than before. The router ended with no violation after seven passes
in 113 minutes on 6 threads, beside a top route on 8 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8656.
   [INFO DRT-0199]   Number of violations = 1076.
   [INFO DRT-0199]   Number of violations = 814.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:37:02, elapsed time = 01:52:49, memory = 9720.67 (MB)
   Total wire length = 222987 um.

.. list-table:: Stage reports at SS and FF
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at SS, FF
   * - clock tree
     - +152.0 ps
     - +23.0, +7.9 ps
   * - global route
     - +99.9 ps
     - +10.0, -3.4 ps
   * - finish (extracted)
     - +303.0 ps
     - -33.5, -25.6 ps

The finish report's hold differs from sign-off's, as it did on the first
layout (-15.8 ps there against +1.3 ps at sign-off). The project's target
scripts on the routed database (``make LEVEL=rimu_ant floorplan-targets``,
``targets`` and ``clocks``):

.. code-block:: text

   FAIL  utilization: 64.6% of 7345 um2 core (target 58.0% +- 3.0)
   ok    hold buffer area: 5.05% (limit 8.0%), 3269 buffers, 238.3 um2
   ok    SLVT share: 5.80% (limit 35.0%), 1842 cells
   ok    insertion delay ss: 241.6 ps at u_coef.g_word[10].word[0]$_DFF_P_/CLK (limit 350.0 ps)
   FAIL  skew ss: 146.0 ps (limit 100.0 ps), 78.2 ps at u_packer.u_beat_gate.u_icg/CLK to 224.1 ps at u_coef.g_word[10].word[0]$_DFF_P_/CLK, 4931 sinks
   ok    insertion delay ff: 139.2 ps at u_coef.g_word[10].word[0]$_DFF_P_/CLK (limit 350.0 ps)
   ok    skew ff: 84.3 ps (limit 100.0 ps), 45.8 ps at u_packer.u_beat_gate.u_icg/CLK to 130.1 ps at u_coef.g_word[10].word[0]$_DFF_P_/CLK, 4931 sinks

At 58% the routed cells (4,745 um2) would need a core of about 8,181 um2,
127.9 x 64.0 um at 2:1, in a die of about 130.1 x 66.1 um.
``runs/images/rimu_ant_layout.png`` is the picture of this layout's GDS.

A layout of the RTL before the held acknowledge (the same flow, 8 threads)
had also routed clean, in 89 minutes (8,702, 1,120, 797, 21, 4, then 0
violations), with setup +363.3 ps at SS in its finish report. It was not
signed off, because the RTL changed under it.

Second whole sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rimu_ant.toml -j 8 --record`` on this layout (commit
2303696) took 26 minutes and ended in SIGNOFF FAIL: 25 checks passed,
slack failed and electrical stayed open.

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 194 s
         fail hold/func/FF: -0.003766 ns (at least 0), u_history.read_sample[48]$_DFF_P_/QN to u_history.g_carrier[0].carrier_samples[205]$_SDFF_PP0_/SI; 6 of 11111 endpoints miss, by 0.009168 ns in all
   OPEN  electrical   17 of 19 items passed, 190 s
         fail slew/func/SS: 122 pins over; worst _41116_/A1 0.282 ns (at most 0.25)
   SIGNOFF FAIL rimu_ant (not signed off): 25 passed; failed: slack; open: electrical

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - This run
   * - setup at SS
     - +108.6 ps
     - +132.1 ps
   * - hold at FF
     - +1.3 ps
     - -3.8 ps, 6 scan shift endpoints
   * - slew at SS
     - 153 pins, worst 443 ps (``test_mode``)
     - 122 pins, worst 282 ps
   * - cell area
     - 4,702.9 um2
     - 4,720.4 um2
   * - power
     - 12.623 mW
     - 12.667 mW

Freeing the test inputs at placement removed the ``test_mode`` misses. The
slew misses left are the QN nets of flops with 15 loads in the systolic
delay lines (``_02339_`` from ``u_array.g_cell[2].g_delayed.delay_stage[18]``
reads 279 ps at the driver and 282 ps at its loads) and clock gates' ``SE``
pins at 274 ps. Placement's repair met the limit, so the routed wires add
the rest. The hold misses are scan shift paths between neighbouring
history registers. Both need a repair on the routed database, which this
run did not have, and both stand in signoff/pending. A check of the
pending rows alone (``--only lock,slack``) then reads slack as OPEN.

Bench, coverage, mutants, gate-level simulation, equivalence, crossings,
DRC, LVS, routing, power and IR drop all passed on this layout.
