Top clock tree: gate alignment trials B0 to T3
==============================================

Clock tree trials of the top on one placement (``4_place.odb`` of the
top run of flow commit 1d9fe3f), each stopped before timing repair
(``CTS_STOP_BEFORE_REPAIR=1``, 2 threads, separate build folders), and
judged by the project's clock targets (``make clocks
TARGETS_STAGE=5_1_cts_before_repair``) on the placement's estimate. The
routed top of release 1.0 missed skew (122.0 ps at SS) and insertion
(649.8 ps at SS).

What was read
-------------

``runs/scripts/clock_arrival_groups.tcl`` lists each top register's late
clock arrival at SS by the clock gate above it. On release 1.0's routed top
(commit cf35859, its own extraction) the top's 9,708 registers came at 529
to 650 ps; 15 free registers of antenna[0]'s writer behind a padding chain
at 640 to 650 ps, and the merge registers of antenna[0] (128, one gate) at
529 ps, 25 ps ahead of all others. On trial B0 (the present flow) the range
was 516 to 634 ps, the merge registers of antenna[0] again alone at the
early end (517 ps), and the late end held by the register file's issue
gates (41 registers each, spread over up to 64 ps within one gate) and
antenna[0]'s arrived gate (626 ps).

- The issue gates' spread: ``repair_clock_slew`` with split set buffered
  only the far half of a leaf's registers, which then came one stage (about
  40 ps) after the near half.
- The merge gate: the second alignment climbs each gate that is more than
  one step late by one level of its tree in each of its two passes. The
  gate log of trial T2 shows antenna[0]'s merge gate 44.3 ps late after
  the first alignment; two climbs took it to 517 ps, 47 ps ahead of the
  free registers, and no later step padded it. Climbing is not monotone:
  antenna[1]'s and antenna[2]'s merge gates came 15 ps later after a climb,
  since the level above lies farther from their registers.
- Insertion: the register tree's root is delayed by 10 BUFx16f (about
  164 ps at SS) so that the top's registers arrive with the partitions'
  registers (``balance_levels``). The partitions' pins come at about
  275 ps at SS on the estimate (243 to 273 ps routed in release 1.0), and
  a partition's own latest register adds 321 ps (release 1.0), so the
  partitions alone reach 594.5 ps against the limit of 595 ps. The
  insertion target cannot be met with the top balanced to the partitions
  until the trunk to the partition pins is faster; no trial changed the
  trunk.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Skew SS (ps)
     - Skew FF (ps)
     - Insertion SS (ps)
     - Bank offset off (ps, SS / FF)
     - Setup WNS SS before repair (ps)
   * - B0
     - flow of commit 1d9fe3f
     - 110.3
     - 93.6
     - 634.0
     - 16.7 / 20.1
     - -150.2
   * - T1
     - ``repair_clock_slew`` puts both halves of a split leaf behind a
       buffer of their own
     - 105.7
     - 87.8
     - 630.0
     - 16.8 / 20.2
     - -150.2
   * - T2
     - T1, and a last pad pass of the gates (no climbing) after the last
       clock slew repair
     - 89.8
     - 87.1
     - 628.9
     - 10.7 / 17.0
     - -150.1
   * - T3
     - T2, and each climb kept only when it brings the gate nearer its
       target
     - 141.9
     - 127.1
     - 685.0
     - 21.7 / 23.2
     - -180.6

T1 also left no register clock net over the 60 ps slew estimate after its
sixth round (B0: 8 nets). T3 was rejected: it left the register file's
cloned access gate 91 ps late, since its first climb made it later and was
undone, while in T2 a second climb brought it in. T2 passes the skew target
at both corners and the bank offsets on the estimate, and misses
insertion (628.9 ps at antenna[0]'s word_arrived registers).

Decision
--------

T2 is the flow's clock tree stage from the commit that carries this
record. The trial's log lines were taken out of the committed scripts, and
a run of the committed scripts on the same placement (T2b, 2 threads) gave
the same figures: skew 89.8 / 87.1 ps, insertion 628.9 ps, bank offsets
10.7 / 17.0 ps off, setup -150.1 ps before repair. No layout built with it has been routed or signed off, and the
routed skew was 12 ps above the placement's estimate in release 1.0, so
the skew target at the routed top is still open. Insertion stays missed
until the trunk is made faster (upper layers, or repeaters sized and
spaced for them) and the top's late gates (antenna[0]'s arrived gate, the
register file's access and issue gates) come in.
