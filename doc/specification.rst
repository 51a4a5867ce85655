Stream-out ordering buffer
==========================

``sob`` holds one graphics die's stream-out data until the ordering token gives
it a place in memory. Two geometry engines send 128-bit beats of primitive data
to it. The block sorts the data into four stream-out buffers, counts the bytes
of every draw, keeps the data in twelve SRAM banks, and writes it to the
memory fabric in 64-byte lines once it knows where this die's part of each draw
belongs. Where it belongs is settled by a token that travels round the four
dies of the GPU in draw order: each die adds its own sizes to the four running
offsets and passes them on. The block also sums the sizes that the other dies
announce ahead of the token, so that it can start writing before the token
arrives.

The block is implemented flat in ASAP7, on a 943 ps core clock (1.06 GHz) and
the two clocks that it divides from it. This page is the plan: data flow,
sizes, clocking and the timing budgets. The ports and registers are in
:doc:`interface`, the units in :doc:`microarchitecture`, the token protocol in
:doc:`token_protocol`, and the layout in :doc:`floorplan`.

Data flow
---------

A beat carries one to four dwords of one buffer and one draw. Capture joins
each engine's dwords for each buffer into 64-bit words, which makes eight
chains (two engines by four buffers). It counts every stream's dwords, and at
a draw's ``last`` beat writes the four counts into the count table. Closing a
draw costs no input cycle: a close that leaves a third word sends it through a
tail lane in a free bank slot.

Storage is ``N_BANKS`` single-port SRAMs of 256 words of 64 bits. A row is one
word in every bank, so the row number is the SRAM address. Storage is handed
out by rows from a free-row bitmap. Each chain is a linked list of rows that
continues across draws, so a draw starts in the row where the chain's previous
draw ended and no row is left part empty. Word ``w`` of chain ``c`` sits in
bank ``(w + 2c) mod N_BANKS``, which starts the eight chains on different banks.

The token engine learns where each (draw, buffer) stream goes, from the real
token or from an exact early sum. The drain sequencer then reads the stream
four words (256 bits) per core cycle through the read crossbar. Two reads make
a 64-byte line, which passes to the clk_half domain. The drain rotates the line
by its destination's dword offset, merges it with the buffer's carried partial
line and writes whole lines to the fabric, one per credit. Bytes beyond a
buffer's limit are dropped, and rows are freed as they drain.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - derivation
     - at 16 banks
   * - storage
     - ``N_BANKS x 256 x 8 B``
     - 32 KiB (12: 24 KiB, 20: 40 KiB)
   * - row
     - ``N_BANKS x 8 B``
     - 128 B
   * - input rate
     - two beats of 16 B per core cycle
     - 32 B (4 words) per core cycle
   * - output rate
     - one 64 B line per clk_half cycle
     - 32 B per core cycle
   * - bank load
     - (4 writes + 4 reads) / ``N_BANKS`` per cycle
     - 50% (12: 67%, 20: 40%)
   * - rows usable by a late draw
     - 256 less 8 reserve rows and 8 rows that chains are writing
     - 240 rows
   * - token delay hidden
     - ``240 x N_BANKS / 4`` core cycles
     - 960 core cycles (12: 720, 20: 1,200)
   * - count table
     - 32 slots x 4 buffers x 28 bits in two 64x28 macros
     - address ``{slot, buffer[0]}``, macro by ``buffer[1]``
   * - early-sum table
     - 32 slots x 4 buffers x 33 bits
     - 4,224 bits of flip-flops

Each bank therefore hides 60 core cycles of token delay once the reserve and
the open rows are counted. Capture stops taking beats once the free rows no
longer cover the reserve and the rows that its words on their way still
take (:doc:`microarchitecture`, Reserve rule), and the testbench measures
about 61.5 a bank (738 core cycles at 12 banks, 988 at 16). The requirements
ask for 64 a bank (768 core cycles at 12 banks, 1,024 at 16), which only the
bare storage gives: the design misses that figure, and ``signoff/pending``
lists the miss for each configuration.

