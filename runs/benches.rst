Testbenches and mutants
=======================

Both testbenches were written from the interface document by engineers who
did not write the RTL. They run under ``signoff run --only bench`` and in
CI.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Figure
     - Mutants caught (all, control)
     - Coverage (lines, branches)
   * - partition
     - 11 of 12 pass (``test=flush`` fails, below)
     - ``bench_samples_per_kcycle`` = 500
     - 27 of 30, 19 of 20 (with the FIFO flush handshake, before
       ``test=flush``)
     - not judged while ``test=flush`` fails; 100%, 100% (440 lines, 176
       branches) over the other eleven runs
   * - top
     - 12 of 12 pass
     - ``bench_words_per_kcycle`` = 1000
     - 28 of 30, 14 of 20 (with the answer register select; 15 of 20 at
       commit ec52ed4)
     - 99.0%, 98.9% (commit ec52ed4 and later)

Faults that the benches found in the RTL and that were fixed: a zero sample
delivered after a receive reset, ``fft_tag`` unknown after reset (the
four-state simulation), and the long-prefix period counted from the frame
start against the interface, which was then settled as counted from the
last long prefix.

The partition's ``test=rx_reset`` run aims 16 receive resets at a read
pointer of 16 or more, with words in flight and with the FIFO empty, at
each of the three phases of ``clk_rx`` against ``clk_core``. On the FIFO of
commit d5ce4d2 it fails (``carrier 0 slip beat in a run where relief has
no cause`` twice, and register 20 reading 2 for 0): in the cycle where the read
side saw the write pointer cleared, its level counted a fill of 12 to 16
and gave a relief step. With the flush handshake of the fixed FIFO the run
passes. A stale pop needs the write pointer to be seen a cycle before the
flush request, which zero-delay simulation never produces, so the run
shows the hazard by its level alone. The handshake adds one flop and one
synchronizer: synthesis of the partition went from 27,726 cells
(3,839.1 um2) to 27,813 cells (3,850.6 um2).

FIFO flush
----------

The partition's ``test=flush`` run measures the FIFO flush against the bound
of the interface document (Rimu-AXC interface, Resets), 10 ``clk_rx`` plus
10 ``clk_core`` cycles (37.3 ns) from the later reset pin's rise to the last
sample that the flush drops. Carrier 0 passes its samples through three
samples late, and the samples are numbered, so the words show which samples
were lost. Each of 300 trials applies a receive reset, a core reset, both in
either order with their releases up to 30 ns apart, or two of a kind back to
back, with pins low for 4.02 cycles or more, after one ``clk_rx`` half
period has been stretched by up to one period. Numbered samples follow the
later release on every ``clk_rx`` cycle.

.. list-table:: ``test=flush``, 300 trials
   :header-rows: 1

   * - Later reset
     - Trials
     - Latest lost sample, after the pin rose
     - Bound
   * - receive
     - 117
     - 15.434 ns (trial 87)
     - 37.299 ns
   * - core
     - 183
     - 32.927 ns (trial 245)
     - 37.299 ns

Zero-delay simulation gives a crossing two or three cycles but never a first
flop that resolves late, so the run stays below the bound, which counts
three cycles for every crossing (Rimu-AXC specification, FIFO flush). A
simulation of the partition alone (not kept) whose synchronizers resolve
late when their input changed within 50 ps of an edge reached 36.3 ns at
``rx_*`` in 100,000 trials of one or two resets. The run's checks were
tried on bad inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the former bound, 8 ``clk_rx`` plus 8 ``clk_core`` cycles (29.8 ns)
     - fails from trial 23 (30.289 ns)
   * - one flop more on ``flush_want_ack`` at the write side
     - fails at 40.682 ns (trial 80)
   * - a bound one ``clk_core`` cycle lower (36.3 ns)
     - passes, since zero-delay simulation stays at 32.9 ns
   * - a FIFO that never clears, one that skips a write, one that counts
       each drop twice, one whose receive reset flag is held low
     - fails on no sample coming through, a sample lost after another,
       DROP_COUNT above the samples lost, and missing loss beats
   * - a stimulus that enables carrier 1 and sends a strobe
     - fails on data beats of carrier 1 and a mark

