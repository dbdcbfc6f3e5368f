Rimu-AXC integration guide
==========================

You place the top level ``rimu_axc`` as one hard block. It holds the 16
banks (``fakeram_256x128``) and four copies of the hardened partition
``rimu_ant`` (``u_ant0`` to ``u_ant3``). The views of both levels are
delivered, so that you can time the top from its own timing views or flat
from both netlists. The ports and registers are specified in the interface
document (Rimu-AXC interface), and the structure and margins in the
specification (Rimu-AXC specification).

The design is not signed off. The partition passes its whole sign-off run,
and the top's does not (Open misses, and the README for the present top).
Every figure in this guide is measured on these layouts:

* The partition at its 58% outline (partition at 58% record, commit
  d417733), rebuilt with the same layout at commit 6c954be. Its whole
  sign-off run gives SIGNOFF PASS with 28 checks passed.
* Run fbef1f6, the top routed by the flow of commit fbef1f6 around the
  views of that partition (record of the top probe route, repair and final
  route). Its whole sign-off run, with the checks' configuration of commit
  225be15, gives SIGNOFF OPEN with 26 checks passed.

Release 1.0 (commit cf35859, release 1.0 record) rebuilt both levels
with the flow of run fbef1f6. Its partition is the same layout, byte for
byte, and its top is a new route of the same flow, SIGNOFF OPEN with 25
checks passed (setup -73.2 ps at SS, hold -21.4 ps at FF, 261 slew pins,
clock slew 240.2 ps at TT, IR drop 1.70%). Its hand-off views were written
and read back. The pins, outline and placements below are the same in
both tops, and the timing figures are those of run fbef1f6.

The top's RTL has changed since run fbef1f6, in its window planning, its
register port and its frame rule (Rimu-AXC interface, Windows and Register
access against a reset), and so has its flow: its own core grid with M5
straps at a 5.04 um pitch (top power grid record), clock slew repair in
the clock tree stage (top clock slew record), and one post-route repair
round followed by a threshold-voltage swap stage. The top of the present
RTL built so (run dff419b, record of the frame reach) has the same ports,
outline and pin placement, and its sign-off figures stand in the README's
Targets table. The figures below have not been updated to it and remain
those of run fbef1f6, and ``make handoff`` has not been run on it.

Every view is written by ``make handoff`` from each level's final layout
into ``build/handoff/rimu_ant/`` and ``build/handoff/rimu_axc/``, and read
back before the target passes (Hand-off views below). ``make signoff``
builds both levels and runs every check of the release.

Outline and pins
----------------

Top level
~~~~~~~~~

.. list-table:: Top outline, run fbef1f6
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 913.140 x 145.800 um (133,135.8 um2)
   * - Core
     - 908.820 x 141.480 um, 2.16 um from the die edge on every side
   * - Routing layers
     - M2 to M7
   * - Signal pins
     - 431, on M5 on the north and south edges and on M4 on the west edge,
       none on the east edge
   * - Supply pins
     - ``VDD`` (84 shapes) and ``VSS`` (85 shapes) on M7, each 0.544 um
       wide at a 10.8 um pitch over the core's height

