# Rimu-AXC

Rimu-AXC is the antenna-carrier sample buffer of a multi-band radio unit. It
takes the sample streams of four antenna links, resamples each of up to four
carriers per antenna onto the 122.88 MHz NR grid with a polyphase systolic
filter, keeps the samples in 16 SRAM rings and reads them out to the FFT as
prefix-stripped symbol windows. It is built in ASAP7 at 983.04 MHz as a top
level (`rimu_axc`: 16 `fakeram_256x128` banks, ring writers, read scheduler,
register port) with one hardened partition (`rimu_ant`: one antenna's
ingress, FIFO, resampler and packer) placed four times.

![Final top level of commit dff419b with fill (record of the frame reach): partitions (green) flush south, banks (grey) beside them, scheduler and output stage (blue) and register file (teal) north of the centre](runs/images/rimu_axc_dff419b_6_final.png)

Release 1.0 is commit cf35859 (release 1.0 record): `make signoff` from a
fresh clone rebuilt both levels and gave SIGNOFF PASS for the partition
and SIGNOFF OPEN for the top.

The design is **not signed off**. The partition `rimu_ant` is: its whole
sign-off run at the 58% outline gives SIGNOFF PASS with 27 checks passed
(partition at 58% record, commit d417733), and so does each rebuild of it
from an empty build folder since, the latest in `make signoff` of commit
05ddf2b (record of that run; 26 passed there, the lock check having no
locked copies to compare in that clone), whose layout gives +120.6 ps of
setup at SS and +4.2 ps of hold at FF. The top's RTL changed at commit
760633d and the commits around it (window planning and the register port)
and at commit dff419b (the frame rule's reach, see Status). The top of
that RTL was laid out with one post-route repair round and the swap stage
(flow commit 60328b5) and judged by its whole sign-off run at commit
73dd788 (record of the frame reach): SIGNOFF FAIL with 25 checks
passed. Setup is met at every corner (+7.0 ps at SS), and hold misses by
11.4 ps at FF on five scan links, with 146 slew pins at SS, clock slew at
TT on 16 pins and clk_core port skew at every corner (93.8 ps at SS
against 50.9 ps) open; the port skew at SS and TT failed the run, since
the pending list then named FF alone, and the list now names them all. The project
needs the machine's `signoff` command; only its SIGNOFF PASS counts as
signed off.

## Targets

Each figure names the run that gave it. The runs, with their commits, are
listed in [runs/README.rst](runs/README.rst). "Run dff419b" is the top of
commit dff419b, built by the flow of commit 60328b5 on the signed-off
partition's views, its final layout judged by its whole sign-off run at
commit 73dd788 and the own target scripts (record of the frame reach).
"Run fbef1f6" is the top of the RTL before the window planning mends,
judged the same way (record of the top probe route, repair and final
route).

| Target | Limit | Partition (partition at 58%, d417733) | Top |
|---|---|---|---|
| Setup, sign-off, every mode and corner | no negative slack | +126.9 ps at SS (sign-off) | run dff419b +7.0 ps at SS (sign-off), -7.8 ps at SS flat in func (miss, not read); run fbef1f6 -42.8 ps at SS (sign-off, miss) |
| Hold, sign-off, every mode and corner | no negative slack | +2.0 ps at FF (sign-off) | run dff419b -11.4 ps at FF on 5 scan links (sign-off and flat in both modes, miss); run fbef1f6 -29.3 ps at FF (sign-off, miss) |
| Partition throughput | at least 500 samples per 1,000 cycles | 500 (sign-off bench) | |
| Output throughput | at least 1,000 words per 1,000 cycles | | 983 (top bench `test=workload` at commit f34f6b9, 36 of 48 windows starting inside a word; miss, see Status) |
| Cells after synthesis | planned 29,000 and 34,000 (specification, Size) | 27,900 | 36,382 with the 20 macros, 27,622.0 um2 (top synthesis of commit dff419b, 7.0% over the plan; 35,562 at commit 760633d and 33,860 before the window planning mends, record of the frame reach and top units record) |
| Utilization | 58% and 52% (+- 3) | 58.2% routed | run dff419b 51.1% routed |
| Plain channels | at most 12 um | none | run dff419b widest 1.86 um routed |
| Outline | die 8,150 to 9,050 um2 and 124,000 to 135,000 um2 | 130.032 x 66.150 um, 8,601.6 um2 | 913.140 x 145.800 um, 133,136 um2 (fixed in the flow, trials 1 to 5) |
| SLVT share | at most 35% of cells | 5.74% routed | run dff419b 13.25% routed |
| clk_core insertion delay | 350 ps in the partition, 595 ps to any sink | 303.5 ps at SS, 184.5 ps at FF | run dff419b 731.7 ps at SS (miss, at `u_regfile.access_data[12]` behind the register file's access gate), 524.8 ps at FF, routed; run fbef1f6 644.0 ps at SS (miss) |
| Skew | 100 ps outside scheduled offsets | 42.2 ps at SS, 34.2 ps at FF | run dff419b 185.3 ps at SS, 161.4 ps at FF (misses, the same register), routed; run fbef1f6 114.4 ps at SS (miss) |
| Offsets | at most 150 ps, within 20 ps of schedule | none scheduled | banks -45 ps at SS, -25 ps at FF: run dff419b 62.0 and 50.8 ps off (misses), routed |
| Hold buffers | under 8% and 10% of cell area | 5.03% (3,265 buffers) | run dff419b 3.59% (4,167 buffers) routed |
| IR drop | 1.5% per level | 0.33% on VDD and VSS (sign-off's ir check, 2.33 mV) | run dff419b 0.89% on VDD and 0.91% on VSS (sign-off's ir check); run fbef1f6 1.70% on VDD (sign-off, miss) |
| Grant to beat | exactly 5 cycles | | assertion passes in every top bench run |

Placed instances, without fill and tap cells: 31,868 in each partition
(partition at 58%) and 51,049 standard cells, 16 SRAMs and 4 partitions in
the top of run dff419b, so 178,537 cells and SRAMs in all with this
partition in each of its four places (`runs/scripts/instance_count.tcl` on
each final layout). With fill and tap cells a partition holds 155,550.

## Status

Closed, each by the runs named in the records:

- The specification and interface, the reference models, the RTL of the
  partition (frozen), both testbenches (every run passes), mutants and
  coverage at both levels (in CI), and the constraints of both modes.
- The top's window planning and register port, mended at commit 760633d
  and the commits around it (record of the window planning and register
  port mends), with the frame rule's reach mended at commit dff419b
  (record of the frame reach): a frame mark reaches the window that the
  frame rule gives it, a mark a few samples off the old symbol grid does
  not make the ring send a symbol twice (the rule switches at the first
  window whose old start is at or beyond A' + P_normal - V - 32, and a
  window's first read waits for the word that holds its last such mark, at
  most 32 samples past its start, so four rings of 64 rows keep windows of
  4,096 samples), a window that a mark moves or plans again waits from its
  own start, a new long-prefix period acts at the next symbol, and a
  register read that a short core reset meets takes a response that the
  core holds stable. The top bench has a phase for each that fails on the
  RTL before the mend, and every run passes after it.
- The flow from synthesis to GDS with the post-route repair as a default
  stage (`make repair`), and the partition's views written one corner a
  session on the read-back extraction; at the top, a probe route, the
  repair on its extraction and a full route from the guides (run
  fbef1f6). `make handoff` and `make signoff-checks` ran on copies of the
  earlier layouts (handoff scripts record); on the present layouts
  `make signoff-checks` ran with the sign-off runs made apart, and the
  partition's hand-off and read-back passed (record of the top probe
  route). `make signoff` ran once, from a fresh clone of commit cf35859
  (release 1.0 record): both levels built, 11 of 17 checks passed, and the
  top's sign-off run, flat timing and clock targets failed as listed
  below; `make handoff` then wrote and read back every view. It ran again
  from a fresh clone of commit 05ddf2b (record of that run): the
  partition's checks and its SIGNOFF PASS on the GDS that the top reads,
  and the top's build was stopped in its global route, so the top's
  checks of that call did not run.
- The partition at its 58% outline: routed clean, repaired, SIGNOFF PASS,
  every own target met (utilization, channels, skew, insertion, hold
  buffers, SLVT) and its scan shift simulation passes both chains.
- The top's scan ports: each partition chain has ports of its own in the
  RTL (17 chains); equiv and rtl prove every macro input and register on
  the top's placement, and the scan shift simulation passes all 17 chains
  of the placed top (top scan ports and scan shift records).
- The definition of skew and insertion over sequential sinks, the banks'
  offset in the schedule, and the partition's arrival figures for each
  corner (clock targets record).

Open at the top:

- The top of the present RTL (run dff419b, record of the frame reach)
  gives SIGNOFF FAIL with 25 checks passed on its whole sign-off run;
  equiv, rtl, lvs, drc, routing, ir, levels and the function checks pass.
  Its one repair round's route converged to 0 markers in six passes at -27.9 ps of setup at SS
  and -20.9 ps of hold at FF on its extraction, and the swap stage took
  them to +7.0 ps and -11.4 ps with 110 cells changed in flavour and no
  wire moved. Open: hold at FF on five scan links inside a writer, which
  no swap could slow without taking setup; 146 slew pins at SS (worst
  0.557 ns); clock slew at TT on 16 pins (211.4 ps); clk_core port skew
  at every corner (93.8 ps at SS) and the clock targets (insertion 731.7
  ps at SS, skew 185.3 ps, bank offsets 62.0 ps off), all set by the
  register file's access gate branch, which is late from the clock tree
  stage on and whose cause was not read. Scan shift passes all 17 chains
  (32,434 flops), and the area and floorplan targets pass. Flat timing
  passes the shift mode at SS and misses setup in func at SS (-7.8 ps,
  not read; sign-off's timing by the partition's views meets it) and hold
  at FF in both modes (-11.4 ps, the same scan links). No hold ECO was
  made, and the layout needs no ECO script or metal patch; the tree holds
  none.
- The top's levels item under `make signoff` is not yet judged on the
  present flow: no `make signoff` has run to its end since commit
  5c2efe8, which keeps each level's settings out of the other level's
  make. In the one call since (record of `make signoff` of commit
  05ddf2b), the partition's SIGNOFF PASS names the GDS that the top
  reads, and the top's build was stopped in its global route, before its
  sign-off run.
- The second post-route repair round (`REPAIR_ROUNDS=2`) stopped in its
  router's third pass on a pin without an access point (DRT-1231) on the
  tops of flow commit a42601d, commit 760633d and commit dff419b, after
  one to one and a half hours a pass, so the top now takes one round
  (flow commit 60328b5). Its slew and clock-driver repairs are therefore
  not in the present layout.
- Output throughput: the top bench's workload now starts windows inside a
  word on every ring (prefixes 9 and 73, advance 0 to 3), and gives 983
  words per 1,000 cycles with 36 of 48 windows starting inside a word in
  the 2,000 cycles measured (commit f34f6b9; 981 at commit 6919fcd),
  against the goal of 1,000 (pending row). Each such window costs one
  fill read, which makes no output word, as the interface's Output stream
  section states. Words and fill reads together
  fill every cycle.
- A window's first word waits for the planner, which starts one ring's
  window about every six cycles. In the workload, sixteen rings that end
  their windows together leave the last one waiting up to 73 words for its
  next window's first word. The bench's round-robin gap check judges gaps
  inside windows only for that reason.
- Flat timing of the shift mode times the registers behind clock gates
  (`make flat` reads run-time copies of the kit's clock-gate Liberty, and
  the integration guide says how to time the delivered shift constraints).
  The flat shift results of the earlier layouts below were made without
  them and timed only the ungated registers; run dff419b is the first
  layout timed flat with them.

Earlier tops, all of the RTL before the window planning and register port
mends (record of the top run of flow commit 1d9fe3f, record of the top
probe route, repair and final route, the release 1.0 record, and the record
of the top clock tree on fast buffers):

- The top rebuilt from an empty build folder at flow commits 0569ad4 to
  c6018cf (record of the rebuild with the second round routed where it
  changed): the second repair round now routes again only the nets of the
  cells that it changes and of their row neighbours, so that the other
  nets keep the wires that its repair judged (on the routed partition its
  estimate and the routed extraction agreed within 0.5 ps), and it
  upsizes the drivers of clock nets over 60 ps at SS on the routed wires
  (26 on this layout, up to 326.3 ps). Its first round's route came out
  at -111.1 ps of setup at SS on one endpoint (-37.1 ps the next) and
  -22.1 ps of hold at FF; the second round met +15.1 ps and +5.0 ps on its
  estimate, then stopped on overlapping fixed clock drivers (DPL-0033,
  fixed in a42601d) and in its router's third pass on a pin without an
  access point (DRT-1231, on a net no change had touched; the round now
  routes that net again and runs once more, c6018cf). Its second attempt
  had not ended when this status was written; the swap, finish, sign-off
  and checks of this rebuild have not run, so the figures below remain
  those of flow commit 21599ac.
- The top run of flow commit 21599ac (gate alignment, repair margins 15
  ps setup and 5 ps hold, threshold-voltage swap stage; record of that
  run): sign-off as above. Each repair round still lost 56 to 66 ps of
  setup between its estimate and its route; the swap stage took the routed
  setup from -40.6 to +5.1 ps with 58 cells swapped and no wire moved.
  Clock targets miss insertion (662.0 ps at SS), skew (112.0 ps at SS,
  114.0 ps at FF) and the bank offset at SS (22.7 ps off); flat timing
  passed shift at SS and FF with the registers behind clock gates
  untimed, and misses func hold at FF (-3.7 ps, as
  sign-off) and func setup at SS (-30.0 ps from `scan_in[3]` into `u_ant3`,
  which sign-off's view timing meets at +5.9 ps; not read further); scan
  shift, four-state, area (hold buffers 3.87%, SLVT 12.72%) and floorplan
  targets (50.8%) pass. The slew pins left lie on long nets over the banks
  and partitions, whose extracted resistance and bus coupling are about
  twice the placement estimate (swap stage record); wider or spaced
  upper-layer wires for them, and for the clock trunk (insertion), are the
  next step, not yet tried.
- The top run of flow commit 1d9fe3f (the top's own grid, clock slew
  repair in the tree stage, two post-route repair rounds; built at 13
  threads, each route converging in about 56 minutes) gives SIGNOFF FAIL
  on the stale ir row alone, with slack open (setup -7.0 ps at SS on 2
  endpoints, hold -0.7 ps at FF on 6), electrical open (133 slew pins at
  SS, worst 0.546 ns) and clock slew open (162.9 ps at TT on 5 pins). Its
  clock targets miss skew (124.1 ps at SS; 96.0 ps at FF passes),
  insertion (658.8 ps at SS) and the bank offset at SS (22.6 ps off,
  tolerance 20); flat timing misses setup at SS (-7.0 ps), hold at FF
  (-1.3 ps in func, -13.6 ps in shift at `u_frame.strobe`, not read);
  scan shift, four-state, area (hold buffers 3.90%, SLVT 12.48%) and
  floorplan targets (50.8%) pass. The partitions' own latest registers
  reach 606.2 ps at SS, over the 595 ps insertion limit, since the trunk
  brings their pins at 268.5 to 284.4 ps: insertion needs a faster trunk.
- The clock tree stage now buffers both halves of a split leaf and pads
  the gates once more after its last slew repair (commit 540ce57, gate
  alignment trials record): skew 110.3 to 89.8 ps at SS on the placement's
  estimate of the same placement; no layout with it has been routed.

- Release 1.0's top (commit cf35859, routed to zero violations in 72
  minutes) gives SIGNOFF OPEN with 25 checks passed: setup -73.2 ps at SS
  on 20 endpoints, hold -21.4 ps at FF on 19 and -8.7 ps at TT on 2, 261
  slew pins at SS, clock slew 240.2 ps at TT on 66 pins and IR drop 1.70%
  on VDD. Its clock targets miss skew (122.0 ps at SS, 113.0 ps at FF) and
  insertion (649.8 ps at SS), and its flat timing misses setup at SS
  (-73.2 ps) and hold (-61.0 ps at FF); scan shift, four-state, area and
  floorplan targets pass (hold buffers 4.37%, SLVT 12.16%, utilization
  50.8%). The top's figures in the targets table name run fbef1f6, the
  earlier layout of the same flow.

- No signed-off top. The top run of commit fbef1f6 routed to zero
  violations: a one-pass probe route, a repair on its extraction (915 slew
  and 401 hold buffers, setup and hold met on the repair's estimates), and
  a route of the whole top from its guides that converged in five passes
  and 67.5 minutes at 10 threads. Its whole sign-off run misses setup
  (-42.8 ps at SS, 33 endpoints, the worst a scan input crossing the die),
  hold (-29.3 ps at FF, 80 endpoints), slew (285 pins at SS), clock slew
  (185.2 ps at TT on 47 pins) and IR drop (1.70% on VDD); equiv, rtl, lvs,
  drc, routing and levels pass on it. The repair judged the probe route and
  times its new nets by wire load models. The flow now repairs the top a
  second time on its first round's converged route (commit 6186f75); on
  this layout that round's repair met setup (+1.2 ps) and hold (+2.0 ps)
  on its estimates with 236 buffers, and no layout with it has been routed
  (record of the top probe route, repair and final route).
- The IR drop miss sits at the west ends of the bank channels, whose one
  M5 strap stood up to 5.2 um from the clock buffers there. The top now
  builds its own grid with M5 straps at 5.04 um (commit 73d32cd), which on
  this layout's cells dropped 0.89% on VDD and 0.93% on VSS in an own
  analysis that gives sign-off's 1.70% and 1.37% on the old grid (top power
  grid record); no layout built with it has been signed off.
- The clock slew misses lie at the far ends of clk_reg leaves and of the
  padding chains. The clock tree stage now repairs them (commit 3c43e97):
  on a clock tree trial's estimate, 7 register clock pins stay over 60 ps
  at SS, against 110 without it, for 4.6 ps more skew (top clock slew
  record); it has not been routed.
- Flat timing of that layout misses setup at SS (-55.6 ps in func) and
  hold in both modes (-66.7 ps at FF), the worst from receive inputs into
  the top's ingress registers, which sign-off, timing the partitions by
  their views, does not show. In flat timing the constraints reference
  those inputs to the mean clock arrival of every receive register, each
  partition's own included, 108 ps ahead of the ingress register's clock
  at FF; sign-off averages the top's registers alone (flat timing at the
  receive inputs record). No flat run with the top's own reference has
  been made.
