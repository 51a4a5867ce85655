Microarchitecture
=================

This page describes the units of ``sob``, the signals between them and the
pipelines that they run. It is written for you if you change the RTL. What the
ports do is in :doc:`interface`; sizes and clocking are in
:doc:`specification`.

Units and clocks
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - instance
     - clock
     - contents
   * - ``u_clock_hub``
     - clk_core pin
     - divider count (``u_divider``), two clock gates (``u_gate_half``,
       ``u_gate_qtr``), three scan clock muxes (``u_mux_core``,
       ``u_mux_half``, ``u_mux_qtr``)
   * - ``u_phase``
     - clk_core
     - the core domain's own copy of the divider phase, and the
       ``align_phase`` status bit
   * - ``u_rst_core``, ``u_rst_half``, ``u_rst_qtr``
     - own domain
     - reset synchronizers
   * - ``u_capture``
     - clk_core
     - skid registers, packers, dword counters, engine draw tracking, draw
       table
   * - ``u_storage_alloc``
     - clk_core
     - free-row bitmap, row links, chain write and read positions, reserve
       rule
   * - ``u_bank_array``
     - clk_core
     - bank slices (write queue, grant, macro, read register), read crossbar
   * - ``u_count_table``
     - clk_core
     - two 64x28 macros and their arbiter
   * - ``u_drain_sequencer``
     - clk_core
     - draw and stream selection, line reads, addresses, core read register,
       row freeing
   * - ``u_drain``
     - clk_half
     - gather register, rotator, merge with per-buffer carry, fabric output,
       credits
   * - ``u_token_engine``
     - clk_qtr
     - token path, announcement path, early-sum table
   * - ``u_reg_port``
     - clk_qtr
     - register port, settings, status

Wrappers
--------

Every kit cell or macro that the RTL names stands behind a wrapper of its own.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - module
     - contents
   * - ``sob_sram_256x64``
     - one ``fakeram_256x64`` (instance ``u_macro``): ``clk``, ``ce``, ``we``,
       ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``. A read (``ce`` high,
       ``we`` low) at edge ``n`` gives the word on ``rdata`` after edge ``n``,
       until the next access. A write returns no data.
   * - ``sob_sram_64x28``
     - one ``fakeram7_64x28`` (instance ``u_macro``), ports as above with
       6-bit address and 28-bit data.
   * - ``sob_clock_gate``
     - one ``ICGx1_ASAP7_75t_R`` (instance ``u_cell``): ``clk``, ``enable``,
       ``test_enable`` (``scan_en``), ``gclk``.
   * - ``sob_clock_mux``
     - one kit cell (instance ``u_cell``) that selects ``clk_func`` or
       ``clk_scan`` with ``scan_mode``; output pin ``Y``.
   * - ``sob_clock_divider``
     - the divider's two-flop count and the gate enables (see below).
   * - ``sob_reset_sync``
     - three flops ``s1``, ``s2``, ``s3``; outputs ``quiesce = s2 | s3`` and
       ``reset = s3``.
   * - ``sob_scan_out``
     - one ``AND2x2_ASAP7_75t_R`` per chain output (instance ``u_cell``),
       ``scan_out = chain_tail & scan_mode``; the tail input is tied low in the
       RTL and connected when the chains are stitched.

The macros' simulation models are the project's own, in ``macros/``, because
the kit's ``fakeram_256x64`` model ORs a write into the old word and the kit
ships no model for ``fakeram7_64x28``.

Clocks, phase and crossings
---------------------------

``u_divider`` holds a two-flop count, clocked by the clk_core pin, without
reset. After each edge the count steps (1,1), (0,1), (1,0), (0,0). The clock
gates ``u_gate_half`` and ``u_gate_qtr`` pass the clk_core edges that enter a
state whose first or both bits are 1, so clk_half pulses every second edge and
clk_qtr every fourth, together with clk_half. If ``div_align`` is high and
``align_allowed`` is high at an edge, the count loads (0,0) instead, so both
divided clocks pulse at the next edge. ``align_allowed`` is the AND of
``rst_half_n`` and ``rst_qtr_n`` asserted, each synchronized on the clk_core
pin's clock in the hub, so that it is known even while the divided clocks are
not (a four-state simulation starts with the count unknown).

