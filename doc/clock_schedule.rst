Clock schedule
==============

``clk_core`` enters the top on the north edge at the centre. The top's
clock tree stage (``flow/rimu_axc.cts.tcl``) builds two parts from that
port:

* A symmetric trunk to the four partition clock pins. The root buffer
  stands at the centre, 6 um above the partitions' north edge, and drives
  two arms of four BUFx12 repeaters, 65.1 um apart, to the middle of each
  half. There each arm splits into two equal branches of one repeater each,
  which end on the clock pins of that half's two partitions. Every pin sees
  the same buffers and the same wire lengths, so the pins stay matched at
  every corner without padding.
* The register tree of the top's own registers, built by OpenROAD's tree
  builder from the same port. The banks are taken off the tree before it
  is built, and each bank gets a BUFx12 of its own beside the nearest leaf
  buffer of its clock, fed from that leaf's input.

Delay buffers (BUFx12) then go ahead of whichever part is early, until the
top's mean register arrival equals the partition pins' arrival plus the
partitions' own mean register arrival. The receive clocks are balanced the
same way, with each partition's ``clk_rx`` pin joined straight to its port.

Offsets
-------

No register at either level is clocked apart from its tree, so the
schedule holds no offset, and every register counts in the skew. The
partition clock pins are not sinks: they are clocked ahead of the top's
registers by the partition's own mean register arrival, so that registers
on the two sides of a partition port (``pk_*``, ``cfg_*``, ``frm_strobe``,
scan and reset) see the same edge. The partition's port budgets, which
count from its own mean arrival, then hold at the top as they stand.

.. list-table:: Latency at SS and FF
   :header-rows: 1

   * - Point
     - SS (ps)
     - FF (ps)
     - Run
   * - Partition clock pins, ``u_ant0`` to ``u_ant3``
     - 338.3 to 335.8
     - 217.3 to 215.2
     - top clock tree, before repair
   * - Partition mean register arrival from its pin
     - 197.1
     - 115.1
     - routed partition
   * - Partition mean register arrival from the top's port
     - 535.4 to 532.9
     - 332.4 to 330.3
     - sum of the two rows above
   * - Top mean register arrival, ``clk_core``
     - 541.0
     - 322.2
     - top clock tree, before repair

The levels are matched at SS, where the delay buffers are added one at a
time, and the top's registers come 5.6 to 8.1 ps after the partitions'.
At FF they come 8.1 to 10.2 ps before, because the partition's tree and the
top's delay buffers scale differently between the corners.
