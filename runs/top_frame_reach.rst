Frame reach of 32 samples, and the top of that RTL
==================================================

The frame rule of commit 760633d switched at the first window whose old
start was at or beyond ``A' + P_long - V - S/2``, and every window's first
read waited for the word of sample ``B + S/2 - P_long + V``. Three faults
of that wait were found by simulation and by reading the RTL against the
requirements. All three lie in ``rimu_axc_ring`` and ``rimu_axc_planner``,
and the partition was not touched.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend (commit dff419b)
   * - Four carrier rings of one antenna at ``S = 4,096`` overran at every
       window: in 125,000 cycles each ring counted one window and one
       overrun and sent no word
     - The wait kept half a symbol in the ring before the first read, 108
       to 126 rows at ``S = 4,096`` with prefixes 288 and 352, and four
       rings of one antenna share its 256 rows
     - The rule switches at ``A' + P_normal - V - 32`` (interface,
       Windows), so the wait ends at sample ``B + 32 - P_normal + V``, at
       most 32 samples past the window's start, and 4 rows always keep the
       windows
   * - A pending mark that moved a window earlier left it with the wait of
       its old start, so a ring of the size that the interface asked for
       overran and sent no window until the next strobe
     - The planner took ``plan_hold`` from the old start for such a mark,
       while the window started at the new frame's start
     - ``plan_hold`` is the window's own start plus the wait, in either
       frame
   * - A window planned again for a mark kept the first plan's wait, so a
       later mark before the new window's own wait sample came too late
       and its window 0 repeated the samples of the first
     - The ring loaded its hold only on a first plan
       (``hold_load = start_done & ~restart``)
     - Every plan loads the hold, a window planned again too; the window
       count still counts the first plan only

With the reach tied to the normal prefix, a mark up to 32 samples after an
old symbol start takes that symbol's window whatever its prefix, and when
frames are a whole number of long-prefix periods long no window moves
(for ``P_long`` at least ``P_normal - 32``). A mark inside a window, past
its wait, applies to the next window, whose window 0 then repeats the end
of the window just sent; that is the rule's own overlap, and at ``S =
4,096`` a ring of 64 rows cannot hold the up to ``S - 34 + P_normal -
P_long`` samples that window 0 then goes back, so it overruns there and
is anchored again by the next strobe (interface, Windows).

The planner makes the threshold from ``A' + P_normal`` and ``V + 32`` in
two two-input steps, as before, which adds a 16-bit and a 12-bit register.
The top's synthesis of commit dff419b has 36,382 cells (36,362 standard
cells and 20 macros) and 27,622.0 um2, against 35,562 cells and 27,581 um2
at commit 760633d (``make LEVEL=rimu_axc BUILD_ROOT=build/units_axc
units``: rings 12,392 cells, planner 3,242).

Model
-----

The model shared the second and third faults and now takes the same rule
(``FRAME_REACH``). Its tests cover the reach (marks at 990, 993 and 994 on
the window at 963), the wait, four rings' worth of 64 rows at ``S =
4,096`` for advances 0, 96, 192 and 288, a moved window's wait and hold
(mark at 6,886 on the window due at 7,236, in 24 rows), a second mark on
a window planned again (marks at 990 and 1,020, and 970 and 1,000), and
the least ring size at four prefix and advance settings. Each was run on a
copy of the model with its fault put back (``python3 -m pytest -q
tests/test_model_axc.py``):

.. list-table::
   :header-rows: 1

   * - Fault put back
     - Model tests that fail
   * - Reach of ``S/2`` (old threshold and hold)
     - 12 of 49, among them the four 64-row rings at ``S = 4,096``
   * - Hold from the old start after a switch
     - ``test_moved_window_waits_from_its_new_start``,
       ``test_moved_window_hold_follows_its_start``
   * - Hold of the first plan kept
     - ``test_later_mark_replaces_one_not_reached[marks1-1000]``,
       ``test_replanned_window_takes_a_later_mark``

Tests
-----

The top bench's window checker now judges the new threshold, and a mark
that the ring has already reached begins its frame in the checker before
a later mark, as the interface's "A later mark replaces one that the ring
has not reached yet" asks. Three phases were added to existing runs, since
the bench has its twelve runs. Each was run on the RTL before the mend
(commit d598a9a) and failed, and on a copy of the mended RTL with one
fault put back:

