Clock schedule
==============

``clk_core`` enters the top on the north edge at the centre. The top's
clock tree stage (``flow/rimu_axc.cts.tcl``) builds two parts from that
port:

* A symmetric trunk to the four partition clock pins. The root buffer
  stands at the centre, 6 um above the partitions' north edge, and drives
  two arms of repeaters at most 90 um apart to the middle of each half.
  There each arm splits into two equal branches of one repeater each, which
  end on the clock pins of that half's two partitions. Every pin sees the
  same buffers and the same wire lengths, so the pins stay matched at every
  corner without padding. Every trunk cell is a BUFx16f at the fastest
  threshold.
* The register tree of the top's own registers, built by OpenROAD's tree
  builder from the same port with BUFx16f at the fastest threshold. Every
  clock gate is an ICGx3 at the fastest threshold. The builder balances
  the gates' clock pins with the free registers and leaves the gates' own
  trees out of the balance (``-no_insertion_delay``); each of its nets
  above the leaves that drives more than eight loads is split into groups
  of at most eight nearby loads, each behind a BUFx16f of its own.
* The registers' target is the mean arrival of the gated registers, which
  are nine in ten of the top's registers. The banks are taken off the tree
  before it is built. Each bank then gets a BUFx16f of its own at its clock
  pin, fed from the level above its nearest leaf, and is padded with BUFx2
  when it is more than 20 ps ahead of its scheduled offset and moved up a
  level when it is more than 10 ps behind. Each leaf of free registers is
  then padded to the target with a BUFx4f chain, and each clock gate whose
  registers come early with a BUFx2 chain.

Delay buffers (BUFx16f) then go ahead of whichever part is early, until the
top's mean register arrival equals the partition pins' arrival plus the
partitions' own mean register arrival. The receive clocks are balanced the
same way, with each partition's ``clk_rx`` pin joined straight to its port.
A second trim of the free leaves (which may also take padding out), the
gates (which may move up a level when late) and the banks follows, and the
tree's cells are legalized and held in place before the timing repair.
The figures of each step are in the record of the top clock tree on fast
buffers. The tables below are of earlier layouts (their runs are named).

Offsets
-------

The top schedules one offset, for the banks, and the partition schedules
none (``flow/offsets/rimu_axc.tcl`` and ``flow/offsets/rimu_ant.tcl``). An
offset counts from the mean arrival of its level's own registers, and
``make clocks`` checks each of its sinks against it at SS and at FF.

.. list-table:: Scheduled offsets
   :header-rows: 1

   * - Offset
     - Sinks
     - SS (ps)
     - FF (ps)
     - Paths served
   * - ``banks``
     - ``clk`` of ``u_bank[0].u_ram`` to ``u_bank[15].u_ram``
     - -45.0, measured -53.5 to -26.4
     - -25.0, measured -38.2 to -7.4
     - hold from the writers' registers into the banks' ``ce_in``,
       ``we_in``, ``addr_in`` and ``wd_in``

The banks' Liberty asks 50 ps of hold at their inputs. A bank clocked early
gives every path from a writer's register into it that much more hold and
takes the same from its setup, while the read data (``rd_out``) into the
writer's merge registers gains it in setup. The tree stage aims each bank
30 ps ahead of the free registers at SS on placement estimates. The
measured range is that of the routed top of release 1.0 (``make clocks``
on its final layout, commit cf35859), 18.6 ps off the schedule at SS and
17.6 ps at FF, within the 20 ps tolerance. On that layout the top's
registers arrive at 494.5 to 605.8 ps at SS (mean 546.9 ps) and 343.4 to
430.2 ps at FF (mean 378.9 ps), and the skew outside the offsets is 122.0
ps at SS and 113.0 ps at FF (limit 100 ps, a miss). The routed top of run
fbef1f6 was 32.7 and 20.3 ps off the schedule.

The partition clock pins are not sinks themselves. They are clocked ahead
of the top's registers by the partition's own mean register arrival, so
that registers on the two sides of a partition port (``pk_*``, ``cfg_*``,
``frm_strobe``, scan and reset) see the same edge. The partition's port
budgets, which count from its own mean arrival, then hold at the top as
they stand. Skew and insertion delay count each partition by its
registers, at the pin's arrival plus the partition's earliest, latest and
insertion figures at the same corner. The partition's own ``make clocks``
run writes those figures to ``reports/clock_arrivals_6_final.txt`` in its
build, and the top's run reads them from the partition build whose views it
loads. The top's run stops if that file is missing or cannot be read, or if
the partition database that it names has changed since it was written, so
you must run the partition's ``make clocks`` on its final database before
the top's.

.. list-table:: Arrival file of a level
   :header-rows: 1

   * - Line
     - Content
   * - ``design``, ``clock``
     - the level and ``clk_core``
   * - ``database``, ``database_time``
     - the database measured and its modification time in seconds
   * - ``registers``
     - the number of registers on ``clk_core``
   * - ``corner ss``, ``corner ff``
     - ``earliest``, ``mean`` and ``latest`` register arrival from the
       clock port, each midway between early and late, and ``insertion``,
       the latest late arrival, in ps

Tree stage
----------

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

Routed layout
-------------

.. list-table:: Latency of the routed levels at SS and FF, midway between early and late
   :header-rows: 1

   * - Point
     - SS (ps)
     - FF (ps)
   * - Partition clock pins, ``u_ant0`` to ``u_ant3``
     - 144.2
     - 85.3
   * - Partition registers from its pin: earliest, mean, latest
     - 164.0, 199.1, 224.1
     - 93.8, 116.3, 130.1
   * - Partition registers from the top's port
     - 308.2 to 368.3
     - 179.1 to 215.4
   * - Top registers
     - 305.6 to 435.2
     - 178.8 to 254.9
   * - Top mean register arrival
     - 394.6
     - 231.1
   * - Bank clock pins
     - 335.2 to 360.9
     - 198.4 to 213.7

The figures are from ``make clocks`` at commit b6c4856 on the routed
partition and top of flow commit 65617ec (clock targets record). The four
partition pins agree within 0.1 ps at both corners. On this layout the
top's registers come 51.3 ps after the partitions' mean at SS (394.6
against 343.3 ps) and 29.5 ps after it at FF. The skew at SS (129.6 ps,
limit 100 ps) is the spread of the top's own registers, from the writer
register ``antenna[2].u_writer.word_arrived[36]`` to the scheduler register
``u_sched.ring[5].u_ring.read_row[0]``.