``u_phase`` runs the same sequence on the core tree as ``core_phase[1:0]``: 0 in
the core cycle that starts at an edge where both divided clocks rise, then 1,
2, 3. It loads 3 under the same condition, so that ``core_phase`` is 0 in the
cycle after the divided clocks' common rise. It sets ``align_phase`` when
``div_align`` is high, ``align_allowed`` is low and ``core_phase`` is not 2
(a pulse in phase is sampled at the end of a phase 2 cycle).
The core domain never reads the hub's count. It reads ``align_allowed``,
which changes only three edges after a reset pin moves; the timer still checks
its hold from the hub's early clock to the core tree.

In core phase terms:

* a clk_half edge ends each core cycle of phase 1 and phase 3;
* a clk_qtr edge ends each core cycle of phase 3.

Paths between the three clocks are timed by default: one core period between
clk_core and a divided clock, one clk_half period between clk_half and
clk_qtr. The rules that make the default relations enough:

* A core register that a half or qtr register samples is held for the whole
  receiving period, or the receiving logic reads it only through a level
  handshake.
* A core register that samples a half or qtr signal acts on it in the phase
  right after the source edge (phase 0 or 2 for clk_half, phase 0 for
  clk_qtr), or treats it as a level.
* Events between domains are levels: a request stays high until the
  acknowledge is seen, and a status bit stays set until cleared.

Clock gating
------------

Every clock gate is an ``sob_clock_gate`` written into the RTL by hand, one
for each group of registers or macros that loads under one enable. The
wrapper's ``test_enable`` is ``scan_en``, so a shift clocks every flop behind
every gate. The two hub gates, which make the divided clocks, take
``test_enable`` low instead. A group's registers keep their own load
conditions inside the group, so a gate only has to be open whenever any of
them loads.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 14 30 12

   * - gated group
     - clock
     - gates
     - per gate
     - enable
     - duty
   * - bank SRAM (``u_bank_array.g_bank[k].u_macro_gate``)
     - clk_core
     - 12
     - 1 macro
     - ``macro_ce`` of the bank
     - 57.9%
   * - count SRAMs (``u_count_table.u_lo_gate``, ``u_hi_gate``)
     - clk_core
     - 2
     - 1 macro
     - ``macro_ce``
     - 12.8%
   * - bank write queue (``u_slice.u_queue_gate``)
     - clk_core
     - 12
     - 144 flops
     - ``reset``, a lane hit or the head served
     - 38.1%
   * - bank bypass (``u_slice.u_bypass_gate``)
     - clk_core
     - 12
     - 65 flops
     - ``read_enable``
     - 28.9%
   * - bank read word (``u_slice.u_word_gate``)
     - clk_core
     - 12
     - 64 flops
     - ``read_pending``
     - 28.9%
   * - free map (``u_storage_alloc.u_map_gate``)
     - clk_core
     - 1
     - 256 flops
     - ``reset``, a free or a found row
     - 38.4%
   * - row links (``u_storage_alloc.g_link[g].u_link_gate``)
     - clk_core
     - 8
     - 288 flops
     - ``reset``, or a take whose previous or new row lies in the 32 rows
     - 4.7%
   * - drain line buffer entries (``g_entry[k].u_gate``)
     - clk_half
     - 5
     - 558 flops
     - push into the entry
     - 18.3%
   * - drain carry (``u_merge.g_carry[b].u_gate``)
     - clk_half
     - 4
     - 480 flops
     - carry load of the buffer
     - 22.9%
   * - early sums (``u_token_engine.g_sum_group[g].u_sum_gate``)
     - clk_qtr
     - 8
     - 528 flops
     - a table write to one of its four slots
     - 4.1%

Duty is the share of the domain's edges that pass the gate in the workload
run (``scripts/gate_duty.sh``, which binds a counter into every
``sob_clock_gate``). A macro's clock pin costs as much power as several
thousand flops, so each SRAM has a gate of its own, placed beside it. Its enable is the
macro's own ``ce``, and a cycle without ``ce`` never changes the macro or its
read data.