On time
~~~~~~~

While the block waits for a draw's offsets, both engines keep filling storage
at 4 words per core cycle. The token of draw ``d`` is on time when the real
token, or an early sum that is exact, reaches the block within 720 core cycles
(at 12 banks; 960 at 16) of the moment the oldest data still waiting for it was taken.
The review of the plan showed why early sums must chain: with 1 KB draws at
full rate and a ring loop of at least 64 core cycles, early sums taken only
from the previous real token start one draw per loop and halve the output.
Chained, they run as far ahead as the other dies' announcements.

Draw changes
~~~~~~~~~~~~

The output rate holds while the next draw's offsets are known before the drain
needs them. The hard case is a draw on one engine that closes while the next
draw, from the other engine, already waits whole in storage. The next draw's
early sum needs the closing draw's own sizes, and the token engine reads them
from the count table only after the close reaches the clk_qtr domain, which
puts the early sum about 17 core cycles after the closing draw's last beat.

The drain sequencer therefore completes the early sum itself. The token engine
writes the part that does not depend on the closing draw, ``P = E(t - 4) +
U(t)``, into the table as a partial entry as soon as the group is in. The
sequencer already holds the closing draw's counts, because the count table
forwards them to it as it writes them, and adds ``4 S`` to ``P`` in a stage of
its own. With edge 0 the clk_core edge that takes the last beat of draw ``d``:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - 0
     - last beat of ``d`` taken into the skid register
   * - 1
     - counters final, close of ``d`` pending at the count table
   * - 2
     - count table starts the write and forwards the counts of ``d`` to the
       sequencer
   * - 3
     - sequencer holds the sizes of ``d`` and requests the counts of ``d + 1``
   * - 4
     - own-size stage: ``P(d + 1) + 4 S(d)``, compared with the limit
   * - 5
     - base added and room measured; the count read of ``d + 1`` starts
   * - 6
     - destination of ``d + 1`` loaded
   * - 7
     - count table answers the read of ``d + 1``
   * - 8
     - counts of ``d + 1`` loaded, so its lines can be issued
   * - about 13
     - drain has issued the last line of ``d``

The drain still has about 13 core cycles of work on ``d`` after edge 0, so
the margin is about 5 cycles with a free count table. A close write of the
other engine (two cycles) or a token engine read, which goes before the
sequencer's read, takes part of it, which leaves 1 to 5 cycles.

The fast path needs ``P(d + 1)`` in the table by edge 2. The last announcement
of the group of turn ``d + 1`` must therefore reach this die at least 12 core
cycles before its last beat of ``d`` (the input register, the group write and
the partial step each take a clk_qtr cycle). The other dies must be ahead of
this one by that much. When all four dies close draw ``d`` at about the same
time, the group arrives after edge 20, neither path sets the destination
before the drain runs dry, and the die loses 4 or 5 line slots at each such
draw change, as before the change.

A second cause of lost line slots cannot be removed by any design. While a
long draw of one engine is open, the drain must write it in draw order at that
engine's arrival rate of one line per four core cycles, which is half the
output rate, and the next draw cannot start before it closes. Once the drain
has caught up with the open draw it runs dry until the draw's last data has
passed capture. This costs nothing when, at the moment the drain reaches the
open draw, at least as much of that draw is stored as is still to arrive
(``B >= R`` lines), because the drain then stays busy until the draw closes.