- The clock tree misses skew (114.4 ps at SS, 109.0 ps at FF), insertion
  delay at SS (644.0 ps, limit 595) and the banks' offset tolerance (32.7
  and 20.3 ps off) on that layout. On the placement of run 9343ef1 the
  same tree met skew (73.3 and 75.6 ps); the late registers now sit behind
  a writer's gate that hangs one split buffer lower than its neighbour's.
  More passes of moving late gates up their tree made it worse (trial L:
  156.4 ps at SS).
- The scan shift simulation passes all 17 chains of the final top netlist;
  the four-state reset simulation passes.
- Each incremental global route after the hold buffers loses setup (-24.4
  to -611.3 ps at SS in run fbef1f6) on a few nets whose gates take 380 to
  490 ps to drive under 10 fF; the second setup repair mends it, and the
  cause has not been read.
- The partition's stitcher orders each chain with its sort keys swapped
  (88,488 um of scan links against 7,570 um in band order); the partition's
  layout was built and signed off with it, and it is left as it stands.
- The 4 mW per SRAM is in the top's IR-drop run (6.77 mW each), but the top's
  grid is fed at every strap rather than at bumps (design review S4).
- The mutants that survive are listed in the testbench record in runs/.

## Using it

You need the machine's sign-off command `signoff`, Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`. It runs the model tests, the four-state
reset simulation, the flat timing check on a clock-gated register pair,
the check that the top's make builds nothing of the partition again when
it is called from the partition's make (as `make signoff` calls it),
`signoff run --only lock,design,bench,coverage,mutants` at both
levels, the partition flow through global placement with its constraint and
floorplan checks, the partition's views, and `signoff run --early` at both
levels. A dry run of commit 166124f from a clean clone with an empty
HOME took 22 minutes on 15 cores with nothing else running.

