Rimu-AXC interface
==================

Rimu-AXC takes the sample streams of four antenna links, resamples each
carrier onto the 122.88 MHz NR grid, keeps the samples in 16 rings and
reads them out as prefix-stripped symbol windows to the FFT. This document
gives what you see at the ports and registers of the top level
(``rimu_axc``) and of the partition (``rimu_ant``), which is placed four
times as ``u_ant0`` to ``u_ant3``. It is written so that you can verify the
block from it alone.

Conventions
-----------

A sample is 32 bits wide, with I in bits 15:0 and Q in bits 31:16, each a
16-bit two's complement number. A word is four consecutive samples of one
carrier, sample 0 in bits 31:0 and sample 3 in bits 127:96.

A ring is numbered ``r = 4 * a + c`` for antenna ``a`` and carrier ``c``.

Every clock domain has its own active-low reset, asynchronous to every
clock. Each level samples the reset pin like data in its own domain, so the
logic of a domain is "in reset" from at most three cycles of that domain's
clock after its reset pin falls until at most three cycles after it rises.
A reset pin must stay low for at least four cycles of its domain's clock,
which must run during reset. A port's behaviour "while the logic is in
reset" applies to that interval, not to the moment the pin falls.

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - 983.04 MHz core clock
   * - ``clk_rx0`` to ``clk_rx3``
     - in
     - 1
     -
     - 368.64 MHz link clock of antenna 0 to 3
   * - ``clk_reg``
     - in
     - 1
     -
     - 100 MHz register port clock
   * - ``rst_core_n``, ``rst_rx0_n`` to ``rst_rx3_n``, ``rst_reg_n``
     - in
     - 1
     -
     - domain resets, active low
   * - ``rxN_data``
     - in
     - 32
     - ``clk_rxN``
     - ingress sample of antenna N
   * - ``rxN_carrier``
     - in
     - 2
     - ``clk_rxN``
     - carrier of the sample
   * - ``rxN_valid``
     - in
     - 1
     - ``clk_rxN``
     - sample present
   * - ``fft_data``
     - out
     - 128
     - ``clk_core``
     - output word
   * - ``fft_tag``
     - out
     - 4
     - ``clk_core``
     - ring number of the word
   * - ``fft_sos``
     - out
     - 1
     - ``clk_core``
     - first word of a symbol window
   * - ``fft_valid``
     - out
     - 1
     - ``clk_core``
     - word present
   * - ``fft_ready``
     - in
     - 1
     - ``clk_core``
     - FFT accepts the word
   * - ``frm_strobe``
     - in
     - 1
     - ``clk_core``
     - frame start from the radio timer, one cycle high
   * - ``frm_time``
     - in
     - 24
     - ``clk_core``
     - frame time, valid with ``frm_strobe``
   * - ``reg_req``, ``reg_wr``
     - in
     - 1
     - ``clk_reg``
     - request and write select
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     -
     - scan chains (see Test)

Ingress
-------

A sample is taken on every rising edge of ``clk_rxN`` where ``rxN_valid`` is
high. Carriers can be interleaved in any order and at any rate up to one
sample per cycle. The partition drops a sample, and counts it in
``DROP_COUNT``, when its FIFO is full, and while the FIFO is being flushed
after a reset (see Resets). A dropped sample of an enabled carrier makes the
ring lose its timeline, so the ring is stopped until the next frame strobe.

Samples of a disabled carrier that reach the read side of the FIFO are
discarded there and are not counted. The write side cannot see the enables,
so every sample that it drops is counted, whatever its carrier.

Resampler
---------

Each partition holds one polyphase filter with ``L`` sub-filters (``L`` from
1 to 16, register ``ANT_CTRL``) and ``T`` taps per sub-filter, where ``T``
is the number of systolic cells (8 in this design). The prototype has
``N = min(T * L, 128)`` taps. It is symmetric, so only 64 coefficients are
stored. Tap ``n`` reads coefficient ``min(n, N - 1 - n)`` for ``n < N`` and
zero for ``n >= N``. Coefficients are 12-bit two's complement numbers with
10 fraction bits, so 1024 is a gain of one.

