Rimu-AXC specification
======================

Rimu-AXC is the antenna-carrier sample buffer of a multi-band radio unit. It
takes the sample streams of four antenna links, resamples each of up to four
carriers per antenna by a rational factor onto the 122.88 MHz NR sample
grid, keeps the samples in 16 rings in SRAM and reads them out to the FFT as
symbol windows with the cyclic prefix removed. It is built in ASAP7 and runs
at 983.04 MHz, eight times the NR sample rate.

The block has two levels. The top level ``rimu_axc`` holds the 16 SRAMs, the
ring writers, the read scheduler, the read pipeline, the output stage and the
register port. The partition ``rimu_ant`` holds one antenna's ingress, FIFO,
resampler and packer. It is hardened once and placed four times, as
``u_ant0`` to ``u_ant3``. What you see at the ports and registers of both
levels is specified in the interface document (Rimu-AXC interface). This
document gives the structure, the sizes and the margins behind it.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Cell limit
   * - partition
     - ``rimu_ant``
     - 4
     - 29,000 (26,000 in the plan, 27,900 after synthesis)
     - 52,000
   * - top
     - ``rimu_axc``
     - 1
     - 34,000 (16,000 in the plan, 33,840 after synthesis)
     - 32,000

Size
----

Planned cells are standard cells after synthesis, without the banks and
partitions. The top is planned at 34,000 cells, which corrects the plan's
16,000. Storage sets its size: 9,951 flops take 55% of its cell area. They
hold the state of the 16 rings (171 flops each), the aligner's leftover
samples and the output stage's eight words of 133 bits, the four writers'
write stages and bank input registers, and the ring configuration in the
register file. Each ring also computes its readiness and both candidate
pointers one cycle ahead (see Read scheduler), so the rings are the largest
group at about 680 cells each. The top stays within the sign-off size bar of
1.5 times the planned cells of the limits.

The tables give each unit's share of its level's synthesized netlist. They
come from ``make LEVEL=rimu_axc units`` and ``make LEVEL=rimu_ant units``
on commit 09cdf79, whose RTL is that of commit fdd6504, against the flat
netlists that the top layout and the routed partition were built from (top
units record in the runs folder). Every logic cell of the flat netlist is
charged to the registers, blocks or output ports whose input cone holds it.
A cell in the cones of two units counts as shared. The last column comes
from synthesizing each unit as a module of its own with the same settings.

.. list-table:: Top units at synthesis
   :header-rows: 1

   * - Unit
     - Instances
     - Registers
     - Cells
     - Area (um2)
     - Cells, kept as a module
   * - Read scheduler ``u_sched``
     - 1
     - 3,235
     - 14,909
     - 2,150.0
     - 19,281
   * - Rings ``u_sched.ring[*].u_ring``
     - 16
     - 2,736
     - 10,940
     - 1,622.4
     - 12,768
   * - Planner ``u_sched.u_planner``
     - 1
     - 350
     - 2,911
     - 402.8
     - 4,526
   * - ``u_sched`` itself, arbiters included
     - 1
     - 149
     - 498
     - 80.5
     - 1,987
   * - Shared inside ``u_sched``
     -
     - 0
     - 560
     - 44.2
     -
   * - Ring writers and merge ``antenna[*].u_writer``
     - 4
     - 2,288
     - 6,679
     - 1,095.5
     - 8,084
   * - Aligner and output stage ``u_output``
     - 1
     - 2,611
     - 6,030
     - 1,133.4
     - 6,504
   * - Register file ``u_regfile``
     - 1
     - 1,505
     - 2,801
     - 582.3
     - 4,966
   * - Bank inputs ``u_bank[*]`` (one ``fakeram_256x128`` each)
     - 16
     - 0
     - 672
     - 29.4
     - 0
   * - Partition inputs ``u_ant0`` to ``u_ant3``
     - 4
     - 0
     - 309
     - 13.5
     -
   * - Ingress registers ``ingress[*].u_ingress``
     - 4
     - 152
     - 168
     - 45.2
     - 308
   * - Frame strobe ``u_frame``
     - 1
     - 66
     - 137
     - 26.1
     - 216
   * - Register port ``u_regport``
     - 1
     - 91
     - 136
     - 29.1
     - 188
   * - Core reset synchronizer ``u_core_reset_sync``
     - 1
     - 3
     - 5
     - 1.0
     - 6
   * - Output ports
     -
     - 0
     - 331
     - 19.3
     -
   * - Shared by several units
     -
     - 0
     - 1,663
     - 181.4
     -
   * - ``rimu_axc`` itself
     -
     - 0
     - 0
     - 0
     - 226
   * - Total
     -
     - 9,951
     - 33,840
     - 5,306.0
     - 39,779

