Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Every
finding below was shown with a failing case and the plan was changed. A second
round of cases came later against the plan and the requirements (rows R1 to
R5). The change at draw changes after the RTL freeze (partial early sums
completed in the sequencer, the record of the token draw's counts, the count
table's turn-taking) was reviewed the same way against the requirements (rows
D1 to D13). The two RTL changes after release 1.0, the deeper word queue of
each capture engine (sixteen words, then nine) and the row-link asks of the
drain sequencer, were reviewed in turn against the documents and the RTL
around them (rows D14 to D23). The clock gating plan and the RTL that carries
it were reviewed against the documents, the RTL and the layouts built from it
(rows D24 to D32). Those rows cite the trial layout ``gate-trial1`` of the
gated RTL, built without the flow's hold changes, and a flow run with those
changes that was routed twice, first with two pad buffers at the core root and
then, as the rerun, with one. The ``OVERFLOW`` register of release 1.3 and
the plan of its ECO were reviewed against the interface and the ECO plan (rows
D33 to D49). The plan of the 16-bank derivative ``sob16`` was reviewed against
the requirements and the specification, with figures measured on the routed
database of release 1.3 and on both synthesized netlists (rows D50 on). Rows
that find no fault say what was checked.
Each row names the test or run that covers it. Bench runs are named by their
plusargs (``test=NAME``); ``make model`` runs the protocol models.