The run fails on the RTL in 4 of its trials::

    trial 20: 1 of the samples taken after the core reset had ended were lost without a count in DROP_COUNT (4 lost, 2 counted)
    trial 66: 1 of the samples taken after the core reset had ended were lost without a count in DROP_COUNT (4 lost, 2 counted)
    trial 190: 1 of the samples taken after the core reset had ended were lost without a count in DROP_COUNT (5 lost, 2 counted)
    trial 273: 2 of the samples taken after the core reset had ended were lost without a count in DROP_COUNT (9 lost, 5 counted)

A sample taken in the two ``clk_rx`` cycles after a core reset pin rises may
be lost without a count, because the write side learns of the reset only
when the flush request has crossed. These samples were taken later. The
trace of trial 273 shows the cause: the core reset ends while
``flush_request`` is low and ``flush_ack`` is still seen high, so
``flush_core`` asks again. The write side clears on the first round and
writes samples 1 to 4, takes the new request and drops samples 5 to 9, and
its second clear discards samples 1 to 4 without counting them. The
interface counts every sample dropped after a reset until the flush has
completed, so ``DROP_COUNT`` reads one or two low. The run stays in and
fails. While it fails, the partition's coverage cannot be judged, because
the coverage check needs every run to pass.

The ``marks`` run now ends with two strobes sent with the link idle, whose
marks the bench compares with the model's: one whose marks sit in partial
words when a receive reset discards them, and one followed by a receive
reset before any output. The run passes, so the RTL loses the mark with its
word as the interface says. With expected outputs from a model that keeps
the mark across the reset, it fails on carriers 1 and 2.

Surviving mutants
-----------------

Partition bench:

- bit 12 of the ``SLIP_COUNT`` increment stuck at 0, and bit 14 of the
  ``DROP_COUNT`` Gray synchronizer stuck at 0: no short run makes 4,096
  slips or 16,384 drops;
- one address bit of the array's token delay line inverted at every access.

The core-reset value of the FIFO's ``flush_core`` flag inverted survived
while the bench's core resets lasted 30 to 120 cycles. The ``resets`` run now
ends with twelve core reset pulses of 4.02 to 4.6 cycles, the shortest that
the interface allows, with the link idle, each followed by ANT_STATUS reads.
Applied by hand, the mutant lets the read side end its hold before the
write side's flush reaches it, and the run fails on stale levels of 7 to 23
read three and six cycles after the first five pulses.

Top bench:

- the symbol-length clamp constant 7 changed to 3 (``rimu_axc_planner``):
  only symbol lengths below 128 tell them apart, and the interface allows
  128 to 4096;
- bit 15 of the drift count stuck at 0: needs 32,768 slips, since slips only
  add;
- the clock gate that clears partition 1's packed data during reset, and
  ``pk_carrier`` updated on cycles without a beat: both show only while
  ``pk_valid`` is low, where the top never reads them;
- ring 0's word counter reset to 4096 instead of 0. The ``test=ringsize``
  run puts rings 0 and 1 at 48 and 60 rows, sizes that do not divide 1,024,
  and streams until both have wrapped. Applied by hand, the mutant passes
  it. The counter enters only differences with the read pointer and a frame
  anchor whose rows are counted from the mark's own row, so a constant
  offset of 4,096 words cancels whatever the ring size, and the mutant is
  most likely equivalent;
- the register file answering on ``read_done`` alone, which may be
  equivalent (the proof did not settle it);
- partition 0's FIFO writing during a flush, into an entry that is never
  read out;
- a partition packer mutant (``rimu_ant_packer.sv`` line 204) that was
  proved equivalent before the answer register change and whose proof now
  ends without a verdict, so it counts as a survivor. The control draw
  passes at its bar of 14 of 20.

The Q half of the filter is never driven with a changing value by the top
bench, so faults in its low bits would go unseen there. The partition bench
covers it.