Groups with a reset put ``reset`` into the enable, so a lone reset of their
domain opens the gate for the whole reset and loads the reset values, as
before. The bank write queue has ``reset`` in its enable too, so its entries
load during a core reset as they did without the gate. The other groups
without a reset (bypass, read word, early sums, SRAMs) hold what they held
through a reset, which nothing reads until their valid state is set again. The gate latches its enable while the clock
is low, so the first edge after a reset passes only if the enable that the
reset state gives is high. In a four-state simulation a gate's clock is
unknown until its enable is known, and the registers behind it are then
unknown too, as they are without gates until their first load.

Registers that load in most cycles, or whose enable comes late in the cycle,
have no gate. The capture engines' word queue loads at up to three places a
cycle from the packer's last stage, and its enable arrives with the packer's
latest paths, so it is left ungated.

Resets
------

Each domain has ``quiesce`` and ``reset`` from its synchronizer. ``reset`` is a
synchronous reset of every register in the domain except the architectural
state, which is reset by ``full_reset``: the domain's own ``reset`` ANDed with
the other two domains' ``reset`` outputs, sampled directly. Outputs that hand
off a transfer (``capN_ready``, ``msg_tok_in_ready``, ``msg_ann_in_ready``,
``reg_ack``, ``msg_tok_out_valid``, ``msg_ann_out_valid`` and ``fab_valid``)
are gated with ``~quiesce`` after their registers, and a ready register resets
to the value that it has with the domain idle, so that the port can take a
transfer in the first cycle after reset.

Architectural state, reset only by ``full_reset``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - domain
     - registers
   * - core
     - each engine's draw number, open flag and open slot; the eight dword
       counters, the two-beat skid registers, and each engine's close record
       (the four counts of a draw whose ``last`` was taken, until written);
       the draw table
       (per slot: FREE, OPEN, CLOSING, CLOSED, LOST_OPEN, LOST_CLOSED, and the
       engine); the record of the token draw's counts; the drain pointer
       ``drain_ptr[6:0]``; the ``count_saturated`` and ``core_loss`` status
       bits
   * - half
     - the credit count; ``half_loss``
   * - qtr
     - settings; ``CTRL``; status bits 0 to 3; the token pointer
       ``fwd_ptr[6:0]``; the held token; the announcement pointers (next own
       draw to announce, next expected ring position); the announcement
       accumulator and its skid register; the early-sum table and chain
       registers; from release 1.3, the four ``OVERFLOW`` bits

On a lone core reset the draw table moves OPEN to LOST_OPEN and CLOSED to
LOST_CLOSED, and sets ``core_loss`` if any slot moved. A CLOSING draw's close
record survives, its counts are written after the reset, and it then becomes
LOST_CLOSED. A count write that completes in the reset's first cycle counts
as written there (``written_now``, from release 1.5), so its draw becomes
LOST_CLOSED at once. A LOST_OPEN draw's further beats are counted and dropped, and its
``last`` beat writes its counts and moves it to LOST_CLOSED. A lost draw's
sizes are therefore its true sizes: the token engine announces and forwards it
like any other draw, and only the drain passes it over. Sizing lost draws as
zero was rejected, since the chain and the other dies may already have used
the true sizes, and lines already written at the old offsets would then
overlap the next die's segment.

Draw lifecycle
--------------

A slot goes FREE, OPEN (first beat taken), CLOSING (``last`` taken), CLOSED
(counts written), and back to FREE when both pointers have passed it: the
token engine's ``fwd_ptr`` (its token was forwarded and it was announced:
the older of the two) and the sequencer's ``drain_ptr`` (every stream was
drained). The pointers count draws modulo 128, because at modulo 64 a distance
of 32 reads the same as none. The oldest draw in use is whichever pointer is
behind, and capture takes a new draw ``n`` only if ``n`` is less than 32 past
it. While the announcements lag 32 draws behind, capture therefore waits.

The token engine counts a draw as closed once its counts are written, from
the record or from ``slot_closed``. A token and the draw's announcement can
therefore pass a draw that is still CLOSING because padded words wait for a
row. The slot stays taken, since ``drain_ptr`` has not passed it.

Signals between units
---------------------