Every carrier has its own decimation step ``M`` (1 to 24), trim and enable.
``L / M`` must lie between 2/3 and 4/3. Each carrier keeps a phase ``phi``
and a 16-bit trim fraction ``f``, both zero after a reset, after the carrier
is enabled, and after a write to ``ANT_CTRL``. The history of each carrier
holds its last ``T`` samples, ``x[0]`` the newest, and is all zero after a
reset or a flush.

When a sample of an enabled carrier leaves the FIFO, it is shifted into the
carrier's history. Then, while ``phi < L``, one output is made with
sub-filter ``p = phi`` and ``phi`` advances by one step. Then ``phi`` is
reduced by ``L``, also for a sample that gave no output. A sample can give
zero, one or more outputs. The output is, for I and Q alike::

    acc = sum over k = 0 .. T-1 of h(p + L * k) * x[k]
    y   = saturate16((acc + 512) >> 10)        (arithmetic shift)

A step is ``M`` plus the trim adjustment plus the relief adjustment. The trim
adjustment adds the signed ``TRIM`` to ``f`` at every output. A carry out
of 16 bits gives +1, a borrow gives -1, and otherwise it is 0. ``f`` keeps
the wrapped sum even where the adjustment is dropped. A step is never less
than 1, so an adjustment of -1 is dropped where it would make the step 0.
Enabling a carrier keeps its history.

Relief protects the FIFO when the link clock runs faster than the trim
allows for. When an output is made while the FIFO holds 12 or more samples,
the step gets +1 more. Each carrier counts these extra steps. Every ``M``
extra steps add up to one output sample that the carrier no longer makes, so
the count then returns to 0 and the partition sends a slip marker for that
carrier, which the top adds to the ring's drift count.

The outputs of each carrier are packed into words in order. The partition
can make one output every second core cycle, which is exactly the rate of
four carriers at 4/3 from a fully loaded link.

Partition to top stream
-----------------------

The partition sends its words and markers as beats on ``pk_*``. A beat is
one cycle with ``pk_valid`` high. Two beats are at least two cycles apart,
so ``pk_valid`` is never high in two consecutive cycles. Beats of one carrier
keep their order. Beats of different carriers may come in any order.

.. list-table::
   :header-rows: 1

   * - ``pk_kind``
     - Beat
     - Meaning
   * - 0
     - data
     - ``pk_data`` holds the next four samples of carrier ``pk_carrier``
   * - 1
     - loss
     - samples of the carrier were lost, and its partial word was discarded
   * - 2
     - slip
     - relief removed one output sample of the carrier

On a data beat, ``pk_mark`` is high when the word holds the carrier's first
sample made after a frame strobe, and ``pk_mark_pos`` gives its position in
the word (0 to 3). "Made after" means that the output's issue into the
systolic array comes later than the cycle in which the partition's own
``frm_strobe`` register is high. On loss and slip beats ``pk_data``,
``pk_mark`` and ``pk_mark_pos`` are zero.

A loss beat is sent for a carrier when a sample of that carrier was dropped
by the FIFO and the carrier is enabled when its next sample is read (sent
ahead of that sample), when the carrier is disabled, and for all four
carriers when the receive side was reset. If the partial word that a loss
beat discards held the marked sample, the mark is lost too, and the ring
waits for the next strobe.

A slip beat belongs to the output whose extra step brought the carrier's
relief count to ``M``. It comes after the data beats of every word that the
carrier completed before that output and ahead of the data beats of every
later word, except that the word holding that output may come first.

Partition configuration port
----------------------------

The top reaches the registers of one partition at a time over ``cfg_*``, on
``clk_core``. A request is one cycle with ``cfg_req`` high, with
``cfg_wr``, ``cfg_addr`` and ``cfg_wdata`` valid in that cycle. The
partition answers with ``cfg_ack`` high for one cycle, exactly two cycles
after the request, with ``cfg_rdata`` valid in that cycle (zero for a
write). A new request is sent only after the previous acknowledge. While the
partition's core logic is in reset it ignores requests and never raises
``cfg_ack``.

Partition registers
-------------------

