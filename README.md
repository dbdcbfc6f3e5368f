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

The design is **not signed off**. Both levels have a routed GDS and a whole
sign-off run. The partition's layout (routed clean) stays OPEN on two items
listed in signoff/pending: a hold miss of 3.8 ps at FF on six scan shift
paths and 122 slew misses at SS. A repair stage on its routed database
(`make LEVEL=rimu_ant ECO=1 eco`) clears both by the stage's own extraction
and routes clean, but that layout has not yet been filled, streamed or
signed off. The top is routed with one router pass, which leaves 16,549
markers, and its whole sign-off run ends in SIGNOFF FAIL (see Status).

## Targets

Each figure names the run that gave it. The runs, with their commits, are
listed in [runs/README.rst](runs/README.rst).

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup at SS, placed, ideal clocks | 1017.25 ps period, 5% OCV | +239.2 ps | -39.0 ps (after placement's repair) | partition routing and sign-off (placement stage); top routing |
| Setup, sign-off, every mode and corner | no negative slack | +132.1 ps (sign-off) | -100.1 ps at SS on 191 endpoints (sign-off, miss); flat timing the same | partition routing and sign-off; top routing |
| Hold, sign-off, every mode and corner | no negative slack | -3.8 ps at FF on 6 scan shift endpoints (sign-off, miss) | -88.3 ps at SS, -78.8 ps at TT, -74.9 ps at FF (sign-off, miss); flat timing the same at SS and FF | partition routing and sign-off; top routing |
| Partition throughput | at least 500 samples per 1,000 cycles | 500 | | partition bench `test=workload` |
| Output throughput | at least 1,000 words per 1,000 cycles | | 1000 | top bench `test=workload` |
| Cells after synthesis | planned 26,000 and 16,000; sign-off bar 78,000 and 48,000 | 27,900 (held flush acknowledge) | 33,860 (scheduler enables) | partition routing and sign-off; top RTL record |
| Utilization | 58% and 52% | 64.6% routed (miss) | 49.7% routed | partition routing and sign-off (`make floorplan-targets`); top routing |
| Plain channels | at most 12 um | none | widest 1.86 um | partition routing and sign-off; top routing |
| Outline | about 2:1 and about 6:1 | 123.6 x 62.6 um | 888.9 x 145.8 um die, 884.6 x 141.5 um core (6.1:1) | partition routing and sign-off; top routing |
| SLVT share | at most 35% of cells | 5.8% routed | 5.6% routed | partition routing and sign-off; top routing (`make targets`) |
| clk_core insertion delay | 350 ps in the partition, 595 ps to any sink | 241.6 ps at SS, 139.2 ps at FF (routed) | 465.2 ps at SS at a ring register, 313.5 ps at FF, with the partition's 223 ps inside its pins (routed) | partition routing and sign-off (`make clocks`); top routing (`make clocks PARTITION_INSERTION_PS=223`) |
| Skew | 100 ps outside scheduled offsets | 146.0 ps at SS (miss), 84.3 ps at FF, counting clock gates (routed) | 229.1 ps at SS, 132.4 ps at FF (miss), counting clock gates (routed) | partition routing and sign-off; top routing (`make clocks`) |
| Offsets | at most 150 ps, within 20 ps of schedule | none scheduled | none scheduled; the levels meet within 9.4 ps at SS and 21.3 ps at FF | clock schedule |
| Hold buffers | under 8% and 10% of cell area | 5.05% (3,269 buffers) routed | 10.23% (11,909 buffers) routed (miss) | partition routing and sign-off; top routing (`make targets`) |
| IR drop | 1.5% per level | passes sign-off's ir check (routed) | 0.89% on VDD, 0.86% on VSS (sign-off's ir check, grid fed at every top strap) | partition routing and sign-off; top routing |
| Grant to beat | exactly 5 cycles | | assertion passes in every top bench run | top bench |

## Status

Closed: the specification and interface, the reference models, the RTL of
the partition, both testbenches (every run passes), mutants and coverage at
both levels (in CI), constraints of both modes, the flow from synthesis to
GDS with a repair stage on the routed database, the partition's layout with
its views (abstract and one Liberty a corner, each written in a session of
its own) and its whole sign-off run, the top's layout to GDS on those
views, flat timing of the routed top in both modes at SS and FF, the scan
shift simulation of the partition's final netlist, and the top's clock
trunk and tree (see doc/clock_schedule.rst).

Open at the partition (partition routing and sign-off, partition repair
records):

- Sign-off is OPEN on hold (-3.8 ps at FF on six scan shift paths) and
  slew (122 pins at SS, worst 282 ps), both in signoff/pending. The repair
  stage on the routed database added 43 cells, routed clean in five router
  passes, and by its own extraction leaves +133.6 ps of setup at SS, +2.8 ps
  of hold at FF and no slew miss. That layout still needs fill, GDS, views
  and a whole sign-off run, and the top must then be streamed and signed off
  again with it.
- Skew 146.0 ps at SS counting its clock gates (limit 100 ps), and routed
  utilization 64.6% (target 58%).
- None of these runs asks for a change to the partition's RTL, which is
  ready to freeze.

Open at the top (top routing record):

- The detailed route. One router pass leaves 16,549 markers (62 minutes
  at 12 threads); the second pass ran at about a third of the first's pace
  and was stopped. Sign-off's LVS finds 757 shorts in the layout, one of
  them between VDD and VSS.
- The whole sign-off run of this layout (`signoff run
  signoff/rimu_axc.toml -j 12 --record`) FAILS equiv and rtl (the
  partitions' `scan_in` pins, which the top's scan stitching rewires, and
  six undecided planner registers), lvs (757 shorts), drc, electrical
  (2,153 slew misses, worst 1.443 ns on the ring write gates' `SE` pins),
  slack, clocks (clock slew 236 ps at TT) and routing (the router's
  markers), and its levels check is open on the partition's OPEN run:
  SIGNOFF FAIL, 20 checks passed (2 hours 24 minutes at 12 jobs). Each
  miss stands in signoff/pending with its cause.
- Flat timing of the routed top (`make flat-all`, commit 13b394e): setup
  -100.1 ps at SS in the functional mode, on paths from the writers' merge
  registers at the die's ends to the output stage in the centre; hold
  -88.3 ps at SS and -74.9 ps at FF in the functional mode on scan inputs of
  the writers' merge registers, and -13.8 ps at FF in the shift mode. The
  paths from `fft_ready` (R1) keep +33.5 ps of setup at SS but miss hold by
  2.5 ps at FF.
- Clock targets on the final database: skew 229.1 ps at SS and 132.4 ps at
  FF (limit 100 ps), and hold buffers 10.23% of cell area (limit 10%).
  Insertion delay (465.2 ps at SS) and the SLVT share (5.6%) meet theirs.
- The top's scan shift simulation of its final netlist shifts all nine
  chains with no mismatch, but fails its polarity check on chain 3: the
  2,394 top flops ahead of `u_ant3`'s chain hand it the pattern inverted,
  one inversion more than their count gives. The cause has not been traced.
- The RTL is not frozen: the writers' merge outputs need a register stage
  near the output stage, or the top's floorplan must bring them closer (top
  routing record).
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
| `make LEVEL=... ECO=1 gds` | the flow with the slew and hold repair stage on the routed database before fill, judged on its own extraction; give `ECO=1` to every later call of that level, or make fills the unrepaired route again |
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
