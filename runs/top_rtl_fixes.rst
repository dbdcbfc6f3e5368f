Top register file, planner and read address fixes
=================================================

The global-route estimate of the first top placement failed by 113.5 ps in
the register file read and showed nets between neighbouring slices' bank
channels. Five RTL changes followed (commits f004b1b, 422fff4, bd3bcbf,
d64b7f4 and 2782689):

- the register file registers its decode, partition select and response
  sources, two core cycles more, with the acknowledge still 5.5 ``clk_reg``
  cycles after the request (limit 12);
- the planner registers the bases of both window starts, the drift and the
  advance first, so that the 16-way field select meets at most a two-input
  adder;
- the scheduler keeps a read bank, row and carrier register for each
  antenna, and each writer adds its own ring base, which removed the one
  read bus that fed all four slices;
- the antenna merge register clears after a read, so the centre merge is a
  plain OR;
- the partition answers are cleared at the start of each access.

The stages were run with the committed flow scripts in a private build
folder, on the existing partition views, with detailed placement limited
to 120 um of displacement (see the top placement record).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Synthesized cells
     - 33,620
     - 33,612
   * - Flops
     - 9,578
     - 9,738
   * - WNS after placement at SS
     - +26.7 ps
     - +41.4 ps
   * - Global-route estimate WNS, TNS at SS
     - -113.5 ps, -1,245 ps
     - -165.1 ps, -1,881 ps
   * - Register file read at global route
     - -113.5 ps
     - +412.9 ps
   * - Writer to ``fft_data`` at global route
     - -13.9 ps
     - +48.6 ps

The worst path after placement (+41.4 ps) runs from a ``scan_in`` port
straight into ``u_ant3``. Without it the worst is +71.9 ps.

The global-route estimate is now limited by placement, not by logic depth.
Placement puts antenna 0's merge registers at the centre (x about 466 um)
and antenna 3's low in slice 2's bank range, so ``read3_here`` to
``merge_data`` fails by 165 ps, and 24 planner endpoints that have 140 ps at
placement fail by up to 137.6 ps, probably from congestion at the centre.
The next step is a placement region for each slice's channel logic and for
the centre merge, set by the flow. Not checked: a second global route
after that change.

Answer register of the register file
------------------------------------

After the top's clock tree (top clock tree record), the worst setup
endpoint at SS was the enable of ``u_regfile.partition[3].u_answer_gate``
(-167.3 ps, commit c890591). A partition's ``cfg_ack`` leaves the partition
at up to 331 ps after its clock pin and crosses up to 440 um of the die to
the register file. A clock gate's enable is timed at the gate's own clock
pin, which stands ahead of its registers by the gated branch (150 to
190 ps here), and the gate's setup is 76 to 107 ps, so this enable had
about 250 ps less than a register input would have.

The gate now opens from the register file's own state, while an access to
that partition waits or at the clear step, and the register takes
``cfg_rdata`` on a select by ``cfg_ack``. The answer is taken on the same
edge as before, since the partition acknowledges in exactly one cycle of
the wait step. ``cfg_ack`` reaches register inputs alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Top bench and coverage checks
     - pass
     - pass
   * - Mutants, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 14 of 20 (a partition mutant's proof now ends without a
       verdict)
   * - Top synthesis
     - 32,683 cells, 27,166.2 um2
     - 33,841 cells, 27,262.7 um2 (+0.36%)
   * - Register file alone
     - 4,803 cells, 671.7 um2
     - 4,972 cells, 692.3 um2

Most of the top's cell change comes from ABC remapping the flattened top.
No layout has been built from this RTL: the routed top of the first full
pass predates it. The writers' clock gate enables (``u_pointer_gate`` and
``u_arrived_gate`` in ``rimu_axc_writer``) still come straight from the
partitions' ``pk_*`` outputs, and ``plan_row`` adds a select and an 8-bit
add between ``pk_carrier`` and a register. Those paths stay within each
antenna's slice and have not been timed on their own.

Clock gate enables and the read scheduler
-----------------------------------------

The clock tree of the RTL with the answer register (commit 36e9277) was
built with ``PLACE_DENSITY`` 0.45 on the routed partition's views, as were
the trees of the changes below. Its setup misses at SS were all
in the read scheduler: ``credits[*]`` (-47.3 ps), ``credit_ok`` (-10.9 ps)
and the overrun gates of five rings (-17.5 ps at worst), with the
pointer, row, mark, window count, symbol and drift gates between +2.0 and
+9.1 ps. The answer gate of the register file
had +181.3 ps, so the answer register change had removed that miss.

The paths had three causes:

- Logic depth after the round-robin pick. ``credits`` took the pick
  through a 16-way OR and a subtract, and the grant registers took it
  through 16-way selects.
- A clock gate's timing. A gate's enable is checked at its own clock pin,
  which the tree clocks 110 to 190 ps ahead of the registers, and the
  gate needs 60 to 95 ps of setup. The 14-bit written-word compare fed
  the overrun gates and, through ``kill``, six more gates of each ring.
