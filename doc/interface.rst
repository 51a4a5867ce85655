Interface
=========

This page gives everything that is seen at the ports and registers of ``sob``,
fully enough to build a testbench or a neighbour from. The block's structure is
in :doc:`specification`, the token protocol's reasoning in :doc:`token_protocol`.

Conventions
-----------

clk_half and clk_qtr are gated copies of clk_core: each is high for the first
half of the clk_core cycle in which it pulses.

Every handshake is valid/ready: a transfer happens at a rising edge of the
port's clock where both are high. A sender that raises valid holds it and its
payload until the transfer. Ports are sampled and driven on the clock given in
the tables below, and every output is driven from a register or from a register
ANDed with the domain's quiesce signal (see `Resets`_). A dword is 32 bits.
Multi-dword fields are little-endian: dword ``k`` of a field sits in bits
``[32k+31:32k]``.

Ports
-----

.. list-table:: Clocks, resets and alignment
   :header-rows: 1
   :widths: 18 6 14 62

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     - root
     - Core clock, 943 ps. The block divides it by 2 (``clk_half``) and by 4
       (``clk_qtr``).
   * - ``div_align``
     - in
     - clk_core
     - Divider alignment pulse, one or more core cycles high. See
       `Divider alignment`_.
   * - ``rst_core_n``
     - in
     - asynchronous
     - Reset of the clk_core domain, active low.
   * - ``rst_half_n``
     - in
     - asynchronous
     - Reset of the clk_half domain (drain and fabric port), active low.
   * - ``rst_qtr_n``
     - in
     - asynchronous
     - Reset of the clk_qtr domain (token engine and register port), active low.

.. list-table:: Capture ports (``cap0_`` from geometry engine 0, ``cap1_`` from engine 1), clk_core
   :header-rows: 1
   :widths: 22 6 72

   * - port
     - dir
     - function
   * - ``capN_valid``
     - in
     - A beat is offered.
   * - ``capN_ready``
     - out
     - The block takes the beat at this edge if valid is high.
   * - ``capN_data[127:0]``
     - in
     - Up to four dwords, packed from dword 0.
   * - ``capN_dwords[2:0]``
     - in
     - Number of valid dwords, 1 to 4. It may be 0 only on a beat with ``last``.
       Values 5 to 7 are illegal.
   * - ``capN_buffer[1:0]``
     - in
     - Stream-out buffer of the beat's dwords.
   * - ``capN_draw[4:0]``
     - in
     - Draw slot, the draw number modulo 32.
   * - ``capN_last``
     - in
     - Last beat of the draw on this engine.

.. list-table:: Fabric port, clk_half
   :header-rows: 1
   :widths: 22 6 72

   * - port
     - dir
     - function
   * - ``fab_valid``
     - out
     - One line write in this clk_half cycle. Each write spends one credit.
   * - ``fab_addr[33:0]``
     - out
     - Line address (byte address bits 39 to 6).
   * - ``fab_data[511:0]``
     - out
     - Sixteen dwords of the line; dword ``k`` is at byte ``4k`` of the line.
   * - ``fab_dw_en[15:0]``
     - out
     - Dword write enables; at least one is set on every write.
   * - ``fab_credit``
     - in
     - One credit returned in each clk_half cycle in which it is high.

.. list-table:: Message channel to the die-to-die adapter, clk_qtr
   :header-rows: 1
   :widths: 30 6 64

   * - port
     - dir
     - function
   * - ``msg_tok_in_valid``, ``_ready``
     - in, out
     - Token from the previous die in the ring.
   * - ``msg_tok_in_draw[4:0]``
     - in
     - Draw slot of the turn that this token starts on this die.
   * - ``msg_tok_in_offset[127:0]``
     - in
     - Four 32-bit byte offsets, buffer ``b`` in dword ``b``.
   * - ``msg_tok_out_valid``, ``_ready``
     - out, in
     - Token to the next die.
   * - ``msg_tok_out_draw[4:0]``
     - out
     - Draw slot of the next die's turn.
   * - ``msg_tok_out_offset[127:0]``
     - out
     - The four offsets after this die's turn.
   * - ``msg_ann_in_valid``, ``_ready``
     - in, out
     - Announcement of another die's sizes, in ring order.
   * - ``msg_ann_in_die[1:0]``, ``_draw[4:0]``
     - in
     - Announcing die and draw slot.
   * - ``msg_ann_in_size[127:0]``
     - in
     - Four 32-bit byte sizes, buffer ``b`` in dword ``b``.
   * - ``msg_ann_out_valid``, ``_ready``
     - out, in
     - Announcement of this die's sizes.
   * - ``msg_ann_out_die[1:0]``, ``_draw[4:0]``, ``_size[127:0]``
     - out
     - This die's index, the draw slot and the four byte sizes.

