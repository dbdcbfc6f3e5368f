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
  is built. Each bank then gets a BUFx12 of its own at its clock pin, fed
  from the tree level that clocks it about 30 ps ahead of the free
  registers, because the banks' inputs need 50 ps of hold.
* Delay chains of BUFx2 ahead of the clock gates. The tree builder balances
  a gate's clock pin, not the registers behind it, so each gate whose
  registers arrive early gets the chain that brings their mean arrival to
  the free registers' (840 cells on 315 gates).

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
     - 365.5 to 363.2
     - 233.7 to 231.7
     - top clock tree, before repair
   * - Partition mean register arrival from its pin
     - 197.1
     - 115.1
     - routed partition
   * - Partition mean register arrival from the top's port
     - 562.6 to 560.3
     - 348.8 to 346.8
     - sum of the two rows above
   * - Top mean register arrival, ``clk_core``, before repair
     - 553.2
     - 327.5
     - top clock tree
   * - Top mean register arrival, ``clk_core``, after repair
     - 542.9
     - 323.5
     - top clock tree

The runs are those of commit d1d17d1 (top clock tree record). The levels
are matched at SS, where the delay buffers are added one at a time, and
before repair the top's registers come 7.1 to 9.4 ps before the
partitions'. Hold repair and sizing move the top's mean 10.3 ps earlier at
SS. At FF the top's registers come 19.3 to 21.3 ps before the partitions'
before repair, because the partition's tree and the top's delay buffers
scale differently between the corners.
