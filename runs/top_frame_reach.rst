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
off). Its router was stopped with the session that started it, and run
again from the same first round (``make LEVEL=rimu_axc THREADS=12 gds``,
from 18:58 of the next session, with a bench check and a CI dry run beside
it for part of the time). Its first two passes took 1 h 04 min and 1 h 03
min and left 5,406 and 1,935 markers, and its third pass stopped after 7
minutes::

    [ERROR DRT-1231] Pin u_sched.ring\[8\].u_ring.write_word\[0\]$_SDFF_PN0_/D does not have access point
    repair: attempt 1 stopped on u_sched.ring\[8\].u_ring.write_word\[0\]$_SDFF_PN0_/D without access (DRT-1231); its net is routed again

The same stop had ended the second rounds of the tops of flow commit
a42601d and commit 760633d in their third pass. The retry was stopped in
its first pass, and commit 60328b5 takes the top to one repair round: the
swap stage reads the first round's routed database. The round's database
did not change with that commit, so its stamp was set back by hand in the
build folder rather than the round routed again (the round's script reads
no ``REPAIR_ROUNDS``, and only a comment of it changed).

.. list-table::
   :header-rows: 1

   * - Stage (finished)
     - Setup WNS at SS
     - Hold WNS at FF
     - Note
   * - First round's route, extraction
     - -27.9 ps (TNS -96.4 ps)
     - -20.9 ps
     - as above
   * - Swap stage (21:54)
     - +7.0 ps
     - -11.4 ps
     - 10 setup swaps, 38 of 51 hold swaps and 63 of 127 slew driver
       swaps kept, 110 cells changed flavour, none added, moved or
       resized; 7 hold endpoints left whose slower flavours would take
       setup under the 5 ps guard
   * - Finish (21:56) and stream (21:59)
     - +8.5 ps
     - -11.4 ps
     - 51,049 standard cells, 16 SRAMs and 4 partitions
       (``runs/scripts/instance_count.tcl``), 51% utilization

.. figure:: images/rimu_axc_dff419b_6_final.png

   The final top of commit dff419b with fill (``make LEVEL=rimu_axc
   THREADS=2 PICTURE_STAGE=6_final picture``): partitions (green) flush
   south, banks (grey) beside them, scheduler and output stage (blue),
   register file (teal) north of the centre

Sign-off and own checks
-----------------------

``signoff run signoff/rimu_axc.toml -j 10 --record`` ran on the final top
at commit 73dd788 from 22:05, with the own top checks beside it at two
threads each (the commands of ``flow/release.sh``)::

    PASS  bench        20 of 20 items passed, 436 s
    PASS  mutants      2 of 2 items passed, 951 s
    PASS  lvs          7 of 7 items passed, 3870 s
    FAIL  clocks       35 of 40 items passed, 4888 s
            fail port_skew/func/SS/clk_core: 0.09384 ns (at most 0.050863), u_regfile.access_data[14]$_DFF_P_/CLK at 0.6623, mean 0.5685; 3 of 174 port registers over
            fail slew/func/TT: 211.4 ps (at most 60), antenna[1].u_writer.merge_valid$_SDFF_PN1_/CLK; 16 of 10290 pins over
    OPEN  electrical   13 of 19 items passed, 3110 s
            fail slew/func/SS: 146 pins over; worst place14348/A 0.5568 ns (at most 0.25)
    OPEN  slack        34 of 36 items passed, 3121 s
            fail hold/func/FF: -0.011398 ns (at least 0), antenna[3].u_writer.pointer[0].base[5]$_DFF_P_/QN to antenna[3].u_writer.bank[1].address[7]$_DFF_P_/SI; 5 of 23347 endpoints miss
    PASS  ir           2 of 2 items passed, 6072 s
    PASS  drc          3 of 3 items passed, 6172 s
    PASS  routing      6 of 6 items passed, 6844 s
    figures: ... cell_area_um2=8450.1 wire_length_um=1.072e+06 power_mw=169.51 setup_slack_ns=0.006999 hold_slack_ns=-0.011398 timed_endpoints=47258
    SIGNOFF FAIL rimu_axc (not signed off): 25 passed; failed: clocks; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

The port skew at SS and TT failed the run because the pending list of
that commit named the FF item alone, from the earlier top; the list now
names port skew at every corner with this layout's figures, and the slew,
hold and clock slew rows give this layout's figures too. IR drop is 0.89%
on VDD and 0.91% on VSS. The whole run took 1 h 54 min beside the own
checks; its bench check took 436 s with the split bench.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Scan shift (``tests/scan/run.sh rimu_axc``)
     - PASS, all 17 chains shift all 32,434 flops
   * - Flat timing, func at SS
     - FAIL, setup -7.8 ps (TNS -7.8 ps)
   * - Flat timing, func at FF
     - FAIL, hold -11.4 ps (TNS -33.5 ps), as sign-off
   * - Flat timing, shift at SS
     - PASS
   * - Flat timing, shift at FF
     - FAIL, hold -11.4 ps (TNS -33.5 ps), the same scan links
   * - Area targets
     - PASS, hold buffers 3.59% (4,167), SLVT 13.25%
   * - Floorplan targets
     - PASS, utilization 51.1%, widest plain channel 1.86 um
   * - Clock targets
     - FAIL, insertion 731.7 ps at SS (limit 595 ps), skew 185.3 ps at SS
       and 161.4 ps at FF (limit 100 ps), bank offsets 62.0 ps and 50.8
       ps off their schedule (limit 20 ps); insertion at FF 524.8 ps
       passes

The hold misses are five scan links inside a writer
(``antenna[3].u_writer.pointer[0].base[5]`` QN to
``antenna[3].u_writer.bank[1].address[7]`` SI at -11.4 ps), which the swap
stage could not slow without taking setup through the same cells. The
latest clock pin is ``u_regfile.access_data[12]``, behind the register
file's access gate, at 728.8 ps at SS already in the clock tree stage's
report; it sets the insertion and skew misses, and why its branch is so
late was not read. The flat func setup miss at SS, which sign-off's
timing by the partition's views meets at +8.5 ps, was not read.

Not done in this run
--------------------

The second repair round was not finished, so its slew and clock-driver
repairs are not in this layout. No hold ECO on the five scan links was
made, the clock tree was not changed for the register file's late branch,
and ``make handoff`` was not run on this layout.