.. list-table:: Core domain to qtr domain
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``slot_closed[31:0]``
     - CLOSED or LOST_CLOSED
   * - ``drain_ptr[6:0]``
     - next draw to drain
   * - ``count_ack``, ``count_data[111:0]``
     - the count table's answer to ``count_req`` (four 28-bit dword counts,
       buffer ``b`` in bits ``28b+27:28b``), level handshake
   * - ``core_status[1:0]``
     - ``count_saturated``, ``core_loss``
   * - ``record_valid``, ``record_draw[6:0]``, ``record_counts[111:0]``
     - capture's record of the counts of the token draw, see `Token engine`_

.. list-table:: Qtr domain to core domain
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``enable``
     - ``CTRL.enable``
   * - ``base[159:0]``, ``limit[127:0]``
     - settings (40-bit bases, 32-bit limits, buffer ``b`` at index ``b``)
   * - ``fwd_ptr[6:0]``
     - next draw whose token this die forwards
   * - ``token_draw[6:0]``
     - draw whose token the token engine expects next (``tok_ptr``)
   * - ``count_req``, ``count_slot[4:0]``
     - request for one slot's four counts; held until ``count_ack``, dropped
       after; the table drops ``count_ack`` after ``count_req`` falls
   * - ``dest_ok[3:0]``, ``dest_offset[127:0]``
     - destination of the four streams of the draw in ``dest_slot[4:0]``
       (driven by the sequencer): combinational read of the early-sum table,
       ``dest_ok[b]`` when the offset is final (an exact early sum, or the
       real token); from release 1.5, once early sums are off, only from an
       entry that the token has written
   * - ``dest_partial[3:0]``
     - the entry in ``dest_slot`` is a partial entry of the drain window's
       epoch, early sums are on, and bit 32 of the buffer's sum is clear
   * - ``drain_draw[6:0]``, ``drain_dest[3:0]``, ``drain_next_dest[3:0]``
     - from release 1.5: the sequencer's current draw (``select_ptr``) and the
       streams of its current and next draw that hold a destination
       (``cur_dest``, ``nxt_dest``), clk_core registers
   * - ``status_clear[7:0]``
     - held for one clk_qtr cycle after a ``STATUS`` write

.. list-table:: Between core and half
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``line_data[511:0]``, ``line_info``
     - the core read register and its line descriptor (valid, buffer,
       first and last line of the stream, source dwords 1 to 16, destination
       byte address bits 39:2 of the line's first dword, dwords kept before
       the limit); see `Read and drain pipeline`_ for when it is complete
   * - ``drain_room``
     - (half to core) the drain can take two more lines
   * - ``half_reset``, ``half_quiesce``
     - the sequencer issues no line while either is high
   * - ``core_reset``
     - (core to half) the drain discards its carried partial lines
   * - ``half_status``
     - ``half_loss``
   * - ``credit_count[5:0]``
     - (half to qtr) for ``CREDIT``

Write pipeline
--------------

1. Two-beat skid register per engine (ready is a register; the skid takes
   the beats offered while ready falls). The skid is architectural: a
   ``last`` beat taken at the quiesce edge of a lone core reset must not be
   lost. Counters add a beat's dwords as it leaves the skid. From release
   1.6 ready also falls while the head fails the slot rule (the registered
   check ``allowed``, so at the second edge after a beat that arrives at an
   empty head), for the cycle in which the head of a full skid leaves, until
   the check has judged the beat behind it, and at the edge after a beat
   that storage has no room to promise rows to (``rows_room`` low, see
   `Reserve rule`_). It stays low until that beat has left the skid and
   every word taken without a promise has its row. A beat therefore never
   waits for its slot or for a row while ready is high, and edge ``L`` of
   the interface is the edge at which the draw's words can go on.
2. Packer per chain (engine, buffer): joins the beat's dwords to the chain's
   held dword and emits up to two 64-bit words; a ``last`` with an odd total
   emits the padded word. A close that produces three words sends the third
   through a tail lane in the next cycle in which that engine uses one lane or
   fewer, or in a free slot of the bank, without holding ready. Counters add
   the beat's dwords.
3. Row lookup: the chain's write position gives each word its bank and row;
   a word that starts a row takes a row from the allocator.
