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
signoff/pending). The top has its clock tree and a global route, and its
detailed route does not converge yet. The RTL has changed since both
layouts (a FIFO flush handshake in the partition and the register file's
answer register at the top), so both levels must be laid out again.

## Targets

Each figure names the run that gave it. The runs, with their commits, are
listed in [runs/README.rst](runs/README.rst).

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup at SS, placed, ideal clocks | 1017.25 ps period, 5% OCV | +240.9 ps | -83.9 ps (partition views with their clock latency) | partition placement; top clock tree |
| Setup, sign-off, every mode and corner | no negative slack | +108.6 ps (routed) | not routed; -155.5 ps at SS after the tree, -253.9 ps at global route | partition routing and sign-off; top clock tree; top routing |
| Hold, sign-off, every mode and corner | no negative slack | +1.3 ps (routed) | not routed; +5.8 ps at SS and -29.7 ps at FF after the tree | partition routing and sign-off; top clock tree |
| Partition throughput | at least 500 samples per 1,000 cycles | 500 | | partition bench `test=workload` |
| Output throughput | at least 1,000 words per 1,000 cycles | | 1000 | top bench `test=workload` |
| Cells after synthesis | planned 26,000 and 16,000; sign-off bar 78,000 and 48,000 | 27,813 (FIFO flush handshake) | 33,841 (answer register) | testbench record (FIFO); top RTL record (answer register) |
| Utilization | 58% and 52% | 58.0% at the floorplan, 64.6% routed (miss) | 52.2% placed, 53.7% after the tree | partition routing and sign-off (`make floorplan-targets`); top placement and clock tree (`make targets`) |
| Plain channels | at most 12 um | none | widest 1.86 um | `make floorplan-targets` on the placed top |
| Outline | about 2:1 and about 6:1 | 123.1 x 62.6 um | 885.7 x 134.7 um (6.6:1) | partition routing and sign-off; top placement |
| SLVT share | at most 35% of cells | 5.0% routed | 7.6% after the tree | partition routing and sign-off; top clock tree (`make targets`) |
| clk_core insertion delay | 350 ps in the partition, 595 ps to any sink | 222.6 ps at SS, 130.9 ps at FF (routed) | 635.2 ps at SS at a writer register (miss), 456.5 ps at FF, with the partition's measured 223 ps inside its pins | partition routing and sign-off (`make clocks`); top clock tree (`make clocks PARTITION_INSERTION_PS=223`) |
| Skew | 100 ps outside scheduled offsets | 127.9 ps at SS (miss), 76.1 ps at FF, counting clock gates | 245.1 ps at SS, 154.2 ps at FF (miss), counting clock gates | partition routing and sign-off; top clock tree (`make clocks`) |
| Offsets | at most 150 ps, within 20 ps of schedule | none scheduled | none scheduled; the levels meet within 9.4 ps at SS and 21.3 ps at FF | clock schedule |
| Hold buffers | under 8% and 10% of cell area | 4.99% (3,221 buffers) routed | 10.52% (12,151 buffers) after the tree (miss) | partition routing and sign-off; top clock tree (`make targets`) |
| IR drop | 1.5% per level | passes sign-off's ir check | not run | partition routing and sign-off |
| Grant to beat | exactly 5 cycles | | assertion passes in every top bench run | top bench |

## Status

Closed: the specification and interface, the reference models, the RTL of
both levels, both testbenches (every run passes), mutants and coverage at
the top (in CI) and at the partition, constraints
of both modes, the flow from
synthesis to GDS, the routed partition with its views (abstract and one
Liberty a corner, each written in a session of its own), the scan shift
simulation of the routed partition and of the top's netlist after its clock
tree with the partition in every copy, and the top's clock trunk and tree
(see doc/clock_schedule.rst).

Open:

- The top's detailed route. The router's first pass takes 54 to 94 minutes
  and leaves 21,175 violations, and its second pass went at a tenth an hour
  (top routing record). Four fifths of the markers lie in the band north of
  the banks over the centre two slices, where the scheduler, merge and
  output stage are placed, so that band needs more room or a lower density
  first. The top has no finished route, no whole sign-off run and no flat
  timing yet.
- Both levels must be laid out again with the current RTL: the partition's
  FIFO now clears its write pointer through a handshake (Specification,
  FIFO flush), which the partition bench runs `test=rx_reset` and
  `test=flush` check, and the top's register file takes each partition's
  answer on a register select rather than a clock gate enable.
- The partition's gate-level simulation of the current RTL, whose FIFO
  holds `flush_want_ack` while `flush_core` is set so that a core reset ends
  in one clear, waits for the new layout. Its bench passes every run,
  including all 300 reset trials of `test=flush`, whose latest lost sample
  was taken 29.8 ns after a core reset pin rose against the bound of 9
  `clk_rx` plus 10 `clk_core` cycles (34.6 ns, Specification, FIFO flush).
  Coverage reaches 100% of lines and branches, and the mutants check
  catches 27 of 30 and 20 of 20 (testbench record).
- The partition's sign-off is OPEN on 153 slew misses, the worst on the
  unbuffered `test_mode` net. Placement now frees the test inputs while it
  buffers and repairs them, which removed every `test_mode` miss at the
  placement of the current RTL. The routed partition predates that.
- The partition's skew is 127.9 ps at SS counting its clock gates (limit
  100 ps), and its routed utilization is 64.6% (target 58%).
- The top's clock: setup at SS after the tree is -155.5 ps (the register
  file's answer gate, which the RTL change removes), the insertion delay
  635.2 ps at SS (limit 595 ps), skew 245.1 ps at SS counting the clock
  gates' own pins, and hold buffers 10.52% of cell area (limit 10%).
- The writers' clock gate enables (`u_pointer_gate`, `u_arrived_gate`) come
  straight from the partitions' `pk_*` outputs and have not been timed on
  their own.
- The top is about twice its planned cell count (33,841 against 16,000).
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