.. list-table:: Partition units at synthesis
   :header-rows: 1

   * - Unit
     - Registers
     - Cells
     - Area (um2)
     - Cells, kept as a module
   * - Systolic array ``u_array``
     - 1,766
     - 15,079
     - 1,940.7
     - 9,533
   * - History ``u_history``
     - 1,160
     - 2,970
     - 525.8
     - 3,104
   * - FIFO ``u_fifo``
     - 740
     - 2,413
     - 359.5
     - 2,530
   * - Packer ``u_packer``
     - 636
     - 2,229
     - 322.0
     - 2,443
   * - Configuration ``u_config``
     - 173
     - 1,823
     - 203.0
     - 770
   * - Phase accumulators ``u_phase``
     - 196
     - 1,574
     - 188.0
     - 1,468
   * - Coefficient store ``u_coef``
     - 768
     - 848
     - 236.5
     - 7,470
   * - Issue ``u_issue``
     - 56
     - 153
     - 25.0
     - 374
   * - Ingress registers ``u_ingress``
     - 35
     - 36
     - 10.3
     - 71
   * - Reset synchronizers ``u_core_rst_sync``, ``u_rx_rst_sync``
     - 6
     - 10
     - 2.0
     - 12
   * - Output ports
     - 0
     - 333
     - 19.5
     -
   * - Shared by several units
     - 0
     - 432
     - 24.2
     -
   * - ``rimu_ant`` itself
     - 0
     - 0
     - 0
     - 3
   * - Total
     - 5,536
     - 27,900
     - 3,856.3
     - 27,778

The two cell counts of a unit differ where logic lies between units. The
coefficient store's tap multiplexers, for example, are in ``u_coef`` as a
module, but in the flat netlist they feed the array's registers and count
there. The top's kept modules hold 5,939 cells more than its flat netlist,
3,483 of them inverters and 1,288 buffers. In the kept netlist 3,852
inverters turn a flop's inverted output into a module output and 1,589
buffers sit on a module port, which flat mapping does not need. The
partition's kept modules hold 122 cells fewer than its flat netlist.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ps)
     - Logic
   * - ``clk_core``
     - 983.04 MHz
     - 1017.25
     - resampler, packer, rings, scheduler, output stage, register file
   * - ``clk_rx0`` to ``clk_rx3`` (partition port ``clk_rx``)
     - 368.64 MHz
     - 2712.67
     - ingress registers and the FIFO write side
   * - ``clk_reg``
     - 100 MHz
     - 10000
     - register port handshake

All clocks are asynchronous to one another. In the ``shift`` mode every clock
runs at 100 MHz. The setup uncertainty is 25 ps on ``clk_core`` and 3% of the
period on every other clock and in ``shift``. The hold uncertainty is 10 ps
everywhere.

Every domain has its own reset. Each level synchronizes each reset in its own
domain with the wrapper ``rimu_rst_sync``, which samples the raw reset like
data through three flops. No flop has an asynchronous reset, because no ASAP7
scan flop has one. A reset must therefore be held for at least one edge of
its clock, and the clock must run during reset.

