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
     - 12 of 12 pass
     - ``bench_samples_per_kcycle`` = 500
     - 27 of 30, 20 of 20 (with the held flush acknowledge and
       ``test=flush``)
     - 100%, 100% (440 lines, 176 branches)
   * - top
     - 12 of 12 pass
     - ``bench_words_per_kcycle`` = 983 at commit f34f6b9 (1000 before
       the workload started windows inside a word)
     - 26 of 30, 14 of 20 at commit f34f6b9 (28 of 30 with the answer
       register select; 15 of 20 at commit ec52ed4)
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
of the interface document (Rimu-AXC interface, Resets), 9 ``clk_rx`` plus
10 ``clk_core`` cycles (34.6 ns) from the later reset pin's rise to the last
sample that the flush drops. Carrier 0 passes its samples through three
samples late, and the samples are numbered, so the words show which samples
were lost. Each of 300 trials applies a receive reset, a core reset, both in
either order with their releases up to 30 ns apart, or two of a kind back to
back, with pins low for 4.02 cycles or more, after one ``clk_rx`` half
period has been stretched by up to one period. Numbered samples follow the
later release on every ``clk_rx`` cycle.

Every lost sample must be counted in ``DROP_COUNT``, except those taken
before the write side can know of a reset: up to two ``clk_rx`` cycles after
a core reset pin rises, and up to three after a receive reset pin rises,
while the ingress register may still be in reset. When a trial applies both
resets, the run allows up to the later of the two.

The run first failed in 4 trials on the FIFO of commit ddee007. In trial
273 a core reset ended while ``flush_request`` was low and ``flush_ack`` was
still seen high, so ``flush_core`` asked again. The write side cleared on the
first round, wrote samples 1 to 4, and discarded them without a count at
the clear of the second. Commit 9658859 holds ``flush_want_ack`` low while
``flush_core`` is set, so a core reset ends in one clear, after a round that
starts after the reset. Trial 273 then passed, and trials 20, 66 and 190
still failed::

    trial 20: 1 of the samples taken after the core reset had ended were lost without a count in DROP_COUNT (7 lost, 5 counted)
    trial 66: 1 of the samples taken after the core reset had ended were lost without a count in DROP_COUNT (7 lost, 5 counted)
    trial 190: 1 of the samples taken after the core reset had ended were lost without a count in DROP_COUNT (8 lost, 5 counted)

Each of the three applies both resets, with the receive reset pin released
0.70 to 1.15 ns before the core reset pin. A print of the lost samples (not
kept) showed the cause. In trial 20 the receive pin rose at 5107.242 ns and
the core pin at 5108.392 ns, and sample 2 was taken at 5115.043 ns, on the
third ``clk_rx`` edge after the receive pin rose, where the ingress register
is still in reset. That is past the core reset's allowance (5113.817 ns) but
within the receive reset's own (5115.380 ns). The run applied only the later
reset's allowance. It now applies the later of the two, and the RTL was not
changed for these trials.

The flush bound was derived again for the held acknowledge (Rimu-AXC
specification, FIFO flush). Without the second flush round of the former
derivation it is 9 ``clk_rx`` plus 10 ``clk_core`` cycles, down from 10 plus
10, and the run's bound follows it.

.. list-table:: ``test=flush``, 300 trials (117 with the receive reset last, 183 with the core reset last)
   :header-rows: 1

   * - FIFO and run
     - Failing trials
     - Latest lost sample, receive reset last
     - Latest lost sample, core reset last
     - Bound
   * - ddee007, later reset's allowance (earlier record)
     - 20, 66, 190, 273
     - 15.434 ns (trial 87)
     - 32.927 ns (trial 245)
     - 37.299 ns
   * - 9658859, later reset's allowance
     - 20, 66, 190
     - 21.668 ns (trial 250)
     - 29.831 ns (trial 80)
     - 37.299 ns
   * - 9658859, each reset's allowance and the new bound
     - none
     - 21.668 ns (trial 250)
     - 29.831 ns (trial 80)
     - 34.587 ns

The latest loss with the receive reset last grew. In trial 250 the receive
pin rose 18.9 ns after the core pin, and the last lost sample was taken
21.668 ns after the receive pin, against 13.530 ns on the FIFO of commit
ddee007 (both printed in copies of the tree). This fits a receive reset that
holds ``flush_ack`` low while the core reset's round waits for it, which the
specification bounds at 7 ``clk_rx`` plus 4 ``clk_core`` cycles (23.1 ns)
after the receive pin's rise. The signals were not traced.

Zero-delay simulation gives a crossing two or three cycles but never a first
flop that resolves late, so the run stays below the bound, which counts
three cycles for every crossing. A simulation of the FIFO with its ingress
register and reset synchronizers (not kept), whose synchronizers resolve
late when their input changed within 50 ps of an edge, reached 32.96 ns at
``rx_*`` in three runs of 40,000 to 100,000 trials of one or two resets.
With the FIFO of commit ddee007 it reached 36.35 ns in 100,000 trials, past
the new bound. The run's checks were tried on bad inputs in copies of the
tree (not kept):

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the FIFO of commit ddee007
     - fails trial 273 only (2 of 9 lost samples uncounted)
   * - one flop more on ``flush_request`` and on ``flush_want_ack`` at the
       write side
     - fails from trial 9 (35.413 ns) and stops at 10 errors, one of them
       an uncounted loss in trial 31
   * - one flop more on ``flush_want_ack`` at the write side alone
     - passes, at 32.544 ns
   * - a bound one ``clk_rx`` cycle lower (31.874 ns), and the first
       bound of 8 ``clk_rx`` plus 8 ``clk_core`` cycles (29.839 ns)
     - both pass, since zero-delay simulation stays at 29.831 ns

When the run was added it was also tried with a FIFO that never clears, one
that skips a write, one that counts each drop twice and one whose receive
reset flag is held low, which failed on no sample coming through, a sample
lost after another, ``DROP_COUNT`` above the samples lost and missing loss
beats, and with a stimulus that enables carrier 1 and sends a strobe, which
failed on data beats of carrier 1 and a mark. These were not tried again.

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
  passes at its bar of 14 of 20;
- after the scheduler enable changes (top RTL fixes record), a bit of a
  writer's copy of its ring bases inverted: it moves that ring's writes
  and reads by the same rows, so no output changes. The draw then caught
  26 of 30 and 15 of 20 in control.

The Q half of the filter is never driven with a changing value by the top
bench, so faults in its low bits would go unseen there. The partition bench
covers it.