Addresses are byte addresses on ``cfg_addr``. Bits 1:0 are ignored. An
unmapped address reads zero and ignores writes. Bits outside the listed
fields read as zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ``ANT_CTRL``
     - RW
     - 4:0 ``L`` (1 to 16; 0 reads back as written and acts as 16)
     - 4
   * - 0x04
     - ``ANT_STATUS``
     - RO
     - 4:0 FIFO level seen by the read side (zero from the second cycle of a
       flush), 8 flush in progress
     - 0
   * - 0x08
     - ``DROP_COUNT``
     - RO
     - 15:0 samples dropped by the FIFO write side, wrapping; cleared by the
       receive reset only
     - 0
   * - 0x10 + 4c
     - ``CARRIER_CFG[c]``
     - RW
     - 0 enable, 12:8 ``M``, 31:16 ``TRIM`` (signed)
     - 0
   * - 0x20 + 4c
     - ``SLIP_COUNT[c]``
     - RO
     - 15:0 slip markers sent for carrier ``c``, wrapping
     - 0
   * - 0x80 + 4i
     - ``COEF[i]``, i = 0 to 31
     - RW
     - 11:0 coefficient ``2i``, 27:16 coefficient ``2i + 1``
     - 0

A write to ``M``, ``TRIM`` or the enable takes effect at the carrier's next
sample. Only the setting in force when that sample is read from the FIFO
counts, so a pair of writes that restores the enable before then does
nothing. Enabling a carrier clears its phase, trim fraction and relief count.
Disabling it sends a loss beat for it with that sample. A write to
``ANT_CTRL`` clears every carrier's phase and trim fraction when the sample
in progress is finished, and the new ``L`` acts at once on the outputs that
this sample has still to make. A write to ``ANT_CTRL`` or to a
coefficient while carriers are enabled changes the values of outputs that
are in the array during the 16 cycles after the write, which may then mix
the old and the new filter. The count, order and markers of the beats are
not affected.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``:

1. The requester drives ``reg_wr``, ``reg_addr`` and ``reg_wdata`` and
   raises ``reg_req`` in the same cycle or later. They must stay unchanged
   while ``reg_req`` is high.
2. The block executes the access exactly once and raises ``reg_ack``. For a
   read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. A new request can start in the cycle after
   ``reg_ack`` is seen low.

With both domains out of reset, ``reg_ack`` rises at most 12 ``clk_reg``
cycles after ``reg_req`` rises, and falls at most 6 ``clk_reg`` cycles after
``reg_req`` falls. Reads have no side effects. The requester belongs to the
``clk_reg`` reset domain, so ``reg_req`` must be low while ``rst_reg_n`` is
low.

The block never raises ``reg_ack`` while the ``clk_core`` or the
``clk_reg`` logic is in reset. The ``clk_reg`` side sees a core reset
through a synchronizer, so a ``rst_core_n`` that falls less than three
``clk_reg`` cycles before ``reg_ack`` would rise may not stop it. That
access was executed before the reset and counts as acknowledged before it
(see Register access against a reset).

Top registers
-------------

Addresses are byte addresses on ``reg_addr``. Bits 1:0 are ignored. An
unmapped address reads zero and ignores writes. Addresses from 0x1000 reach
the registers of partition ``a = reg_addr[9:8]`` at ``cfg_addr =
reg_addr[7:0]``, for ``reg_addr`` from 0x1000 to 0x13FF. Bits outside the
listed fields read as zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0000
     - ``VERSION``
     - RO
     - 31:0 design version
     - 0x00010000
   * - 0x0004
     - ``FRAME_TIME``
     - RO
     - 23:0 ``frm_time`` taken at the last ``frm_strobe``
     - 0
   * - 0x0008
     - ``FRAME_COUNT``
     - RO
     - 15:0 frame strobes seen, wrapping
     - 0
   * - 0x0100 + 32r
     - ``RING_CTRL[r]``
     - RW
     - 0 enable
     - 0
   * - 0x0104 + 32r
     - ``RING_MEM[r]``
     - RW
     - 7:0 base row, 16:8 size in rows (1 to 256; a ring of 4 rows or more
       keeps its windows through the first-read wait, see Windows)
     - base 64c, size 64
   * - 0x0108 + 32r
     - ``RING_SYMBOL[r]``
     - RW
     - 3:0 log2 of the symbol length (7 to 12), 15:8 long-prefix period in
       symbols (1 to 255)
     - 7, 7
   * - 0x010C + 32r
     - ``RING_PREFIX[r]``
     - RW
     - 11:0 normal prefix length, 27:16 long prefix length, in samples,
       the long prefix at least the normal prefix
     - 9, 10
   * - 0x0110 + 32r
     - ``RING_ADVANCE[r]``
     - RW
     - 11:0 timing advance in samples, at most the normal prefix length
     - 0
   * - 0x0114 + 32r
     - ``RING_DRIFT[r]``
     - RO
     - 15:0 slips counted in the current frame, signed
     - 0
   * - 0x0118 + 32r
     - ``RING_STATUS[r]``
     - RO
     - 0 anchored, 15:8 loss events, 23:16 overruns (both wrapping). Loss
       beats are counted whether or not the ring is enabled.
     - 0
   * - 0x011C + 32r
     - ``RING_WINDOWS[r]``
     - RO
     - 15:0 windows started, wrapping. A window counts when the ring starts
       it, so a window cut before its first word is counted.
     - 0