Crossings use three wrappers only: ``rimu_sync`` (two flops) for single bits
and Gray-coded pointers, the reset synchronizer, and data words that are held
stable while a synchronized flag qualifies them (the FIFO storage and the
register port's address, data and response).

Partition pipeline
------------------

Samples flow north through the partition in this order.

1. Ingress. Flops at the south edge take ``rx_data``, ``rx_carrier`` and
   ``rx_valid`` on ``clk_rx``.
2. FIFO. 16 words of 35 bits (sample, carrier and a gap flag) in flops,
   written on ``clk_rx`` and read on ``clk_core``, with Gray-coded pointers
   through ``rimu_sync``. A sample that finds the FIFO full is dropped and
   counted, and the next sample of its carrier carries the gap flag, which
   becomes a loss beat on the read side in the carrier's own order.
3. History. For each carrier a shift register of ``T`` samples, behind its
   own clock gate, written when a sample of that carrier leaves the FIFO.
4. Phase accumulator. One per carrier, counting modulo ``L`` with step ``M``
   and the trim and relief adjustments. It decides when a carrier has an
   output due and which sub-filter serves it.
5. Systolic MAC array. ``T`` cells with one 16 x 12 multiplier each. An
   output takes two issue slots, I then Q. The ``T`` history samples are
   read in parallel and delayed ``k`` cycles on their way to cell ``k``, so
   that each cell adds its product to the partial sum that cell ``k - 1``
   passes on in the same cycle. This is the systolic-array MAC of the
   reference paper (M. Awan, Y. Le Moullec, P. Koch and F. Harris, "Hardware
   Architecture of Polyphase Filter Banks Performing Embedded Resampling for
   Software-Defined Radio Front-Ends", ZTE Communications, vol. 10, no. 1,
   2012, section on the systolic-array-based MAC), and the order of
   sub-filter operations follows its section on the scheduling of filter
   operations.
6. Packer. Four consecutive outputs of one carrier form a word. Loss, slip
   and mark information travels with the words in order, and an output
   queue spaces beats at least two cycles apart.

The sizing parameter is ``T`` (``SYS_CELLS``). The requirements accept 6 to
10 cells per sub-filter. Below 8 the filter cannot reach all 64 stored
coefficients (at ``T = 6`` and ``L = 16`` it has 96 taps), so ``T`` is 8, 9
or 10, whichever comes nearest 26,000 cells after trial synthesis. The
partition has about 29,000 cells at ``T = 8`` (trial synthesis record in the
runs folder), so ``T`` is 8 and the planned size is corrected to 29,000.

Rates
~~~~~

A fully loaded link brings one sample per ``clk_rx`` cycle, so each of four
carriers gets 92.16 MS/s. At 4/3 the four carriers need 4 x 122.88 = 491.52
MS/s of output, which is one output every two core cycles, exactly what the
array delivers. Each input sample gives one or two outputs at 4/3, and a FIFO
pop and an output issue share one two-cycle slot, so no slot is lost.

FIFO depth
~~~~~~~~~~

The write side sees the read pointer three ``clk_rx`` cycles late (two
synchronizer flops and the pointer register), and at full rate three samples
arrive in that time. The read side sees the write pointer about three core
cycles late. At 4/3 the array takes three samples in eight core cycles, in a
pattern of two, one and one outputs, so the level moves by up to two
samples within a pattern even when rates match. Relief starts at 12
samples. The 16 words leave four above the relief threshold for the
write-side lag, so relief acts before a sample is dropped.

FIFO flush
~~~~~~~~~~

A reset of either side empties the FIFO through two four-phase handshakes of
single-bit levels, each crossing through ``rimu_sync``. A receive reset leaves
a flush pending on the write side, which raises ``flush_want``. The read side
holds its view of the FIFO (``flush_active``), zeroes its read pointer and
answers with ``flush_want_ack``. Only then does the write side zero its write
pointer and pass on its drop count, which the receive reset has cleared. These
are the only moves of either value by more than one Gray step. The write side
lowers ``flush_want`` one ``clk_rx`` cycle later, and the read side ends its
hold when it sees ``flush_want`` fall.

A core reset ends in the same clear. The read side raises ``flush_request``,
which the write side takes as a pending flush and answers with ``flush_ack``.
The read side holds ``flush_want_ack`` low during a core reset and afterwards
while ``flush_core`` is set, which lasts until it sees a request acknowledged
after the reset. The write side therefore drops samples for the whole reset
and clears once, after a request and acknowledge round that starts after the
reset.

The write side drops and counts every sample until its clear. While the read
side holds, ``DROP_COUNT`` keeps its value, or reads zero after a receive
reset, and the level in ``ANT_STATUS`` reads zero from the second cycle of
the hold. The level follows the flush bit one cycle late, so the first cycle
of the hold shows the flush bit with the last level, and the first cycle
after it still shows a level of zero.

The flush bound in the interface document (Rimu-AXC interface, Resets) is
derived from the depths of these crossings. A level that crosses through
``rimu_sync`` is acted on two to three cycles of the receiving clock after
the edge that changed it. It takes three when it changes just after an edge,
or just before one where the first flop resolves late. Each level of the
handshakes can therefore cost three cycles. The reset synchronizer lets a
domain's logic run again at most three of its cycles after the pin rises.

A core reset that ends last gives the longest flush. While the core is in
reset the request handshake keeps cycling, because ``flush_request`` falls
when ``flush_ack`` is seen and rises again once it falls. Take a reset that
ends just as ``flush_request`` falls, so that the acknowledge which lowered
it is spent in reset and a whole round must run before the clear. The write
side raises ``flush_ack`` on the edge where it sees the request, because its
flush has been pending and announced since the reset began:

.. list-table:: Longest flush, counted from the core reset pin's rise
   :header-rows: 1

   * - Step
     - ``clk_rx``
     - ``clk_core``
   * - Core logic leaves reset, lowering ``flush_request`` on its last cycle in reset
     -
     - 3
   * - Write side sees the request fall and lowers ``flush_ack``
     - 3
     -
   * - Read side sees ``flush_ack`` fall and raises ``flush_request``
     -
     - 3
   * - Write side sees the request and raises ``flush_ack``
     - 3
     -
   * - Read side sees ``flush_ack`` and clears ``flush_core``
     -
     - 3
   * - ``flush_want_ack`` rises a cycle later
     -
     - 1
   * - Write side sees it and clears
     - 3
     -
   * - Total
     - 9
     - 10

The write side lowers ``flush_want`` on the edge after the clear, so the
sample that reaches the FIFO on that edge is the last one dropped. It was
taken at ``rx_*`` one ``clk_rx`` cycle earlier, on the clear's own edge. The
bound is thus 9 ``clk_rx`` plus 10 ``clk_core`` cycles, 34.6 ns at the
nominal clocks. At the top the sample is taken at ``rxN_*`` one more cycle
earlier, so the bound holds there too. A reset so short that its first
request is still crossing when the core logic leaves reset runs one round
only. The write side then needs one ``clk_rx`` cycle more to raise
``flush_ack``, because it must first make the flush pending and raise
``flush_want``, and the clear comes within 7 ``clk_rx`` plus 4 ``clk_core``
cycles of the pin's rise.

A receive reset on its own is shorter. The worst case starts just after
``flush_want`` fell, while ``flush_want_ack`` is still high. The read side
sees the fall (3 ``clk_core``), the write side sees ``flush_want_ack`` low
and raises ``flush_want`` again (3 ``clk_rx``), the read side takes its hold
and answers a cycle later (4 ``clk_core``), and the write side clears when
it sees the answer (3 ``clk_rx``). Because the pin must stay low for four
cycles, this starts more than one ``clk_rx`` cycle before the pin rises, so
the last dropped sample is taken within 5 ``clk_rx`` plus 7 ``clk_core``
cycles (20.7 ns) of the release.

When both resets are applied, the receive reset holds ``flush_ack`` low
until its logic leaves reset. A request that waits at the write side is
acknowledged on the first cycle after that, at most 4 ``clk_rx`` cycles
after the receive pin rises, and the clear follows within 7 ``clk_rx`` plus
4 ``clk_core`` cycles of that rise. If the read side still saw an
acknowledge from before the receive reset, it raises the request again once
the fall has crossed, and the clear comes within 6 ``clk_rx`` plus 7
``clk_core`` cycles of the receive pin's rise. A core reset that ends last
runs its round as in the table. Every case therefore ends within 9
``clk_rx`` plus 10 ``clk_core`` cycles of the later pin's rise.

Relief
~~~~~~

A link clock that runs faster than the programmed trim allows brings more
samples than the array can take. At a 1 ppm excess a full-load FIFO of 16
fills in about 43 ms and would then drop samples once a frame. Relief adds
one phase step to every output made while the FIFO holds 12 or more
samples. Each extra step takes 1/``M`` of an output sample from the carrier,
and every ``M`` extra steps are reported as a slip, which the scheduler adds
to the ring's drift count so that windows stay on the frame timeline.

Top level
---------

Memories
~~~~~~~~

The 16 banks are the kit's ``fakeram_256x128`` (16.72 x 84 um, all pins on
the west edge on M4, 218 ps clock to output, typical view only), each behind
the wrapper ``rimu_sram``. Bank ``b`` of antenna ``a`` is ``u_bank[a*4+b]``.
Word ``w`` of a ring is in bank ``w mod 4``, so consecutive words of one
ring fall in different banks.