- Wire distance. ``credit_ok`` reached all sixteen rings before the pick.
  The partition events crossed up to 450 um from the writers and were
  decoded at each ring. ``plan_row`` went from ``pk_carrier`` out to the
  ring bases near the scheduler and back.

The RTL changes are in commits 261ca3e, 05621b5, 00ed326 and ecd75b9:

- the scheduler picks among all ready rings and among ready fill reads,
  and ``credit_ok`` chooses after the pick;
- the arbiter's next mask comes from its seen masks;
- the credit register is decremented one cycle late, so the pick reaches
  only ``credit_ok``;
- edge 1 registers the grant one-hot with each ring's fill and start
  flags, and the tag is encoded on edge 2;
- ``start_done`` leaves out the overrun compare, which needs
  ``STATE_READ``;
- each writer registers its beat report as one flag a carrier;
- the overrun counter counts from a register of the overrun, one edge
  later, and the mark gate opens on every mark beat;
- each writer keeps a copy of its four ring bases, loaded while the ring
  is disabled.

A first version (commit 261ca3e) opened the ring's pointer, row and start
gates for every ready ring and selected the grant and ``start_done`` at the
register inputs. Its tree passed every gate enable with +31 to +114 ps but
ended at -57.4 ps and -5,302 ps, because that tree clocks the gated ring
registers 110 to 140 ps ahead of the ungated ready and event registers,
and the pick then drove about 35 more select pins a ring. Commit 00ed326
returned those gates to their own enables.

.. list-table::
   :header-rows: 1

   * - Figure after the clock tree (SS, 5% OCV)
     - 36e9277
     - 261ca3e, 05621b5 and the base copies
     - ecd75b9
   * - Setup WNS, TNS
     - -47.3 ps, -244.0 ps
     - -57.4 ps, -5,301.8 ps
     - +1.9 ps, 0
   * - Hold WNS at SS, FF
     - -24.2 ps, -50.5 ps
     - -42.5 ps, -40.2 ps
     - -49.2 ps, -69.6 ps
   * - ``credits`` (``credits_open`` after)
     - -47.3 ps
     - +339.6 ps
     - +529.4 ps
   * - ``credit_ok``
     - -10.9 ps
     - +22.6 ps
     - +65.1 ps
   * - Grant registers (``granted_fill``, ``granted_sos`` after)
     - +12.0 ps
     - +44.4 ps
     - +44.3 ps
   * - Ring overrun gates
     - -17.5 ps
     - +86.2 ps
     - +9.9 ps
   * - Ring pointer, row gates
     - +3.2 ps, +9.1 ps
     - +85.3 ps, +102.8 ps
     - +12.9 ps, +7.3 ps
   * - Ring mark, window count, symbol, drift gates
     - +2.0, +3.1, +6.2, +8.2 ps
     - +77.2, +49.0, +86.2, +31.3 ps
     - +205.5, +7.3, +18.6, +5.3 ps
   * - Ring ``read_word``, ``drift`` registers
     - +121.5 ps, +27.3 ps
     - -39.6 ps, -57.4 ps
     - +78.9 ps, +4.4 ps
   * - Antenna read registers
     - +105.2 ps
     - -31.1 ps
     - +20.5 ps
   * - Writer ``write1_row``
     - +26.7 ps
     - +45.9 ps
     - +65.0 ps
   * - Writer pointer and arrival gates
     - +229.7 ps, +211.7 ps
     - +280.0 ps, +240.2 ps
     - +300.6 ps, +274.8 ps
   * - Top synthesis
     - 33,841 cells
     - 36,337 cells
     - 33,860 cells

The ring group figures are the worst of the sixteen rings, read from each
clock tree database with ``report_checks`` after ``estimate_parasitics
-placement``. At FF, 374 of the last column's 377 hold misses are on scan
input pins, and the worst of the other three is -26.8 ps. Before the
changes, 222 of 488 were on scan input pins and the worst other was
-31.1 ps. The first column was built with 6 threads, the others with 2.

With these changes the writers' gate enables keep +274.8 ps or more, so
they need no change of their own.

The grant to beat latency is still five edges. The top bench (all
nineteen items), coverage (99.0% of lines, 99.0% of branches) and the
mutant draw (26 of 30 and 15 of 20) pass on commit ecd75b9. One survivor
is in the new code: a bit of a writer's base copy inverted, which moves
that ring's writes and reads alike. RING_STATUS
now counts an overrun one core cycle after it. A side-by-side simulation
of the original and the new RTL under the bench's eleven runs matched the
outputs, the bank pins and the scheduler's state on every ``clk_core``
edge, with the overrun count compared one edge late. That simulation was
run outside the repository and is not kept.

Not run: global routing, detailed routing and a sign-off timing run of
these layouts.