The testbench's workload run names the cause of every empty line slot in its
window, and replays the same lines through an ideal drain. The ideal drain
writes each stream's lines in the same order and the draws in draw order, each
line in the first clk_half slot after its last dword was taken at the port and
its draw's place could be known (the previous draw closed and the announcement
group of the turn in, or the token taken). It has no latency and a credit in
every slot, so a slot that it loses is lost by every design that writes a draw
only once its place is known. On the RTL of release 1.1, with the 9-word
capture queue and the link lookup of ``runs/flip-1.rst`` (``runs/rate-1.rst``,
``runs/release-1.1.rst``):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - cause of an empty slot in the window
     - design
     - ideal drain
   * - drain caught up with draw 40 (2,816 bytes on engine 0) while it arrived
     - 4
     - 4
   * - draw change after draw 70, of 128 bytes
     - 1
     - 0
   * - announcement group late, or change latency, at other changes
     - 0
     - 0
   * - no credit
     - 0
     - 0
   * - lines written in the 2,048 slots
     - 2,043 (255.4 bits per core cycle)
     - 2,044 (255.5)

So 256 bits per core cycle out cannot be reached over this window by any
design. The one further slot follows a draw of two lines, under the 256 bytes
that the Throughput conditions of :doc:`interface` ask for. The sequencer looks
up the destination and counts of one draw ahead, and starts on the draw after
next only when the next draw becomes current. That lookup takes about six core
cycles, and a draw of two lines is issued in four, so the first line of the
following draw comes one clk_half slot late. Keeping a second draw of lookahead
would remove it at the cost of a second set of destination registers, and
the interface does not ask for it. Storage held 3,232 bytes at the window's
start and 3,552 bytes at its end.

At the change itself, the next draw's streams are normally ready together. Each
stream's chain keeps the links of the two rows ahead of its read position,
which the sequencer reads from the allocator's link table one chain per core
cycle. A chain asks for a row's link only once words beyond that row are
written, and by then the allocator has always linked the row. A chain that has
caught up with its writer, as the streams of an open draw often have, asks
for nothing. The chains of a next draw that waits whole in storage then take
their links in the cycles that the closing draw leaves free, before the flip.
In the directed case ``draw_change_behind_whole_draw`` they do so at all four
changes, every stream of the next draw is eligible two core cycles after the
flip, and every clk_half slot holds a line (``runs/flip-1.rst``). The current
draw's chains still go first at the port, so a closing draw that keeps the
port busy to its end can delay these links.

The fast value is not compared with anything in the hardware. The token's
mismatch compare sees the entry that the token engine's own chain step writes
later, which is computed from the same counts but separately. The fast value
is checked only by the pipeline model and by the testbench, which checks the
address of every line against its reference.

Reserve
~~~~~~~

Eight rows, two for each stream of the oldest unclosed draw, are kept free for
that draw. Its offsets never depend on its own close (the early sum for its
turn needs only older draws and upstream announcements, and the real token
needs only older turns), so it can always drain as it is written, and two rows
per stream let a stream open its next row before the old one is freed. Four
rows, one per stream, are not enough: a stream that fills its row needs a
second before the first can drain.

Bank conflicts
~~~~~~~~~~~~~~

Each bank takes one access per core cycle: a drain read first, else a word
from its two-entry write queue or from a lane, engine 0's before engine 1's.
At full rate the drain reads four banks in each core cycle and the engines
write four words, so the twelve banks are busy two cycles in three on
average. Locally they can be busier. Word ``w`` of chain ``c`` is in bank
``(w + 2c) mod N_BANKS``, so an engine that interleaves streams whose write
positions fall on the same banks writes one bank pair in several cycles in a
row, one cycle for each such stream, and a chain of the other engine can run
in step on the same banks. A lane that finds its bank's queue full waits, and
the words behind it wait with it in the engine's word queue.

The word queue therefore holds the words of the cycles in which engine 1's
lanes are refused. Words arrive at two per core cycle, and a beat is taken
from the skid only while the queue has room for all of its words (a padded
word of its own needs room for three), so a queue of ``D`` words keeps ready
high while the head word waits up to ``(D - 4) / 2`` core cycles from the
usual two words. In the workload run engine 0 wrote banks 6 and 7 from three
streams in three cycles while the drain read them, engine 1's queue reached 7
words, and at 8 words, with room kept for three, ready fell for one cycle. The
queue holds 9 words, which rides through that wait.