4. Word queue and lanes: each engine has a nine-word queue behind three
   write lanes (its two data lanes and a lane for padded words), so that
   banks whose queues stay full for a few cycles do not cost an input cycle
   (sized in :doc:`specification`, Bank conflicts). Words
   may leave the queue out of order and are counted in order. Each engine
   holds two close records, so an empty draw right after a close does not
   wait for the count table; ready falls only when a third close meets two
   pending. The count table forwards a pending close to the sequencer.
   When both engines have a close waiting, the table writes them in turn
   (one flag, ``engine_1_next``), so that the close of the token's draw waits
   for at most one write of the other engine. A waiting token engine read is
   let in after at most one close write.
5. Bank slice: grant and macro address settled in one cycle. A read has
   priority. Writes that lose go into the bank's two-entry queue; engine 0's
   lane goes before engine 1's. A read that hits a queued word returns the
   queued data. A full queue holds the engine's ready low.

Word ``w`` of chain ``c = 4e + b`` is in bank ``(w + 2c) mod N_BANKS`` at the row
that the chain's row list holds for word ``w``. The chains start on different
banks so that interleaved buffers do not queue on one bank.

Reserve rule
------------

Chain ``c`` starts in row ``c`` at bank ``2c mod N_BANKS``, so rows 0 to 7 are
taken from reset. The free count is one cycle old when it is compared, so
engine 0 may take a new row while more than ten rows are free and engine 1
while more than eleven, so that both taking one in the same cycle never reaches
the reserve. Below that, only the oldest unclosed draw takes rows. Until its
last beat has been taken, a word of it may take one of the last eight rows if
its chain holds fewer than two rows, so that each stream can open its next row
before the old one is freed. From release 1.5, once its last beat has been
taken (in the skid register or past it), any word of it may take one whatever
its chain holds, and so may a later beat that carries its padded word
(``last_taken`` and ``oldest_open`` in the capture engine). At most five beats
and one held dword a stream then still need rows, fewer words than a row holds,
so the draw needs at most one more row a stream and closes without waiting for
the drain. Eight rows, two for each of that draw's four streams, are thus kept
for the draw whose token is due. A row is freed when its last read has issued
and the link to the chain's next row is known. A draw counts as CLOSED only
once its counts are written and every word of it, padded words included, has a
row.

The allocator offers each engine one row and keeps two more found rows
behind the offer. It searches the free map in every cycle, engine 0 from the
lowest row and engine 1 from the highest, for an engine with room among its
found rows. A found row leaves the map a cycle later, so each search skips
the rows that the search before it found. An engine can therefore take a row
in every cycle, as when one beat to each of its four buffers starts a row in
four consecutive cycles. The found rows still count as free, so up to three
of the reserve rows can wait in the other engine's registers, out of reach
of the oldest draw. A draw that needs more reserve rows than its own engine
can reach then waits until the drain frees its own rows, once its token has
arrived (the case ``row_take_with_no_row_on_offer``).

Capture promises rows to the beats that it takes. Each engine reports
``rows_owed``, the rows that its words on their way still take. A chain owes
a row once its write column, the words of its beats in the packing and
bundle stages, its held dword and the words of the beat at the head of the
skid pass the row end. These are at most eleven words, fewer than a row
holds, so a chain owes at most one row and an engine at most four. The
allocator sets ``rows_room`` in the same cycle while the free count, less
the takes of the cycle before that it does not yet show (``taken``), is at
least the eight reserve rows plus the rows that both engines owe. A beat
that leaves the skid while ``rows_room`` is set is promised a row for its
words and for each odd dword that it leaves, and those words take a row when
they need one whatever the reserve rule says (``promised`` in the bundle and
held-dword registers). A take lowers the free count and the rows owed
together, and the rows owed already count the head beats, so the promises of
every cycle keep the eight reserve rows for the oldest draw beyond the rows
of all promised words.

Words without a promise take rows under the reserve rule above, applied to
the free count less the rows owed a cycle earlier (``promised``) and two rows
higher for their age: more than twelve rows beyond them for engine 0 and
thirteen for engine 1. Since promised words never wait
for permission, only unpromised ones can wait for room, and ready is low
while any of them is on its way. With both engines at full rate and no token,
ready falls when about nine rows are free, after 738 core cycles at 12 banks
and 988 at 16 (late-token run, ``runs/bench-9.rst``).

Read and drain pipeline
-----------------------