| Command | What it builds |
|---|---|
| `make LEVEL=rimu_ant place` | partition through placement in `build/rimu_ant/` |
| `make LEVEL=rimu_ant gds` | partition through clock tree, routing and GDS |
| `make LEVEL=rimu_ant views` | the partition's abstract and timing views |
| `make LEVEL=rimu_axc place` | top level through placement in `build/rimu_axc/` |
| `make LEVEL=rimu_axc cts` | the top's trunk, register tree, bank feeds, clock gate delays and level balancing (see the clock schedule) |
| `make handoff` | GDS, abstract, Liberty at ss, tt and ff, netlist, SPEF and both modes' SDC of each level into `build/handoff/`, each view read back |
| `make signoff` | every level rebuilt from a clean checkout (top at 10 threads, partition at 6), then every whole sign-off run and every own check, with one verdict each; the partition's checks run beside the top's build and the top's own checks beside its sign-off run, at 4 threads (hours; not in CI) |
| `make signoff-checks` | the checking part of `make signoff` on builds that exist |
| `make LEVEL=rimu_axc ROUTE_PASSES=N route` | the top's probe route of N router passes (1 by default, 0 for no limit); its repair stage routes the whole top again with no limit |
| `make LEVEL=... BUILD_ROOT=DIR ...` | the stages in a folder of their own under DIR, for a trial |
| `make LEVEL=... tcl TCL=script` | an OpenROAD script of your own in the level's settings, with no stage built |
| `make LEVEL=... repair` | the slew, capacitance and hold repair on the extracted route, a stage of every level's default chain before the fill, which runs again, at most three times, with the net of a pin that its router finds without an access point; at the top one round that routes the whole top again from its guides, writing `5_4_round1`, then a threshold-voltage swap on that routed database (`flow/swap.tcl`: setup, hold to a 3 ps margin and slew, with no wire moved); `REPAIR_ROUNDS=2` adds a second round that routes again only the nets of the cells it changes and of their row neighbours, with the drivers of clock nets over 60 ps at SS upsized, and runs again in the same way |
| `make LEVEL=... layout-picture` | a picture of the streamed layout into `runs/images/` (of a GDS that exists; it builds nothing) |
| `make trial` | trial synthesis of the partition at 8, 9 and 10 systolic cells |
| `make LEVEL=... picture PICTURE_STAGE=...` | the layout picture of a built stage into `runs/images/` (it builds nothing) |
| `make LEVEL=... targets TARGETS_STAGE=...` | hold-buffer area and SLVT share of a built stage against their limits |
| `make LEVEL=... clocks TARGETS_STAGE=...` | insertion delay, skew and scheduled offsets of a built stage at SS and FF |
| `make LEVEL=... floorplan-targets TARGETS_STAGE=...` | utilization and plain-channel widths of a built stage |
| `make flat MODE=... CORNER=...` | flat timing of the top with the partition's netlist and parasitics in every copy |
| `bash tests/scan/run.sh` | scan shift through every chain of the partition's netlist; `LEVEL=rimu_axc` for the top's, with the partition in every copy |
| `bash tests/fourstate/run.sh` | four-state simulation after reset |
| `bash tests/level_env/run.sh` | dry runs of the top's build on a copy of the flow and a stand-in partition build, from a shell and from a recipe of the partition's make; it fails when a stage of the partition would run again |
| `bash tests/flat/run.sh` | flat timing of a register behind a clock gate in the shift mode, which must fail with the kit's clock-gate Liberty and pass with the mended copies |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its sizes and margins
- [doc/interface.rst](doc/interface.rst): ports and registers of both levels
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover
- [doc/clock_schedule.rst](doc/clock_schedule.rst): the clock trunk, the levels' alignment and its latency at SS and FF
- [runs/README.rst](runs/README.rst): the runs and their records