A longer wait is possible. An engine can hold one bank pair for up to four
cycles, one per stream, and a line that the drain reads over two cycles reads
each bank once, so engine 1's head word can wait about five cycles, which
would need 2 + 2 x 5 + 2 = 14 words. A 16-word queue took utilization to
54.5% on the frozen outline (``runs/rate-1.rst``), over its 53%, so the queue
is sized to the traffic that the testbench measures. Traffic whose streams
keep one engine on one bank pair for more than three cycles while the other
engine writes the same banks can still lower a ready for a cycle. The
testbench's ready check names any such cycle in its runs.

Sizing parameter
~~~~~~~~~~~~~~~~

``N_BANKS`` may be 12, 16 or 20. The cell count of the first synthesis sets
it, to come nearest to the planned size; no other unit is padded or cut for
size. The first synthesis gave about 120,000 cells at 16 banks and 109,000 at
12, so ``N_BANKS`` is 12 (14 macros). The sizes table gives 16 banks, the
plan's figure, with 12 and 20 beside it; the counts are recorded in
``runs/``.

Planned size
~~~~~~~~~~~~

The planned size is 117,000 cells at 12 banks, corrected from the first
estimate of about 50,000. The flat synthesis of the frozen RTL gave 116,955
cells with 27,248 registers (``scripts/cell_count.py``, run signoff-1), and
the RTL changed after the freeze for the draw change and the held token gives
121,160 cells with 27,799 registers (run bench-3). The change of the row-link
lookup gives 120,626 cells with the same registers (run flip-1), and the
9-word capture queue of Bank conflicts 124,128 cells with 27,977 registers
(run rate-1). The clock gates, which take the hold multiplexers of the gated
registers, and the early-sum fix of ``5182291`` give 123,647 cells with 27,978
registers (run gating-1). The table below comes from a synthesis of that RTL
that keeps the unit boundaries (``make synth-units``), which gives more cells
because logic is not shared across units.

.. include:: reports/cells_by_unit.rst

The first estimate counted storage and counts as macros and took the control
around them to be small. Three structures that the architecture needs are
flip-flops and cells instead:

* the early-sum table in the token engine (32 slots of four 33-bit sums, 4,224
  bits, with its chain adders and read multiplexers),
* the row-link table in the allocator (256 links of 8 bits and their valid
  bits, with the free map and the row search),
* the crossbars between the lanes and the banks (the write lanes of both
  engines into every bank slice, each with a two-entry queue of 64-bit words,
  and the read path of four words into the 512-bit core read register).

Together with the packers, word queues and close records of capture, they make
the 27,978 registers, and each register brings three to four logic cells.

Outline
~~~~~~~

The die is 310.0 by 196.0 um and the core 305.64 by 191.43 um, inset by
2.16 um on every side, with the long edges north and south. The outline is
derived from the routed area of the full pass at 53% utilization and is frozen
with the RTL (see :doc:`floorplan`).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - clock
     - period
     - source and loads
   * - ``clk_core``
     - 943 ps
     - pin at the northwest corner; capture, storage, count table, sequencer
   * - ``clk_half``
     - 1,886 ps
     - divider in the hub; drain and fabric port
   * - ``clk_qtr``
     - 3,772 ps
     - divider in the hub; token engine, message channel, register port
   * - ``scan_clk``
     - 10 ns
     - pin; all three domains in scan shift through the hub's muxes

clk_half and clk_qtr are made in the hub by two clock gates on the clk_core
pin, enabled by a two-flop count. Each gated clock is high for the first half
of the core cycle in which it pulses. They rise together on every fourth
clk_core edge, and clk_half also rises halfway between. A plain binary count
used as the clocks would put clk_qtr's rising edge on clk_half's falling edge,
and a path from clk_half to clk_qtr would then have one core period in silicon
where the timer, told only ``-divide_by``, gives it two. The constraints
therefore declare the generated clocks with the edges that the circuit has
(``-edges {1 2 5}`` and ``{1 2 9}`` of clk_core), and a testbench run checks
them. Gating rather than dividing also makes every register of the three
domains sample at the same instant in simulation, as in silicon: a clock that a
flip-flop makes changes only after that edge's register updates, so a
simulation would let the divided domains see the core registers' new values.

