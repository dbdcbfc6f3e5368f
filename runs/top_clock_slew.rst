Top clock slew at the registers
===============================

The whole sign-off run of the routed top of flow commit fbef1f6 found 47 of
9,951 clock pins over the 60 ps slew limit at TT, the worst 185.2 ps at
``u_regport.request_data[2]``. Sign-off's clock pins are the registers'
and banks' (the sinks of its report), not the clock gates'.

Reading
-------

``runs/scripts/clock_pin_slew.tcl`` counts the register and bank clock
pins over a limit on a layout, with the flow's libraries, at the worst of
both corners (the slow corner's). On the same layout (``5_4_repair.odb``
with ``6_final.spef``) it finds 106 pins over 60 ps on 15 nets at SS,
against sign-off's 47 at TT. The nets are of three kinds:

- clk_reg leaves that the tree builder left long:
  ``clknet_3_5_0_clk_reg`` (187.6 ps) drives 8 registers of the register
  port over 74 x 64 um from one BUFx16f;
- the padding's chains (``clk_core_free_delay_net*``), whose last buffer,
  a BUFx4f, drives a whole free register leaf of up to 108 um (64 to
  95 ps);
- leaves of the issue gates' and a writer's gated trees, and two receive
  clock nets (``net17692``, ``net17693``, 118 and 134 ps) that a BUFx16f
  inserted by placement's repair drives to a partition's receive clock pin
  and the ingress registers.

Fix (flow/rimu_axc.trunk.tcl, repair_clock_slew)
-----------------------------------------------

In the clock tree stage, after the tree's first repair_design and again
after the second alignment, each clock net whose worst register or bank
clock pin misses 60 ps at SS on the placement's estimate gets a stronger
driver of the same threshold, up to BUFx16f. Before the second alignment,
which then takes up the arrivals that it moves, the registers of a net
that BUFx16f still misses are cut in two by place (two-means), and the
farther group is moved behind a BUFx16f of its own at its centre; a group
can be cut again in a later round, up to six. The trunk, the clock gates,
the buffers and the partitions' pins stay on their nets.

Trials
------

Each trial runs the clock tree stage on the same placement with the top's
new power grid (top power grid record): G3 with the flow's scripts of
commit 3c43e97, G1 and G2 with the earlier forms of ``repair_clock_slew``
that the table describes, and G0 without it. Figures on the
placement's estimate after the stage: slack and hold buffers from the
stage's log, skew and insertion from the clock target script (``make
clocks TARGETS_STAGE=5_1_cts``), pins over 60 ps at SS from
``runs/scripts/clock_pin_slew.tcl``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock slew repair
     - Pins over 60 ps (nets)
     - Skew at SS
     - Insertion at SS
     - Setup at SS, hold at FF
     - Hold buffers
   * - G0
     - none
     - 110 (17)
     - 105.8 ps
     - 630.0 ps
     - -11.7 ps, -5.2 ps
     - 4,055
   * - G1
     - upsizing, and splitting every net with any load over the limit,
       clock gates and buffers too, repeatedly
     - not counted
     - 218.8 ps (u_regfile.access_address[2] at 716.4 ps)
     - 767.3 ps
     - -3.9 ps, -0.5 ps
     - 3,426
   * - G2
     - upsizing, and splitting once the nets that drive registers alone
     - 58 (11)
     - 105.8 ps
     - 630.0 ps
     - -11.7 ps, -5.2 ps
     - 4,062
   * - G3 (flow)
     - upsizing, and cutting the registers of any net that BUFx16f misses,
       repeatedly, gates and buffers left on their net
     - 7 (7)
     - 110.4 ps (u_regfile.partition[3].issue_data[17] at 592.9 ps)
     - 634.0 ps
     - -11.7 ps, -5.2 ps
     - 4,050

G1 was rejected for its skew: the gates that its new buffers put behind a
second buffer came late, and the second alignment could not take them back.
G3 is the flow's form: it leaves 7 of the 110 pins over the limit on the
estimate, one on each of seven nets (two receive clock nets that also
drive a partition pin, three clk_reg leaves and two issue gate leaves,
up to 155.1 ps), for 4.6 ps more skew and 4.0 ps more insertion at SS than
G0, and the same slack; skew at FF is 94.1 ps, and both trees miss skew
and insertion at SS and the banks' offset tolerance at FF by the same
margins as before. G2 kept skew but left half the pins over.
G0 gives the same figures as the clock tree stage of run fbef1f6 (setup
-11.7 ps, hold -5.2 ps, 4,056 hold buffers), so the new power grid leaves
placement and the tree as they were.

The layouts of these trials were not routed, so the figures say nothing
of the routed slew. The estimate already put 110 pins over 60 ps at SS on
the placement whose routed form sign-off judged (47 pins at TT).
