Top clock tree
==============

The stock tree builder balanced ``clk_core`` against the partitions' clock
pins with 1,621 delay buffers and arrivals of 2.6 to 4 ns (see the back-end
record). The top now has a clock tree stage of its own
(``flow/rimu_axc.cts.tcl`` with ``flow/rimu_axc.trunk.tcl``): a symmetric
trunk to the four partition clock pins, the stock builder for the top's own
registers, a buffer for each bank beside its nearest leaf, and delay buffers
ahead of the earlier level until the top's registers arrive with the
partitions' registers. The schedule and its latency at both corners are in
the clock schedule document.

Trials on a scratch copy
------------------------

Trials ran on the placed top of commit 52e6b60 with partition views written
from the partition's global route, in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Views from the placed partition
     - Trunk arrivals of 2.3 ns: the view's ``clk_core`` pin had the whole
       unbuffered clock net behind it (1,171 fF). Views with a tree give
       8.4 fF.
   * - Register tree with ``-no_insertion_delay``
     - Setup -486.1 ps, hold -286.3 ps at SS before repair
   * - Register tree with the builder's balancing
     - Setup -319.3 ps, hold -153.8 ps at SS before repair; 11 BUFx12 pad
       the free registers (about 275 ps at SS) to match the gated branches
   * - Banks on the input of the nearest leaf's driver
     - The leaf's input net came from a buffer far away: 71 ps of wire and
       216 ps of slew at the bank's buffer. Each bank's buffer now stands
       beside the leaf buffer.
   * - Full stage with repair
     - Hold repair stopped at RSZ-0060 (9,921 buffers, the default cap of a
       fifth of the instances)

The balancing was kept. Hold after the tree fails at about 5,900 endpoints
at FF: 1,700 bank pins, whose Liberty asks 50 ps of hold, and about 3,300
scan inputs between registers under different clock gates.

Runs of the committed flow
--------------------------

On views of the routed partition, the first two runs of
``make LEVEL=rimu_axc THREADS=6 gds`` stopped in the clock tree stage:

* ``DPL-0036`` on 39 cells: the clock buffers of a writer's gated clock
  stood inside its placement band, which they do not belong to. The stage
  now drops the regions, which have served placement.
* ``DPL-0033``: the trunk repeater ``clk_trunk_west_1``, held in place
  before legalization, sat on a tap cell. That run's hold repair inserted
  14,937 buffers. The trunk is now legalized with the rest and held after.

Both runs gave the same trunk:

.. code-block:: text

   clk_core: 2 delay buffers, register mean 541.0 ps at SS, 322.2 ps at FF
   clk_core: u_ant0/clk_core at 338.2 ps SS, 217.3 ps FF
   clk_core: u_ant1/clk_core at 337.2 ps SS, 216.4 ps FF
   clk_core: u_ant2/clk_core at 336.8 ps SS, 216.2 ps FF
   clk_core: u_ant3/clk_core at 335.9 ps SS, 215.3 ps FF
   5_1_cts_before_repair ss: setup WNS -294.2 ps, TNS -32905.2 ps, hold WNS -116.7 ps
   5_1_cts_before_repair ff: setup WNS 117.0 ps, TNS 0.0 ps, hold WNS -118.6 ps

The worst setup endpoints are clock gate enables in the scheduler
(``u_sched.ring[12].u_ring.u_pointer_gate``, -294.2 ps). The builder's
balancing clocks each gate about 200 ps ahead of the registers behind it,
and the enable's path loses that time.

Third run
---------

The third run (``make LEVEL=rimu_axc THREADS=8 cts``, commit c890591)
completed. Setup repair left 69 endpoints failing, the worst still a clock
gate enable (``u_regfile.partition[3].u_answer_gate``), and hold repair
inserted 14,939 buffers:

.. code-block:: text

   5_1_cts ss: setup WNS -167.3 ps, TNS -2575.4 ps, hold WNS -34.0 ps
   5_1_cts ff: setup WNS 127.1 ps, TNS 0.0 ps, hold WNS -56.4 ps
   clk_core ss: mean register clock arrival 514.6 ps