The three functional clocks are synchronous and no synchronizer stands between
them. The timer checks each path between them from the latest launching edge to
the next capturing edge: one core period between clk_core and a divided clock,
and one clk_half period between clk_half and clk_qtr. Core logic that samples a
divided-clock signal qualifies it with its own phase register (see
:doc:`microarchitecture`).

.. list-table:: Clock targets
   :header-rows: 1
   :widths: 40 60

   * - target
     - value
   * - setup uncertainty
     - 3% of each period (28.3, 56.6, 113.2 ps)
   * - hold uncertainty
     - 8 ps
   * - on-chip variation
     - 5% derate, early and late, on cells and nets; 10% on the SRAM macros,
       which have only a typical timing view
   * - insertion delay
     - 350 ps for clk_core, 420 ps for clk_half and clk_qtr, from the clk_core
       pin, at every register and SRAM clock pin
   * - skew
     - 80 ps within each domain, SRAM clock pins included, and between
       clk_core and a divided clock at registers that trade data

The clock pin is at the northwest corner while most registers lie east and
south, so most of the insertion budget is wire. A trunk on M6 and M7 with a
double-width rule runs from the pin to the hub in the middle of the spine and
is shared by the three functional clocks. Each domain has its own tree from
the hub. The divided trees have fewer sinks and are built one buffer level
shallower than the core tree, so that the clock gate's delay is matched by the
core tree's extra level and the clocks arrive together where data crosses
ratios. The drain's clock gates put the clk_half tree two or three levels
deeper than planned, and it arrived about 70 ps after the core tree at the
slow corner (80.8 ps of skew from clk_half to clk_core, against 80). The core
tree was therefore padded at its root by two SLVT buffers beside the core mux,
about 28 ps at the slow corner, which left the core tree's latest register
inside its 350 ps target (335.8 ps). The register clock gates of release 1.2
put the core tree one level deeper, and it is now padded by one buffer. Padding it by the whole gate delay, as
first planned, would have pushed the capture registers in the southwest corner
past 350 ps. Clock buffers are SLVT. Each SRAM is clocked through a clock gate
of its own, which hangs on the register tree (:doc:`floorplan`, Clock plan).

The widest crossing is the 512-bit handoff from the clk_core read register to
the clk_half gather register. Its budget is one core period less the skew
between the two trees at its ends. Both registers stand in the drain's strip
east of the bank field, so the handoff is short, and the longest clk_core wire
is the read crossbar, from every bank slice's read word across the field to
the read register (+104.6 ps of setup at SS in release 1.3, over about
214 um).

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - ports
     - clock
     - delay outside
     - edge
   * - ``cap0_*``, ``cap1_*``, ``div_align``
     - clk_core
     - 425 ps in and out
     - south edge; ``div_align`` beside the clock pin
   * - ``fab_*``
     - clk_half
     - 945 ps out, 755 ps in
     - east edge
   * - ``msg_*``
     - clk_qtr
     - 1,700 ps in and out
     - north edge, west half
   * - ``reg_*``
     - clk_qtr
     - 1,320 ps in and out
     - north edge, east half
   * - ``scan_*``
     - scan_clk
     - 3 ns in and out (shift mode)
     - west edge

Every port is timed against the clock of the logic behind it, at the mean
arrival of that clock at its registers. Each port has a 5 fF load and is driven
by a ``BUFx4`` in the constraints.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``scan_mode = 0``, ``scan_en = 0``
     - clk_core, clk_half, clk_qtr
   * - ``shift``
     - ``scan_mode = 1``, ``scan_en = 1``
     - scan_clk alone, through the three hub muxes