Ring writer
~~~~~~~~~~~

One ring writer per antenna sits beside its banks. It takes the partition's
beats, at most one every second cycle, into a queue of four. It plans each
write several cycles ahead and sends the planned bank and edge, registered,
to the scheduler, which grants no read that would reach that bank on that
edge. Writes therefore never wait. An antenna writes at most one word every
second cycle, so at most half of its bank edges are taken by writes.

Read scheduler
~~~~~~~~~~~~~~

The scheduler sits at the centre of the strip, between slices 1 and 2. Each
ring keeps its read pointer, window position, symbol and prefix lengths,
timing advance, drift count and anchor. Window arithmetic is in samples,
because prefix lengths, timing advance and drift steps need not be multiples
of four. A window that starts inside a word costs one extra read (a fill
read), and the output stage realigns the samples.

The loop of ring select, pointer update and bank check closes in one cycle.
Each ring computes, one cycle ahead, whether it is ready now and whether it
will be ready after a grant (next word written, inside the window, bank not
announced), with both candidate pointers. One shared credit count, also
computed for both outcomes, gates the pick. The loop is then a 16-way
round-robin pick and a two-way select in each ring.

Read pipeline
~~~~~~~~~~~~~

A read takes exactly five cycles from grant to output beat, counted in clock
edges after the grant cycle:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 1
     - grant
     - scheduler
   * - 2
     - bank inputs
     - the bank's logic channel
   * - 3
     - SRAM capture
     - bank
   * - 4
     - antenna merge of one bank of four
     - the slice
   * - 5
     - centre merge and sample aligner into the output stage
     - centre