Rings
-----

Ring ``r`` uses rows ``base`` to ``base + size - 1`` of the four banks of
its antenna, so it holds ``4 * size`` words. Rings of one antenna must not
overlap. The ring writer takes every data beat of an enabled ring as the
ring's next word. Word ``w`` of the ring is in bank ``w mod 4`` at row
``base + (w div 4) mod size``. Data beats of a disabled ring are discarded.
Writes never wait, and the writer never drops a data beat of an enabled
ring.

A ring is anchored by the mark of a data beat. The anchor is the ring's
sample index of the marked sample, ``A = 4 * w + pk_mark_pos``. A ring
becomes unanchored after a loss beat, an overrun, when it is disabled, and
at a core reset. A loss beat, like an overrun or a disable, cuts the window
in progress. An unanchored ring issues no windows and takes the next mark as
its anchor at once.

Windows
-------

The symbol length is ``S = 2^k`` (``k`` from ``RING_SYMBOL``). Symbol 0
of a frame has the long prefix ``P_long``. Every later symbol ``i`` has the
long prefix when it comes at least one long-prefix period after the last
symbol with a long prefix, and otherwise ``P_i = P_normal``. With a period
that does not change, symbol ``i`` has the long prefix when ``i`` is a
multiple of the period. With timing advance ``V`` and drift count ``D``, window
``i`` covers the ring's samples ``B_i`` to ``B_i + S - 1``, where::

    B_i = A + sum over j < i of (P_j + S) + P_i - V - D

The window is sent as ``S / 4`` words on ``fft_*``. Word ``k`` holds
samples ``B_i + 4k`` to ``B_i + 4k + 3``, sample ``B_i + 4k`` in bits 31:0,
whatever ``B_i mod 4`` is. ``fft_tag`` is ``r`` on every word, and
``fft_sos`` is high on word 0 only. The windows of a ring follow in order
without end until the ring stops or a new frame begins.

``D`` is the drift count at the moment that the ring starts the window. A
slip beat adds one to ``RING_DRIFT``. When a new frame begins, ``D`` becomes
the number of slips counted since that frame's mark.

A mark on an anchored ring begins a new frame with anchor ``A'`` once the
ring reaches it: the first window whose start under the old frame would be
at or beyond ``A' + P_normal - V - 32`` is instead window 0 of the new
frame. A mark after the last sample of a window and up to 32 samples after
the next old symbol start (``32 + P_long - P_normal`` for a symbol with the
long prefix) therefore makes that symbol's window window 0, which starts
after the window before it, so that no sample goes out twice. When frames
are a whole number of long-prefix periods long, no window moves. A later
mark replaces one that the ring has not reached yet.
A mark inside a window, after the wait below, applies to the next window;
window 0 can then start before the end of the window just sent, whose
samples from there on go out twice.