.. list-table::
   :header-rows: 1

   * - Phase (run)
     - Case
     - On the RTL before the mend
     - With the fault put back
   * - Four rings of 64 rows at ``S = 4,096`` (``fourthirds``)
     - antenna 0 with four carriers at 4/3, rings 0 to 3 at their reset
       places, prefixes 288 and 352, period 14, advances 0, 96, 192 and
       288, one strobe; each ring's first window whole (after 35,700
       cycles) and 3,000 cycles into its second, no overrun
     - ``ring 0 at S = 4,096 with V = 0: 0 whole windows of 0 started``,
       ``RING_STATUS anchored 0 losses 0 overruns 1``
     - (the reach itself; no separate copy)
   * - Pending mark that moves a window earlier (``ringsize``)
     - ``S = 1,024``, P 9 and 10, ``V = 6``, 24 rows, mark on ``A +
       6,886``: starts 4 ... 6202 6890 7923, no overrun
     - the ring overran at its first window, no window after the anchor
     - hold from the old start: ``windows from A = 1357 start at 4 1037
       2070 3103 4136 5169 6202, expected ... 6202 6890 7923``, ``the last
       frame never began``
   * - Window planned again takes a later mark (``successive``)
     - reset prefixes, ``V = 7``, marks on ``A + 993`` and ``A + 1,026``:
       starts 3 ... 825 1029 1166
     - ``windows from A = 3741 start at 3 140 277 414 551 688 825 996 1029
       1166, expected 3 140 277 414 551 688 825 1029 1166``
     - hold of the first plan kept: the same window at 996 sent

With the new checker, ``overrun`` and ``rxreset`` also fail on the RTL
before the mend, at frame switches that the old threshold placed half a
symbol early. On the mended RTL every run passes.

Function checks
---------------

``signoff run signoff/rimu_axc.toml --only
lock,design,bench,coverage,mutants -j 3`` on the bench of commit 9f267aa
with the RTL of commit dff419b, from a work tree of its own (so the lock
was not compared there; CI compares it)::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        20 of 20 items passed, 4706 s
    PASS  coverage     3 of 3 items passed, 7136 s
    PASS  mutants      2 of 2 items passed, 8053 s
    figures: bench_words_per_kcycle=983 bench_cycles=16202

The times are wall-clock beside the top's route on a loaded machine; the
twelve runs take 30.4 s together (0.7 to 6.9 s each, ``fourthirds`` 6.1 s,
against 23.0 s before the three phases). The mutant survivors are the ten
of the earlier mends' record, at 26 of 30 and 14 of 20.

The bench's build grew with the checker: Verilator expands the strobe
task at every call, and the bench's largest generated file went from 7.0
to 8.3 MB (16.2 MB with the reached-mark decision inside the strobe task,
before it moved to where a window ends). Its compile is most of the
function checks' time, and on the loaded machine the bench check took
4,706 s against 1,148 s before. The reached-mark decision works at a
paused strobe only, which every phase uses, and falls back to replacing
the mark while a configuration change is pending.

Verilator inlines every task into the process that calls it, and the
bench ran every test from one initial block, so the whole bench became a
single C++ function. Commit f3341cc gives each test an initial block of
its own, and the largest file is 1.2 MB. Beside the top's router at 12
threads, ``signoff run signoff/rimu_axc.toml --only bench -j 3`` took 2
min 30 s against 44 min 51 s on commit c021267, and the twelve runs print
the same lines as before. A CI dry run of commit f3341cc (``.ci/run`` in
a clean clone with an empty HOME, at nice 19 beside the same router)
passed every check in 32 min 50 s, with the same ten top survivors; the
CI run of commit c021267 had taken 2 h 37 min.

Weaknesses
----------

- A mark inside a window, past its wait, sends the ring back to window
  0's start inside the window just sent; at ``S = 4,096`` no ring of 256
  rows or fewer holds the up to ``S - 34 + P_normal - P_long`` samples
  that this can take, so such a mark overruns the ring until the next
  strobe. Marks at symbol starts, as frame strobes on whole frames give,
  do not.
- The four-ring phase judges the first window whole and 3,000 cycles of
  the second, not a second whole window, to keep its run near 6 s; it
  catches the reach and neither hold fault, which the other two phases
  catch.