.. list-table:: Top pins, run fbef1f6
   :header-rows: 1

   * - Edge
     - Ports, from west to east or from south to north
     - Position of the pin centres (um from the die's lower left corner)
   * - south
     - ``rst_rxN_n``, ``rxN_data``, ``clk_rxN``, ``rxN_carrier``,
       ``rxN_valid`` of antenna N, with ``rxN_data`` split around
       ``clk_rxN``
     - x = 61.452 to 109.452 (antenna 0), 283.068 to 331.068 (1), 596.268
       to 644.268 (2) and 817.884 to 865.884 (3), each pin directly below
       the partition pin that it feeds
   * - south
     - ``clk_rx0`` to ``clk_rx3``
     - x = 89.196, 310.812, 624.012 and 845.628
   * - north
     - ``rst_core_n``, ``frm_strobe``, ``frm_time``
     - x = 437.916 to 464.844
   * - north
     - ``clk_core``
     - x = 467.340, between slices 1 and 2
   * - north
     - ``fft_ready``, ``fft_valid``, ``fft_sos``, ``fft_tag``, ``fft_data``
     - x = 469.740 to 576.972
   * - west
     - ``rst_reg_n``
     - y = 8.748
   * - west
     - ``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata``
     - y = 15.132 to 67.980
   * - west
     - ``clk_reg``
     - y = 72.924
   * - west
     - ``reg_ack``, ``reg_rdata``
     - y = 77.820 to 113.196
   * - west
     - ``scan_en``, ``test_mode``
     - y = 116.988 and 117.612
   * - west
     - ``scan_in[0]`` to ``scan_in[16]``, then ``scan_out[0]`` to
       ``scan_out[16]``
     - y = 118.284 to 128.652 and 129.276 to 139.644

Partition
~~~~~~~~~

The partition's die is 130.032 x 66.150 um (8,601.6 um2), and its core of
237 rows of 2,368 sites is 127.872 x 63.990 um, 1.08 um from the die edge.
The outline was sized for 58% utilization (partition at 58% record), and
the routed partition fills 58.2% of its core. All four copies in run
fbef1f6 have this outline. The partition routes on M2 to M6, and its
abstract blocks M1 to M6 over the whole outline, so the top crosses it on
M7 only.

Pins are spread over fixed fractions of each edge. The positions below are
measured on the partition's final layout.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pin centres (um from the edge's west end, and fraction of the edge)
   * - south
     - ``rst_rx_n``, ``scan_in[1]``, ``scan_out[1]``
     - 37.260 to 40.764 (0.29 to 0.31)
   * - south
     - ``rx_data``, ``rx_carrier``, ``rx_valid``, with ``rx_data`` split
       around ``clk_rx``
     - 44.796 to 85.260 (0.34 to 0.66)
   * - south
     - ``clk_rx``
     - 65.004 (0.50)
   * - north
     - ``cfg_req``, ``cfg_wr``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``
     - 5.436 to 38.796 (0.04 to 0.30)
   * - north
     - ``rst_core_n``, ``frm_strobe``, ``scan_en``, ``test_mode``,
       ``scan_in[0]``, ``scan_out[0]``
     - 48.108 to 61.116 (0.37 to 0.47)
   * - north
     - ``clk_core``
     - 65.004 (0.50)
   * - north
     - ``pk_valid``, ``pk_kind``, ``pk_carrier``, ``pk_mark``,
       ``pk_mark_pos``, ``pk_data``
     - 67.836 to 124.620 (0.52 to 0.96)

The 257 signal pins are on M5. The supply pins ``VDD`` and ``VSS`` have
12 shapes each on M6, 0.288 um wide at a 5.4 um pitch across the core.

Partition placement in the top
------------------------------

From west to east the top holds the register port region (the core's
western 22.032 um) and then one slice for each antenna in antenna order. A
slice holds its partition and two bank pairs. Each bank (16.720 x 84.000
um) stands upright, and each pair faces a logic channel of 10.928 um (10.8
um rounded up to the placement grid) with both pin edges, the west bank
mirrored (``MY``). In slices 0 and 1 the partition is at the west end with
its banks east of it. Slices 2 and 3 are mirrored, so that the banks of
the middle slices meet at the centre, 1.856 um apart. The partitions
themselves are never mirrored. The rows above the banks (57.48 um) and
above the partitions (75.33 um) hold the rest of the top's logic.

.. list-table:: Partition copies, run fbef1f6
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left corner (um)
     - ``clk_core`` and ``clk_rx`` pins (x, um)
   * - ``u_ant0``
     - R0
     - (24.192, 2.160)
     - 89.196
   * - ``u_ant1``
     - R0
     - (245.808, 2.160)
     - 310.812
   * - ``u_ant2``
     - R0
     - (559.008, 2.160)
     - 624.012
   * - ``u_ant3``
     - R0
     - (780.624, 2.160)
     - 845.628