Scan uses muxed-D flip-flops stitched by location into eight chains, each
inside one functional domain where possible. Clock gates take ``scan_en`` as
their test enable. Scan outputs are ANDed with ``scan_mode``.

Resets
------

There is one reset pin for each functional domain. Each is synchronized in its
domain on assertion and release, and the synchronizer drops the domain's
readies, acknowledges and outgoing valids one edge before the
domain enters reset. Architectural state (settings, ring position, a held
token, the early-sum table, the draw records, the fabric credit count) is
cleared only when all three resets are asserted together. What each reset
alone does, and each reset's minimum length, are in :doc:`interface`.

Power
-----

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins; M8 and M9 belong to the chip's top grid. Static IR drop
must stay within 3% per rail at the slow corner, with 1.2 mW for each 256x64
macro and 0.3 mW for each 64x28 macro (19.8 mW in all). The chip's own grid
above M7 has its own share of the drop, which adds to the block's, so the
block's 3% is its share alone.

Cell mix
--------

At most 32% of the cells may be SLVT. The clock buffers are SLVT (a few
hundred cells); the rest of the share goes to the paths that need it.

Derivative sob16
----------------

``sob16`` is the block with the storage that the plan first called for: 16
bank SRAMs of 256x64 (32 KiB) and the two 64x28 count SRAMs, 18 macros in all.
Its function is release 1.3's, the ``OVERFLOW`` register included, at
``N_BANKS = 16``. The top module and every port keep their names, and the
ports, pin order, clocks, modes, port budgets, clock uncertainty, OCV,
routing layers, SLVT share, IR limit and clock budgets are the product's.
The derivative's sources are release 1.3's with one change,
``sob16/n_banks.patch``, which sets the default of ``N_BANKS`` to 16 in
``rtl/sob.sv``, so that the testbench, which overrides no parameter, and every
tool build the same design. Its limits are ``signoff/sob16.limits.toml``.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - quantity
     - product (release 1.3)
     - sob16
   * - banks, macros
     - 12, 14
     - 16, 18
   * - storage, row
     - 24 KiB, 96 B
     - 32 KiB, 128 B
   * - bank load
     - 67%
     - 50%
   * - token delay hidden (required)
     - 720 core cycles (768)
     - 960 core cycles (1,024)
   * - ``INFO`` bits 4:0
     - 12
     - 16
   * - planned size
     - 117,000 cells
     - 136,000 cells
   * - first synthesis
     - 123,647 cells, 27,978 registers
     - 130,847 cells, 29,260 registers
   * - outline
     - 310.0 x 196.0 um
     - 336.0 x 212.0 um
   * - bank field
     - 2 rows of 3 pairs, 136.5 x 98.2 um
     - 2 rows of 4 pairs, 182.0 x 98.2 um
   * - macro power of the IR run
     - 15.0 mW
     - 19.8 mW
   * - power goal on the workload at SS
     - 93.0 mW
     - 90.3 mW

The testbench's late-token run measures the token delay that storage hides as
``bench_storage_fill_cycles``, whose goal is the requirement's 1,024 at 16 banks
(64 a bank), a miss listed in ``signoff/pending`` (Sizes). The
derivative's synthesis gave 130,847 cells (``make synth VARIANT=sob16``), 7,200
more than the product's at 12 banks, or 1,800 a bank. The outline is derived in
:doc:`floorplan` (Derivative sob16).

The power goal is release 1.3's 75.4 mW on the workload plus four times the
power that each bank took in release 1.3 (``runs/gating-1.rst``,
``runs/power-1.rst``): its SRAM (1.82 mW), write queue, bypass and read word
(0.14 mW), a twelfth of the bank array's other logic (0.49 mW, from release
1.1, whose logic there was not gated either), its share of the clock network
(0.07 mW) and the configuration's fixed 1.2 mW for its macro, 3.72 mW a bank
and 14.9 mW for four. The estimate is high, because the workload writes and
reads the same words per cycle whatever the bank count, so each bank is
accessed less often at 16 banks.