- The bench's compile grew by about a fifth in its largest file, which
  made it most of the function checks' time until commit f3341cc split the
  tests into processes of their own (Tests above).

Top layout of the present RTL
-----------------------------

The top of commit dff419b was built at 12 threads on the signed-off
partition's views (``make LEVEL=rimu_axc THREADS=12 gds``, from 09:53;
the partition's views were written again one corner a session, since the
fresh checkout dated them older than their scripts). The first call of
that command had taken the top's settings into the partition's make and
started a second repair round of the partition; it was stopped in that
round's first minute, and commit 86c81be keeps the top's settings out of
that call.

.. list-table::
   :header-rows: 1

   * - Stage (finished)
     - Setup WNS at SS
     - Hold WNS at FF
     - Note
   * - Placement (10:14)
     - -31.5 ps (TNS -31.5 ps)
     - -40.1 ps
     - at ``scan_out[3]``; 760633d gave +2.7 ps
   * - Clock tree and repair (10:50)
     - -1.9 ps (TNS -1.9 ps)
     - +6.6 ps
     - -201.0 ps and -88.0 ps before its repair
   * - Global route and repair (11:41)
     - -65.1 ps (TNS -65.1 ps)
     - -70.6 ps
     - no overflow after 32 extra iterations, 1,233,402 um of wire,
       51,519 nets; -262.5 ps before the repair
   * - Probe route (12:30)
     - -30.2 ps (TNS -272.4 ps), extraction
     - -91.7 ps, extraction
     - one pass, 17,848 markers
   * - First repair round, estimate (from 12:31)
     - +15.3 ps
     - +5.0 ps
     - 945 slew buffers in 958 nets, 211 cells resized, 50 setup
       endpoints, 890 hold buffers; 2,078 cells added, resized or moved,
       49,573 wires taken off
   * - First round's route (14:57), extraction
     - -27.9 ps (TNS -96.4 ps)
     - -20.9 ps
     - the whole top routed again from the guides: 18,684, 2,187, 1,217,
       30, 1 and 0 markers in six passes, 2 h 21 min, beside the function
       checks and a CI dry run; 760633d's gave -38.2 ps and -13.8 ps

The global route's one setup miss is ``scan_in[2]`` into ``u_ant2``'s
``scan_in[0]``, timed in the functional mode with 10% of the period
outside. The port sits on the west edge (x = 2.8 um at its buffer) and the
partition from x = 559.0 um, and the path has one buffer half-way
(``place16202``, BUFx24 at x = 359.1 um) whose net to the partition's pin
reaches 1,017.6 ps of slew on the global route's estimate, against the
250 ps limit. The global route stage repairs setup and hold but not slew;
the first repair round's slew repair works on such nets.

.. figure:: images/rimu_axc_dff419b_global_route.png

   The top of commit dff419b after its global route and repair (``make
   LEVEL=rimu_axc THREADS=2 PICTURE_STAGE=5_2_global_route picture``):
   partitions (green) flush south, banks (grey) beside them, scheduler,
   output stage and register file north of the centre

.. figure:: images/rimu_axc_dff419b_round1_route.png

   The top of commit dff419b after its first repair round's route
   (``make LEVEL=rimu_axc THREADS=2 PICTURE_STAGE=5_4_round1 picture``)

The second repair round started from the first round's database at
14:57, with the clock drivers of nets over 60 ps at SS upsized first
(``clknet_3_5_0_clk_core`` at 411.9 ps, ``clk_core_split_net30`` at 332.1
ps). Its estimate met +15.5 ps at SS and +5.0 ps at FF with 25 clock
drivers upsized, 92 slew buffers in 195 nets and 90 hold buffers (226
cells changed and 191 row neighbours, 822 nets touched, 389 wires taken
off). Its router had not ended when this record was written and stops
with the session; the next call of ``make LEVEL=rimu_axc THREADS=12 gds`` starts it
again from the same first round.

Not done in this run
--------------------

The second repair round, the swap stage, the finish, the stream, the
top's whole sign-off run, the flat timing of both modes, the scan shift
simulation and the own target scripts have not run on the top of this
RTL. The top's latest whole sign-off figures remain those of flow commit
21599ac, on the RTL before the window planning mends.