.. list-table:: Banks, run fbef1f6 (lower left x in um, west to east)
   :header-rows: 1

   * - Slice
     - First pair
     - Second pair
   * - 0
     - ``u_bank[0]`` MY at 155.088, ``u_bank[1]`` R0 at 182.736
     - ``u_bank[2]`` MY at 200.448, ``u_bank[3]`` R0 at 228.096
   * - 1
     - ``u_bank[4]`` MY at 376.704, ``u_bank[5]`` R0 at 404.352
     - ``u_bank[6]`` MY at 422.064, ``u_bank[7]`` R0 at 449.712
   * - 2
     - ``u_bank[11]`` MY at 468.288, ``u_bank[10]`` R0 at 495.936
     - ``u_bank[9]`` MY at 513.648, ``u_bank[8]`` R0 at 541.296
   * - 3
     - ``u_bank[15]`` MY at 689.904, ``u_bank[14]`` R0 at 717.552
     - ``u_bank[13]`` MY at 735.264, ``u_bank[12]`` R0 at 762.912

Every partition and bank stands flush with the core's south edge (y =
2.160 um). Its x is on a 0.432 um grid, a multiple of both the site (0.054
um) and the M5 pitch (0.048 um), so that the partition's M5 pins land on
the top's tracks. The backs of banks and partitions stand 0.864 or 0.992
um apart. The top's power grid keeps a 2 um halo around each partition and
each bank.

Clocks
------

.. list-table:: Clock entry points, run fbef1f6
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Top port
     - Partition pin
     - Inside the top
   * - ``clk_core``
     - 1017.25
     - north edge, x = 467.340 um
     - ``clk_core``, north edge, 65.004 um from its west end
     - a symmetric trunk to the four partition pins, and the top's register
       tree from the same port (clock schedule)
   * - ``clk_rx0`` to ``clk_rx3``
     - 2712.67
     - south edge, directly below the partition pin
     - ``clk_rx``, south edge, 65.004 um from its west end
     - joined straight to the partition pin; the top's ingress registers
       hang on the same net
   * - ``clk_reg``
     - 10000
     - west edge, y = 72.924 um
     -
     - the register port's own tree

In the shift mode every clock runs at 100 MHz.

The latency of each clock at the partition pins, at the bank clock pins
and at the registers, midway between early and late, is written into
``rimu_axc.clocks.rpt`` and ``rimu_ant.clocks.rpt`` of each hand-off. The
table gives the figures of the hand-off at commit 7f2c917 on run fbef1f6
and the partition at 58% (release and hand-off scripts record). The
register figures are those of the register clock pins in the whole
sign-off run of each level, and the mean arrivals of the hand-off equal
them to 0.1 ps.

.. list-table:: Clock latency, run fbef1f6 and the partition at 58%
   :header-rows: 1

   * - Point
     - SS (ps)
     - FF (ps)
   * - Top, ``u_ant0`` to ``u_ant3`` pin ``clk_core``
     - 256.4, 269.3, 251.7, 245.6
     - 189.4, 201.5, 186.7, 180.1
   * - Top, ``u_ant0`` to ``u_ant3`` pin ``clk_rx``
     - 33.1, 33.3, 33.1, 33.1
     - 12.7, 12.7, 12.7, 12.8
   * - Top, registers on ``clk_core`` (9,708): earliest, mean, latest
     - 485.8, 545.5, 600.2
     - 335.9, 377.4, 427.2
   * - Top, mean register arrival, ``clk_rx0`` to ``clk_rx3`` (38
       registers each)
     - 281.4, 288.4, 285.6, 278.9
     - 199.4, 205.4, 203.3, 197.3
   * - Top, registers on ``clk_reg`` (91): earliest, mean, latest
     - 116.7, 156.2, 191.6
     - 79.4, 109.2, 145.0
   * - Top, bank clock pins
     - 490.2 to 533.2
     - 335.7 to 372.7
   * - Partition, registers on ``clk_core`` (4,876) from its pin:
       earliest, mean, latest
     - 240.6, 263.0, 282.8
     - 138.1, 153.9, 172.3
   * - Partition, registers on ``clk_rx`` (660) from its pin: earliest,
       mean, latest
     - 182.1, 187.9, 192.5
     - 104.5, 107.4, 113.6