The aligner keeps, per ring, the up to three samples left over from the
previous word.

Output stage and credits
~~~~~~~~~~~~~~~~~~~~~~~~

``fft_ready`` drives the load enable of the output register directly,
because a valid/ready transfer happens on the edge where both are high. It
is the one input that is not registered first. Its registered copy returns
credits. A credit returns seven cycles after its grant at the earliest: five
pipeline stages, the transfer and the registered ready. To sustain one word
per cycle the output stage must hold at least eight words, and it holds
eight. A fill read takes no credit, because it makes no beat and would
otherwise never return its credit.

Register port
~~~~~~~~~~~~~

The four-phase handshake on ``clk_reg`` is carried into ``clk_core`` as a
request level and back as an acknowledge level, each through ``rimu_sync``.
The address and data are held stable by the requester and are taken into
``clk_core`` once the synchronized request is seen. The response changes
only while the acknowledge level is low. From the edge that raises the level
it is held, also through a core reset, until the core sees the request fall.
The ``clk_reg`` side takes it on the acknowledge of its current request
only. It withdraws the request while it sees the core in reset and raises it
again at least two cycles later, so that the access is executed once more
after the reset. The register file is in ``clk_core``. Partition registers
are reached over ``cfg_*``, one partition at a time.

Floorplan
---------

The top is a strip of about 6:1 between the receive front end (south) and
the FFT (north). From west to east it holds the register port region and
then four antenna slices in antenna order. Each slice has its partition
flush with the south core edge, its ``rx*`` pins directly below, and its four
banks upright beside it in mirrored pairs (``MY`` and ``R0``) whose pin
edges face a shared logic channel. That channel holds the bank input
registers and the hold buffers. The channel of the pair nearer the centre
also holds the antenna merge registers, level with the banks' read data
pins, which lie in the lowest 37 um of the pin edge. The scheduler, the output
stage and the ``fft_*`` and ``frm_*`` pins are on the north edge at the
centre, between slices 1 and 2. M5 and M7 run vertically and M6
horizontally, and a partition blocks M1 to M6, so no east-west wire can
cross a partition. East-west buses run in a corridor north of the
partitions.

The core is fixed at 908.820 x 141.480 um (a die of 913.140 x 145.800 um,
133,136 um2). Its width is four slices of 221.616 um and a register port
region of 22.032 um. A slice is the partition (130.032 um), a gap of
0.864 um and two bank pairs at a pitch of 45.360 um, each pair two banks
around a 10.928 um channel. The height leaves 75 um above the partitions
and 57 um above the banks for the scheduler, the output stage and the
register file.

Corridor track budget
~~~~~~~~~~~~~~~~~~~~~