.. list-table:: Register port, clk_qtr
   :header-rows: 1
   :widths: 22 6 72

   * - port
     - dir
     - function
   * - ``reg_req``
     - in
     - Request; held with ``we``, ``addr`` and ``wdata`` until acknowledged.
   * - ``reg_we``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[7:0]``
     - in
     - Register word address.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - High for one cycle when the request completes. The request ends at
       the edge where ``reg_req`` and ``reg_ack`` are both high.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high; zero otherwise.

.. list-table:: Scan, scan_clk
   :header-rows: 1
   :widths: 22 6 72

   * - port
     - dir
     - function
   * - ``scan_clk``
     - in
     - Shift clock, 10 ns, asynchronous to the functional clocks. With
       ``scan_mode`` high it clocks all three domains.
   * - ``scan_mode``
     - in
     - Test mode. Low in functional operation.
   * - ``scan_en``
     - in
     - Shift enable. Low in functional operation.
   * - ``scan_in[7:0]``
     - in
     - Chain inputs.
   * - ``scan_out[7:0]``
     - out
     - Chain outputs, ANDed with ``scan_mode``, so they are 0 in functional
       operation.

The pin order on the outline, which the neighbours route to, is in
:doc:`floorplan`.

Capture
-------

Each geometry engine sends the beats of one draw in a contiguous sequence that
ends with a beat carrying ``last``. The dwords of the draw's beats, taken in
order and split by ``buffer``, form the draw's four streams on this die. A draw
with no dwords for a buffer has an empty stream for that buffer, and a draw may
be a single ``last`` beat with no dwords at all. Every draw number of the ring
comes to this die exactly once, on one of its two engines, so the two engines
work on different draws.

Each engine sends its draws in ascending draw order, and the step from one of
its draws to its next is 1 to 32. The block reconstructs each engine's draw
number from the slot with that rule. After a full reset the first draw of the
ring is draw 0, and each engine's first draw is one of 0 to 31.

``capN_ready`` is low while any of the following holds:

* the block is disabled (``CTRL.enable`` is 0) or the core domain is in reset
  or quiescing;
* the beat starts a draw whose number is 32 or more past the oldest draw that
  is still in use on this die (not yet announced, forwarded and drained), since
  its slot is still taken;
* storage has no room for the beat under the reserve rule of
  :doc:`specification`;
* the count table is still busy with the engine's previous draw close (a close
  takes two core cycles of the table);
* the beat's words meet full bank write queues.

Ready is a register, and a beat offered while it is high is always taken: the
engine's two-beat skid register holds what arrives while ready falls, so ready
falls one or two cycles after the beat that meets one of these conditions.
Ready is never low for any other reason, and the two engines' readies are
independent. Under the conditions of `Throughput`_ both readies stay high.

A dword count is 28 bits per draw, buffer and die. A stream of more than
``2^28 - 1`` dwords keeps the count at ``2^28 - 1`` (the size it announces and
forwards), drops its further dwords, and sets ``STATUS.count_saturated``.

Where the data goes
-------------------

At its turn for draw ``d`` this die receives four offsets ``in[b]``. Its stream
for buffer ``b``, of ``S[b]`` dwords, goes to byte addresses
``base[b] + in[b] + 4i`` for dword ``i``, from ``i = 0``, except that every
dword whose offset ``in[b] + 4i`` is ``limit[b]`` or more is dropped, and
from release 1.3 such a drop sets ``OVERFLOW[b]`` (see `Register port`_). The
block writes exactly these dwords, each once, and nothing else. The order of
line writes is as follows:

* the lines of one stream are written in ascending address order;
* lines of different streams of one draw may interleave, in any order;
* every line of draw ``d`` is written before any line of a later draw;
* two writes to the same line address (the end of one stream and the start of
  the next in memory) carry disjoint dword enables, and their order is free.

A write carries only dwords of one stream. The offset that the stream starts
at is the real token's ``in[b]``, or the early sum when that is exact (see
`Tokens and announcements`_). The data does not wait for the token when the
early sum is usable.

Tokens and announcements
------------------------

The four dies take turns per draw in ring order. Turn (die ``j``, draw ``d``)
has ring position ``p = 4d + j``. A die's index ``j`` is ``CTRL.die``.

