Top power grid: M5 straps in the bank channels
==============================================

The whole sign-off run of the routed top of flow commit fbef1f6 failed its
IR drop limit on VDD: 1.70% (11.9 mV, limit 1.5%) at
``clkbuf_leaf_59_clk_core``. VSS dropped 1.37%. The average drop was
0.11 mV, so the miss is local.

Reading
-------

Read from sign-off's ``ir`` folder of that run (``VDD.voltage.csv``, the
cells' powers and the layer resistances in ``VDD.tcl``) and from the
top's ``3_pdn.odb``:

- The lowest 41 rail points (below 0.6925 V) lie in three places, each at
  a row end beside a bank: x = 532.4 to 535.1 um, y = 87.2 um (the
  channel between ``u_bank[9]`` and ``u_bank[8]``: its leaf buffer, the
  bank feed's two delay buffers and eight delay buffers of the free
  registers and gates, 35 uW in the leaf buffer alone); x = 754.0 um (the
  same channel of slice 3, ``clk_bank_buffer5``, 37 uW); and x = 152.3 um
  (``clk_core_split_buffer21``, 54 uW, at the end of a row that stops at a
  bank).
- Each logic channel between the two banks of a pair has rows 6.858 um
  wide. The core's M5 straps stop at the banks' 2 um halo. At the shared
  grid's pitch (5.4 um, offset 0.3 um) six of the eight channels have one
  VDD strap, up to 5.2 um from a row end; the channel at 532.4 um has its
  strap at 537.252 um, 4.9 um from the clock buffers at its west end. The
  current of those buffers runs that far along the 18 nm M1 and M2 rails.

Fix (flow/rimu_axc.pdn.tcl)
---------------------------

The top defines its core grid itself, with the M5 straps at a 5.04 um
pitch and a 1.206 um offset; M1, M2, M6 and M7 and the macro grids are as
before, and the partition's grid is unchanged (its stage stamps too).
The channels of a slice stand 45.36 um apart, nine times 5.04 um, so
both channels of a slice see the same straps; over the four slices the
offset range 0.918 to 1.512 um puts a VDD and a VSS strap inside each
channel within 2 um of both of its row ends, and 1.206 um is its middle.
The pitch adds 7% to the core's M5 straps.

Trial
-----

``runs/scripts/ir_grid_trial.tcl`` on the routed top of flow commit
fbef1f6 (``5_4_repair.odb``), with each cell's power and each layer's
resistance from that sign-off run and OpenROAD's ``analyze_power_grid``
fed over every M7 strap, as sign-off feeds it. Run at commit cf35859 of
the flow, 3 threads, about 9 minutes:

.. list-table::
   :header-rows: 1

   * - Grid
     - Farthest channel point from a VDD strap
     - VDD drop
     - VSS drop
     - Worst point
   * - Shared (5.4 um, offset 0.3 um), as routed
     - 5.232 um
     - 1.70%
     - 1.37%
     - ``clkbuf_leaf_59_clk_core`` (both nets)
   * - Top's own (5.04 um, offset 1.206 um)
     - 2.52 um (the middle between two straps)
     - 0.89%
     - 0.93%
     - VDD: the partitions' supply points (``u_ant1``, ``u_ant2``);
       VSS: ``clk_core_split_buffer21`` at x = 152.3 um

The first row equals sign-off's figures to the digit, so the trial's
analysis reproduces sign-off's on this layout. The second row keeps
every cell and wire of that layout and changes only the grid, so it does
not show what the new straps do to placement and routing, and sign-off
has not run on a layout with them. Two other settings were tried first,
with an earlier form of the script that gave the same first row: 5.04 um
at a 0.846 um offset put the channel straps inside the banks' halo, where
pdngen cuts them (VDD 1.77%), and 5.4 um at 2.214 um gave VDD 1.30% and
VSS 0.93%.

Open
----

The fix reaches sign-off with the next top run. The pending IR row stays
until a whole sign-off run of a layout built with it passes.