Note that on this layout the four partition ``clk_core`` pins differ by up
to 23.7 ps at SS and 21.4 ps at FF, so the partitions' mean register
arrival from the top's port (pin plus 263.0 ps at SS) runs from 508.6 to
532.3 ps at SS, against the top's mean of 545.5 ps. The top's clock
targets miss on this layout (Open misses).

Port budgets
------------

Each budget counts from the mean register arrival of the port's clock, as
sign-off requires. An input budget is the delay that your side may take
after that edge, and an output budget the time that your side needs before
the next one. Every minimum delay is 0 ps. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs carry 4 fF, the maximum transition is
250 ps and the maximum fanout 32, with 5% on-chip variation early and late.

.. list-table:: Top port budgets (maximum delay, ps)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - func
     - shift
   * - Ingress of antenna N
     - ``rxN_data``, ``rxN_carrier``, ``rxN_valid`` (in)
     - ``clk_rxN``
     - 1220.0
     - 3000.0
   * - Output stream
     - ``fft_data``, ``fft_tag``, ``fft_sos``, ``fft_valid`` (out)
     - ``clk_core``
     - 405.0
     - 3000.0
   * - FFT ready
     - ``fft_ready`` (in)
     - ``clk_core``
     - 445.0
     - 3000.0
   * - Frame timer
     - ``frm_strobe``, ``frm_time`` (in)
     - ``clk_core``
     - 400.0
     - 3000.0
   * - Register port and chain 8
     - ``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata``, ``scan_in[8]``
       (in); ``reg_ack``, ``reg_rdata``, ``scan_out[8]`` (out)
     - ``clk_reg``
     - 4000.0
     - 3000.0
   * - Core scan chains
     - ``scan_in`` and ``scan_out`` of chains 0 to 3 and 9 to 12
     - ``clk_core``
     - 101.7 (10% of the period)
     - 3000.0
   * - Receive scan chains of antenna N
     - ``scan_in`` and ``scan_out`` of chains 4 + N and 13 + N
     - ``clk_rxN``
     - 271.3 (10% of the period)
     - 3000.0
   * - Resets
     - ``rst_core_n``, ``rst_rxN_n``, ``rst_reg_n`` (in)
     - none
     - 1017.25 from the port, without clock latency; no hold check
     - 1017.25

The scan ports carry data only while shifting. In ``func`` they are timed
with 10% of the period outside to bound their wires to about one core
period, because at 30% the wires from the west edge to the chain pins of
``u_ant3`` missed on placement estimates. ``scan_en`` and ``test_mode``
are held by case analysis in each mode (low in ``func``, high in
``shift``) and are not timed. The setup uncertainty is 25 ps on
``clk_core``, 81.4 ps on the receive clocks and 300 ps on ``clk_reg`` and
on every clock in ``shift``. The hold uncertainty is 10 ps.

``fft_ready`` drives the output register's load enable directly, so it is
the one input that reaches a register without an input register of its
own.

.. list-table:: Partition port budgets (maximum delay, ps)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - func
     - shift
   * - Ingress
     - ``rx_data``, ``rx_carrier``, ``rx_valid``, ``scan_in[1]`` (in);
       ``scan_out[1]`` (out)
     - ``clk_rx``
     - 813.8
     - 3000.0
   * - Configuration, stream and core chain
     - ``cfg_req``, ``cfg_wr``, ``cfg_addr``, ``cfg_wdata``,
       ``frm_strobe``, ``scan_in[0]`` (in); ``pk_*``, ``cfg_ack``,
       ``cfg_rdata``, ``scan_out[0]`` (out)
     - ``clk_core``
     - 305.2
     - 3000.0
   * - Resets
     - ``rst_core_n``, ``rst_rx_n`` (in)
     - none
     - 500.0 to the first stage, without clock latency; no hold check
     - 500.0

Power
-----

Each level has its own grid, and its supply pins are the only way in.