Token
  At its turn the die receives a token carrying ``in[0..3]`` and the draw slot
  ``d mod 32``. Once its own draw ``d`` has closed, it sends the token on with
  ``out[b] = min(in[b] + 4 S[b], limit[b])``, computed without overflow, and
  the draw slot of the next turn (``d`` for dies 0 to 2, ``d + 1`` for die 3).
  After a full reset, die 0's first token (draw 0) carries zero offsets and
  comes from the adapter.
Timing
  The bound counts from edge ``L``: the clk_core edge that took the draw's
  ``last`` beat or, where ``capN_ready`` of that engine is low at one of the
  two edges after it, the first later edge at which it is high again. Until
  then the beat or its words wait in the engine (see `Capture`_), for the
  slot of the draw 32 earlier or for room in full storage, which the drain
  frees only as the fabric returns credits. A token that arrives 8 or more
  core cycles after edge ``L`` is sent within four clk_qtr cycles of its
  arrival: ``msg_tok_out_valid`` rises no later than the fourth clk_qtr edge
  after the edge that took the token. Any other token is held, and
  ``msg_tok_out_valid`` rises no later than 28 core cycles after edge ``L``
  (derived in :doc:`microarchitecture`). Announcements that arrive never delay
  a token, but this die's own announcements held at its port, or a fabric
  that returns credits slowly, move edge ``L`` and so can delay its tokens.
  Around a lone core reset, the edge at which the core domain leaves reset
  takes the place of edge ``L`` where it is later, and a token that arrives
  8 or more core cycles after edge ``L`` rises no later than the seventh
  clk_qtr edge after the later of its arrival and that edge, since a count
  read that the reset held is answered first.
``msg_tok_in_ready``
  High at all times except while the qtr domain is in reset or quiescing. At
  most one token is outstanding at a die.
Announcement out
  The die announces ``(die j, draw d mod 32, 4 S[0..3])`` for each draw, in
  draw order, once draw ``d`` and every older draw on this die have closed
  and the block is enabled.