Each slice sends the centre its merged read data and receives addresses and
announcements. Per antenna this is about 128 data bits, a valid and a ring
number (3), a row address, bank select and enables (14), write announcements
(4), and write and event reports (about 12), or about 161 wires. The
corridor above slice 1 carries the wires of antennas 0 and 1, about 322,
and likewise above slice 2. A partition about 50 um high in a strip about
120 um high leaves about 70 um of corridor. On M4 (48 nm pitch) that is
about 1,450 tracks, and on M6 (64 nm pitch) about 1,090, so the corridor
needs about a fifth of one layer. The register port wires (about 90) run
only in the western region.

Partition
~~~~~~~~~

The partition is about 2:1, with ``rx_*`` and ``clk_rx`` at the south
centre and ``pk_*``, ``cfg_*``, ``frm_strobe`` and ``clk_core`` at the
north. The data flows north through the FIFO, the history, the systolic
cells in a row and the packer.

Utilization is 58% in the partition and 52% at the top, both as cell and
macro area over core area, where the top counts a partition by its outline.
A channel without cells is at most 12 um wide.

Clock plan
----------

``clk_core`` enters on the north edge at the centre. The top's trunk is a
symmetric two-level tree: the root drives two equal branches to the middle
of each half, and each of those drives two equal branches to the clock pins
of its two partitions. The four pins are matched by equal wire and equal
buffers, not by padding a near branch, because padding and wire scale
differently between SS and FF. The SRAM clock pins hang on the register
tree.

.. list-table:: Clock latency budget
   :header-rows: 1

   * - Segment
     - Plan (ps)
     - Limit (ps)
   * - root to partition clock pin
     - 300
     -
   * - partition clock pin to sink
     - 250
     - 350
   * - root to any sink
     - 550
     - 595

The 45 ps left below the 595 ps limit covers the difference between the
corners and the routed trunk.

Insertion delay and skew are measured on ``clk_core`` at SS and FF over its
sequential sinks: every register, the clock pin (``clk``) of every bank and
the registers of every partition. A partition's registers count from its
clock pin, with the earliest, latest and insertion figures of its own final
layout at the same corner added. Insertion delay is the latest arrival at
any sink, with the on-chip variation derate applied. Skew is the spread of
the arrivals, each taken midway between early and late, and must not exceed
100 ps over the sinks outside scheduled offsets. A clock gate's clock pin
is not a sink, because its enable is judged by the clock gating check in
the setup and hold slack. An offset is scheduled at SS and FF against the
mean arrival of its level's own registers. It is at most 150 ps, and each
of its sinks must lie within 20 ps of it at both corners.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition. The top clocks its
own registers at the partitions' mean register arrival: the trunk reaches
the partition clock pins, and the partition's tree adds its own mean
arrival (263.0 ps at SS in the routed partition at 58%, on its extracted
wires), so a top register and a partition register see the same edge
within the skew of the two trees. The
partition's budgets, counted from its own mean register arrival, are input
30% and output 30% of the period (305 ps), and they hold at the top as
they stand. The top's side of each port path then has 305 ps at least, and
hold at the partition's inputs is met by the partition's own repair, which
took a minimum input delay of zero from its mean arrival.

The ring writer decodes ``pk_*`` before its first register (the write plan
adds the ring base to the ring's row), so its side of those paths is logic
as well as wire. Each antenna's writer and ingress registers are kept in a
placement region over their own slice, in a band from the partition's north
edge to the banks' top edge.

Power
-----

Each level has its own grid. The partition's rails are strapped on M5 and
M6, and its supply pins are on M6. The top adds M7 straps that feed the
partitions' M6 pins and the banks' M4 supply pins through M5 and M6. The
3% IR-drop limit is shared: 1.5% in the partition and 1.5% at the top. The
top's analysis counts each SRAM at 4 mW and each partition at the power of
its own sustained-workload run, because the partitions draw their current
through the top's M7 straps.

Test
----

Every functional flop is a scan flop. A chain never mixes clock domains, so
no lockup latch is needed, and no chain ends on a synchronizer's first
stage. Scan ports are declared in the RTL of both levels, with outputs tied
low until the chains are stitched. At the top, every partition chain is
wired in the RTL to scan ports of its own, and the top's own flops are
stitched into separate chains, so stitching never rewires a partition pin.
Once the top's clock tree is built, each of its chains is reordered so that
the flops of one leaf net follow one another, which keeps the skew between
neighbours in a chain small.
Clock gates pass the clock when ``test_mode`` is high. In ``shift``,
``scan_en`` and ``test_mode`` are held high by case analysis, and in
``func`` low.
