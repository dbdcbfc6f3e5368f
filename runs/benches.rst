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
     - 11 of 11 pass
     - ``bench_samples_per_kcycle`` = 500
     - 27 of 30, 19 of 20 (with the FIFO flush handshake)
     - 100%, 100% (440 lines, 176 branches)
   * - top
     - 11 of 11 pass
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

Surviving mutants
-----------------

Partition bench:

- bit 12 of the ``SLIP_COUNT`` increment stuck at 0, and bit 14 of the
  ``DROP_COUNT`` Gray synchronizer stuck at 0: no short run makes 4,096
  slips or 16,384 drops;
- one address bit of the array's token delay line inverted at every access;
- the core-reset value of the FIFO's ``flush_core`` flag inverted: it shows
  only for a core reset shorter than the flush request's crossing, and the
  bench's core resets last 30 to 120 cycles.

Top bench:

- the symbol-length clamp constant 7 changed to 3 (``rimu_axc_planner``):
  only symbol lengths below 128 tell them apart, and the interface allows
  128 to 4096;
- bit 15 of the drift count stuck at 0: needs 32,768 slips, since slips only
  add;
- the clock gate that clears partition 1's packed data during reset, and
  ``pk_carrier`` updated on cycles without a beat: both show only while
  ``pk_valid`` is low, where the top never reads them;
- ring 0's word counter reset to 4096 instead of 0: 1,024 rows are a whole
  number of turns for the ring sizes used, so no test sees it without a
  ring size that does not divide 1,024;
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
