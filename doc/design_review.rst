Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. They worked concrete cases through the
plan, recomputed its budgets and reported only faults that they could show.
A second reading of the plan added the cases S1 to S5. A reading of the
first full pass of both levels added F1 to F7, and an independent reading of
the top's second floorplan and of its clock tree stage added L1 to L10.
Each finding below was fixed in the plan, the specification, the flow or
the records, or its row says what stays open, and none eased a
requirement. The last column names the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``fft_ready`` registered, the ready pattern 1,1,0,1,1 loses the
       word offered in the third cycle and accepts the next one twice.
     - high
     - ``fft_ready`` drives the output register's load enable directly, as
       the one exception to registered inputs. A registered copy returns
       credits.
     - top bench run ``test=stalls``; the paths from ``fft_ready`` in the
       flat timing report (``make flat``). On the routed top of the top
       routing record (one router pass, markers left) they read +33.5 ps
       of setup at SS and -2.5 ps of hold at FF, into
       ``u_output.transfer``: the hold miss stays open.
   * - R2
     - A 128-sample symbol with prefixes 9 and 73 puts window starts inside
       words. Whole-word reads then send prefix samples and drop the last
       sample.
     - high
     - Window arithmetic in samples, one fill read for a window that starts
       inside a word, and a per-ring sample aligner in the last read stage.
     - top bench runs ``test=unaligned`` and ``test=drift``; the model test
       of prefixes 9 and 73 with timing advance 1 to 3 and a drift step; the
       five-edge assertion at the top level
   * - R3
     - A credit returns seven cycles after its grant. Six words of output
       storage cap the rate at 6/7, and a credit folded into each ring's
       readiness can be granted twice.
     - high
     - Eight words of output storage, and one shared credit count computed
       ahead for both outcomes, gating the pick.
     - top bench run ``test=workload`` (``bench_words_per_kcycle``); the
       overfill assertion in the output stage
   * - R4
     - Four carriers enabled together at 4/3 complete words in consecutive
       output slots, so packed words come every second cycle.
     - medium
     - The ring writer takes a beat every second cycle and queues four. The
       interface document states the spacing.
     - partition bench run ``test=spacing`` with its spacing assertion; top
       bench run ``test=fourthirds``
   * - R5
     - A 10 us receive reset removes about 1,229 samples per carrier, and
       every later window of those rings is four prefixes late.
     - high
     - A ring that loses samples stops, counts the event and is anchored
       again at the next frame strobe.
     - partition bench runs ``test=rx_reset`` and ``test=overflow``; top
       bench run ``test=rxreset``
   * - R6
     - A reset 1 ns after the core executes a write gives an outcome that
       depends on sub-nanosecond timing, so one outcome cannot be promised.
     - high
     - The interface document lists the possible outcomes by the reset's
       arrival, and the handshake returns to idle on both sides.
     - top bench runs ``test=regsweep`` and ``test=corereset``
   * - R7
     - At ``T = 6`` the filter has 96 taps at ``L = 16``, so 16 stored
       coefficients are never read.
     - medium
     - ``T`` is 8, 9 or 10.
     - trial synthesis record; partition bench run ``test=configs`` at
       ``L = 16``
   * - R8
     - No east-west track crosses a partition, banks do not fit above
       partitions, and a 16-way merge at the centre needs 97% of the M6
       tracks over the banks.
     - high
     - Banks beside the partitions, each antenna merged in its slice, and a
       corridor north of the partitions with a track budget.
     - corridor track budget in the specification; top global route after
       the clock tree: no overflow on any layer, M6 17.7% and M7 1.5% used
       (top clock tree record)
   * - R9
     - A 235 ps trunk plus 350 ps in the partition leaves 10 ps below the
       595 ps limit.
     - medium
     - Plan 250 ps inside the partition and at most 300 ps to its pin.
     - routed partition: insertion delay 222.6 ps at SS, 130.9 ps at FF
       (``make clocks``); top clock tree: partition pins at 338.3 ps at SS
       and 217.3 ps at FF, so 560.9 ps to the latest partition register
       (see the clock schedule)
   * - R10
     - Padding a near branch to match a long one differs by 26 ps at FF, and
       a 147 ps offset made of buffers is 76 ps at FF.
     - high
     - A symmetric two-level trunk with equal wire and buffers, and every
       offset stated and measured at both corners.
     - top clock tree: the four partition pins within 2.5 ps of each other
       at SS and 2.1 ps at FF (see the clock schedule); no register offset
       is scheduled
   * - S1
     - The partition could not tell the top that samples were lost. A FIFO
       overflow joined the samples on either side of the gap, and every
       later window started four samples late with no event counted.
     - high
     - Loss beats on the partition stream, in order with the words. The
       partial word at the gap is discarded, and the ring stops.
     - partition bench runs ``test=overflow`` and ``test=rx_reset``; top
       bench run ``test=rxreset``
   * - S2
     - The anchor was known only to a word, so a receive reset that restarts
       the packer at another phase put every window of the ring up to three
       samples off.
     - high
     - ``frm_strobe`` reaches each partition, which marks the word holding
       each carrier's first sample after the strobe, with its position.
     - partition bench run ``test=marks``; top bench runs ``test=rxreset``
       and ``test=unaligned``
   * - S3
     - A window that starts inside a word needs one grant more than it has
       beats. That credit never came back, and after eight such windows no
       ring was granted again.
     - high
     - A fill read takes no credit.
     - top bench run ``test=successive``
   * - S4
     - The top's IR-drop analysis had no figure for the current of the four
       partitions, which flows through the top's M7 straps.
     - medium
     - The top's analysis counts each partition at the power of its own
       sustained-workload run, beside 4 mW for each SRAM.
     - the ir check of the top's whole sign-off run (top routing
       record): 0.89% on VDD and 0.86% on VSS. Each partition counts at
       12.67 mW, the power of its own sign-off run, which is the check's
       default for a hardened block. Each SRAM counts at 6.77 mW, the
       specification's 4.0 mW (``[power] macro_mw``) added to the 2.77 mW
       of its Liberty model on the workload (top units record). The
       grid is fed along the whole length of each net's 82 M7 strap pins,
       not at bump positions, because the configuration sets no
       ``power.sources``: open.
   * - S5
     - At full load the array has no spare capacity, so a link clock a few
       ppm faster than the trim allows fills the FIFO and drops samples
       every frame.
     - medium
     - Relief adds a phase step to every output made while the FIFO holds
       12 or more samples, and reports every ``M`` steps as a slip to the
       ring's drift count.
     - partition bench run ``test=relief``
   * - F1
     - The skew script counted clock gate pins as sinks and left the banks'
       clock pins and the partitions' registers out, so the partition read
       146.0 ps at SS from one clock gate at 78.2 ps.
     - medium
     - Skew and insertion delay are measured over the sequential sinks
       (Clock plan): registers, bank clock pins and each partition's
       registers from its own clock report at the same corner.
     - clock targets record (``make clocks``): the partition of flow commit
       65617ec reads 60.2 ps at SS and 36.3 ps at FF, the top 129.6 ps at
       SS (miss) and 76.1 ps at FF; on the read-back extraction (commit
       19932a5) the partition at 58% reads 42.2 ps and 34.2 ps (partition
       at 58% record); the top run of commit 9343ef1 reads 73.3 ps at SS
       and 75.6 ps at FF after its clock tree (record of the top clock tree
       on fast buffers); the routed top of run fbef1f6 reads 114.4 ps at
       SS and 109.0 ps at FF (misses; record of the top probe route,
       repair and final route)
   * - F2
     - The banks are fed ahead of the free registers for their 50 ps of
       hold, an offset that no schedule listed.
     - medium
     - The offset is listed with its sinks and paths in the clock schedule
       and in the top's offset file, at -45 ps at SS and -25 ps at FF.
     - clock targets record: the banks lie within 14.4 ps (SS) and 7.7 ps
       (FF) of the schedule on the routed top of flow commit 65617ec, and
       within 17.7 ps and 13.7 ps after the clock tree of the top run of
       commit 9343ef1 (record of the top clock tree on fast buffers); the
       routed top of run fbef1f6 has them 32.7 ps (SS) and 20.3 ps (FF)
       off, misses of the 20 ps tolerance (record of the top probe route,
       repair and final route)
   * - F3
     - One partition insertion figure (223 ps) was added at both corners,
       where the partition's worst arrival is 241.6 ps at SS and 139.2 ps
       at FF.
     - low
     - The partition's clock run writes its earliest, mean, latest and
       insertion figures for each corner, and the top's run reads them,
       failing where the file is missing or stale.
     - clock targets record, with the failure on a missing and a stale
       arrival file
   * - F4
     - S4 said that the 4 mW of each SRAM was not in the top's IR-drop
       configuration.
     - low
     - The ir check's own files show 4.0 mW added to each bank's Liberty
       power (6.77 mW a bank); S4 was corrected.
     - S4 above, from the ir and power folders of the top's whole sign-off
       run
   * - F5
     - The post-route repair ran only with a setting given on every call,
       and a call without it filled the unrepaired route again.
     - high
     - The repair on the extracted route is a stage of every level's
       default chain (5_4_repair, ``make repair``), and it routes nothing
       when it changes no cell.
     - partition at 58% record: the stage repaired 6 slew misses and 2
       hold endpoints and routed clean, and the final layout came from it;
       at the top the stage repairs a one-pass probe route and routes the
       whole top again, and the final layout of run fbef1f6 came from it
       (915 slew and 401 hold buffers, route converged; record of the top
       probe route, repair and final route)
   * - F6
     - The top had about twice its planned cells with no account of where
       they sit.
     - low
     - The specification's Size section gives cells, area and registers by
       unit at both levels and the corrected planned sizes.
     - top units record (``make units``)
   * - F7
     - The README listed the top's clock trunk and tree as closed while its
       skew missed.
     - low
     - The README's status names only what runs show, each with its run.
     - README status
   * - L1
     - The antenna's read merge was fenced on the banks' top edge, 50 to
       85 um from the bank read data pins (the lowest 37 um of the pin
       edge), while its 512 AND-OR gates stayed at the pins. The bank
       select then took 462 ps, and the merge registers' inputs missed
       setup by 173 ps on global-route parasitics.
     - high
     - The merge registers and their clock gate are fenced in the channel
       of the centre-facing bank pair, level with the read data pins, and
       the bank select registers are left free beside their loads.
     - top floorplan trials record: the merge registers of trial 2 on, and
       the worst global-route path of trial 1 that found the fault
   * - L2
     - The chain reordering after the tree rewrote the stitcher's chain
       report that it reads, so a second run of the clock tree stage found
       no chain end, left the report empty and lost the placed database.
     - high
     - The reordering writes its own report (5_1_scan_chains.rpt) through a
       temporary file, and stops unless each chain starts at its own
       scan_in port and ends at the tail that the stitcher names.
     - top floorplan trials record: trials 2, 3 and 4 ran the clock tree
       stage again from one placed database
   * - L3
     - Setup and hold repair after global routing had no stated bound, and
       slew repair there did not pass its first net in 15 minutes.
     - medium
     - Slew is repaired at the clock tree stage and after routing; the
       comment states that GR_SETUP_PASSES bounds passes per endpoint.
     - top floorplan trials record (trial 1's global route)
   * - L4
     - The reordering removed the port buffer of scan_out[8], leaving a
       repair buffer 230 um from the port (586 ps of slew).
     - medium
     - A chain that ends at a port through the port's own buffer ends at
       that buffer's input, which stays.
     - flow/restitch.tcl; not yet shown on a routed top
   * - L5
     - The specification and the flow's comments still gave the old
       outline, writer band and merge place.
     - medium
     - The specification's Floorplan and Partition port budgets sections
       and the top's settings give the new sizes.
     - specification, Floorplan
   * - L6
     - The floorplan check's utilization target (52% +- 2) reads 49.8% on
       the trial top's placement.
     - low
     - Utilization is judged on the routed top (52% +- 3), where the clock
       tree and repairs have added their cells.
     - the floorplan targets of the next routed top (open)
   * - L7
     - The merge region of antennas 0 and 1 lay 0.992 um east of its bank
       pair.
     - low
     - The region is derived from the pair's own position.
     - flow/rimu_axc.macros.tcl, trial floorplan log
   * - L8
     - The reordering's snake sorted along each band before the bands
       themselves, so neighbours alternated across its height. The
       partition's stitcher has the same fault.
     - low
     - The reordering sorts bands first. The partition's stitcher is left
       as it stands for the partition's present layout (88,488 um of scan
       links against 7,570 um in band order) and listed as open.
     - flow/restitch.tcl; the partition's order is listed in the README
   * - L9
     - With scan_en free, setup repair at the top spent its effort on the
       scan inputs' head wires timed at the functional period.
     - low
     - Setup is repaired with scan_en and test_mode held low; slew and
       hold are repaired with them free.
     - top floorplan trials record (trial 2's clock tree stage)
   * - L10
     - The register port region was 22.032 um wide, not the 22.356 um the
       settings gave.
     - low
     - The settings give 22.032 um.
     - flow/rimu_axc.mk