.. list-table:: Targets after the tree (``make targets`` and ``make clocks``)
   :header-rows: 1

   * - Target
     - Figure
     - Limit
   * - Hold buffers
     - 12.72% of cell area (14,939 buffers, 1,090.2 um2), miss
     - 10%
   * - SLVT share
     - 7.28% of cells
     - 35%
   * - Insertion delay at SS, partitions at their measured 222.6 ps
     - 650.0 ps at ``u_bank[8].u_ram/clk``, miss
     - 595 ps
   * - Insertion delay at FF
     - 439.7 ps at ``u_ant0`` with its 222.6 ps inside
     - 595 ps
   * - Skew, registers and clock gates
     - 285.5 ps at SS, 184.8 ps at FF, miss
     - 100 ps

The bank buffers clock the banks late: the wire from a leaf to a bank's
clock pin, at the top corner of the bank, adds up to 140 ps, and the late
banks are most of the hold buffers. The skew is set by clock gates that
the builder drives about 200 ps ahead of their registers.

A global route of this tree had no overflow on any layer (M2 32.4%, M6
17.7%, M7 1.5% of the tracks, 1.26 m of wire) and setup -289.0 ps at SS
before its repair. The repair after global route (``make LEVEL=rimu_axc
THREADS=12 route``) ran on one core for 80 minutes without finishing and
was stopped, so no global-route database was written. Not run: detailed
routing, GDS and sign-off of the top.

Clock gate delay and bank feeds
-------------------------------

The third run's worst paths showed two causes. The tree builder balances
a clock gate's clock pin against the free registers, not the registers
behind the gate, so the gated registers arrived ahead of the free ones
(``u_sched.grant_fill`` at 486 ps against its launching register
``u_sched.credit_ok`` at 609 ps), and each bank was fed from beside a leaf
through the longest wire of its branch. The clock tree stage now hangs each
bank on a buffer at its clock pin, fed from the tree level that clocks it
about 30 ps ahead of the free registers, and then puts a chain of BUFx2
cells ahead of every clock gate whose registers are early
(``pad_gates`` in ``flow/rimu_axc.trunk.tcl``). A bank's feed loads the
register tree's upper nets. In the first run of the new stage the gates
were padded before the banks were hung, and the free registers then moved
from 537 to 606 ps. The committed order pads after the banks.

Both runs started from the placement of the third run, each in a folder of
its own (``make LEVEL=rimu_axc BUILD_ROOT=build/b THREADS=4 cts``):

.. list-table:: Top clock tree stage at SS (hold at SS and FF)
   :header-rows: 1

   * - Run
     - Before repair
     - After repair
     - Hold after repair
     - Hold buffers
   * - Third run (c890591)
     - -294.2 ps, TNS -32,905 ps
     - -167.3 ps, TNS -2,575 ps, 69 endpoints
     - -34.0 / -56.4 ps
     - 14,939 (12.72%)
   * - Gates padded, then banks (90a22af)
     - -290.4 ps, TNS -28,331 ps
     - -138.0 ps, TNS -2,383 ps, 62 endpoints
     - +10.9 / -7.2 ps
     - 13,057 (11.26%)
   * - Banks, then gates padded (d1d17d1)
     - -267.4 ps, TNS -20,900 ps
     - -155.5 ps, TNS -2,052 ps, 61 endpoints
     - +5.8 / -29.7 ps
     - 12,151 (10.52%)

In the committed order 840 BUFx2 cells pad 315 gates, and none is left
later than the free registers (577.4 ps). ``make clocks`` with the
partition's measured 223 ps inside its pins then gives an insertion delay of
635.2 ps at SS (``antenna[2].u_writer.merge_data[22]``, limit 595 ps) and
456.5 ps at FF, and a skew of 245.1 ps at SS and 154.2 ps at FF counting the
gates' own clock pins, which stand ahead of their registers by the gated
branch.

The worst endpoint after repair is the enable of
``u_regfile.partition[3].u_answer_gate``, which a partition's ``cfg_ack``
reaches across up to 440 um. It moved from -139.7 to -157.2 ps after setup
repair when the padding made the top's registers later, since the
partitions' clock pins follow them. This path needs the RTL change
described in the top RTL record, and the tree alone does not close it.