The sequencer works on one draw at a time, in draw order, from ``drain_ptr``.
``drain_ptr`` advances when the draw's last line is loaded into the core read
register (a draw with no lines, once no line is in flight). After a lone core
reset the sequencer restarts from ``drain_ptr``, and every draw from there on
that had data in storage is lost.
A stream may be drained when ``dest_ok[b]`` is set; a stream of a draw that is
still open is drained in whole lines as its words arrive, and finished once
its count is known. Lines of the draw's streams are taken round robin. A line
is eight words of one stream (64 bytes of source data, counted from the
stream's start). Lost draws and empty streams are passed over. The draw is
finished when every stream is drained; ``drain_ptr`` then advances.

The sequencer looks up the destination of the next draw ahead of its lines.
The lookup runs through ``dest_slot``, ``dest_hold``, ``dest_own`` and
``dest_sum``, one core cycle each, and loads ``nxt_dest``. The ``dest_own``
stage completes a partial entry from the counts that the sequencer holds:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - register
     - contents
   * - ``cur_size[4]``
     - whole dword counts of the current draw, from the count table's answer
       (valid with ``cur_known``)
   * - ``prev_size[4]``, ``prev_known``
     - ``cur_size`` and ``cur_known`` of the draw before, loaded at the flip,
       for a current draw whose destination is still pending
   * - ``dest_own_ok[3:0]``, ``dest_own_offset``
     - ``dest_ok``, or for a partial buffer ``P + 4 S`` of the previous draw
       when it is within the limit

For the next draw the own sizes are ``cur_size``, for the current draw
``prev_size``. Every destination takes one core cycle more than before the
stage was added. The offset is exact because the sequencer's counts are the
count table's, so ``P + 4 S`` is the value that the chain step later writes.

A line is decided in a core cycle of phase 0 or 2, on ``drain_room`` sampled
there, and its first read runs in the next cycle. It reaches the gather
register five core cycles after the decision, so two earlier lines can still be
on their way when ``drain_room`` falls; the drain keeps room for three. The
descriptor ``line_info[52:0]`` is, from bit 0: valid, buffer (2 bits), first,
last, source dwords (5 bits), destination byte address bits 39:2 (38 bits),
dwords kept before the limit (5 bits).

A stream of an open draw drains each line as soon as its eight words are
written. A stream at an unaligned destination that ends on such a line gets a
flush line of one source dword, none kept, marked last. The sequencer takes a
destination only once its draw has started, so that a destination never comes
from settings written while the block was disabled.

The sequencer follows each chain's row links two rows ahead of its read
position. A line whose words run past the end of the read row needs the next
row, and when the line is picked the later row moves up to be the next one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - register
     - contents
   * - ``next_row[c]``, ``next_ok[c]``
     - the row after chain ``c``'s read row, and whether it is known
   * - ``later_row[c]``, ``later_ok[c]``
     - the row after ``next_row[c]``, and whether it is known
   * - ``refresh_chain``
     - the chain whose link is asked for in the next cycle
   * - ``asked``, ``asked_chain``, ``asked_later``
     - the ask on the link port, its chain, and whether it is for the later
       row

The allocator's link table has one read port: ``link_row`` is registered in
the sequencer, and ``link_next`` and ``link_valid`` come back in the next
cycle from the 256-entry table. The sequencer asks with the read row while
``next_ok`` is clear and with ``next_row`` after that, and drops an answer for
a chain that crossed into its next row meanwhile. A chain that crosses asks
first, then the current draw's chains in turn, then all eight in turn.

A chain asks for the next row's link only when words beyond its read row are
written (``read_column`` plus the words written and not yet picked exceeds
``N_BANKS``), and for the later row's link only when words beyond the next row
are written (the same sum exceeds ``2 N_BANKS``). The allocator links a row one
cycle after its chain takes it, and a word counts as written only after it has
left its engine's word queue, so the link is always there when it is asked for.
The count of words not yet picked misses the pick of the cycle before, so a
chain can ask once for a link that is not there yet. The allocator then
answers with ``link_valid`` low, and the chain asks again on its next turn.

A chain that has caught up with its writer asks for nothing. The port is then
free for the chains of the next draw, which take their links while the current
draw is drained, so that they hold them at the flip.

A line takes two reads of four consecutive words. The first read's data loads
the low half of the core read register at the edge that ends a phase 1 or
phase 3 cycle (a clk_half edge) and the second loads the high half one core
edge later; the gather register in the drain takes the whole line, with its
descriptor, at the next clk_half edge. Lines are issued only while
``drain_room`` is high.

The drain rotates the line by the destination's dword offset (address bits
5:2), merges it with the buffer's carried partial line, writes each completed
destination line to the fabric when it holds a credit, and keeps the rest as
the new carry. The last line of a stream flushes the carry, which may take one
more write. Dwords beyond the limit are dropped through the descriptor's kept
count. ``drain_room`` falls early enough that the lines already issued fit.