IDs: O ordinary operation, L limits, errors and mode changes, B budgets, R the
second round, D the reviews of the changes after the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - O1
     - serious
     - Early sums taken only from the previous real token allow one drain start
       per ring loop (64 core cycles or more); with 1 KB draws at full rate the
       output halves and storage fills.
     - Early sums chain on the previous early sum as far as announcements
       allow, in a 32-entry table by draw slot, and are compared with the real
       token.
     - ``test=early`` (small draws, long token latency); ``test=workload``
   * - O2
     - serious
     - Engine 1 closes draw 11 before engine 0 closes draw 10 and announces it
       first; the next die adds draw 11's size into turn 10.
     - Announcements go out in draw order once every older draw has closed,
       and carry die and draw slot, which the receiver checks.
     - ``test=cases`` (review_o2_out_of_order); ``test=random``
   * - O3
     - serious
     - Segments owned per stream leave most of each 512 B segment empty with
       small draws, and storage fills after about 600 cycles instead of 1,024.
     - Storage by rows; each chain continues across draws in the row where it
       stopped; the hidden delay is derived with the reserve counted (720 core
       cycles at 12 banks, 960 at 16).
     - ``test=late`` (cycles until storage is full)
   * - O4, B3
     - serious
     - A binary counter puts clk_qtr's rise on clk_half's fall; a clk_half to
       clk_qtr path has 943 ps in silicon and 1,886 ps in the timer.
     - The divider's outputs rise together; the generated clocks are declared
       with their real edges.
     - ``test=align``; the cross-ratio slack table
   * - O5
     - minor
     - A close with partial words in four packers needs more write slots than
       the engine has, and ready drops at each close.
     - Closing costs no input cycle; the third word goes through a tail lane.
     - ``test=workload`` (partial last beats)
   * - O6
     - minor
     - Contributions counted modulo 4 give dies 0 and 3 a size from the wrong
       draw.
     - Contributions are defined by ring position ``4d + j``.
     - ``make model``; ``test=cases`` (review_o6_die0_early,
       review_o6_die3_early)
   * - L1
     - serious
     - A lone qtr reset while a token arrives loses the token (no ready) and
       clears the limits, so the ring hangs or forwards zero.
     - The token input has a ready; settings, ring position, held token and
       table are cleared only by all three resets together.
     - ``test=reset_qtr``
   * - L2
     - serious
     - A lone half reset while credits return either overruns the fabric or
       loses credits, whatever the counter resets to.
     - The credit count is architectural and keeps counting during a half
       reset.
     - ``test=reset_half``
   * - L3
     - serious
     - A reset asserted just after an edge leaves the registered ready high at
       the next edge, and the skid register resets on that edge, losing a
       ``last`` beat.
     - The synchronizer synchronizes assertion too and drops readies,
       acknowledges, credits and outgoing valids one edge early.
     - ``test=reset_core``, ``test=reset_half``, ``test=reset_qtr`` (reset in
       each cycle of a transfer)
   * - L4
     - serious
     - A ``div_align`` pulse one phase off gives clk_qtr a three-cycle period
       and a clk_half to clk_qtr path of 943 ps.
     - ``div_align`` loads the divider only while both divided domains are in
       reset; otherwise a sticky status bit.
     - ``test=align`` (pulse in the wrong phase)
   * - L5
     - serious
     - A limit raised on one die before the others lets its early sum pass its
       own limit while another die clamps, and two dies write one range.
     - Settings are written only while disabled; a write while enabled is
       refused and flagged.
     - ``test=registers``
   * - L6
     - minor
     - A 300 MiB draw into one buffer wraps a 28-bit byte count.
     - Counts are in dwords (1 GiB); a larger draw saturates and sets a sticky
       bit.
     - not reached by a short run (2^28 dwords); listed in
       :doc:`verification`
   * - B1
     - serious
     - Padding the core branch by the divider's delay gives about 395 ps of
       insertion at the southwest capture registers against 350 ps.
     - The core branch is not padded by the divider's delay; the divided trees
       are built shallower; SLVT clock buffers. The routed clk_half tree came
       out deeper for the drain's clock gates, so the core root carries two
       buffers (about 28 ps), which keeps the core inside 350 ps.
     - ``make clock-report`` on the routed design (runs route-1 and
       signoff-3): 335.8 ps core insertion at SS
   * - B2
     - serious
     - An outline from the first synthesis at 53% ends at 54.6 to 55.4% once
       scan, hold cells at the SRAM pins and the trees are added.
     - The outline comes from the routed area of the first full pass, with
       closure growth, and is frozen at RTL freeze.
     - the utilization of the full pass (``runs/signoff-1.rst``: 51.7%) and
       the frozen outline in :doc:`floorplan`
   * - B4
     - minor
     - Core logic that reads the hub's counter sees a clock about 315 ps
       early and misses hold at the fast corner by about 140 ps.
     - Core logic reads its own phase register on the core tree.
     - ``make clock-report`` (clk_core to clk_qtr skew); sign-off hold at the
       fast corner (runs signoff-1 and signoff-3)
   * - R1
     - serious
     - With four reserve rows, a draw that writes one word per stream takes
       all four, and its next stream cannot open a second row: storage is
       full, the draw never closes and the ring hangs.
     - Eight rows are kept, two for each stream of the oldest unclosed draw,
       and that draw can always drain while it is written, because its
       offsets never depend on its own close.
     - ``test=late``
   * - R2
     - serious
     - Interleaved buffers with every chain starting at bank 0 keep all writes
       on two banks, and input falls to 171 bits per cycle.
     - Chain ``c`` starts at bank ``2c``; engine 0 writes first at a bank; the
       engines stall apart.
     - ``test=workload`` (interleaved buffers)
   * - R3
     - serious
     - A lone core reset forgets a closed draw that is not yet announced, and
       the ring stops.
     - The draw table and the dword counters are architectural; a lost draw
       keeps its true sizes and is announced and forwarded.
     - ``test=reset_core``
   * - R4
     - serious
     - An engine 32 draws ahead is taken for the draw that is due and its data
       lands in that draw's place.
     - Each engine's draw number is reconstructed (steps of 1 to 32), and a
       draw 32 or more past the oldest draw in use waits.
     - ``test=random``
   * - R5
     - serious
     - A token offered on the edge that enters qtr reset is taken by the
       adapter while the engine's handshake clears, and is sent twice.
     - Outgoing valids drop on the quiesce edge with the readies, and a
       transfer is recorded in architectural state.
     - ``test=reset_qtr``
   * - D1
     - serious
     - The sequencer's own-size stage takes the closing draw's remaining count, not its whole count, when the draw was partly drained while open, and places the next draw low by the drained part.
     - The own sizes are loaded from the count table's answer at both count reads and at the flip, never from the remaining count.
     - ``test=workload``, ``test=random`` (line addresses against the reference); ``make model`` (token_engine, fault token_engine_fast_unknown)
   * - D2
     - serious
     - A partial step in a cycle where the shared read port serves the token adds the token's entry in place of the group.
     - The partial step carries every blocking term of the chain step (enable, early sums on, no rebase, no T1, no arrival write, no reset).
     - ``test=early``, ``test=random``; ``make model`` (token_engine_partial_twice)
   * - D3
     - serious
     - A count-table answer for another slot lands in the cycle that the record loads, and the token leaves with another draw's sizes.
     - The record load wins, and an answer loads the token's counts only for the token's own slot; an assertion compares the two when both are valid.
     - ``test=cases`` (held_token_after_odd_close, model cases); ``make model`` (token_engine_record_any)
   * - D4
     - serious
     - 64-byte draws back to back on both engines keep the count table writing, and a token's count read waits for many clk_qtr cycles.
     - A waiting token read goes ahead of the next close, so it waits for at most one write.
     - Probe case of 64-byte draws with each token after its close (``runs/bench-3.rst``): 3 clk_qtr cycles after arrival, was up to 8
   * - D5
     - moderate
     - The fast path needs the next turn's group before the closing draw's last beat; when all dies close a draw together the group is late and lines are lost as before.
     - Stated as a condition of the rate in the interface (Throughput) and the specification (Draw changes).
     - Open: not tested; ``sob:goals`` in ``signoff/pending``
   * - D6
     - moderate
     - The early-mismatch compare sees the token engine's own later sum, not the fast value that the drain used.
     - Stated in the specification; the fast value is checked by the pipeline model and by the bench's address check.
     - ``make model`` (token_engine); ``test=random``, ``test=workload``
   * - D7
     - moderate
     - The record lets a token leave while its draw is still CLOSING for padded words, and two invariants no longer hold.
     - The invariants are written in terms of counts written (record or closed), and the documents say that a token and its announcement can pass a closing draw.
     - Assertions in the token engine, in every bench run; ``test=cases`` (held_token_after_odd_close)
   * - D8
     - moderate
     - The interface still gave engine 0's close first and the held-token bound from the count table's answer.
     - The interface gives the turn-taking, the ready rule and the held-token bound from the last beat.
     - ``test=cases`` (engines_odd_streams, held_token_after_odd_close)
   * - D9
     - minor
     - A close of the next token draw in the cycle of the token pointer's move is not recorded.
     - The record also takes a close of the token draw plus one, and a load wins over a clear.
     - ``test=random`` (odd burst search, seeds 1000 to 1005)
   * - D10
     - minor
     - A lone core reset clears the record before the token engine reads it.
     - The record is cleared only by a full reset, as the close records are.
     - ``test=reset_core``
   * - D11
     - minor
     - The plan's derivations added the bound as 8 + 4 clk_qtr cycles and counted a close wait that cannot occur.
     - Corrected in the interface and the microarchitecture.
     - Document change only
   * - D12
     - minor
     - The draw-change timeline left out the next draw's own count read.
     - Added to the table in the specification; the margin is 1 to 5 core cycles.
     - ``test=cases`` (draw_change_behind_whole_draw): a line in every slot at all four changes since the change of the link lookup (``runs/flip-1.rst``)
   * - D13
     - moderate
     - With one token in the ring and a 32-draw window, small draws cannot keep full rate even with tokens on time.
     - The interface states the least average draw size for full rate at a given ring loop.
     - Document change; ``test=workload`` uses draws inside the condition
   * - D14
     - serious
     - The sixteen-word queue of ``497afbb`` adds 1,382 registers: 128,112 cells and 27,584 um2 of cells in flat synthesis at 12 banks, against 120,626 cells and 26,417 um2 with eight words. Routed on the frozen core it gave 54.5% utilization, over the 53% of the layout check (``make layout-check-final`` on the flow run of ``ef96fe3``).
     - The queue was sized to the wait that the traffic shows: 9 words, and a beat is taken whenever the queue has room for its own words (``a97283c``, specification, Bank conflicts). Synthesis gives 124,128 cells and 26,789 um2, and the routed design 52.7%.
     - ``make layout-check-final`` on the flow run of ``a97283c`` (52.7%); the release run
   * - D15
     - moderate
     - The latest path of synthesis's layout estimate ended in the new queue entries (``u_storage_alloc/held[0]`` to ``u_capture/u_engine0/fifo[12]``, through the reserve rule, ``beat_go`` and the write enables) and met the clock with 0 ps, against 1 ps with eight words. The word-queue write was already the worst path at placement of the frozen RTL.
     - At 9 words the estimate meets the clock with 2 ps, its latest path ``pad_chain`` to ``fifo[3]``. The routed design must meet timing at every corner.
     - The flow run of ``a97283c`` (ECO stage: setup +11.8 ps func SS, hold +10.6 ps at FF); the release run
   * - D16
     - minor
     - The queue change was not listed in ``runs/freeze.rst`` and had no run record, the specification's planned size gave the cells of the eight-word queue, and the microarchitecture pointed to a Bank conflicts section that did not exist.
     - The change is listed with the workload run that called for it, recorded in ``runs/rate-1.rst``, and derived in the specification (Bank conflicts). The planned size follows the release run's synthesis.
     - Document change only
   * - D17
     - none
     - Queue places, count, room rules and assertion at 9 words, and a lone core reset while words are queued.
     - No fault at sixteen words (power-of-two places). At 9 words the head and tail step through ``ring_step``, which wraps a 4-bit place at the depth for steps of 0 to 3, the 5-bit count holds 0 to 9, a beat is taken only while the count plus its words is 9 or less, and a padded word only at a count of 6 or less, so the count never passes 9, which the assertion checks in every run. A lone core reset clears count, places, lanes and ``sent`` on one edge.
     - ``signoff run ... --only lock,design,bench`` on ``f39bd85`` (16 of 16 pass, the assertion in every run); ``test=reset_core``; ``test=cases`` (model_lost_draw_partly_drained, core_reset_at_row_end)
   * - D18
     - minor
     - At sixteen words no bench run filled the queue past 7 words, so its full behaviour was never seen. At 9 words the workload run's peak of 7 words meets the room rule of a two-word beat.
     - The case ``bank_queues_at_capacity`` fills two bank queues to their two words, and its word queues peak at 2 words. The case ``word_queue_full_at_shared_banks`` keeps both engines and the drain on one bank pair, so engine 1's queue reaches 9 words and two two-word beats are held there. Ready falls for two cycles, which the bench ties to listed causes, and the assertion holds.
     - ``test=cases`` (word_queue_full_at_shared_banks, ``runs/bench-5.rst``); ``test=workload`` reaches the room rule
   * - D19
     - none
     - A chain that needs its next row's link to issue a line but never asks, at a stream's or draw's end or while ``available`` misses the pick of the cycle before.
     - No fault. A line that crosses its row is eligible only with ``available`` at least ``need`` and ``read_column`` plus ``need`` above ``N_BANKS``, so ``past_row`` holds whenever the link is needed. The 7-bit sum of ``available[5:0]`` and ``read_column``, with ``available[12:6]`` for 64 words or more, is exact for 12 to 20 banks. A stale ``available`` only counts too many words, which can cost an ask in vain and never withholds one.
     - Probe run of the review on ``cases``, ``workload``, ``random``, ``late``, ``early``, ``reset_core``, ``reset_half`` and ``reset_full``: no cycle in which a stream waited for its link without wanting an ask, every unanswered ask within four cycles of its chain's own pick, the longest wait for a link 7 core cycles
   * - D20
     - none
     - A line that ends exactly at its row's end while no later word is written now leaves the chain at column ``N_BANKS`` without the link, even when the writer has already taken the next row and its words are still queued. The read row is freed only with the chain's next line, and the chain counts two rows meanwhile against the reserve.
     - No fault. The writer is refused a third row only when its row holds at least ``N_BANKS`` - 2 words, which is a whole line, so the oldest unclosed draw can still drain that row and free the first (R1). The chain asks as soon as the next draw's first words are written.
     - ``test=cases`` (rows_end_at_draw_ends, new: with core_reset_at_row_end 24 lines end a row exactly without the link, and chains rest there for about 6,000 chain-cycles); ``test=late``
   * - D21
     - none
     - A lone core reset while chains rest at a row's end and a line has crossed into the next row, and a flush line at a row's end.
     - No fault. ``available`` has no reset of its own but is recomputed from the cleared write and read counts, so it is zero within two edges of the 16-cycle minimum core reset. A flush line needs no word, issues without the link and does not move the chain.
     - ``test=cases`` (core_reset_at_row_end, new; rows_end_at_draw_ends, whose flush line at a row end no earlier case reached)
   * - D22
     - none
     - A longer path through the new sum into the ask order.
     - No fault. The sum feeds only ``refresh_chain`` and ``asked`` (+126.1 ps at SS with ideal clocks in ``runs/flip-1.rst``), and synthesis of the current RTL puts its latest path in capture (D15).
     - ``runs/flip-1.rst``; ``make synth``
   * - D23
     - moderate
     - Seen in the RTL, not shown in a run: the sequencer appears to keep an early-sum destination that it looked up before a draw change even when ``STATUS.ann_order`` is set between the lookup and the change, while the interface says that early sums are no longer used once that bit is set.
     - A fault once an announced size was wrong before the order fault. The kept destination is exact while every announcement before the fault was true. If one was not, the draw was written at the wrong early sum (4,096 bytes past the token's offset in the case) and ``STATUS.early_mismatch`` stayed clear, because the order fault also stopped the chain step that writes the entry that the token's compare reads. Fixed in the RTL (``runs/freeze.rst``): the token engine completes a partial entry whose upstream part came in before an order fault, unless a mismatch has been seen, so the token's compare sees it and sets ``early_mismatch``. The interface now states that exception. The test gap is closed, since the testbench now reads ``announce_wrong_slot P``.
     - ``test=cases`` (order_fault_after_next_lookup, the last case; ``signoff run --only lock,design,bench``, build/signoff-bench, ``runs/bench-6.rst``). The sign-off fault ``order_fault_chain_step`` takes the fix out, and the case then fails with ``STATUS.early_mismatch is clear, expected set``; ``runs/bench-5.rst``, ``runs/freeze.rst``
   * - D24
     - none
     - The enable of each kind of gate at its clock pin, at SS for setup and FF for hold, with the register gates one level above their flops and so early in the tree. On the trial layout of the gated RTL the register gates' clock pins arrive at 205 to 239 ps at SS and the SRAM gates' at about 274 ps, against 345 to 373 ps at the flops that launch their enables.
     - No fault. Worst setup at SS and hold at FF: bank SRAM +348.5 and +104.4 ps, count SRAM +416.2 and +102.5, write queue +230.9 (from ``u_rst_core/s3``) and +153.7, bypass +545.3 and +117.1, read word +479.2 and +110.9, free map +311.5 and +122.2, row links +285.2 and +133.7, early sums +1,885.5 and +204.9, drain entries +1,416.6 and +143.4, drain carries +668.4 and +152.0. Hold at SS is +194.0 ps or more. A gate placed at the core mux output (123 ps at SS) would lose about 108 ps, and the write queue gate would still meet with about +123 ps.
     - Sign-off timing run ``signoff-slack1`` of layout ``gate-trial1`` (``sta.tsv``, func at SS and FF), confirmed by a timing session on its ``6_final.odb`` with the run's parasitics; on the rerun with the flow's hold changes the least setup is +253.1 ps (write queue, SS) and the least hold +108.2 ps (bypass, FF)
   * - D25
     - none
     - A scan shift with every gate's functional enable low or unknown.
     - No fault. The 66 new gates and the drain's nine take ``scan_en`` as ``test_enable``, and the two hub gates, which tie it low, sit ahead of the scan clock muxes. In the shift mode the 29,552 data and scan inputs of the gated groups are timed on ``scan_clk``, worst setup +6,317 ps at SS and worst hold +11.1 ps at FF (``bypass_data`` scan input of bank 6).
     - ``scripts/scan_shift.sh`` on the routed netlist of ``gate-trial1`` (8 chains, 27,960 flops, no wrong bit) and of the rerun with the flow's hold changes, whose chains are stitched again by clock leaf (pass); ``signoff-slack1`` shift mode at SS and FF
   * - D26
     - none
     - A lone reset of each domain with gates closed, and the first cycle after it.
     - No fault. A core reset opens the write queue, free map and row link gates for the whole reset, since ``reset`` is in their enables. The bypass, read word and SRAM gates follow ``read_enable``, ``read_pending`` and ``ce``, which the reset clears, so they close and their registers keep old words that only ``read_pending`` exposes. The gate latches the enable that the reset state gives, so a beat in the first cycle after release opens the queue and SRAM gates on that edge. A half reset touches no new gate. A qtr reset keeps the early-sum gates closed, because ``reset`` blocks every table write (``arrival_write``, ``chain_free``, ``in_write``), and the sums are architectural as before.
     - ``signoff run signoff/sob.toml --only lock,design,bench`` with the gated RTL (16 of 16 pass, with ``test=reset_core``, ``reset_half``, ``reset_qtr`` and ``reset_full`` at each phase); ``scripts/fourstate.sh`` (pass)
   * - D27
     - none
     - A cross-ratio path with a gated end. The bank read words feed no clk_half register, only ``line_low`` and ``line_high`` of the drain sequencer, so the 512-bit handoff to clk_half starts on the ungated core tree, and no core register feeds a gated clk_half or clk_qtr group. The one gated group read across ratios is the early sums (clk_qtr) read into ``dest_hold_offset`` (clk_core).
     - No fault. Early sums to the core at SS: setup +354.5 ps, hold +89.7 ps. At FF: setup +617.2 ps, hold +32.4 ps, with the sum launched at 212.2 ps and captured at 246.0 ps after derates. The clock report gives 14.3 ps of skew from clk_qtr to clk_core at SS and 12.0 ps at FF. On the rerun the sums give +350.5 and +104.8 ps at SS and +633.2 and +39.1 ps at FF.
     - Timing sessions on ``gate-trial1`` and on the rerun at SS and FF (``report_checks`` from each gated group and into it); ``make clock-report`` figures of both
   * - D28
     - moderate
     - The flow change keeps both pad buffers at the core root. Its first routed run gave 351.5 ps of clk_core insertion at SS (``u_bank_array/g_bank[7].u_slice/queue_row[0][1]``), against 350, because the register gates make the core tree later. The plan keeps the pads only while the core stays inside its target.
     - With two pad buffers the core tree's latest register came to 351.5 ps at SS. The flow now pads the core root by one buffer (``CORE_PAD_BUFFERS``), which gave 335.4 ps on the rerun. The floorplan's core pad row and insertion paragraph say so. The tree builder's levels vary from netlist to netlist, so the release run's clock report decides.
     - ``make clock-report`` on both routed runs; ``report_checks`` from the drain sequencer's line registers to ``gather_data`` at FF
   * - D29
     - moderate
     - The SRAM clock pins lie past the 350 ps insertion of clk_core at SS: 340.4 to 386.1 ps on ``gate-trial1`` and 333.5 to 377.4 ps on the rerun. The clock report prints them apart and judges neither their insertion nor their skew. The plan says that an SRAM gate takes the place of the leaf buffer, but the ``ICGx3`` gate adds 52 to 65 ps at SS (early arrival) to a bank SRAM and 87.9 ps to the two count SRAMs, which share one gate, placed 20.6 um from its branch on the rerun.
     - Applied. Each count SRAM has a gate of its own (``955c1aa``), every SRAM gate hangs one level above the nearest register leaf, and ``scripts/clock_report.tcl`` judges the SRAM pins against the insertion target and counts them into the skew (it fails the layout with the gates beside the leaves at 394.1 ps). The next layout gave 299.2 to 321.5 ps at SS and 48.9 ps of clk_core skew with the SRAMs.
     - ``make clock-report`` on both routed runs; ``report_checks`` to every ``ce_in`` at SS on ``gate-trial1``
   * - D30
     - minor
     - The microarchitecture lists the queue data among the groups without a reset that hold their words through a reset, but the write queue gate has ``reset`` in its enable, so the entries load during a core reset.
     - Text corrected. The RTL stays as it is, because no entry at or above ``count`` is read.
     - Document change only
   * - D31
     - minor
     - The floorplan's Scan section says that only the clk_half chain holds gated flops and that chains are grouped by clock gate. With the plan, chains 0 to 5 and 7 hold gated flops too, and the flow change stitches every chain again by clock leaf after the tree.
     - The Scan section now describes the stitch by leaf. The trial layout, without the flow's hold changes, carries 3,374 hold buffers. The rerun with them carries 1,972, of which 1,878 were inserted after the tree.
     - ``scripts/scan_shift.sh`` on both netlists; the rerun's tree log
   * - D32
     - none
     - An enable that can be unknown, a glitch at a gate, held data that is read, a gate for fewer than 16 flops, and SRAM read data while the SRAM clock is gated.
     - No fault. Every enable is built from reset registers or contains ``reset``, and the row link enable ANDs the unreset ``linked_prev`` and ``linked_row`` with ``taken``, which is 0 after reset. Every gate is the kit's latch-based ``ICGx1`` behind ``sob_clock_gate``. The count SRAM enable comes from ``count_req_q`` in clk_qtr, whose edges fall on core rising edges, and is timed by the gating check (D24). The queue entries no longer load zeros into empty places in idle cycles, and only places below ``count`` are read (``served`` for the macro, the count terms of the bypass). The smallest gated group holds 64 flops. A cycle without ``ce`` never changed the macro or its read data, so the read word taken on the edge after the read sees the same word as before.
     - ``scripts/fourstate.sh``; ``test=workload``, ``test=random`` and ``test=cases`` in the bench run of D26
   * - D33
     - none
     - The set rule and the clamp at the limit, worked in bytes: a stream that ends at the limit (``in[b] + 4 S[b] = limit[b]``), one that ends a dword past it, ``in[b] = limit[b]`` with ``S[b] = 1``, an offset above the limit (``in[b] = limit[b] + 4``) with ``S[b] = 0`` and ``S[b] = 1``, an empty stream, the largest limit (``2^32 - 4``) with ``in[b] = 2^32 - 4`` and ``S[b] = 1``, and the largest sum.
     - No fault. The rule gives clear, set, set, clear, set, clear and set, and in each case with dwords the last one lies at or past the limit exactly when the bit is set, because offsets and limits are multiples of 4 (see D37). The token carries ``limit[b]`` whenever the bit is set. The largest-limit case needs bit 32 (the sum is ``2^32``), and the largest sum, (2^32 - 1) + 4 (2^28 - 1) = 5,368,709,115, stays under 2^33, so 33 bits hold every sum.
     - Cases in ``test=overflow`` with ``in[b] + 4 S[b]`` equal to ``limit[b]`` and to ``limit[b] + 4``, ``in[b] = limit[b]``, ``in[b]`` above the limit with ``S[b] = 0`` and ``S[b] = 1``, and the largest limit with ``in[b] = 2^32 - 4``
   * - D34
     - moderate
     - The plan takes the clamp's existing compare for the set. The clamp gives ``min(in[b] + 4 S[b], limit[b])`` whether it selects on ``sum > limit`` or on ``sum >= limit``, so the token port cannot show which of the two release 1.2 uses. With ``>=``, a stream that ends exactly at the limit (``S[b] >= 1``) sets ``OVERFLOW[b]``, which the interface says must stay clear.
     - The plan must name the set as the strict compare ``in[b] + 4 S[b] > limit[b]``, take the clamp's select only if it is that compare, and otherwise add a compare of its own. Applied: the microarchitecture names the strict compare at T2 (``a44e3c2``). The ECO reuses start nets only where equivalence of the final netlist with the patched synthesis and RTL then passes, and it passed (``build/signoff-eco``, ``runs/overflow-eco-1.rst``). The testbench case at ``limit[b]`` and at ``limit[b] + 4`` is in ``test=registers`` (``runs/bench-7.rst``).
     - A case in ``test=overflow`` with ``in[b] + 4 S[b] = limit[b]`` and ``S[b] >= 1`` (bit clear) beside one at ``limit[b] + 4`` (bit set), run on the RTL and on the ECO netlist
   * - D35
     - minor
     - A stream of 2^28 + 3 dwords at ``in[b] = 0xC000_0000`` with the largest limit ``0xFFFF_FFFC``. The count holds at 2^28 - 1, so ``in[b] + 4 S[b]`` equals the limit and the rule leaves the bit clear. Dword 2^28 - 1 is dropped for the saturated count, but its offset is ``0xFFFF_FFFC``, at the limit. Where the data goes and the register table ("dropped a dword ... at ``limit[b]``") then call for the bit, while the ``OVERFLOW`` paragraph says that such dwords set only ``STATUS.count_saturated``.
     - State in Where the data goes that ``S[b]`` is the count that the token forwards, at most 2^28 - 1, and that dwords past a saturated count never set ``OVERFLOW``, wherever they lie. The register table should refer to the rule instead of repeating it. Applied in the ``OVERFLOW`` paragraph and the register table (``a44e3c2``).
     - Document change only. No run reaches 2^28 dwords (L6).
   * - D36
     - minor
     - An upstream die announces 4 bytes more than it adds, so this die's early sum is ``limit[b] - 4`` while the real token brings ``in[b] = limit[b] - 8``, for a stream of two dwords. The drain writes dword 0 at the early sum and drops dword 1 at the limit, and the token's compare sets ``STATUS.early_mismatch``. The rule uses ``in[b]``, gives ``in[b] + 8 = limit[b]`` and leaves the bit clear, although a dword was dropped at the limit. With the error the other way (early sum ``limit[b] - 12``, ``in[b] = limit[b] - 4``) nothing is dropped and the bit is set.
     - Say in the ``OVERFLOW`` paragraph that the bit follows the real offset also after ``STATUS.early_mismatch``, so it can differ from the dwords that the drain dropped at a wrong early sum. Applied in the ``OVERFLOW`` paragraph (``a44e3c2``). The case with a wrong early sum at the limit was not written.
     - A case in ``test=cases`` with a faulty die that announces 4 bytes more than it adds, so that this die's stream crosses the limit at the early sum only (``early_mismatch`` set, ``OVERFLOW`` clear)
   * - D37
     - minor
     - The ``OVERFLOW`` paragraph rests on offsets that are multiples of 4, but the interface never requires it of ``msg_tok_in_offset``. With ``in[b] = limit[b] - 2`` and ``S[b] = 1`` the rule sets the bit, while Where the data goes puts dword 0 at offset ``limit[b] - 2``, below the limit, so it is written and nothing is dropped. The fabric port has only dword enables, so that dword has no place either.
     - State in the message channel table that every offset on ``msg_tok_in_offset`` and every size on ``msg_ann_in_size`` is a multiple of 4, as the dies forward them. Applied differently: the ``OVERFLOW`` paragraph says that an offset that is not a multiple of 4, which no die forwards, follows the same rule (``a44e3c2``). The message channel table is unchanged.
     - Document change only. The bench's ring model sends multiples of 4.
   * - D38
     - minor
     - A clamped turn loads the token output register at clk_qtr edge X and sets ``OVERFLOW[b]``. The adapter holds ``msg_tok_out_ready`` low, and the driver reads the bit and clears it by edge X + 4. A lone qtr reset then clears the compute pipeline before the token has left, and the turn, computed again from the held token, sets the bit a second time. The interface covers only a turn whose output register was not loaded, so a testbench cannot tell whether that second set is right. The plan gates the set by ``t1_valid`` alone, so a turn between T1 and T2 at the edge that enters reset also sets the bit although no output register loads there, and a read in the first cycle after the reset shows it before the turn is computed again.
     - State that a turn whose token has not left at the quiesce edge is computed again after the reset and sets the bit again, even if it was loaded and the bit cleared before the reset. Gate the set with the output register's load, so that the reset edge sets nothing, or else say that the bit can be set at that edge. Applied: the set is gated with ``!reset`` as the output register's load is (``eco/overflow_rtl.patch``), and the interface says that a reset edge sets no bit and that a recomputed turn sets it again (``a44e3c2``).
     - Two cases in ``test=reset_qtr``: a clamped turn held by ``msg_tok_out_ready``, read and cleared, then a lone qtr reset (bit set again after it), and a lone qtr reset that enters while a clamped turn is between T1 and T2, with ``OVERFLOW`` read in the first cycle after the reset
   * - D39
     - none
     - A lone core reset and a lone half reset in mid-traffic, a full reset, a full reset while a clamped turn is between T1 and T2, and quiesce.
     - No fault. ``OVERFLOW`` and the token engine are in the qtr domain, which a lone core or half reset does not touch. A lost draw keeps its true sizes (R3), so its turn sets the bit as it would without the reset, as the interface says, and a half reset drops lines without changing an offset. In a full reset ``t1_valid`` is cleared at the first edge of the qtr reset, and ``full_reset``, held for at least 16 clk_qtr cycles, clears the bits at the edges after it, so the order of a set and a full reset at one edge does not matter. No request completes during quiesce, so no clear meets a set there.
     - ``test=reset_core``, ``test=reset_half`` and ``test=reset_full``, each with a clamped turn before the reset and ``OVERFLOW`` read after it
   * - D40
     - minor
     - The qtr row of the microarchitecture's table of architectural state does not list ``OVERFLOW``, and its Resets section says that ``reset`` clears every register of the domain but that state. RTL written from it clears ``OVERFLOW`` on a lone qtr reset, against the interface and the Register port section.
     - Add ``OVERFLOW`` to the qtr row of the table. Applied (``a44e3c2``).
     - ``test=reset_qtr`` with a bit set before a lone qtr reset and read after it
   * - D41
     - none
     - A set and a clear at one edge, a read taken at the setting edge, writes of 0 and of bits 31:4, the unmapped addresses, and a request dropped by a qtr reset.
     - No fault. A write acts at the edge where it completes, so a set at that edge wins and a set at the edge that took the write is cleared, as the Register port section gives. A read takes the value before its edge, and the next read is taken two cycles later at the earliest and shows the bit. Writes of 0 or of bits 31:4 change nothing, and bits 31:4 read as zero. No address but 0x04 changes its meaning. A write of 1 dropped by a qtr reset is taken again after it, and a bit set between the two is cleared by the repeated write exactly as by a single one.
     - ``test=registers`` with a read and a clear of every bit. Two cases in ``test=overflow`` with a write of 1 that completes at the edge where ``msg_tok_out_valid`` rises for a clamped turn (bit set) and one taken at that edge (bit clear). ``test=reset_qtr`` with a clear in flight.
   * - D42
     - moderate
     - No step of the physical change makes the new flops scan flops. The patched synthesis delivers plain flops (``DFFHQN``), since the flow swaps flops only after the floorplan, and step 2 copies them as they are. A plain flop on no chain passes every check that the plan counts on. The scan shift simulation and the layout check count only scan flops on and off the chains, and equivalence holds ``scan_en`` at 0 and takes ``scan_out`` off both designs. "After the ``rdata_q`` flop" names no place either. ``rdata_q`` spans two clock leaves, and on the leaf of bits 0 to 9 chain 7 runs through ``rdata_q`` 9, 7, 3, 4, 5, 0, 6, 2, 1 and 8 before it leaves for a token engine flop (release-1.2 routed DEF).
     - Add a step after placement and before routing that swaps each new flop for the ``SDFH`` of its size and Vt, ties ``SE`` to ``scan_en`` and stitches the four after ``rdata_q[8]``. The layout check and the scan shift simulation of the ECO must count 27,965 scan flops with chain 7 at 6,151, and the integration notes' scan table changes with them. Shift hold needs no cells there, since the scan inputs of that leaf hold by +21.4 to +31.4 ps at FF in shift mode on release 1.2. Applied: the new flops are made as ``SDFHx1`` and join chain 7 after ``rdata_q[0]``, the first ``rdata_q`` flop whose output drives a scan input directly. The scan shift simulation and the layout check of the ECO count 27,965 flops with chain 7 at 6,151 (``runs/overflow-eco-1.rst``).
     - ``make layout-check-final`` and ``scripts/scan_shift.sh`` on the ECO database and netlist. Shift-mode timing session on the release-1.2 routed database at FF.
   * - D43
     - minor
     - Step 3 places each new cell at the mean of the pins that it connects. The gate ahead of each new flop's data pin has only new cells on its nets, so it has no placed pin to take a mean of. A new scan flop's ``SE`` pin is on ``scan_en``, whose pins lie nearly all on the 27,961 scan flops. Their mean in the release-1.2 DEF is (168.1, 106.9) um, in the bank field, 85 um south and 16 um west of ``rdata_q[0]`` to ``rdata_q[3]`` at (184.1, 192.4) um. Step 4 would then clock the flop from the leaf of whichever register port flop is nearest, and ``rdata_q`` itself hangs on two leaves (bits 0 to 9 and bits 10 to 31).
     - Place the new cells in order of their distance from start pins, each at the mean of the pins already placed, and leave nets of more than a few dozen pins (``scan_en``, resets, clocks) out of the mean. Name the leaf as the one that clocks ``rdata_q[0]`` to ``rdata_q[3]``. Applied: a net of more than 24 pins places a new cell by its driver only, and each flop takes the clock leaf of the nearest register on its clock (``clknet_leaf_75__028803_``, which clocks ``rdata_q``).
     - ``make layout-check-final`` and ``make clock-report`` on the ECO database
   * - D44
     - none
     - The read and set paths in clk_qtr at SS, hold on the new short paths at FF, and the four new sinks on the chosen leaf, worked on the release-1.2 routed database with the flow's parasitics.
     - No fault. The read path starts at ``reg_addr`` with its 1,320 ps input delay, and the worst such path into ``rdata_q`` meets setup at SS with +1,627.7 ps. On the worst path from ``t1_sum`` to ``msg_tok_out_offset`` the clamp's select settles at 1,588.9 ps against a required time of about 3,970 ps at the flops (slack +2,098.9 ps at SS), which leaves about 2 ns for the 100 to 180 um from the token engine's T1 registers to ``rdata_q[0]`` to ``rdata_q[3]``. The new clear ends start at the same ports and end on the same leaf as the port-input ends of ``rdata_q[3]`` and ``ack_q``, which hold by +15.1 and +14.0 ps at FF. A flop-to-flop step on that leaf holds by at least +21.4 ps, so the sticky loop and the read mux, with a gate each, hold too. In a placement estimate four ``SDFHx1`` clock pins on the leaf (22 sinks, an SLVT ``BUFx8``) move its arrival by +0.8 ps at FF and +1.2 ps at SS, and lower the least hold of its registers from +10.4 to +8.8 ps.
     - Timing sessions at SS and FF on the release-1.2 routed database (``6_final.odb`` with the flow's ``6_final.spef``, func and shift modes); the ECO's sign-off timing
   * - D45
     - moderate
     - Step 6 repairs setup and hold in the fan-in and fan-out of the change, and the flow's repair sizes and moves cells as well as inserting buffers (in release 1.2 the timing ECO stage added 6 hold buffers and resized or moved 68 cells, ``runs/release-1.2.rst``). The fan-in of the set runs through start cells of the token engine's compare and the register port's decode. A start cell that repair resizes or moves breaks the kept placement and the target of 0 moved cells, and only step 3 locks the start cells.
     - Mark every start cell ``dont_touch`` before repair (``set_dont_touch``), so that repair only inserts buffers and sizes new cells, and legalize after repair with the start cells locked, as in step 3. Applied: repair runs with every start cell dont-touch, and the script stops if a start cell changes. The frozen check gave 0 resized and 0 moved.
     - The frozen check of the ECO's sign-off run (placement kept, ``cells_moved`` 0)
   * - D46
     - moderate
     - The plan lists the dead cells of the old read cones under ``except``, but the configuration excepts only ``FILLER_*``, so a removed cell such as the ``AO332x1`` that drives ``rdata_q[3]`` in release 1.2 (``_174655_``) breaks the kept placement. The targets count fill pieces (the configuration's note) and leave 4 added cells after 62 logic cells, 4 flops and about 30 hold buffers. Fill is named by row and first site and laid widest first from the left end of each gap, which reproduces all 4,679 gaps of the register port's region (x 150 to 200 um, y 140 to 194 um) of the release-1.2 DEF. Replaying that rule with 96 new cells of 4 to 25 sites placed in those gaps, at random places or against the gap's left end, adds 206 to 331 fill pieces and removes 207 to 374 over 40 placements, against targets of 100 and 132 cells. The replay leaves out the fill's Vt, which follows the cell to its left, so it undercounts.
     - List the removed start cells by name under ``except``, from the derivation's list of dead cells. Before the first layout run, settle whether the frozen check counts fill. If it does, derive ``cells_added`` and ``cells_removed`` from the fill rule (about three pieces each way per new cell), and if it does not, say so and derive the targets from logic cells alone. The target of 400 rerouted nets holds for about 290 changed nets (153 reused start nets, 66 new outputs, about 60 nets at hold buffers, the leaf, two scan nets and the inputs of the dead cells), before any that the router moves aside. Applied: the frozen check counts no fill, which the first check showed, and the 11 removed cells are listed by name. The targets were kept as set before the first run: 66 added against 100, 11 removed against 132, 0 moved, 258 nets against 400.
     - The frozen check and goals of the ECO's sign-off run
   * - D47
     - minor
     - The margin of step 6 needs the sign-off parasitics of the ECO's own layout, which exist only once steps 5 to 7 have written the layout and the sign-off extraction has read it, so one run of the script cannot use them. The 3.5 ps of release 1.2 is also the difference of two worst figures (+10.1 ps in the flow's timing ECO stage, +6.6 ps at sign-off, func at FF), not an offset that holds at each endpoint.
     - Repair the touched endpoints with 14 ps (10 ps plus 3.5 ps rounded up) in the first run. Then read their hold at FF in the sign-off timing of that layout, and if any reads more than 4 ps below the flow's figure, run the ECO again with the largest such difference. Applied: the first run repaired to 14 ps, and ``make eco-hold-correlation`` read at most 2.7 ps less hold at sign-off, so no second run was needed.
     - The ECO's sign-off slack check at FF
   * - D48
     - moderate
     - As written, step 3 copies each target's cone down to register outputs, ports, macros and constants. The cone of ``OVERFLOW[b]`` then holds a copy of the 33-bit compare (the clamp's select on the worst SS path from ``t1_sum`` has 122 cells in its fan-in cone in the release-1.2 routed netlist), and each ``rdata_q`` bit a copy of the address decode. That is far more than the 62 cells to add of the derivation that was run (``d8abb00``, by random simulation, with 153 start nets reused), whose reuse of start nets the plan does not describe. A net matched by random simulation is not proved. For uniform random words ``sum > limit`` and ``sum >= limit`` differ only at ``sum = limit``, which a random vector hits at most once in 2^30 (the limit has 2^30 values), so the derivation cannot tell whether a reused clamp select is the strict compare (D34).
     - Describe the reuse. A copied cone stops at a start net that random simulation finds equal, with vectors that include equal and adjacent values of every compared pair of words, and each such match is only proposed until equivalence of the final netlist with the patched RTL passes. Name that formal equivalence, which covers every input, as the check that catches a wrong match, and keep the exact-limit case of D34 on the ECO netlist. Applied in ``doc/eco.rst``. The random vectors were not biased toward equal words; equivalence is the check that decides, and it passed.
     - Equivalence in the ECO's sign-off run (final netlist against the patched RTL and the patched synthesis); the case of D34 on the ECO netlist
   * - D49
     - minor
     - Step 3 gives every new cell an ``eco_`` name, the four flops included. Step 1 of a later ECO matches registers by their RTL names, and step 3 finds leaves by instance name, so a change whose cone reads ``OVERFLOW`` could not find its flops in the release-1.3 database. Equivalence would also have to pair four registers of the RTL with flops of other names.
     - The four flops take their names from the patched synthesis, as every other register keeps its RTL name through layout, and only combinational cells and buffers get the ``eco_`` prefix. Applied: the flops keep their synthesized names (``u_reg_port/overflow[0]$_DFFE_PP_``).
     - Equivalence in the ECO's sign-off run; step 1 of the next ECO
   * - D50
     - moderate
     - The clock plan of ``sob16`` scales release 1.3's slowest ``clk_core`` path by the distance from the hub to the farthest register (288 um against 274 um) and gets 342 ps, 8 ps under the 350 ps target. On release 1.3's routed database (``6_final.odb`` of the ECO with its ``6_final.spef``, SS), that path ends at ``u_bank_array/g_bank[9].u_slice/count[1]`` at (141.6, 106.7) um, 17.7 um from the hub, at 348.2 ps (372.9 ps late: pin 9.0, trunk 91.1, core mux 38.9, pad 17.0 and five tree buffers 216.9 ps, of which 42.6 ps is wire). The farthest ``clk_core`` register, ``u_drain_sequencer/line_high[196]``, is 207.7 um from the hub and arrives at 320.2 ps, and the 55 registers 200 to 240 um from the hub average 323.5 ps. The tree's delay is set by its depth and balance, not by the farthest register, so the 222 ps of the tree row has no basis. The margin left is smaller than the tree's own steps. One clock gate moved the latest register from 335.4 to 348.1 ps (``runs/gating-1.rst``), and the derivative adds 16 clock gates (three register gates in each of four bank slices and four SRAM gates) and about 1,280 core flops. The trunk row stands. From ``flow/cts_pre.tcl`` and ``flow/macros.tcl`` the trunk runs 107 um south at x = 19.8 um and 128 um east to the hub, about 235 um in four stages of 58.7 um.
     - Base the tree row on its depth (five buffer levels, 174.3 ps of cells and 42.6 ps of wire in release 1.3) and give the estimate as 342 ps with the risk of one more gate level, about 13 ps. Run the trunk and tree on the derivative's first placement before the outline is frozen, and name the fallback for a ``clk_core`` insertion over 350 ps. The trunk is the part that the plan sets, at 0.41 ps per um (97 ps over 235 um), so moving the hub 20 um west along the spine gains about 8 ps, which the east registers can take, since in release 1.3 they arrive 25 to 28 ps before the latest. Applied: the clock plan now rests the tree row on its depth and names the hub's move west as the fallback. The tree stage was run before routing (``runs/sob16-cts-1.rst``): with the plan's five trunk stages clk_core read 371.8 ps at SS, 30 ps of it in the trunk and the hub, more than the plan allowed. Three trunk stages of about 80 um and trees of ``BUFx8`` to ``BUFx16f`` took it to 349.8 ps at the tree stage and 329.4 ps routed and extracted (``runs/sob16-route-1.rst``), so the hub stays in the middle of the spine. With the last trunk stage cut to 48 um for the hub's clock slew (``runs/sob16-route-3.rst``), the clock report of the release-1.4 run gives 341.8 ps for clk_core at SS (SRAMs 311.8 ps), 347.6 ps for clk_half and 323.1 ps for clk_qtr (``runs/release-1.4.rst``).
     - The clock report of the derivative's tree stage (``make clock-report VARIANT=sob16``)
   * - D51
     - minor
     - Dropping the core pad buffer moves every ``clk_core`` register earlier by the pad's delay, 17.1 ps at SS and 10.6 ps at FF on release 1.3's routed database. The worst cross-ratio skew at registers that trade data goes from 43.4 to about 60.5 ps at SS, within the 80 ps target. At SS, setup from ``clk_core`` gains and setup into ``clk_core`` loses. ``clk_qtr`` to ``clk_core`` goes from +84.6 to about +67.5 ps and ``clk_half`` to ``clk_core`` from +269.0 to +251.9 ps, while ``clk_core`` to ``clk_qtr`` goes from +41.7 to +58.8 ps. The plan names only the ``clk_half`` to ``clk_core`` loss, and the closest group is ``clk_qtr`` to ``clk_core``. At FF the worst ``clk_core`` to ``clk_half`` hold, ``line_low[74]`` to ``gather_data[74]`` at +10.9 ps, falls to about +0.3 ps. In a timing session at FF, 15 ``clk_core`` to ``clk_half`` ends (14 of them ``gather_data``) and 4 ``clk_core`` to ``clk_qtr`` ends hold by less than 20.6 ps, so they fall under the flow's 10 ps hold margin, and none falls under 0.
     - Name the ``clk_qtr`` to ``clk_core`` setup (about +67.5 ps at SS) with the ``clk_half`` figures in the clock plan, and expect about 20 hold cells on the crossings from ``clk_core``, which repair after the tree adds. No other change. Applied: the derivative's slack table in the release-1.4 run has no failing end in any group. At SS ``clk_qtr`` to ``clk_core`` setup is +86.1 ps, the least of the cross-ratio groups, ``clk_half`` to ``clk_core`` +240.9 ps and ``clk_core`` to ``clk_qtr`` +172.8 ps. At FF the least hold is ``clk_core`` to ``clk_half`` at +11.0 ps, and the worst cross-ratio skew at SS is 37.0 ps (``runs/release-1.4.rst``).
     - The derivative's slack table (``make slack-table VARIANT=sob16``) and clock report; the derivative's sign-off timing
   * - D52
     - moderate
     - The plan and the specification put the field-wide wire on the 512-bit handoff, but in release 1.3 the core read register stands beside the gather register. ``u_drain_sequencer/line_low`` and ``line_high`` lie at a mean of (263.9, 70.3) um and ``u_drain/gather_data`` at (266.2, 70.7) um, in the drain strip. The handoff's worst setup is +623.0 ps at SS. The wire across the field is in the ``clk_core`` read crossbar from the bank slices' ``read_word`` to ``line_low`` and ``line_high``, whose worst setup is +104.6 ps at SS (``g_bank[6]``'s ``read_word[55]`` at (89.0, 105.3) um to ``line_low[183]`` at (268.0, 69.9) um, 214 um). The launch clock comes through the word gate at 355.2 ps against 289.5 ps at the capture, which costs the path 39.9 ps once the reconvergence pessimism (25.8 ps) is returned. With zero wire load (sta at SS on both synthesized netlists), the 16-way crossbar from ``read_word`` to ``line_*`` takes 316.2 ps against 256.6 ps for the 12-way one, 59.6 ps more. In ``sob16`` the westmost channel lies at x = 76.4 to 88.4 um and the drain strip starts at 241.7 um instead of 206.3 um, so with the line registers in the strip the wire grows by 30 to 46 um. At 0.4 to 1 ps per um, that leaves between about +33 and -1 ps.
     - Hold the 512 line registers in a region at the east end of the spine (x about 225 to 241 um), as the hub's cells are held, so that the handoff, with 623 ps to spare, takes the rest of the wire. Correct the description of the widest crossing in the specification and in the derivative's plan. Applied: the specification's paragraph on the widest crossing now names the read crossbar as the longest ``clk_core`` wire. The derivative's first placement decided the region: the crossbar into ``line_low`` and ``line_high`` met setup with +184.9 ps at SS (ideal clocks, placement parasitics, ``runs/sob16-place-1.rst``), so the line registers get no region. At sign-off the worst func setup at SS, +18.4 ps, is on ``cap1_draw[1]`` into engine 1, so every crossbar path has at least that (``runs/release-1.4.rst``).
     - The derivative's placement report (``make place-report VARIANT=sob16``) and its sign-off timing
   * - D53
     - none
     - Bank load and the crossbar's select at 16 banks. The load is (4 writes + 4 reads) / 16 = 50% a cycle, against 67% at 12 banks. The select ``(first_macro + j) % N_BANKS`` is registered (``select[j][k]``), so it is off the read data path, and at 16 banks the modulo is a 4-bit wrap. With zero wire load its worst path has +652.3 ps at SS against +548.2 ps at 12 banks.
     - No fault. The crossbar's data path is in D52. Sign-off met setup and hold at every end in both modes and at every corner (``runs/release-1.4.rst``).
     - The derivative's sign-off timing
   * - D54
     - none
     - The count table on the west core edge and its users. In release 1.3 the count SRAMs' outputs reach ``u_count_table/seq_count_data`` at (105.1, 147.7) and (144.8, 149.9) um with +450.3 and +390.5 ps at SS, and their inputs have +151.1 ps from ``u_count_table/second[1]`` at (46.9, 103.4) um and +219.3 ps from ``capture_token``. In ``sob16`` the macros stay flush with the west edge (y = 95.04 and 103.68 um), and the middle of the field moves 12.6 um east (138.1 to 150.7 um), so the users move about 10 to 20 um further off. That costs about 20 ps at most.
     - No fault. Sign-off met setup and hold at every end (``runs/release-1.4.rst``).
     - The derivative's sign-off timing
   * - D55
     - serious
     - The derivative's synthesis is far slower than the product's at one place, which the outline does not allow for. Its report gives a worst slack of -263.2 ps and a total of -161,634 ps, against -101.4 and -13,861 ps for the product's netlist on the same estimate (``build/sob16/synth/timing.rpt``, ``build/synth/timing.rpt``). Every one of its 20 worst ends is in engine 1's word queue (``fifo_tail``, ``fifo[0]``). With zero wire load (sta at SS), ``u_capture/u_engine1/fifo_tail[1]`` has +172.0 ps in the product's netlist and -10.6 ps in the derivative's (arrival 733.6 against 897.3 ps). The derivative's path runs through an ``INVx6`` with 72 loads (``_210729_``) and a ``BUFx4`` with 23 (``_210731_``). The product's placement already missed this write by 181.3 ps before repair, and repair gained about 142 ps there (to a miss of 39.1 ps), less than the 164 ps that the derivative's logic adds. The outline still takes the product's growth of 1.202, for a routed 52.1%.
     - Trace the cone of the 72-load net back to the capture engine's RTL and restructure, duplicate or fanout-bound it until the zero-wire slack at ``fifo_tail`` is again near the product's. Re-derive the growth and the outline from the derivative's own first placement, with its setup before repair, and not from release 1.2's. Applied: the 72-load net was traced to the write place of engine 1's word queue, decoded from ``bundle_count``, which follows ``beat_go`` and ``pad_go``; synthesis times it before any repair and with wires by fan-out. After placement repair ``fifo_tail`` met setup with +87.9 ps at SS (``runs/sob16-place-1.rst``), so the RTL stays. That placement took 52% of the core against the product's 50%, and the outline was derived again from it with the product's growth from placement to routing, 336.0 by 212.0 um (``doc/floorplan.rst``).
     - The derivative's synthesis report (``make synth VARIANT=sob16``) and placement report (``make place place-report VARIANT=sob16``); the layout check (utilization)
   * - D56
     - serious
     - The derivative's sources change only the default of ``N_BANKS``, but the testbench's capture ready monitor (``ready_monitor`` in ``tb/sob_tb_env.sv``) places words on ``n_banks = 12`` in every build. The derivative's bench run (``build/sob16/signoff-bench``) fails 4 of its 12 runs (``test=early``, ``test=registers``, ``test=reset_half``, ``test=random,seed=2``), each with "INFO gives 16 banks, the ready monitor places words on 12". A monitor that places words on the wrong banks also judges the ready checks of the passing runs on the wrong bank conflicts. In the same run ``test=workload`` passed with ``bench_storage_fill_cycles`` at 982, over the 960 that 240 rows x 16 banks / 4 words give (735 against 720 for the product).
     - Set the monitor's bank count from ``INFO[4:0]`` once the first full reset is done, so that one bench serves 12, 16 and 20 banks, and run the derivative's bench again. Applied: ``sob16/bench.patch`` makes the monitor read ``INFO[4:0]`` after the first full reset and bounds the storage fill time from above. The derivative's bench passed 16 of 16 items (``bench_storage_fill_cycles`` 982), as did scratch builds at 12 and 20 banks (735 and 1,211), and a copy with the monitor's count forced to 12 failed 4 runs.
     - The bench of the derivative's sign-off run (``signoff run signoff/sob16.toml --only bench``)
   * - D57
     - minor
     - The derivative's field figures differ from what ``flow/macros.tcl`` places, because the rows snap up to the 2.16 um grid. On the 325.68 x 203.68 um core, 45% of the free height gives 49.72 um, so row 0 stands at y = 51.84 um and row 1 at 108.0 um. That leaves a south band of 49.68 um and a north band of 55.84 um, against the plan's 47.5 and 58.0 um. The spine's middle is at 100.84 um, and the hub's region at (146.7, 99.63) um, against the plan's (146.7, 97.4) um. The count SRAMs stand at y = 95.04 and 103.68 um. The field's west edge (59.67 um), east strip (86.15 um) and field width (182.02 um) agree with the plan.
     - Correct the south and north band heights and the hub's place in the derivative's outline section. Applied: the floorplan stage's field report on the first outline placed the rows at y = 49.68 and 105.84 um and the hub's region at (146.72, 97.47) um, the plan's figures, since 45% of the free height (47.5 um) snaps up to y = 49.68 um. On the outline of 336.0 by 212.0 um the report gives rows at y = 51.84 and 108.0 um and the hub's region at (149.09, 99.63) um, and the plan now takes these figures from the report (``runs/sob16-place-2.rst``).
     - The field report of the derivative's floorplan (``make floorplan VARIANT=sob16``) and the layout check
   * - D58
     - minor
     - The pin pitches were computed with ``flow/pins.tcl``'s rule on the 330 x 208 um die. They agree with the plan (51, 5, 23, 12, 7 and 96 tracks of 0.048 um, 5 tracks at least, over the 2-track minimum), every group fits its stretch, and the order is unchanged. The positions do change. The ``msg_`` group keeps its 0.240 um pitch but starts 1.008 um further east (16.524 against 15.516 um), so a die-to-die adapter laid to the product's pins sees every message pin 1.008 um off. ``clk_core`` moves from 3.084 to 3.324 um, and the ``fab_`` group now ends at 195.42 um instead of 168.01 um from the south corner.
     - Give the neighbours each group's start and pitch in the derivative's integration notes. If the adapter is the same on both die variants, start the ``msg_`` group at the product's 15.516 um, which the stretch allows. Applied: the derivative's integration notes give each group's first pin and pitch from the routed DEF. The ``msg_*`` group keeps its stretch, as every group does, so that one rule places all pins on both outlines; an adapter shared by both dies must take the 1.296 um offset of the first message pin.
     - The derivative's pin order (``make pin-order VARIANT=sob16``) and the layout check (pin-sides)
   * - D59
     - none
     - IR drop with 18 macros. The IR run takes 16 x 1.2 + 2 x 0.3 = 19.8 mW for the macros. Every bank SRAM and both count SRAMs keep their own macro grids and clock gates, so the current that each strap carries near a macro is the product's. The power density is 90.3 mW over 66,335 um2 against 75.4 mW over 58,585 um2, 1.06 times, near release 1.3's 0.68% worst rail against 3%.
     - No fault. The release-1.4 run's IR check gives 0.80% on VDD and 0.77% on VSS (``runs/release-1.4.rst``).
     - The IR check of the derivative's sign-off run
   * - D60
     - none
     - The power goal. 75.4 + 4 x 3.72 = 90.3 mW. The 1.2 mW for each macro is counted once, since sign-off adds the fixed macro figures to the instances' power (``runs/power-1.rst``). The 1.82 mW of each bank SRAM is mostly its clock pin's energy, gated by ``ce``. The workload makes the same accesses at 16 banks, so each bank's duty falls to three quarters, and most of the 7.3 mW for four SRAMs is margin. The goal is therefore high.
     - No fault. The release-1.4 run gives 85.46 mW on the workload at SS against the 90.3 mW goal, of which 43.24 mW are the macros' figures (``runs/release-1.4.rst``).
     - The power check of the derivative's sign-off run
   * - D61
     - none
     - Scan balance and shift timing. The derivative's synthesis has 29,260 registers against 27,978, of which the four ``OVERFLOW`` flops are on ``clk_qtr`` and the other 1,278 on ``clk_core`` (the register lists add 1,120 in the bank array, 96 in capture and 80 in the drain sequencer). The six core chains grow from 2,647 to 2,649 flops to about 2,860 each, while chain 6 (5,922) and chain 7 (6,151) do not change. The longest chain, and with it the shift time (6,151 x 10 ns), stays as it is. No chain crosses a domain. Shift hold was +10.0 ps at FF in release 1.3, and no pad or trunk change acts within a domain's tree in shift mode.
     - No fault. The integration notes' chain table must get the derivative's counts. Applied: in the release-1.4 run the scan shift passed through 8 chains of 29,243 flops (six core chains of 2,860 to 2,862, then 5,922 and 6,151) with no bit wrong, and shift hold at FF is +8.0 ps at sign-off. The integration notes give the counts (``runs/release-1.4.rst``).
     - The layout check (scan-chains) and the scan shift simulation of the derivative
   * - D62
     - none
     - Utilization, placement density and the drain strip. The planned routed area (22,925 + 239 + 11,411 um2) is 52.1% of the 66,335 um2 core, and 52.8% with the 2% closure reserve, which leaves about 580 um2 to 53% at routing. ``PLACE_DENSITY`` stays at 0.60 against about 42% of the free core in cells. In release 1.3 the east strip (101.5 x 191.7 um) held 7,817 um2 of cells, 40.2%. The same cells in the derivative's 86.15 x 203.68 um strip take 44.5%, under the 52.4% of release 1.3's north band. Release 1.3 had 2,186 hold cells (186 um2), so those of D51 cost little.
     - No fault while the growth holds. D55 is the risk to it. Applied: the outline was derived again from the first placement (D55). On the frozen outline the routed design takes 50.7% of the core (``runs/sob16-route-1.rst``).
     - The layout check (utilization) of the derivative's first full pass