.. list-table:: Power grids and IR drop, run fbef1f6 and the partition at 58%
   :header-rows: 1

   * - Level
     - Supply pins
     - Grid
     - IR-drop share
     - Whole sign-off run
   * - partition
     - ``VDD``, ``VSS``, 12 shapes each on M6
     - M1 and M2 rails, straps on M5 (0.12 um) and M6 (0.288 um) at
       5.4 um pitch
     - 1.5%
     - 0.33% on ``VDD`` (2.33 mV) and 0.33% on ``VSS`` (2.34 mV), at
       12.8 mW
   * - top
     - ``VDD`` with 84 shapes and ``VSS`` with 85 shapes on M7
     - the partition's grid, M5 straps (0.12 um) at 2.16 um pitch over each
       bank, and M7 straps (0.544 um) at 10.8 um pitch
     - 1.5%
     - 1.70% on ``VDD`` (11.9 mV, miss) and 1.37% on ``VSS`` (9.57 mV), at
       168.7 mW

The partition's figures are from the whole sign-off run of its rebuild at
commit 6c954be, and the top's from the whole sign-off run of run fbef1f6.
The top's run counts each partition at the 12.8 mW of its own workload run
and each bank at 6.77 mW. Both are static drops with ideal supplies at the
level's own pins, so the drop in your grid up to the top's M7 pins comes on
top of them. The top's M7 straps feed the partitions' M6 pins through M6
to M7 vias and the banks' M4 pins through M5 and M6. Feed every M7 pin of
the top.

The top's worst ``VDD`` point is the clock leaf buffer
``clkbuf_leaf_59_clk_core`` at the west end of the logic channel between
``u_bank[9]`` and ``u_bank[8]``, whose nearest M5 strap of the shared
5.4 um grid stood 4.9 um away. The flow now gives the top its own core
grid with M5 straps at a 5.04 um pitch and a 1.206 um offset, which puts a
strap of each net within 2 um of both row ends of every channel. Kept to
the cells and wires of run fbef1f6, that grid drops 0.89% on ``VDD`` and
0.93% on ``VSS`` in the top power grid record's own analysis, which gives
sign-off's 1.70% on the grid as routed. No layout built with the new grid
has been routed or signed off.

Resets
------

Every domain has its own active-low reset, asynchronous to every clock, and
no order between them is required. Hold each reset low for at least four
cycles of its domain's clock, with that clock running, because every level
samples the reset through a three-flop synchronizer and no flop has an
asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - At the ports while its logic is in reset
   * - ``rst_core_n``
     - ``fft_valid`` and ``reg_ack`` stay low. Every ring is disabled and
       unanchored, and each partition's FIFO is flushed on both sides.
   * - ``rst_rxN_n``
     - Antenna N drops and counts its samples. Its rings stop until the
       next frame strobe. Other antennas are not affected.
   * - ``rst_reg_n``
     - ``reg_ack`` stays low. ``reg_req`` must be low while ``rst_reg_n``
       is low.

After any reset ends, samples are dropped until the FIFO's flush has
completed, at most 9 ``clk_rx`` plus 10 ``clk_core`` cycles (34.6 ns) after
the later of the two reset pins rises (Rimu-AXC interface, Resets).
``reg_ack`` never rises while the ``clk_core`` or the ``clk_reg`` logic is in
reset.

Test
----

``scan_en`` and ``test_mode`` are low in functional use. With ``test_mode``
high every clock gate passes its clock, and with ``scan_en`` high every scan
flop shifts, in the ``shift`` mode at 100 MHz on every clock. Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]`` and holds flops of one clock
only, so no lockup latch is needed (Rimu-AXC interface, Test). The lengths
below are those of the scan shift simulation of the final netlists of run
fbef1f6 and the partition, which shifts all 32,095 flops of the 17 chains
(checks of the final layout in the record of the top probe route, repair
and final route).

.. list-table:: Top scan chains, run fbef1f6
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Length
   * - 0 to 3
     - ``clk_core``
     - core chain (chain 0) of ``u_ant0`` to ``u_ant3``, wired straight to
       the top's ports
     - 4,876 each
   * - 4 to 7
     - ``clk_rx0`` to ``clk_rx3``
     - receive chain (chain 1) of ``u_ant0`` to ``u_ant3``, wired straight
       to the top's ports
     - 660 each
   * - 8
     - ``clk_reg``
     - the top's register port
     - 91
   * - 9 to 12
     - ``clk_core``
     - the top's core flops, in four parts from west to east
     - 2,427 each
   * - 13 to 16
     - ``clk_rx0`` to ``clk_rx3``
     - the top's receive flops of antenna 0 to 3
     - 38 each