Announcements in
  The adapter presents every other die's announcements in ring-position order.
  For die ``j`` the expected sequence is every position except ``j``'s own, in
  ascending order, from position 0 (so die 0 first expects die 1's draw 0).
  An announcement whose die or draw slot is not the expected one sets
  ``STATUS.ann_order``, is consumed, and stops the use of early sums until the
  next full reset. A wrong announcement takes the expected position; the next
  one expected is the position after it. ``msg_ann_in_ready`` is low while the early-sum table entry
  of the announcement's turn is still in use by the turn 32 draws earlier.
  The adapter must present every announcement before this die forwards the
  token 32 draws after it. An announcement group that completes after its
  turn's real token has arrived is discarded without a status bit, since the
  real offsets are final.
Token order
  A token whose draw slot is not the one that this die's next turn expects sets
  ``STATUS.tok_order`` and is treated as the expected turn's token.
Early sum
  For turn ``p = 4d + j`` the early sum is
  ``E(p) = E(p - 4) + 4 S(d - 1) + A(p - 3) + A(p - 2) + A(p - 1)``, with
  ``E`` of a turn before the first and sizes of positions before 0 taken as
  zero. Sums are kept unclamped, saturating at ``2^33 - 1``. When
  ``E(p)[b] <= limit[b]`` no die can have clamped buffer ``b`` since the start,
  so ``E(p)[b]`` is the exact offset of the turn, and the block may write
  stream ``b`` of draw ``d`` there before the token arrives. When it exceeds
  the limit, stream ``b`` waits for the real token. When the real token
  arrives, each offset that was used must equal ``in[b]``; a difference sets
  ``STATUS.early_mismatch`` (the data already written stays where it is).
  Early sums are used only while the block is enabled and no
  ``STATUS.ann_order`` has been set, with one exception: a draw whose
  destination the drain held before ``STATUS.ann_order`` was set (from a
  usable entry, or from a partial entry already completed with the previous
  draw's sizes) keeps it, and its sum is still compared with the real token,
  so a wrong one sets ``STATUS.early_mismatch``.

Every die of the ring must hold the same bases and limits during traffic. The
register port refuses settings writes while the block is enabled.

On time
  The token of draw ``d`` is on time when its real offsets, or an exact early
  sum, reach this die before storage fills behind draw ``d``, which at full
  input rate takes about 720 core cycles at 12 banks (derived in
  :doc:`specification`). While every token is on time the block sustains full
  throughput.

Fabric credits
--------------

The block starts with no credits after a full reset. The fabric returns one
credit in each clk_half cycle with ``fab_credit`` high, and the block makes one
write per credit. The credit count saturates at 63 and is readable in
``CREDIT``. It is architectural state: it keeps counting returned credits while
the clk_half domain is in reset, and only a full reset clears it. A credit
returned at 63 in the cycle of a write leaves 63. A read returns the count
before the updates of the edge that takes it.

Register port
-------------

A request is taken in a clk_qtr cycle in which ``reg_req`` is high, ``reg_ack``
is low and the domain is out of reset; ``reg_ack`` is high in the next cycle,
and the request completes at that edge, where a write takes effect. Holding ``reg_req`` high starts the
next request in the cycle after the acknowledge, so back-to-back accesses
complete every second cycle. A read returns the register's value at the edge
that took the request. Addresses not in the table read as zero and ignore
writes, and are acknowledged like the others.

.. list-table:: Registers (32 bits, word addresses)
   :header-rows: 1
   :widths: 10 16 10 64

   * - address
     - name
     - access
     - contents
   * - 0x00
     - ``CTRL``
     - RW
     - bit 0 ``enable``; bits 2:1 ``die``. A write while enabled takes only
       ``enable``; if its ``die`` field differs from the held one, the whole
       write is refused and ``STATUS.cfg_refused`` is set.
   * - 0x01
     - ``STATUS``
     - R, W1C
     - Sticky error bits; writing 1 clears a bit. Bit 0 ``early_mismatch``,
       1 ``ann_order``, 2 ``tok_order``, 3 ``cfg_refused``,
       4 ``count_saturated``, 5 ``align_phase``, 6 ``core_loss``,
       7 ``half_loss``. Each bit is set within four clk_qtr cycles of its
       event (``core_loss`` and ``half_loss``: of the end of the lone reset).
   * - 0x02
     - ``CREDIT``
     - R
     - bits 5:0, fabric credits held.
   * - 0x03
     - ``INFO``
     - R
     - bits 4:0 ``N_BANKS``; bits 13:8 the draw number of the token that this
       die holds, or else of the next one it expects (modulo 64).
   * - 0x04
     - ``OVERFLOW``
     - R, W1C
     - From release 1.3. Bit ``b`` (3:0) is sticky and set by the limit rule
       below; writing 1 clears a bit. Bits 31:4 read as zero.
   * - 0x10 + b
     - ``BASE_LO[b]``
     - RW
     - bits 31:6 of buffer ``b``'s 40-bit byte base; bits 5:0 read as zero.
   * - 0x14 + b
     - ``BASE_HI[b]``
     - RW
     - bits 7:0 are base bits 39:32.
   * - 0x18 + b
     - ``LIMIT[b]``
     - RW
     - bits 31:2 of buffer ``b``'s byte limit; bits 1:0 read as zero.

Bits that the table does not name read as zero and ignore writes.

``BASE_*`` and ``LIMIT`` writes while ``CTRL.enable`` is 1 are refused: the
register keeps its value and ``STATUS.cfg_refused`` is set. Settings and
``CTRL`` are cleared only by a full reset. ``STATUS`` bits 4 to 7 are raised in
the core or half domain and bit 5 is also cleared by a lone core reset; all
bits are cleared by a full reset. A request that is in flight when the qtr
domain enters reset is dropped without an acknowledge, and the requester sees
it taken again after the reset.

``OVERFLOW`` (from release 1.3) tells the driver which buffers lost data at
their limit. At each turn the token engine sets bit ``b`` when
``S[b] >= 1`` and ``in[b] + 4 S[b] > limit[b]``, computed in 33 bits without
overflow, with the turn's real offset ``in[b]`` and the dword count ``S[b]``
that the token forwards, which is at most ``2^28 - 1``. Because limits are
multiples of 4, as are the offsets that dies forward, this is exactly the case
in which the last dword of the stream, and so at least one, lies at or past
the limit. An offset that is not a multiple of 4, which no die forwards,
follows the same rule. It includes a
turn whose offset is already at the limit upstream (``in[b] = limit[b]``)
with a stream of one dword or more. A stream that ends exactly at the limit
(``in[b] + 4 S[b] = limit[b]``) and an empty stream leave the bit clear.
The bit is set at the clk_qtr edge that loads the token's output register,
which is the edge at which ``msg_tok_out_valid`` rises for that turn, so it
is set before the token is sent on. The rule
follows the token's arithmetic, so a draw lost at a core reset sets the bit
exactly as it would have without the reset, and dwords past a saturated
count set ``STATUS.count_saturated`` and never this bit, wherever they lie.
The bit also follows the real offset after ``STATUS.early_mismatch``, so it
can differ from the dwords that the drain dropped at a wrong early sum.
Only a full reset clears ``OVERFLOW``. A lone core, half or qtr reset keeps
it. A qtr reset stops the token computation, and an edge of the reset sets
no bit. A turn whose token has not left at the quiesce edge is computed again
after the reset and sets the bit again, even where it was set and cleared
before the reset.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - what meets
     - outcome
   * - both engines' words on one bank in one cycle
     - engine 0 writes first; both are queued, and a full queue holds the
       engine's ready low
   * - a drain read and a capture write on one bank
     - the read goes first; the write waits in the bank's queue, and a read of
       a word still in the queue returns the youngest queued data for it
   * - both engines have a close waiting for the count table
     - the two engines take turns: the engine whose close was not written
       last goes first, and the other's counts are written two core cycles
       later; either engine's ready can fall if it closes again in that time
   * - a capture close and a count read by the token engine or the drain
     - closes go first, then the token engine's read, then the drain
       sequencer's; a token engine read is not held off by closes for more
       than one close write, so a stream of back-to-back closes cannot starve
       it
   * - a token and an announcement on one draw slot
     - the token is computed first and never waits; the announcement waits
       one clk_qtr cycle
   * - a token for a turn whose early sum is being chained
     - the token's offsets are final and the chain continues from them
   * - a settings write and traffic
     - settings writes are refused while enabled, so they never meet
   * - ``STATUS`` clear and a new error in the same cycle
     - the new error wins; the bit stays set
   * - ``OVERFLOW`` clear and a new drop in the same cycle (from release 1.3)
     - the new drop wins; the bit stays set
   * - an ``OVERFLOW`` read at the edge that sets a bit (from release 1.3)
     - the read returns the value before that edge, and the next read shows
       the bit
   * - two writes of one line address
     - disjoint enables; order free

Divider alignment
-----------------

clk_half and clk_qtr are made in the block. After every rising edge of
clk_core the divider steps through four states, and clk_half and clk_qtr rise
together on every fourth clk_core edge; clk_half also rises on the edges
halfway between.

``div_align`` is sampled on clk_core. If it is high at an edge ``A`` while both
``rst_half_n`` and ``rst_qtr_n`` are asserted (as the hub's own synchronizers
on clk_core see them, three edges after the pins), the
divider is loaded so that clk_half and clk_qtr both rise at edge ``A + 1``, and
clk_half at ``A + 3, A + 5, ...`` and clk_qtr at ``A + 5, A + 9, ...``. A pulse
in the same phase (at ``A + 4k``) changes nothing. A pulse in another phase
while either divided domain runs is ignored and sets ``STATUS.align_phase``. A
pulse in another phase while both are in reset realigns the divider. The chip
pulses ``div_align`` at least once during power-up reset, in the window given
under `Resets`_.

Resets
------

Each reset pin is synchronized in its own domain, on both assertion and
release, through three stages. The second stage raises the domain's quiesce
signal, which drops its readies, its acknowledges and its
outgoing valids one edge before the domain enters reset, so that no port takes
a transfer while the logic behind it is in reset and the last transfer that a
port takes lands in logic that still runs. Quiesce falls when the domain leaves
reset, so readies can rise in the first cycle after reset ends.

In edges of the domain's clock: if ``A`` is the first edge at which the pin is
seen low, a port can still take a transfer at edge ``A + 1``, none from
``A + 2`` on, and the domain's registers are cleared at edge ``A + 3``. If
``R`` is the first edge at which the pin is seen high again, the domain leaves
reset at edge ``R + 2``, and every port that would take a transfer with the
domain idle takes one offered at edge ``R + 3``.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 24 30 46

   * - reset
     - minimum low time
     - reason
   * - ``rst_core_n`` alone
     - 16 clk_core cycles
     - three synchronizer stages, one edge to clear, and the qtr and half
       domains' view of it (one clk_qtr period)
   * - ``rst_half_n`` alone
     - 16 clk_half cycles
     - three stages and one edge, and the core domain's view of it
   * - ``rst_qtr_n`` alone
     - 16 clk_qtr cycles
     - three stages and one edge, and the other domains' view of it
   * - full reset (all three)
     - all three low together for 16 clk_qtr cycles (64 clk_core), with
       ``div_align`` high for one clk_core cycle at least 24 clk_core cycles
       after the later of ``rst_half_n`` and ``rst_qtr_n`` falls and at least
       24 clk_core cycles before the earlier of them rises
     - every domain sees the other two in reset, and the divider is aligned
       while both divided domains are held

Resets of two domains that overlap act as each reset alone; only all three
together make a full reset.

A full reset clears everything, settings included. A reset of one domain alone
clears that domain's pipelines and handshakes and drops the data that the
domain holds, and keeps the architectural state:

.. list-table:: What a reset alone does
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - core
     - Capture, storage, bank queues, the count table's arbitration and the
       drain sequencer are cleared. Every stream byte held in storage is
       dropped and never written. Draws that were open or closed but not fully
       drained are marked lost: an engine's draw that was open continues to be
       accepted, and its further beats are counted and dropped up to its
       ``last`` beat. A lost draw keeps its true sizes, because the dword
       counts and the skid registers survive the reset, so it is
       announced and forwarded exactly as without the reset, and the part of
       its segment that was not yet written stays unwritten.
       ``STATUS.core_loss`` is set when anything was lost. The drain discards
       its carried partial lines, since the rest of their streams is gone. No
       offset anywhere in the ring changes, so every die's early sums stay
       exact.
   * - half
     - The drain's pipeline and carried partial lines are dropped, so lines
       already read from storage are lost and ``STATUS.half_loss`` is set:
       at most 14 lines, the first unwritten lines of the streams at the
       drain's position (the line on the port, two for each of the five
       source lines that the drain holds or has on their way, and the carried
       partial line of each other buffer).
       ``fab_valid`` stays low. The credit count keeps counting. The drain
       sequencer stops issuing lines while the drain is in reset and resumes
       with the next line of the stream it was on.
   * - qtr
     - The token engine's compute pipeline and the register port's request are
       cleared. Settings, ring position, a held token, the early-sum table,
       the announcement accumulator and its skid register are
       kept, and from release 1.3 so is ``OVERFLOW``. A token or announcement that left before the quiesce edge is not
       sent again; one that did not is sent after the reset.

Throughput
----------

The block takes a beat on each engine in every core cycle (256 bits per core
cycle) and writes one line in every clk_half cycle (512 bits per two core
cycles, also 256 bits per core cycle) while all of the following hold:

* tokens are on time and beats carry four dwords;
* each draw brings 256 bytes or more to the engine that sends it;
* this die's draws carry on average at least ``32 x T`` bytes, all buffers
  together, where ``T`` is the ring loop in core cycles, from one token's
  arrival at this die to the next's. A slot is freed only
  after its token has been forwarded and only one token is in the ring, so
  the die frees at most one draw per loop, and the 32 slots only cover a
  burst. At a 64-cycle loop this is 2 KB per draw;
* the last announcement of the group of turn ``d + 1`` reaches this die at
  least 12 core cycles before the last beat of draw ``d``, at each draw change
  where the next draw waits whole in storage;
* when the drain reaches a draw that is still open, at least as much of it is
  stored as is still to arrive.

The last two conditions, and their cost when they fail, are derived in the
specification's Draw changes section. The banks have room for the engines'
words under all of them but one arrangement: when one engine's interleaved
streams write the same pair of banks in more than three beats in a row while
the other engine writes those banks too, a ready can fall for a cycle
(specification, Bank conflicts). The testbench measures both over a
window of at least 4,096 core cycles in steady state, counting 128 bits for
each accepted beat and 512 bits for each line write.

Holding this die's announcements (``msg_ann_out_ready`` low) does not lower
the line rate. The announcement that waits at the port took its sizes from
one count-table read, and the announcement path asks for no other read until
it is sent. The count table therefore serves the token path, the chain of
early sums and the drain sequencer exactly as it does with announcements
flowing, and the early sums of later draws keep running ahead of the tokens.
While announcements are held and the conditions above hold, at most two
clk_half cycles with a credit pass without a line from the last line of one
draw to the last line of the next. This covers the loss at the change itself
that the specification's Draw changes section describes. Held announcements
act on capture only through the slot rule of `Capture`_, and so on the tokens
of the draws that the rule holds back: the oldest draw not yet announced stays
in use, so no draw 32 or more past it can start.

Smaller draws cost count-table time rather than storage: every draw takes six
cycles of the count table (its close writes two entries in each macro, and the
token engine and the drain sequencer each read them back), so draws of one
64-byte line on both engines reach about a third of the input rate.