Token engine
------------

Token path (clk_qtr):

1. ``T0``: the held token register takes ``msg_tok_in`` (architectural). In
   the next cycle the real offsets of the streams that are not yet ``dest_ok``
   are written into the turn's table entry, and those streams become
   ``dest_ok``. This does not wait for the draw's close: a draw larger than
   storage can then drain while it is written, which a clamped or late buffer
   needs (a write at T2 instead deadlocks the ring, because the draw cannot
   close until it drains).
   From release 1.5, once early sums are off (``early_off``), the arrival
   keeps an early sum, and T2 compares it, only for a stream whose
   destination the drain sequencer took before they went off: every stream
   of a draw that the sequencer had passed, and the held streams of its
   current and next draw. The token engine copies ``drain_draw``,
   ``drain_dest`` and ``drain_next_dest`` at each clk_qtr edge and stops at
   the first edge that sees ``early_off``, by which every lookup made before
   it has landed; in that one cycle the arrival reads the sequencer's
   registers directly. The copy holds until a full reset. Every other
   stream takes the real offset.
2. ``T1``: once the turn's own sizes are in ``tok_count``, add
   ``in[b] + 4 S[b]`` (33 bits). ``tok_count`` is loaded from capture's
   record when ``record_draw`` equals ``tok_ptr``, and otherwise from a count
   table read of the token's slot, read ahead of time. The record load wins
   when both come at one clk_qtr edge.
3. ``T2``: clamp to ``limit[b]``, compare ``in[b]`` with each early sum that
   was used, set ``early_mismatch``, and load the output register
   (``msg_tok_out_valid``). From release 1.3 the strict compare
   ``in[b] + 4 S[b] > limit[b]``, taken only for a stream with a nonzero
   count and only at an edge that loads the output register (``t1_valid``
   and no qtr reset), also sets ``OVERFLOW[b]`` in the register port. A token whose draw has closed thus leaves at the
   second clk_qtr edge after the one that took it. The transfer advances the
   token pointer and clears the held token.

A mismatch turns early sums off until a full reset, as ``ann_order`` does,
since every entry chained after it carries the same error. The compare sees
the chain step's entry and not the value that the sequencer built from a
partial entry, so it does not check the fast path.

Capture keeps a record of the counts of the draws whose tokens come next, so
that a token does not wait for a count table read. The record has two
entries:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - register
     - contents
   * - ``entry_valid[1:0]``
     - the entry holds the counts of a close
   * - ``entry_draw[i][6:0]``
     - draw number, carried with each close as ``close_draw``
   * - ``entry_counts[i][111:0]``
     - the four counts of that draw's close

An entry takes an engine's ``close_done`` whose draw is ``token_draw`` or
one of the two draws after it. The second draw after it is taken because
``token_draw`` moves on a clk_qtr edge, and a close in that core cycle still
compares with the old value. A close takes an entry whose draw has left
that window first, then the token draw's entry once the token engine holds
its counts (``token_counted``, which is ``tok_count_valid``), and then the
entry of a later draw than its own. The token draw's entry is kept until the
token engine holds its counts, because a lone clk_qtr reset clears
``tok_count_valid`` and the held token loads them again. The token engine
sees the entry whose draw equals ``token_draw`` as ``record_valid`` and
``record_counts``. An entry clears when its draw leaves the window, and a
load in the same cycle wins. The record is architectural, so a lone core
reset keeps it.