The partition's core chain has its ports on the north edge and its receive
chain on the south edge. Every scan flop has an inverting output, so a
chain of odd length (chains 8 to 12) gives back its input inverted.

Hand-off views
--------------

.. list-table:: Files of each level
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - The final layout with the kit's cells as instances. The top's holds
       the four partitions. The banks are empty cells, because the kit has
       no layout of ``fakeram_256x128``.
   * - ``LEVEL.lef``
     - Abstract: outline, pins and obstructions on every routing layer up
       to the level's highest (M6 at the partition, M7 at the top) over the
       whole outline
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing model of each corner, written with that corner alone loaded,
       on the routed wires
   * - ``LEVEL.v``
     - Final netlist, without fill and tap cells
   * - ``LEVEL.spef``
     - Parasitics of the routed wires, from the platform's extraction rules
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode as read on the final layout, with each
       budget's reference register written out
   * - ``LEVEL.clocks.rpt``
     - Clock latency at SS and FF (Clocks)

``MANIFEST.txt`` lists every file with its SHA-256 sum and the commit that
wrote it. The hand-off at commit 7f2c917 wrote both levels from run
fbef1f6 and the partition at 58% and read every view back (release and
hand-off scripts record). Each GDS, and the partition's abstract and
Liberty files, equal by SHA-256 the files that the whole sign-off runs
judged. Each level's netlist, SPEF and SDC as read back gave the setup and
hold slacks of its whole sign-off run at SS, TT and FF, the partition's to
the digit and the top's within 0.4 ps (setup -42.7 ps at SS, hold -29.3 ps
at FF). The top's Liberty models have 431 signal pins, one for each port.

The ASAP7 platform has one set of extraction rules, so each level has one
SPEF, which serves the slow and the fast corner alike. Sign-off extracts
with the same single set. No minimum or maximum RC corner is delivered.

The timing models are written with ``scan_en`` and ``test_mode`` held low
and without a driving cell or a load on any port, because a driving cell
would be counted into every arc (``rimu_ant.views.sdc``,
``rimu_axc.views.sdc``). Their ``scan_en`` and ``test_mode`` pins therefore
have no arcs, and the shift mode can only be timed flat. A model holds only
the paths to and from ports. The fast model has the fast corner's clock to
output, because each corner is written alone.

To time the top flat, read both netlists, link ``rimu_axc``, and read the
top's SPEF and the partition's SPEF once for each copy (``read_spef -path
u_antN``) before the SDC, so that the budgets' reference registers are
picked on the routed arrivals. The top's constraints name no crossing inside a
partition, so give each receive clock the partition's crossing exceptions
(``set_max_delay 1017.25 -ignore_clock_latency`` and ``set_false_path
-hold`` between ``clk_rxN`` and ``clk_core``, both ways), as ``make flat``
does. Note that the mean-arrival helper, run flat, picks each budget's
reference register from every register of the clock, the partitions' own
included, while sign-off leaves the partitions and banks out. The receive
inputs are then referenced about 100 ps ahead of the top's ingress
registers. ``make flat`` therefore cuts the helper's register list to the
top's own registers (``FLAT_REFERENCE=top``, the default), which on
release 1.0's layouts took flat hold at FF from -61.0 to -21.4 ps, equal to
sign-off's (Flat timing at the receive inputs: reading).