A window is read as its words are written. A word is read only after it was
written, and only while the writer cannot overwrite it before it is read.
When the writer comes within four words of overwriting a word that the ring
still has to read, the ring has an overrun. It then counts it, stops at
once, cuts any window that it has started, and becomes unanchored. A cut
window is shorter than ``S / 4`` words, and the FFT recognises it by the
next ``fft_sos`` of the same tag.
The first word of a window is read only once the word that holds sample
``B + 32 - P_normal + V`` has been written, where ``B`` is the window's
start, so that every mark that the rule above can apply to the window has
come in by then. The wait ends at most 32 samples after ``B``, since ``V``
is at most ``P_normal``. A mark up to that sample makes the waiting window
window 0 of the new frame, which then waits in the same way from its own
start. The ring keeps the window's words meanwhile. A ring of at least
``(64 - P_normal + V) / 16`` rows, and at least 2, keeps its windows, so 4
rows always do, and a ring too small for the wait has an overrun at every
window. After a mark
inside a window, window 0 starts up to ``S - 34 + P_normal - P_long``
samples before the end of the window just sent; a ring that no longer
holds those samples has an overrun there and is anchored again by the next
strobe.

Changes to ``RING_MEM``, ``RING_SYMBOL``, ``RING_PREFIX`` and
``RING_ADVANCE`` take effect at the next window that the ring starts. The
sum in ``B_i`` is kept as a running symbol start: symbol ``i + 1`` starts
where symbol ``i`` ended, with the prefix and length that symbol ``i`` was
given when its window started. The new values apply to symbol ``i + 1``
onwards, so a change never moves a symbol start that has already passed. A
new long-prefix period is counted from the last symbol that had the long
prefix.
``RING_MEM`` must be changed only while the ring is disabled. Disabling a
ring stops it at once and cuts its window.

Output stream
-------------

A word is transferred on a rising edge of ``clk_core`` where ``fft_valid``
and ``fft_ready`` are both high. While ``fft_valid`` is high and
``fft_ready`` low, ``fft_data``, ``fft_tag`` and ``fft_sos`` stay unchanged.
Words of one ring come in order. Words of different rings are interleaved in
an order that is not specified. The block delivers one word per cycle while
``fft_ready`` is high and rings have words to read, less one cycle at every
window that starts inside a word. Such a window (``B_i`` not a multiple of
four) takes one extra read, a fill read, which makes no output word.
``fft_valid`` is low while the ``clk_core`` logic is in reset.

Frame strobe
------------

``frm_strobe`` is high for one ``clk_core`` cycle at the start of each frame,
with ``frm_time`` valid in that cycle. Strobes must be at least 1,024 cycles
apart. The top keeps ``frm_time`` in ``FRAME_TIME``, counts the strobe in
``FRAME_COUNT`` and passes the strobe to every partition, which marks the
first sample that each carrier makes after it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Every ``clk_core`` register returns to its reset value, in the top and
       in all four partitions: rings unanchored and disabled, histories
       cleared, output stage empty, ``fft_valid`` low. Each partition's FIFO is
       flushed on both sides, and its write side drops and counts samples
       until the flush has completed. ``cfg_ack`` stays low. The register
       file's access step and acknowledge are the exception while a register
       access is acknowledged: they hold through the reset until the request
       falls, and ``reg_ack`` follows the outcomes of Register access against
       a reset.
   * - ``rst_rxN_n``
     - The ingress registers and the FIFO write side of partition N are reset
       and ``DROP_COUNT`` is cleared. Its read side sees the reset, flushes
       the FIFO, clears histories, phases, trim fractions and partial words
       (relief counts are kept), and sends a loss beat for each of the four
       carriers. The antenna's rings stop until
       the next frame strobe. Other antennas are not affected.
   * - ``rst_reg_n``
     - The register port's ``clk_reg`` side returns to idle with ``reg_ack``
       low. Core registers keep their values.

After any reset ends, samples are dropped and counted until the FIFO's flush
has completed. A sample taken more than 9 ``clk_rx`` cycles plus 10
``clk_core`` cycles (34.6 ns) after the later of the two reset pins rises is
not dropped by the flush. The specification derives this bound (Rimu-AXC
specification, FIFO flush).

Register access against a reset
-------------------------------

A reset that arrives during a register access cannot have one outcome,
because the two sides see it at different times. The possible outcomes are:

