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