The shift constraints hold ``test_mode``, and so the SE pin of every clock
gate, at 1. With the kit's Liberty of the gates (the ``ICG`` cells in the
SEQ libraries), OpenSTA then passes no rising edge from CLK to GCLK: the
cell's arc under the condition ENA + !ENA*SE has a falling edge only, and
while that condition holds, the timer disables the unconditional arc that
carries the rising edge. Every register behind a gate is then left
untimed, and so is every register that only those feed (21,876 of the
32,111 registers of the flat top's synthesized netlists). To
time the shift mode, read a copy of each SEQ Liberty of the corner in which
that one arc has no ``when`` and no ``sdf_cond``, in place of the kit's
file, and keep the constraints as delivered. ``make flat`` writes these
copies into ``build/rimu_axc/flat_liberty/`` at each run, stops if any gate
of the netlist is linked to another view, and fails when a register has no
timed data pin. In the functional mode ``test_mode`` is 0 and the gates'
enables are not constant, so the copy times the same paths as the kit's
file. Freeing ``test_mode`` instead also times the gated registers, but
then it changes the delivered mode and leaves the port and the gates' SE
pins without a delay. If your timer finds a path into a register behind a
gate with the kit's file, it needs no copy.

Figures on the typical SRAM view
--------------------------------

The banks have only the kit's typical view (218 ps clock to output), which
is read at every corner and derated by 10% early and late in the top's
constraints and in its timing models. These figures rest on it:

* the top's setup and hold at SS and FF on every path into or out of a
  bank, in sign-off, in flat timing and in the top's timing models, and
  the banks' minimum period check;
* the banks' need for 50 ps of hold at their inputs, which sets the bank
  clock offset of the clock schedule;
* the top's power (168.7 mW) and its IR drop, since the banks' power comes
  from the typical view.

The partition holds no SRAM, so none of its figures rest on it.

Open misses
-----------

The design is not signed off. The partition has no open miss, and the
top's sign-off levels check passes on the partition's run. On run fbef1f6
the top's whole sign-off run (commit 225be15) misses the items below.
``signoff/pending`` lists the present top's misses with their causes. Equivalence, RTL comparison, LVS,
DRC, routing and every other applicable check pass.

.. list-table:: Sign-off misses of the top, run fbef1f6
   :header-rows: 1

   * - Check
     - Miss
   * - Setup
     - -42.8 ps at SS in ``func`` on 33 of 22,752 endpoints (TNS -478 ps).
       The worst path runs from ``scan_in[3]`` to ``u_ant3/scan_in[0]``
       across the die with 10% of the period outside.
   * - Hold
     - -29.3 ps at FF on 80 endpoints and -16.9 ps at TT on 3, in both
       modes, the worst on antenna 0's writer pointer scan inputs
   * - Slew
     - 285 pins over 250 ps at SS (96 at TT, 72 at FF), the worst 619 ps
       at ``_33179_/A``
   * - Clock slew
     - 185.2 ps at TT on 47 of 9,951 clock pins (limit 60 ps), the worst at
       ``u_regport.request_data[2]``, at the far ends of long ``clk_reg``
       leaves and of padding chains
   * - IR drop
     - 1.70% on ``VDD`` (limit 1.5%), 11.9 mV at
       ``clkbuf_leaf_59_clk_core`` (Power)

The post-route repair judged the one-pass probe route, and the final route
from its guides left the slew, setup and hold misses. A repair round on the
final route's extraction has not run in the flow. The clock slew and IR
drop misses are the targets of the flow changes in the top clock slew and
top power grid records. On a clock tree trial's placement estimate the
clock slew repair leaves 7 of 110 register clock pins over 60 ps at SS,
and no layout with either change has been routed or signed off.

Flat timing and the top's own clock targets also miss on run fbef1f6
(record of the top probe route, repair and final route, Checks of the
final layout). Flat timing references the receive inputs earlier than
sign-off does (Hand-off views), and its hold misses at the ingress
registers come from that reference.

.. list-table:: Flat timing and clock target misses, run fbef1f6
   :header-rows: 1

   * - Target
     - Miss
   * - Flat setup
     - -55.6 ps at SS in ``func``
   * - Flat hold
     - -66.7 ps at FF in ``func`` and in ``shift``, -31.9 ps at SS in
       ``func`` and -28.2 ps at SS in ``shift``, the worst from the receive
       inputs into the top's ingress registers
   * - Skew
     - 114.4 ps at SS and 109.0 ps at FF (limit 100 ps)
   * - Insertion delay
     - 644.0 ps at SS (limit 595 ps), at a writer's event-loss register
   * - Bank offsets
     - 32.7 ps off the schedule at SS and 20.3 ps at FF (limit 20 ps)
