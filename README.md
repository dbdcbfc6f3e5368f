# Rimu-AXC

Rimu-AXC is the antenna-carrier sample buffer of a multi-band radio unit. It
takes the sample streams of four antenna links, resamples each of up to four
carriers per antenna onto the 122.88 MHz NR grid with a polyphase systolic
filter, keeps the samples in 16 SRAM rings and reads them out to the FFT as
prefix-stripped symbol windows. It is built in ASAP7 at 983.04 MHz as a top
level (`rimu_axc`: 16 `fakeram_256x128` banks, ring writers, read scheduler,
register port) with one hardened partition (`rimu_ant`: one antenna's
ingress, FIFO, resampler and packer) placed four times.

![Top level after its clock tree in the 141 um core: partitions (green) flush south, banks (grey) beside them, scheduler, merge and output stage north of the centre](runs/images/rimu_axc_5_1_cts.png)

The design is **not signed off**. The partition is laid out from the current
RTL, routed clean, streamed and through a whole sign-off run, which FAILS on
a hold miss of 3.8 ps at FF on six scan shift paths and stays OPEN on 122
slew misses, both listed in signoff/pending. The top has a new floorplan
(141 um high, placement density 0.35) whose first router pass leaves
17,586 markers. It has no finished route and no whole sign-off run, and it
must be floorplanned again on the new partition views, which are 0.49 um
wider.

## Targets

Each figure names the run that gave it. The runs, with their commits, are
listed in [runs/README.rst](runs/README.rst).

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup at SS, placed, ideal clocks | 1017.25 ps period, 5% OCV | +239.2 ps | -40.7 ps (141 um trial) | partition routing and sign-off (placement stage); top floorplan |
| Setup, sign-off, every mode and corner | no negative slack | +132.1 ps (sign-off) | not routed; -50.4 ps at SS after the tree, -210.6 ps on global-route parasitics (141 um trial) | partition routing and sign-off; top floorplan |
| Hold, sign-off, every mode and corner | no negative slack | -3.8 ps at FF on 6 scan shift endpoints (sign-off, miss) | not routed; -16.6 ps at SS and -39.7 ps at FF after the tree (141 um trial) | partition routing and sign-off; top floorplan |
| Partition throughput | at least 500 samples per 1,000 cycles | 500 | | partition bench `test=workload` |
| Output throughput | at least 1,000 words per 1,000 cycles | | 1000 | top bench `test=workload` |
| Cells after synthesis | planned 26,000 and 16,000; sign-off bar 78,000 and 48,000 | 27,900 (held flush acknowledge) | 33,860 (scheduler enables) | partition routing and sign-off; top RTL record |
| Utilization | 58% and 52% | 64.6% routed (miss) | 49.8% after the tree (141 um trial) | partition routing and sign-off (`make floorplan-targets`); top floorplan |
| Plain channels | at most 12 um | none | widest 1.86 um | partition routing and sign-off; top floorplan |
| Outline | about 2:1 and about 6:1 | 123.6 x 62.6 um | 887.7 x 145.5 um (6.1:1, 141 um trial) | partition routing and sign-off; top floorplan |
| SLVT share | at most 35% of cells | 5.8% routed | 6.7% after the tree (141 um trial) | partition routing and sign-off; top floorplan (`make targets`) |
| clk_core insertion delay | 350 ps in the partition, 595 ps to any sink | 241.6 ps at SS, 139.2 ps at FF (routed) | 721.2 ps at SS at a register file register (miss), 477.2 ps at FF, with the partition's 223 ps inside its pins (141 um trial) | partition routing and sign-off (`make clocks`); top floorplan (`make clocks PARTITION_INSERTION_PS=223`) |
| Skew | 100 ps outside scheduled offsets | 146.0 ps at SS (miss), 84.3 ps at FF, counting clock gates (routed) | 264.7 ps at SS, 162.6 ps at FF (miss), counting clock gates (141 um trial) | partition routing and sign-off; top floorplan (`make clocks`) |
| Offsets | at most 150 ps, within 20 ps of schedule | none scheduled | none scheduled; the levels meet within 9.4 ps at SS and 21.3 ps at FF | clock schedule |
| Hold buffers | under 8% and 10% of cell area | 5.05% (3,269 buffers) routed | 11.43% (13,384 buffers) after the tree (miss, 141 um trial) | partition routing and sign-off; top floorplan (`make targets`) |
| IR drop | 1.5% per level | passes sign-off's ir check (routed) | not run | partition routing and sign-off |
| Grant to beat | exactly 5 cycles | | assertion passes in every top bench run | top bench |

## Status

Closed: the specification and interface, the reference models, the RTL of
the partition, both testbenches (every run passes), mutants and coverage at
both levels (in CI), constraints of both modes, the flow from synthesis to
GDS, the partition's layout of the current RTL with its views (abstract and
one Liberty a corner, each written in a session of its own) and its whole
sign-off run, the scan shift simulation of the partition and of the top's
netlist after its clock tree, and the top's clock trunk and tree (see
doc/clock_schedule.rst).