.. list-table::
   :header-rows: 1

   * - Reset, and when it arrives
     - Outcome
   * - ``rst_reg_n`` before the core side has seen the request
     - The access is not executed and is not acknowledged.
   * - ``rst_reg_n`` after the core side has seen the request
     - The access is executed once, and a write stands. It is not
       acknowledged.
   * - ``rst_core_n`` while ``reg_req`` is high, three or more ``clk_reg``
       cycles before ``reg_ack`` rises
     - A write executed before the reset is undone by the reset. Once the
       core is out of reset, the access is executed once more and then
       acknowledged, so a write stands and a read returns the value after
       the reset.
   * - ``rst_core_n`` less than three ``clk_reg`` cycles before ``reg_ack``
       rises
     - The acknowledge can be that of the execution before the reset, whose
       response the core holds through the reset. A read returns either the
       value before the reset or the value after it, and a write may stand
       or be undone.
   * - ``rst_core_n`` after ``reg_ack`` rose
     - The access was executed before the reset and is not executed again,
       so a write is undone. ``reg_rdata`` keeps the value read before the
       reset, and ``reg_ack`` falls when ``reg_req`` falls.

In every case the handshake returns to idle on both sides, and the first
request after either reset ends is served. A request made in the first
``clk_reg`` cycle after ``rst_reg_n`` rises is served once the logic is out
of reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Ring writer and ring reader on one bank in one cycle
     - The writer announces each write ahead of time and the scheduler grants
       no read that would reach that bank on the same edge. The write always
       happens, the read comes in a later cycle.
   * - Writer and reader on one word
     - A word is read only after its write, and never once it may have been
       overwritten (overrun, above).
   * - Two rings ready in one cycle
     - One read is granted each cycle, in round-robin order over the rings.
       The order in which rings are served is free.
   * - Configuration write during traffic
     - As stated for each register above.
   * - Window against an overrun
     - The window is cut, the overrun counted, the ring unanchored.
   * - Unanchored ring
     - No windows. Its words are still written.
   * - Frame strobe while a ring is mid-window
     - The window completes. The new frame begins as stated under Windows.
   * - Register access against a reset
     - As listed in the previous section.

Test
----

``scan_en`` and ``test_mode`` are low in functional use. With
``test_mode`` high, every clock gate passes its clock. With ``scan_en``
high, every scan flop shifts, and chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. Each chain holds flops of one clock only. Chains 0 to 7
are the partitions' own chains, which are wired straight to the top's
ports, and chains 8 to 16 hold the top's own flops:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 3
     - ``clk_core``
     - core chain (partition chain 0) of ``u_ant0`` to ``u_ant3``
   * - 4 to 7
     - ``clk_rx0`` to ``clk_rx3``
     - receive chain (partition chain 1) of ``u_ant0`` to ``u_ant3``
   * - 8
     - ``clk_reg``
     - the top's register port
   * - 9 to 12
     - ``clk_core``
     - the top's core flops, in four parts from west to east
   * - 13 to 16
     - ``clk_rx0`` to ``clk_rx3``
     - the top's receive flops of antenna 0 to 3

Every scan flop has an inverting output, so a chain of odd length gives
back its input inverted. The chain lengths follow from the layout and are
given in its scan chain report.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
   * - ``clk_core``, ``clk_rx``, ``rst_core_n``, ``rst_rx_n``
     - in
     - 1
     -
   * - ``rx_data``, ``rx_carrier``, ``rx_valid``
     - in
     - 32, 2, 1
     - ``clk_rx``
   * - ``frm_strobe``
     - in
     - 1
     - ``clk_core``
   * - ``pk_valid``, ``pk_kind``, ``pk_carrier``, ``pk_data``
     - out
     - 1, 2, 2, 128
     - ``clk_core``
   * - ``pk_mark``, ``pk_mark_pos``
     - out
     - 1, 2
     - ``clk_core``
   * - ``cfg_req``, ``cfg_wr``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - ``clk_core``
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - ``clk_core``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - chain 0 ``clk_core``, chain 1 ``clk_rx``

Every partition port is registered inside the partition. The partition's
``rx_*`` behave as the top's ``rxN_*`` one ``clk_rx`` cycle later, because
the top registers them first.
