# Rimu-AXC

Rimu-AXC is the antenna-carrier sample buffer of a multi-band radio unit. It
takes the sample streams of four antenna links, resamples each of up to four
carriers per antenna onto the 122.88 MHz NR grid with a polyphase systolic
filter, keeps the samples in 16 SRAM rings and reads them out to the FFT as
prefix-stripped symbol windows. It is built in ASAP7 at 983.04 MHz as a top
level (`rimu_axc`: 16 `fakeram_256x128` banks, ring writers, read scheduler,
register port) with one hardened partition (`rimu_ant`: one antenna's
ingress, FIFO, resampler and packer) placed four times.

![Placed top level: partitions (green) flush south, banks (grey) beside them, scheduler and output stage north of the centre](runs/images/rimu_axc_4_place.png)

The design is **not signed off**. The partition is routed, streamed and
through a whole sign-off run, which is OPEN on slew misses alone (see
signoff/pending). The top has its clock tree and is not routed yet.

## Targets

Each figure names the run that gave it. The runs, with their commits, are
listed in [runs/README.rst](runs/README.rst).

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup at SS, placed, ideal clocks | 1017.25 ps period, 5% OCV | +240.9 ps | -83.9 ps (partition views with their clock latency) | partition placement; top clock tree |
| Setup, sign-off, every mode and corner | no negative slack | +108.6 ps (routed) | not routed | partition routing and sign-off |
| Hold, sign-off, every mode and corner | no negative slack | +1.3 ps (routed) | not routed | partition routing and sign-off |
| Partition throughput | at least 500 samples per 1,000 cycles | 500 | | partition bench `test=workload` |
| Output throughput | at least 1,000 words per 1,000 cycles | | 1000 | top bench `test=workload` |
| Cells after synthesis | planned 26,000 and 16,000; sign-off bar 78,000 and 48,000 | 27,726 | 33,612 | partition placement; top RTL fixes |
| Utilization | 58% and 52% | 58.0% at the floorplan, 64.6% routed (miss) | 52.2% placed, 53.9% after the tree | partition routing and sign-off (`make floorplan-targets`); top placement and clock tree |
| Plain channels | at most 12 um | none | widest 1.86 um | `make floorplan-targets` on the placed top |
| Outline | about 2:1 and about 6:1 | 123.1 x 62.6 um | 885.7 x 134.7 um (6.6:1) | partition routing and sign-off; top placement |
| SLVT share | at most 35% of cells | 5.0% routed | 7.3% after the tree | partition routing and sign-off; top clock tree (`make targets`) |
| clk_core insertion delay | 350 ps in the partition, 595 ps to any sink | 222.6 ps at SS, 130.9 ps at FF (routed) | 650.0 ps at a late bank at SS (miss); partition pins 337.7 ps at SS, so 560.3 ps to the latest partition register; 439.7 ps at FF | partition routing and sign-off (`make clocks`); top clock tree (`make clocks`) |
| Skew | 100 ps outside scheduled offsets | 127.9 ps at SS (miss), 76.1 ps at FF, counting clock gates | 285.5 ps at SS, 184.8 ps at FF (miss), counting clock gates | partition routing and sign-off; top clock tree (`make clocks`) |
| Offsets | at most 150 ps, within 20 ps of schedule | none scheduled | none scheduled; the levels meet within 10.2 ps | clock schedule |
| Hold buffers | under 8% and 10% of cell area | 4.99% (3,221 buffers) routed | 12.72% (14,939 buffers) after the tree (miss) | partition routing and sign-off; top clock tree (`make targets`) |
| IR drop | 1.5% per level | passes sign-off's ir check | not run | partition routing and sign-off |
| Grant to beat | exactly 5 cycles | | assertion passes in every top bench run | top bench |

## Status

Closed: the specification and interface, the reference models, the RTL of
both levels, both testbenches (every run passes), mutants at both levels,
coverage at both levels (in CI), constraints of both modes, the flow from
synthesis to GDS, the routed partition with its views (abstract and one
Liberty a corner, each written in a session of its own), the scan shift
simulation of the routed partition, and the top's clock trunk (see
doc/clock_schedule.rst).

Open:

- The partition's sign-off is OPEN on 153 slew misses, the worst on the
  unbuffered `test_mode` net. The electrical repair stage (`ECO=1`) buffers
  it, but its detailed route of the routed partition did not converge.
- The partition's skew is 127.9 ps at SS counting its clock gates (limit
  100 ps), and its routed utilization is 64.6% (target 58%).
- The top is placed and has its clock tree. Its repair after the tree
  needed 14,939 hold buffers (bank inputs and scan inputs), and setup at SS
  is not met after the tree (-167.3 ps after repair, worst at clock gate
  enables, which the tree builder clocks about 200 ps ahead of their
  registers). Its global route has no overflow. The top is not routed, has no GDS and no whole
  sign-off run, and the flat timing script has not run on final netlists.
- The partition's FIFO now zeroes its pointers and passes on its drop count
  only while the read side holds its view, behind a handshake of its own
  (Specification, FIFO flush), so a receive reset can no longer let the read
  side pop a stale word. No directed test in the testbench covers that reset
  yet, and the partition's layout runs predate the change.
- The top is about twice its planned cell count (33,612 against 16,000).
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
| `make LEVEL=rimu_axc cts` | the top's trunk, register tree and level balancing (see the clock schedule) |
| `make LEVEL=... ECO=1 gds` | the flow with the electrical repair stage on the routed database before fill |
| `make LEVEL=... layout-picture` | a picture of the streamed layout into `runs/images/` (builds the GDS first) |
| `make trial` | trial synthesis of the partition at 8, 9 and 10 systolic cells |
| `make LEVEL=... picture` | the layout picture of a stage into `runs/images/` |
| `make LEVEL=... targets TARGETS_STAGE=...` | hold-buffer area and SLVT share of a built stage against their limits |
| `make LEVEL=... clocks TARGETS_STAGE=...` | insertion delay, skew and scheduled offsets of a built stage at SS and FF |
| `make LEVEL=... floorplan-targets TARGETS_STAGE=...` | utilization and plain-channel widths of a built stage |
| `make flat MODE=... CORNER=...` | flat timing of the top with the partition's netlist and parasitics in every copy |
| `bash tests/scan/run.sh` | scan shift through every chain of a netlist |
| `bash tests/fourstate/run.sh` | four-state simulation after reset |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its sizes and margins
- [doc/interface.rst](doc/interface.rst): ports and registers of both levels
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover
- [doc/clock_schedule.rst](doc/clock_schedule.rst): the clock trunk, the levels' alignment and its latency at SS and FF
- [runs/README.rst](runs/README.rst): the runs and their records