A token held for its close leaves by the following edges, counted from the
clk_core edge that takes the ``last`` beat:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - event
   * - 1
     - close pending at the count table
   * - 3 to 6
     - ``close_done`` and the record loaded; 3 with a free table, one more
       for an operation in its second cycle, two more for one write of the
       other engine. Older closes of the same engine were written before
       the previous token left, so none waits.
   * - Q
     - first clk_qtr edge after the record, at most 10: ``tok_count_valid``
   * - Q + 4
     - ``t1_valid``
   * - Q + 8
     - ``msg_tok_out_valid``, at most edge 18

The interface allows 28 core cycles, which is 8 cycles for the close to
become visible plus five clk_qtr cycles. A token that arrives later than
edge 7 finds its draw's counts ready in one of two ways. A draw whose count
write completes while its token is at most two draws ahead has its counts
in the record, whatever the other entry holds, and the token engine loads
them at the first clk_qtr edge at which ``tok_ptr`` stands at the draw, even
while the draw's padded words still wait for rows. Any other draw closed at
least two token departures before its own token, by which time its padded
words have rows, so its count read starts in the cycle after the previous
token's departure. ``tok_ptr`` then stands at its draw and, from release 1.5,
no announcement or chain read holds the count port from ``t1_valid`` until
that departure (``tok_leaving``). A read and the fall of ``count_ack`` take
up to three clk_qtr cycles, so one started later could hold the port when
the next token's read must start. While ``msg_tok_out_ready`` holds a token
at the output, the announcement and chain reads wait with it.

Announcement path:

1. The own path announces the oldest unannounced closed draw: it reads the
   draw's counts from the count table and drives ``msg_ann_out``. The chain
   step reads the counts again when it needs them; the count table serves the
   token path first, then the announcement, then the chain, and one answer
   serves every path waiting on the same slot.
2. The input path takes ``msg_ann_in`` into a register with a skid register
   behind it (``msg_ann_in_ready`` is a register), checks die and draw
   against the expected ring position, and adds the sizes to the accumulator.
   After the last announcement of a turn's group (three, or ``j`` for draw 0),
   it writes the sum into the turn's table entry.
3. The chain step computes ``E(t) = E(t - 4) + 4 S(d - 1) + U(t)`` for the next
   turn once all three terms are known, writes it into the entry and sets
   ``dest_ok[b]`` where ``E(t)[b] <= limit[b]``. Where the real token of the
   previous turn has arrived, its ``in`` is the base instead.
4. When ``U(t)`` is in but the own sizes of ``d - 1`` are not, the partial
   step writes ``P = E(t - 4) + U(t)`` into the entry as PARTIAL with
   ``dest_ok`` clear, keeps it in ``chain_base`` and sets
   ``chain_upstream_added``. The chain step then adds only the own sizes.
   The partial step has every blocking term of the chain step (``enable``,
   no ``early_off``, no rebase, no ``t1_valid`` and no ``arrival_write``),
   because the table's shared read port serves the token path in those
   cycles.

The chain registers are:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - register
     - contents
   * - ``chain_draw``
     - turn that the chain works on
   * - ``chain_base``
     - ``E(t - 4)`` or the real base, plus what has been added of this turn
   * - ``chain_own_added``
     - the own sizes of ``d - 1`` are in ``chain_base``
   * - ``chain_upstream_added``
     - ``U(t)`` is in ``chain_base`` and the entry is PARTIAL

The table has 32 entries by draw slot, each with four 33-bit sums, a state
in three bits (empty 0, upstream sum 1, early sum 2, real 3, partial 4) and
``dest_ok[3:0]``. The token path's
write has priority over the chain step, and the chain step over the
announcement write, which then holds ``msg_ann_in_ready`` low for one cycle.
An entry is reused only after both ``fwd_ptr`` and ``drain_ptr`` have passed
its draw.

Register port
-------------

``reg_ack`` is a register set in the cycle after a request is taken. Reads
come from a register mux at the edge that takes the request. ``status_clear``
is held for one clk_qtr cycle; a source domain clears its sticky bit when it
sees it, unless an error arrives in the same cycle. From release 1.3 the port also
holds the four ``OVERFLOW`` bits. The token engine's ``overflow_set[3:0]``
sets them, a write of 1 to address 0x04 clears them unless a set comes in the
same cycle, and only a full reset clears them otherwise.