Open:

- The top's detailed route. In the 141 um core at a placement density of
  0.35 the router's first pass took 88 minutes and left 17,586 markers
  (21,175 in the 130 um core at 0.60), and its second pass had reached 30%
  of the die with 12,223 when it was stopped (top floorplan record). No
  routed database of this floorplan exists, and the top has no whole
  sign-off run, no flat timing on a final netlist, no IR drop figure and no
  scan shift simulation of a final netlist.
- The top must be floorplanned again on the partition's new views, whose
  outline is 0.49 um wider than those its trials used.
- The partition's sign-off FAILS on hold (-3.8 ps at FF on six scan shift
  paths into the history registers) and is OPEN on 122 slew misses at SS
  (worst 282 ps on flop outputs with 15 loads in the systolic delay lines,
  and 274 ps on clock gates' `SE` pins). Both need a repair on the routed
  database and stand in signoff/pending.
- The partition's skew is 146.0 ps at SS counting its clock gates (limit
  100 ps), and its routed utilization is 64.6% (target 58%).
- The top's clock after the tree: insertion delay 721.2 ps at SS (limit
  595 ps), skew 264.7 ps at SS and 162.6 ps at FF counting the clock gates'
  own pins, and hold buffers 11.43% of cell area (limit 10%).
- The top's RTL changed after the floorplan trials: the scheduler now
  picks before the credit check, the ring clock gates take shorter
  enables, and each writer reports partition events as registered flags
  and keeps a copy of its ring bases (top RTL fixes record). A clock tree
  of that RTL at density 0.45 in the 130 um core met setup at SS (+1.9 ps)
  with hold at -69.6 ps at FF, 374 of its 377 misses on scan inputs. The
  ring pointer loop keeps only +7 to +13 ps, which the floorplan and the
  tree's skew decide. It has no layout in the 141 um core yet. The mutants
  check of the top catches 26 of 30 there, and one survivor (a flipped bit
  of a ring base copy, which moves that ring's writes and reads together)
  lies in the new code.
- The top is about twice its planned cell count (33,860 against 16,000).
  The mutants that survive are listed in the testbench record in runs/.

## Using it

You need the machine's sign-off command `signoff`, Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`. It runs the model tests, the four-state
reset simulation, `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the partition flow through global placement with its constraint and
floorplan checks, the partition's views, and `signoff run --early` at both
levels. It takes about 20 minutes on 15 cores.

| Command | What it builds |
|---|---|
| `make LEVEL=rimu_ant place` | partition through placement in `build/rimu_ant/` |
| `make LEVEL=rimu_ant gds` | partition through clock tree, routing and GDS |
| `make LEVEL=rimu_ant views` | the partition's abstract and timing views |
| `make LEVEL=rimu_axc place` | top level through placement in `build/rimu_axc/` |
| `make LEVEL=rimu_axc cts` | the top's trunk, register tree, bank feeds, clock gate delays and level balancing (see the clock schedule) |
| `make LEVEL=rimu_axc ROUTE_PASSES=N route` | the top's detailed route, limited to N router passes (1 by default, 0 for no limit) |
| `make LEVEL=... BUILD_ROOT=DIR ...` | the stages in a folder of their own under DIR, for a trial |
| `make LEVEL=... tcl TCL=script` | an OpenROAD script of your own in the level's settings, with no stage built |
| `make LEVEL=... ECO=1 gds` | the flow with the electrical repair stage on the routed database before fill |
| `make LEVEL=... layout-picture` | a picture of the streamed layout into `runs/images/` (builds the GDS first) |
| `make trial` | trial synthesis of the partition at 8, 9 and 10 systolic cells |
| `make LEVEL=... picture` | the layout picture of a stage into `runs/images/` |
| `make LEVEL=... targets TARGETS_STAGE=...` | hold-buffer area and SLVT share of a built stage against their limits |
| `make LEVEL=... clocks TARGETS_STAGE=...` | insertion delay, skew and scheduled offsets of a built stage at SS and FF |
| `make LEVEL=... floorplan-targets TARGETS_STAGE=...` | utilization and plain-channel widths of a built stage |
| `make flat MODE=... CORNER=...` | flat timing of the top with the partition's netlist and parasitics in every copy |
| `bash tests/scan/run.sh` | scan shift through every chain of the partition's netlist; `LEVEL=rimu_axc` for the top's, with the partition in every copy |
| `bash tests/fourstate/run.sh` | four-state simulation after reset |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its sizes and margins
- [doc/interface.rst](doc/interface.rst): ports and registers of both levels
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover
- [doc/clock_schedule.rst](doc/clock_schedule.rst): the clock trunk, the levels' alignment and its latency at SS and FF
- [runs/README.rst](runs/README.rst): the runs and their records
