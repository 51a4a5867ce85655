Verification
============

The testbench ``sob_tb`` drives the block from all sides at once and judges it
at its ports alone, against the rules of :doc:`interface`. Around the block
stand two geometry engines, the other three dies of the ring behind the
die-to-die adapter, the memory fabric and a register master. A reference model
predicts, from the settings and from what the block took at its inputs, every
announcement and token that it must send and the exact set of dwords that the
fabric must receive. The bench was written from :doc:`interface` and
:doc:`specification` only; where the RTL and those pages disagree, the pages
decide.

The bench instantiates the design once, as ``dut``, never overrides its
parameters and never looks inside it. It uses no DPI and writes no files. It
runs in Verilator (``--binary --timing``) and in the four-state simulator named
in ``tools/``, and gives the same output in both for the same seed.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``tb/sob_tb_base.sv``
     - random number generator, failure report, beat type, register and
       ``STATUS`` bit names
   * - ``tb/sob_ref_model.sv``
     - the other dies' sizes, the reference model and the scoreboard
   * - ``tb/sob_tb_env.sv``
     - draw planner and engine drivers, ring model and adapter, fabric model,
       register master, capture ready monitor
   * - ``tb/sob_tb.sv``
     - top level: clocks, the block, the bench step, port monitors, the runs and
       the case player
   * - ``tests/cases/*.txt``
     - directed cases, listed in ``tests/cases/index.txt``

Compile the four bench files in the order of the table, after the RTL. A run
is chosen with ``+test=NAME`` and, where it draws random traffic,
``+seed=N``. The bench reads ``+period_ns`` for the clk_core period (943 ps if
it is absent) and toggles ``scan_clk`` at 10 ns with ``scan_mode`` low in every
run. A run ends with ``BENCH PASS`` as its last line, or ``BENCH FAIL`` and the
number of failures. Each failure is printed as ``BENCH FAIL cycle N: rule:
text``, where the rule names the section of :doc:`interface` that was broken
and ``bench`` marks a fault of the bench or of a case file. The first 40
failures are printed (``+fail_limit=N`` prints more) and all are counted. A
watchdog ends every run after 200,000 core cycles.

Clocks and sampling
~~~~~~~~~~~~~~~~~~~

The bench changes every input at the falling edge of clk_core and samples every
output there, half a cycle away from the rising edges where the block acts. It
derives the divided clocks from the ``div_align`` pulse that it applied: if the
pulse was taken at edge A, clk_qtr rises at A+1+4k and clk_half at A+1+2k. The
ports of each divided domain are driven and sampled only in the step after an
edge of their own clock. A transfer is decided in a step from the values that
the next rising edge of its domain will see.

A reset pin changes 30% of a core period after a rising edge. The bench keeps
its own copy of each domain's three-stage synchronizer, clocked on that
domain's edges, so it knows from the pins alone when a port may take nothing:
from the third domain edge after the pin falls up to the third edge after it
rises. Before the first full reset the divided clocks have no known phase, so
the bench holds their inputs at rest and checks nothing until the full reset
has ended.

The bench draws all its random numbers from its own xorshift generator,
seeded from ``+seed``, so that both simulators see the same stimulus.

Reference model
---------------

The model takes its settings from the register writes that the register
master completes, with the refusal rules of the register table applied, so a
write that the block must refuse never reaches the model's settings.

Offsets come from prefix sums over the ring. For this die's turn at position
``p`` the model adds every size at positions below ``p``: the other dies' sizes
as they add them to the token, and this die's own sizes as its beats add them
up. Sizes never shrink and every die applies the same limit, so
the real token's offset equals ``min(U(p), limit[b])`` where ``U`` is the
unclamped sum, and an exact early sum gives the same value. The model
therefore predicts one place for each dword whether the block used the token
or an early sum. Dword ``i`` of stream ``b`` is expected at byte address
``base[b] + offset[b] + 4i`` when ``offset[b] + 4i < limit[b]``, and never
otherwise.

The prefix stops at this die's first draw that is still open, because the
block can start a stream as soon as the offset is known, before the draw
closes. A write that arrives before its dwords are expected is held and
matched again as the prefix grows; one that no expected dword explains within
6,000 core cycles, or by the end of the run, fails.

For each token that the block sends, the model predicts the slot of the next
turn and ``min(in[b] + 4 S[b], limit[b])`` from the offsets that the ring gave
this die. For each announcement it predicts the next draw in order, the die,
the slot and ``4 S[b]``. It tracks ``STATUS`` as two sets of bits: those that
must be set and those that may be set, and every read of ``STATUS`` is
compared with both.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - check
     - section of :doc:`interface`
   * - every written dword was expected, sits at its address with its data, and
       is written once; no other dword is written
     - Where the data goes
   * - every expected dword is written by the end of the run
     - Where the data goes
   * - a write carries dwords of one stream and at least one enable; the lines
       of a stream ascend; no line of a draw follows a line of a later draw
     - Where the data goes, Fabric port
   * - no write without a credit; ``CREDIT`` at rest equals the credits
       returned less the writes, saturating at 63, across half resets
     - Fabric credits
   * - token out: slot of the next turn, clamped offsets, never before the
       draw closed, at most one outstanding
     - Tokens and announcements
   * - token out within four clk_qtr cycles of the edge that took the token,
       for draws whose edge ``L`` came at least eight core cycles before;
       otherwise within 20 core cycles of that point. From release 1.6 edge
       ``L`` is taken from ``capN_ready`` at the ports as the interface
       defines it, and a token's bound begins once the ready has shown it. This holds from the first token after
       every full reset, since the qtr domain's leaving a full reset clears
       the mark of a reset inside the token's window. From release 1.5 a
       token that is not valid by its bound fails at that edge, so one that
       is never sent fails too, and the run stops waiting for its traffic
       2,000 core cycles after such a token
     - Tokens and announcements (Timing)
   * - from release 1.5, after an announcement with a wrong slot, no line of
       a draw goes out before its token unless the draw's early sum could be
       known from the ports within 16 core cycles of that announcement
     - Tokens and announcements (Early sum)
   * - where a case names a draw change (``expect_back_to_back``), a line in
       every clk_half cycle from the one after draw D's last line up to
       draw D+1's last line, counting only cycles in which the block held a
       credit; draw D+1 must have closed before draw D
     - Throughput
   * - announcements in draw order with die, slot and sizes, each after its
       draw and every older draw closed
     - Tokens and announcements
   * - ``msg_tok_in_ready`` high whenever the qtr domain is out of reset
     - Tokens and announcements
   * - valid and payload of ``msg_tok_out`` and ``msg_ann_out`` held until
       the transfer
     - Conventions
   * - ``reg_ack`` high for one cycle, in the cycle after a request is taken
       and at no other time; ``reg_rdata`` zero while ``reg_ack`` is low; read
       values of every register; refused writes; write-one-to-clear
     - Register port
   * - ``capN_ready`` low while the block is disabled
     - Capture
   * - every cycle with ``capN_ready`` low has one of the listed causes, by
       the rules of `Capture ready`_
     - Capture
   * - no ``capN_ready`` low in the workload's measured window, or while its
       draws close with partial words
     - Throughput
   * - where a case names a range of draws (``expect_change_slots``), at most
       the given number of clk_half cycles with a credit and no line from the
       last line of each draw to the last line of the next
     - Throughput
   * - no transfer on any port of a domain from the third edge after its reset
       pin falls to the third edge after it rises; the first held access taken
       in the first cycle after that
     - Resets
   * - clk_qtr outputs change only at edges A+1+4k, clk_half outputs only at
       A+1+2k, and no output changes while clk_core is low
     - Divider alignment, Conventions
   * - no valid, ready, acknowledge or ``fab_dw_en`` is X or Z after the first
       full reset, and no payload while its valid is high; ``scan_out`` is 0
     - Conventions, Scan
   * - ``STATUS`` bits that must be set are set, and no bit that may not be
       set is set
     - Register port (``STATUS``)
   * - from release 1.3, every read of ``OVERFLOW`` equals the model's value
       from before the edge that took the read, with bits 31:4 zero
     - Register port (``OVERFLOW``), When requests meet

Capture ready
~~~~~~~~~~~~~

Ready is a register, and the interface lets it fall one or two cycles after
the beat that meets a condition. When ``capN_ready`` is low after a clk_core
edge, the engine's skid holds the last beat taken, or the last two, and the
older of the two (the head beat) did not leave it at that edge. The bench
judges every low cycle by those beats and by what it models from the ports.
A low cycle passes when one of these causes holds:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - cause
     - what the bench takes as a sign of it
   * - reset or disabled
     - the core domain is in reset or quiescing by the bench's synchronizer
       copy, or was in the last 4 cycles; or ``CTRL.enable`` was 0 in the
       bench's settings in the last 12 cycles
   * - slot rule
     - the head beat or the newest beat starts a draw 32 or more past the
       oldest draw in use as it stood 24 cycles before. That is the lowest of the next draw to
       announce, the next draw to forward and the oldest draw not yet
       drained. A draw counts as drained once all its expected dwords are
       written, once a line of a later draw is written, or, for a lost
       draw, once it is closed.
   * - storage
     - at most 37 rows free in one of the last 8 cycles, from an upper bound
       on the rows in use. Capture promises rows to a beat only while the
       free rows cover the eight reserve rows and the rows that its words on
       their way still take, at most four an engine. Each chain holds the rows from its oldest word
       not certainly read to its newest word. A word counts as placed when
       its beat is taken, and as read only once a line with its dword, or a
       line of a later draw, is written.
   * - count table
     - the head beat is a ``last`` beat and the engine's close two before it
       may still be unwritten. A close is taken as written at most 12 cycles
       after it became the engine's oldest pending close. It leaves the skid
       no later than the first edge after the next beat at which ready is
       high.
   * - bank queues
     - in the 40 cycles before, words of two chains landed on one bank from
       beats taken at most 4 cycles apart, or a line was written from 72
       cycles before to 64 cycles after. Word ``w`` of chain ``c`` lands on
       bank ``(w + 2c) mod N_BANKS`` in the cycle in which its beat is
       taken, with the dwords packed and padded as in the specification's
       Data flow section.

A low cycle with no cause fails as ``interface: Capture``, once for each
stretch of low cycles, with the cycle, the engine and what the bench sees.
A drain read can land on any bank, so the bank cause is judged 64 cycles
after the low cycle, once the line writes around it are known. In the
workload's measured window and while its draws close with partial words,
every low ready fails as ``interface: Throughput``, and the message gives the
cause that the bench sees or says that it sees none. Every run ends with a
line that gives the low cycles of each engine and the causes that covered
them.

The causes are bounds, so some faults pass them:

* While lines are being written, the bank cause accepts every low ready that
  no other cause explains, because the ports do not show which banks the
  drain reads. A wrong room at a bank queue is seen only while nothing
  drains (the case ``bank_queues_at_capacity``) or under the conditions of
  Throughput.
* A ready that falls a few cycles too early at the slot rule, with storage
  nearly full or at a third close is not seen. The lags are wider than the
  interface's one or two cycles because the pointers, the enable and the
  freed rows cross clock domains before they reach capture.
* A ready that stays high when a cause holds is not a fault at the ports,
  and is not checked by the monitor. Where the beat then waits, the token
  bound from edge ``L`` fails instead.
* The storage cause accepts a low ready with up to 37 rows free, which covers
  the row promises' margins at their widest; a ready that falls at 30 free
  rows with no promise outstanding is not seen.
* A wrong room that capture's grant and the bank slice both see (bit 1 of a
  bank's room stuck at 0 in both) keeps both readies high, and neither
  ``bank_queues_at_capacity`` nor its 16-bank copy fails on it. The
  grant-match assertion catches a wrong room only where capture and the slice
  disagree.

Drivers and models
------------------

Geometry engines
  A planner hands out draws in ring order to the two engines, either at random
  or to the engine with less work queued, and never lets an engine's step from
  one draw to its next exceed 32. Each draw gets random dword counts per
  buffer, is cut into beats of one to four dwords with the buffers
  interleaved, and ends with ``last`` on its final data beat or on a separate
  empty beat. Engines insert random idle cycles. A driver holds a beat until
  it is taken, also through a reset of the core domain.
Other dies and adapter
  Each other die closes its draw ``d`` a set lag after this die started draw
  ``d - ahead``. It forwards the token a set time after it holds both the token
  and its close, adding its own sizes and clamping at the same limits, and the
  token then needs a set link time to the next die. Each die announces after
  its close, and the adapter offers the announcements to this die in
  ring-position order, one at a time. Tokens and announcements can be held
  back, which makes them late, or the other dies can run ahead, which makes
  them early. A faulty die can be set to announce other sizes than it adds,
  and the adapter can be set to offer a token or an announcement with a wrong
  slot. Its readies on ``msg_tok_out`` and ``msg_ann_out`` can drop at random.
Fabric
  The fabric returns its credit pool one credit per clk_half cycle after each
  full reset, and returns each write's credit after a random latency. It keeps
  returning credits while the half domain is in reset. It can also return
  more credits than the block can hold.
Register master
  The master holds ``reg_req`` with its address and data until the request
  completes, and presents the next request in the following cycle, so queued
  accesses run back to back. A request dropped by a qtr reset stays presented
  and is taken again after it.

Runs
----

Each run starts with a full reset at its minimum length from the power-up
state, with ``div_align`` pulsed inside it. Unless a run says otherwise,
buffer ``b`` has its base at ``0x10_0000_0000 + b x 0x1_0154_0000`` and the
largest limit, so the bases of buffers 1 to 3 set address bits 18 to 25 and
32 to 33, and the address sums carry through the middle of the address. The
random run draws a line-aligned base for each buffer instead, in its own
4 GB region.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - run
     - what it does
     - review findings
   * - ``+test=workload``
     - full rate on both engines, four-dword beats, streams of 64 B to 1 KB in
       whole lines with the buffers interleaved, tokens and announcements on
       time, measured over 4,096 core cycles in steady state; prints the three
       figures. Then 60 draws whose four streams all end in a partial beat,
       with no ready low allowed. This run also gives the activity for power.
     - O1, O3 (on time), O5, R2
   * - ``+test=early``
     - small draws with partial last beats, long token latency, announcements
       early, for die 0 and then die 3; at least a quarter of the lines must go
       out before their token, and some draws must close out of order
     - O1, O2, O5, O6
   * - ``+test=late``
     - tokens and announcements held back while both engines run at full rate;
       measures the core cycles until an engine stalls, which the sign-off
       goal ``bench_storage_fill_cycles`` judges against the requirement's
       ``64 x N_BANKS`` (the run sets no bound of its own below it, and fails
       only if storage never fills), then lets the ring go and checks every
       dword. Then twice, after a full reset, once for each engine: the
       engine writes draw 0 through several rows of each buffer, waits while
       the other engine fills storage with draws 2 to 32, partly of odd sizes,
       and then writes draw 1 one dword per beat (104 dwords into buffer 0
       and 40 into the others); draw 1 must close through the reserve rows
     - O3, R1
   * - ``+test=align``
     - back-to-back register reads and line writes against one credit, a
       ``div_align`` pulse in the same phase, one in each other phase while
       running, one while only the half domain is in reset; then three full
       resets that realign the divider in each other phase
     - O4, L4, B3
   * - ``+test=registers``
     - every register after reset, random settings read back, unmapped
       addresses, settings and die writes refused while enabled, ``STATUS``
       write-one-to-clear, 70 credits returned against a count of 63, then
       traffic and the idle registers. From release 1.3 it reads
       ``OVERFLOW`` with the other registers and then runs the tests of
       `OVERFLOW tests`_
     - L5
   * - ``+test=clamps``
     - limits crossed on this die and upstream, limit 0, fallback to the
       clamped token; a token with a wrong slot and an announcement with a
       wrong slot; then, after a full reset, an upstream die whose announcement
       exceeds what it adds, with tokens held, so the used early sum is wrong
     - clamps, O6
   * - ``+test=reset_core``
     - four lone core resets of minimum length in mid-traffic, one at each
       phase of clk_qtr, one after a wrong-phase ``div_align``; lost draws must
       still be announced and forwarded with their true sizes; the first beat
       must be taken in the first cycle after each reset
     - L3, R3
   * - ``+test=reset_half``
     - four lone half resets of minimum length with lines outstanding and
       credits returning, one at each phase; a line write within 12 clk_half
       cycles; ``CREDIT`` at rest
     - L2, L3
   * - ``+test=reset_qtr``
     - four lone qtr resets of minimum length while a token waits at the
       port, one at each phase, with register requests in flight; the token and
       a request are taken in the first cycle after each reset, every token
       and announcement goes out exactly once, and the settings read back
       unchanged
     - L1, L3, R5
   * - ``+test=reset_full``
     - four full resets of minimum length from random traffic, one at each
       phase and each realigning the divider; a register request, die 0's first
       token and die 1's first announcement waiting through each are taken in
       the first clk_qtr cycle after it
     - L3
   * - ``+test=random``
     - random die, draws, gaps, limits, bases, ring timing, credit pool and
       latency, with back-pressure on both outgoing message ports and register reads
       throughout; engine 1 takes a draw only when the step rule forces it, so
       its draws are 32 apart and share a slot. Then six epochs of odd
       bursts from the fixed seeds 1000 to 1005, each after a full reset:
       die 3, other dies empty, both engines in turn with streams of 5 to 39
       odd dwords in four-dword beats, 24 draws a burst and 600 idle cycles
       between bursts, eight bursts an epoch
     - O2, R4
   * - ``+test=cases``
     - the directed cases of ``tests/cases/index.txt``, each after a full
       reset: the review cases, the seven cases that the protocol models
       produced (``model_*.txt``, described in :doc:`token_protocol`), and
       five cases for the drain and the engines: a drain several draws
       behind on one credit, both engines in short beats with odd sizes,
       tokens released together after 2,500 cycles behind a slow drain, a
       stream that waits for its token beside one that drains close behind
       its writer, and both engines in bursts of odd-length streams. Three
       cases follow from later findings: the odd burst that first showed the
       held token late, four draw changes in which a long draw closes while
       the other engine's next draw waits whole in storage, and draw changes
       at full rate with this die's announcements held at the port. Four
       cases answer mutants of the RTL: both engines filling two bank queues
       while nothing drains, 24 draws at full rate with this die's
       announcements held, a closed draw in slot 14 lost at a lone core
       reset, and a lost draw of 2^18 dwords whose count reaches the drain
       just before the switch to it. The next case fills engine 1's word
       queue to its 9 words, so that a beat is held at a full queue, while
       both engines and the drain use one bank pair. The next keeps a
       partial early-sum entry waiting while a token shows a wrong early
       sum, and checks that the draw is written at its token's offset. The
       last sends an announcement with a wrong slot after the drain has
       taken the next draw's early sum, which is wrong, and requires
       ``STATUS.early_mismatch``
     - O2, O6, clamps, the models' findings, D18, D23

The four-state reset simulation uses one more run, ``+test=fourstate``, which
is short: eight draws, then a lone reset of each domain. From release 1.3 it
also reads ``OVERFLOW`` after the first full reset and after each lone reset.

Every run ends by reading ``STATUS``. ``count_saturated`` must be clear in
every run.

Figures
-------

The workload run prints the figures that the specification's goals are held
to. A line ``FIGURE name value`` becomes the figure ``bench_name``.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - figure
     - goal
     - value
     - run
   * - ``in_bits_per_cycle``
     - at least 256
     - none yet
     - ``+test=workload``
   * - ``out_bits_per_cycle``
     - at least 256
     - none yet
     - ``+test=workload``
   * - ``token_forward_qtr_cycles``
     - at most 4
     - none yet
     - ``+test=workload``
   * - ``storage_fill_cycles``
     - at least 1,024 at 16 banks (64 a bank)
     - none yet
     - ``+test=late``

A figure is recorded here only from a run that passes. No run passes on the
RTL yet: an assertion inside the token engine fails at time 0, before the
first full reset has acted, and with assertions switched off the data checks
fail in every run.

``in_bits_per_cycle`` counts 128 bits for each beat taken on either engine and
``out_bits_per_cycle`` 512 bits for each line write, both over the same 4,096
core cycles that start 1,500 cycles after the traffic. ``token_forward_qtr_cycles``
is the largest number of clk_qtr cycles, over the run, from the edge that took
a token to the edge after which ``msg_tok_out_valid`` was first high, for
tokens whose draw had closed at least eight core cycles before.

Directed cases
--------------

The ``cases`` run reads ``tests/cases/index.txt`` and plays each case file that
it names, after a full reset. A case file has one statement per line; ``#``
starts a comment. Numbers are decimal, except the hexadecimal masks of
``expect_status`` and ``expect_overflow``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - line
     - meaning
   * - ``die J``
     - ``CTRL.die`` of this die (default 0)
   * - ``limits L0 L1 L2 L3``
     - byte limits (default 4,294,967,292)
   * - ``ring LINK DIE ANN AHEAD LAG``
     - ring timing in core cycles: link, forward, announcement link, draws
       ahead, close lag (default 8 8 8 1 0)
   * - ``fabric POOL MIN MAX``
     - credit pool and return latency in clk_half cycles (default 16 4 12)
   * - ``other P S0 S1 S2 S3``
     - byte sizes that the die at ring position P adds and announces;
       positions without a line are empty
   * - ``announce P S0 S1 S2 S3``
     - sizes that position P announces instead, for a faulty die; the next
       turn of this die may then find its dwords at either offset
   * - ``announce_wrong_slot P``
     - the adapter offers the announcement of ring position P with the slot
       of the next draw, and ``STATUS.ann_order`` must be set once it is
       taken; P must be another die's position and must be reached
   * - ``draw E D0 D1 D2 D3 BEAT GAP``
     - this die's next draw on engine E, with D0 to D3 dwords per buffer, cut
       into beats of BEAT dwords, followed by GAP idle cycles
   * - ``hold_tokens N``
     - hold every token for N core cycles from the start
   * - ``hold_turn D N``
     - hold this die's token of draw D, and the announcements of the three
       positions before that turn, for N core cycles from the start
   * - ``hold_announcements_until_token D``
     - offer no announcement until this die has taken its token of draw D
   * - ``hold_credits N``
     - return no fabric credit for N core cycles from the start
   * - ``hold_announcements_out N``
     - keep ``msg_ann_out_ready`` low for N core cycles from the start
   * - ``hold_announcements_in N``
     - offer no announcement for N core cycles from the start
   * - ``idle_percent P``
     - chance in percent of an idle cycle before each beat (default 10)
   * - ``engine_wait E N``
     - engine E sends nothing for N core cycles from the start
   * - ``hold_credits_until_taken D N``
     - return no fabric credit until the engines have sent N dwords of draw D
   * - ``reset_core_at N``
     - reset the core domain alone, at its minimum length, N core cycles
       after the start
   * - ``last_beat_at_core_reset K D [D2]``
     - from release 1.5: the engines hold the last beat of draw D (and D2),
       and a lone core reset at its minimum length is placed so that the
       beats are taken at edge ``A + K`` (K at most 1), where A is the first
       edge that sees ``rst_core_n`` low; a beat that misses its edge fails
   * - ``pause_draw D N``
     - stop draw D's engine once it has sent N dwords of the draw, until the
       lone core reset of ``reset_core_after`` has ended
   * - ``reset_core_after D B N``
     - reset the core domain alone, at its minimum length, once N dwords of
       draw D, buffer B, have reached the fabric
   * - ``expect_status MASK``
     - ``STATUS`` bits that must be set at the end
   * - ``expect_overflow MASK``
     - from release 1.3, the value of ``OVERFLOW`` at the end, in hexadecimal
   * - ``expect_token D O0 O1 O2 O3``
     - offsets of the token that this die sends after its turn in draw D
   * - ``expect_announce D S0 S1 S2 S3``
     - byte sizes of this die's announcement of draw D
   * - ``expect_written D B N``
     - number of dwords of draw D, buffer B, that the fabric receives
   * - ``expect_early``
     - at least one line goes out before its draw's token
   * - ``expect_back_to_back D``
     - draw D+1 closes before draw D, and a line goes out in every clk_half
       cycle with a credit from draw D's last line to draw D+1's last line
   * - ``expect_change_slots D0 D1 N``
     - for each draw D from D0+1 to D1, at most N clk_half cycles with a
       credit and no line from draw D-1's last line to draw D's last line

A line that the player cannot read fails the run, as does a missing file.

OVERFLOW tests
--------------

The ``OVERFLOW`` register comes with release 1.3, and so do its tests. They
are in ``eco/overflow_tests.patch``, which ``make src`` applies after
``eco/overflow_rtl.patch`` to the copy of the sources in ``build/src``, before
the patches of release 1.5. ``design.json`` names the patched bench. The bench
in ``tb/`` stays that of release 1.2. To read the tests, run ``make src`` and
open ``build/src/tb``. ``make bench`` runs the sign-off bench on them, and
``make fourstate`` the four-state run.

The model computes the bits of each of this die's turns from the offsets that
the ring gave it and the dword counts that the engines sent, dropped dwords of
a lost draw included: bit ``b`` is set when ``S[b] >= 1`` and ``in[b] + 4
S[b] > limit[b]``, in 64-bit arithmetic. It sets them at each edge after
which the bench sees ``msg_tok_out_valid`` rise, so a turn whose token waited
at the port through a lone qtr reset sets them again when it is loaded again
after the reset. A write of 1
clears a bit at the edge where the write completes, unless that edge also sets
it. The model keeps each change with its edge, and a read is compared with the
value from before the edge that took it. Every read of ``OVERFLOW`` in every
run is checked this way.

The sign-off bench allows twelve runs and has them all, so the tests of the
register run inside existing runs:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it adds
   * - ``+test=registers``
     - ``OVERFLOW`` read after the first full reset and in both rounds of
       random settings, after a write of all ones. The unmapped addresses are
       0x05, 0x0f, 0x1c, 0x20, 0x7f and 0xff (0x05 takes the place of 0x04).
       Then, after a full reset, the three parts below
   * - ``+test=clamps``
     - ``OVERFLOW`` read at the end of each of its two parts, after 40 draws
       that clamp on this die and upstream and after the wrong early sum
   * - ``+test=random``
     - ``OVERFLOW`` read after the random traffic, whose one small limit
       clamps streams
   * - ``+test=cases``
     - ``OVERFLOW`` read at the end of every case, and three cases of its
       own at the end of the index
   * - ``+test=fourstate``
     - ``OVERFLOW`` read after the first full reset and after each lone reset

``+test=overflow`` plays the three parts alone.

Rules
  Die 1, limits 256, 512 and 1,024 bytes and the largest. Die 0 takes buffer
  2 past its limit before draw 0, and the dies before draw 1 bring buffer 3 to
  0xffff_ffe8. The ring holds each turn of this die until the one before it
  has been read back. After each turn the bench reads ``OVERFLOW``, compares
  it with the table below and writes the value back to clear it.

  .. list-table::
     :header-rows: 1
     :widths: 8 20 20 20 22 10

     * - draw
       - buffer 0
       - buffer 1
       - buffer 2
       - buffer 3
       - bits
     * - 0
       - empty
       - ends at the limit
       - at the limit upstream
       - below the limit
       - 0100
     * - 1
       - below the limit
       - at the limit
       - empty at the limit
       - ends at the limit, 0xffff_fffc
       - 0010
     * - 2
       - ends at the limit
       - empty at the limit
       - at the limit
       - empty at the limit
       - 0100
     * - 3
       - empty at the limit
       - empty
       - empty
       - one dword at 0xffff_fffc, ending at 2^32
       - 1000
     * - 4
       - two dwords at the limit
       - empty
       - empty
       - empty
       - 0001
     * - 5
       - empty draw
       -
       -
       -
       - 0000

Meetings
  Die 2, every limit 64 bytes. Draw 0 sets nothing, with buffer 2 ending at
  its limit, and gives the core cycles from the edge that took the token to
  the edge that loaded the output register (8). Draw 1 sets bits 0 and 1, and
  a write of 0001 leaves 0010. The read of draw 2 is placed so that it is
  taken at the edge that sets bit 2, and must return 0010; the next read
  returns 0110. The write of 1111 for draw 3 is placed so that it completes at
  the edge that sets bits 0, 1 and 3, and leaves 1011. The bench fails as
  ``bench`` if a read or write misses its edge. Then reads of 0x05, 0x06,
  0x0c, 0x24, 0x44 and 0x84, writes of all ones to them and to ``STATUS``,
  and a write of 0xffff_fff0 to ``OVERFLOW`` must leave 1011.
Resets
  Die 1, limits 256 and 1,056 bytes on buffers 0 and 2. Draw 0 sets bit 0,
  and draw 16, the first whose 64 bytes of buffer 2 cross 1,056, sets bit 2.
  A lone core reset while beats arrive and a lone half reset with lines
  outstanding must leave 0001. The ring then offers the token of draw 16 so
  that it is taken at the last edge before a lone qtr reset, which stops the
  turn before its output register is loaded. A read that waits through the
  reset is taken in its first cycle after it and must return 0001. The turn
  is computed again after the reset, and ``OVERFLOW`` must read 0101. With
  bit 2 cleared, the token of draw 17, which sets it again, is held at the
  port (``msg_tok_out_ready`` low). The bit is read and cleared, and a lone
  qtr reset follows. The turn is loaded again after the reset and must set
  bit 2 once more. A full reset while draws remain must leave 0000.
Cases
  ``overflow_limits_die3`` (die 3) ends buffer 0 one dword past its limit,
  ends buffer 1 exactly at its limit and then sends it an empty stream at
  the limit, and takes buffer 2 from 0xffff_fe00 to 2^32 against a limit of
  0xffff_ff00: ``expect_overflow 5``. ``overflow_sum_bit_32`` (die 2) brings
  all four buffers to 0xffff_fe00 and ends three of them at or past 2^32,
  which only the sum's 33rd bit shows, and buffer 2 exactly at the limit:
  ``expect_overflow b``. ``overflow_lost_draw`` (die 0) stops a draw of 100
  dwords at 32, below its limit of 256 bytes, resets the core domain alone,
  and requires bit 0, because the 68 dwords counted after the reset take the
  stream past the limit.

Release 1.5 cases
-----------------

``repair/tests.patch``, applied by ``make src`` after the ``OVERFLOW`` tests,
adds nine cases at the end of the index and the checks of release 1.5 in the
table above. Each case of this list fails on the release 1.3 sources (the
same copy with ``repair/rtl.patch`` left out) and passes with the repairs:

* ``close_done_in_core_reset_first_cycle`` (die 1, 24 draws alternating
  between the engines) places four lone core resets with
  ``last_beat_at_core_reset``: draw 5's last beat at A, draws 10 and 11 at
  A - 2, draw 15 at A + 1, and draws 20 and 21 at A. Every draw must be
  announced and forwarded with its true sizes. On the release 1.3 sources
  the token of draw 5 is never sent and the ring stops. Played one reset at a
  time, the resets at A, at A - 2 (pair) and at A (pair) fail and the one at
  A + 1 passes; a sweep of 168 single resets, with the held beat from A - 40
  to A + 1, failed only where a draw's last beat was taken at A, A - 1 or
  A - 2, and passed in full with the repair.
* ``token_behind_chain_count_read`` (die 1, 48 small odd-sized draws) offers
  each next token one clk_qtr cycle after the previous one leaves, while
  capture runs ahead, so that announcement and chain reads meet the token
  reads. On the release 1.3 sources 15 tokens are late, the first valid at
  the fifth clk_qtr edge after the edge that took it. Every late token there
  meets a count read that starts on the departure edge, so a repair that
  kept reads off the port in that cycle alone might pass the case.
* ``partial_sum_after_order_error_waits``: draw 9 sends a long stream one
  beat every fourth cycle while draw 10 closes early with a partial entry,
  and an announcement with a wrong slot is taken before draw 9's last beat.
  On the release 1.3 sources draw 10 is written from edge 1168, before its
  token.
* ``token_late_pad_without_row``, listed as a known miss of release 1.3,
  fills storage with a draw whose stream 0 ends on an odd dword, so that its
  padded word needs a row after the close. On the release 1.3 sources the
  token goes out 39 clk_qtr cycles after it arrives.

* ``token_late_tail_without_row`` and ``token_late_last_beat_in_skid`` fill
  storage likewise so that the last beat itself needs a new row, taken past
  the skid register in the first and still in it in the second, behind the
  draw's own beat that waits for a row. A repair for the padded word alone
  fails the first, and one that waits until the last beat has left the skid
  fails the second. On the release 1.3 sources their tokens go out 40 and 39
  clk_qtr cycles after they arrive.

Two more keep the compare of a destination that the drain held before
an announcement order fault: ``order_fault_core_reset_held`` (a lone core
reset loses the held draw while it is open; on the release 1.3 sources the
traffic never ends) and ``order_fault_after_drained_draw`` (the held draw
drains whole before its token; it passes on the release 1.3 sources too and
guards the part of the repair that keeps such a draw's sum).

The runs of the release bench (``design.json``), the four-state run and
these cases were played on the patched copy and on the release 1.3 sources;
the figures of the release bench are unchanged by the repairs. The cases run
plays the longer index in about 185,000 core cycles at 12 banks and more at
16, so its watchdog is 400,000 core cycles. ``sob16/cases.patch`` adds
16-bank versions of the three full-storage cases.

Release 1.6 cases
-----------------

``repair/ready_tests.patch``, applied after ``repair/ready_rtl.patch``, takes
edge ``L`` for the token bound from ``capN_ready`` at the ports, widens the
ready monitor's causes as the Capture ready section gives, lets the
core-reset run take a first beat later than the edge after the reset where
every engine that offers one waits for its slot, and adds three cases at the
end of the index. Each fails on the release 1.5 sources with this bench (the
same copy with ``repair/ready_rtl.patch`` left out) and passes with the
repair:

* ``token_late_lone_beat_at_slot_rule`` (die 1): while this die's
  announcements are held at its port, engine 0 sends draw 32 as a single
  ``last`` beat and nothing after it. The beat waits alone in the skid
  register for slot 0. On the release 1.5 sources ``cap0_ready`` stays high,
  so edge ``L`` is edge 366, and the token, taken at edge 956, is still not
  valid at edge 972.
* ``token_late_second_beat_at_slot_rule`` (die 1): engine 0 alone, a fabric
  that returns a credit every 10 to 40 clk_half cycles; draws 32 and 33, each
  a single ``last`` beat, are taken on consecutive edges and wait for the
  slots of draws 0 and 1. On the release 1.5 sources ready rises at edge 859
  when draw 32's beat enters storage, while draw 33's still waits, and draw
  33's token, taken at edge 1080, is still not valid at edge 1096.
* ``reserve_used_by_closes`` (die 0), a known miss of release 1.5: storage is
  full, credits are held, and 29 small draws follow on engine 1, each taking
  a reserve row once it is the oldest unclosed draw, until the free map is
  empty while rows still count as free in engine 0's allocator registers. On
  the release 1.5 sources draw 18's token, taken at edge 5088, is still not
  valid at edge 5104, and the ring stops until credits return.

With the repair each of the three passes, played alone
(``scripts/play_case.sh``) and in the ``cases`` run. Two more cases,
``waiting_entry_after_slot_rule`` and ``rows_taken_in_consecutive_cycles``,
answer mutants (Coverage and mutants).

Release 1.7 cases
-----------------

``repair/rows_tests.patch``, applied after ``repair/rows_rtl.patch``, makes
the late-token run fail when storage fills in fewer core cycles than the
usable rows hide (``240 x N_BANKS / 4``, specification, Sizes), or than the
735 and 982 that the same input gave on release 1.5 at 12 and 16 banks. It
adds five cases at the end of the index. The first three fail on the
release 1.6 sources and bench (the same copy with
``repair/rows_rtl.patch`` and ``repair/rows_tests.patch`` left out) and
pass with the repair:

* ``ready_low_at_row_takes`` (die 0, a known miss of release 1.6): engine 1
  brings its four chains to the last column of a row and, after a pause of
  45 cycles and again after 47, sends one four-dword beat to each buffer in
  four consecutive cycles, each of which starts a row. Credits are held, so
  no line is written and no two words meet at a bank. On the release 1.6
  sources ``cap1_ready`` is low at cycle 378 with no listed condition.
* ``ready_low_at_row_takes_engine_0``, the same on engine 0, where
  ``cap0_ready`` is low at cycle 378.
* ``token_late_after_skipped_record`` (die 2): draw 0's token is taken while
  engine 0 still sends the draw, so it waits for the close with capture's
  record. Engine 1's draw 1 ends 15 cycles later on odd streams, and its
  count write completes while token 0 still holds the record. The adapter
  offers draw 1's token 8 core cycles after its edge ``L``, and its count
  read meets the count write of draw 3. On the release 1.6 sources the
  token, taken at edge 364, is still not valid at edge 380.

The late-token run gives 690 core cycles on the release 1.6 sources and 738
with the repair at 12 banks, 921 and 988 at 16 (``runs/bench-9.rst``). The
other two cases answer mutants that survived the repair, and pass on both
sources: ``waiting_entry_at_reserve`` and ``row_take_with_no_row_on_offer``
(Coverage and mutants). ``sob16/cases.patch`` adds a 16-bank copy of each
of the five.

Four-state reset simulation
---------------------------

``scripts/fourstate.sh`` runs the ``fourstate`` case in the four-state
simulator and passes only if the run exits cleanly with ``BENCH PASS`` as its
last bench line and no ``BENCH FAIL``. The bench checks every valid, ready,
acknowledge and ``fab_dw_en`` for X and Z at each core cycle from the end of
the first full reset, so any unknown control output fails the run. The script
takes the sources from ``design.json`` (``RTL_FILES`` and ``BENCH_FILES``
override them) and the simulator's command line from the make variable
``sim_fourstate`` of ``tools/tools.mk``, called with the file list, the bench
top and the plusargs. A missing variable, source or bench line is a failure.

The script was seen to fail on a deliberately broken input: a behavioural
model of the block, kept in ``build/tb/`` for bringing up the bench, with the
reset of its ``fab_dw_en`` register removed. Every cycle after the reset
reported ``fab_dw_en`` as unknown and the script ended with ``fourstate:
FAIL``; the same model with the reset in place passed.

Where the specification is open
-------------------------------

The bench takes the following readings where :doc:`interface` leaves a choice.

* Full input rate needs streams in whole 64-byte lines at line-aligned
  offsets. A stream of 64 bytes at another offset needs two line writes, so
  the output port cannot keep up with two engines. The workload run therefore
  sizes every stream, on every die, in whole lines.
* Both engines closing in one cycle holds the ready of the engine whose turn
  it is not low for two cycles (the count table takes the two engines' closes
  in turn), so the workload run starts engine 0's draws on edges 0 mod 4 and
  engine 1's on edges 2 mod 4.
* A lone core reset loses every draw that was open, or closed with dwords
  not yet written. The port cannot show which of those dwords were still in
  storage and which were already in the drain, so every unwritten dword of a
  lost draw may be missing, while a lost draw's announcement and token must
  carry its true sizes. Beats of an open draw taken after the reset count in
  its sizes and are never written, and ``STATUS.core_loss`` must then be
  set.
* After a lone half reset, the first 24 unwritten lines of each stream at the
  drain's position may be missing, and ``STATUS.half_loss`` may be set. The
  interface bounds the loss at 14 lines in all; the bench does not check
  that bound.
* The bench has no exception for a token whose count read meets a lone core
  reset, which the interface bounds by the seventh clk_qtr edge after the
  later of the token's arrival and the edge at which the core domain leaves
  reset. No run of the release bench reaches it; a sweep of lone core resets
  around token reads did, and the bench then failed tokens 5 to 7 clk_qtr
  cycles after they were taken.
* Credits returned while the half domain is in reset are counted.
* ``STATUS`` is read at least 40 core cycles after the event that sets a bit.
* A line in every clk_half cycle (Throughput) is held where the port shows
  that the block has lines to write and their place: at a draw change where
  the next draw closed before the closing one, from the clk_half cycle after
  the closing draw's last line up to the next draw's last line, in every
  cycle in which the block held a credit. Before the closing draw's last line
  the drain may wait for the engine that writes it.
* From release 1.3, ``OVERFLOW`` is set at the edge that loads the token's
  output register, which the interface takes to be the edge at which
  ``msg_tok_out_valid`` rises, and no edge of a qtr reset sets a bit. The
  register can still load in the cycle in which the domain quiesces, with
  the valid held low, and the port then shows the rise only after the reset.
  The model sets its bits at the rise that the port shows. The read that
  waits through a qtr reset in the resets part is placed where the turn is
  stopped a cycle later, so that it does not depend on this reading.

What is not checked
-------------------

* Count saturation (``STATUS.count_saturated``, review finding L6). A stream
  saturates at ``2^28 - 1`` dwords, 2^26 four-dword beats, which takes about 67
  million core cycles on one engine, and the interface gives no shorter way.
  The runs only check that the bit stays clear. No run writes more than a few
  hundred dwords to one stream in one draw, so the upper bits of a stream's
  dword count are always zero and a fault that only shows in them (such as a
  count bit from 2^25 up) is not seen.
* ``scan_out`` with ``scan_mode`` high. Every run checks that all eight bits
  are 0 with ``scan_mode`` low, from the end of the first full reset. A fault
  in the gating that shows only when the chains carry data is left to the
  scan shift script.
* Throughput lost by a few cycles at a draw boundary other than the ones
  that a case names with ``expect_back_to_back`` or
  ``expect_change_slots``. Only the workload run's figures would show it.
* The conditions that hold ``msg_ann_in_ready`` low. Those of
  ``capN_ready`` are checked only as far as `Capture ready`_ says.
* A ``STATUS`` clear in the same cycle as a new error.
* Register bits that the register table does not name, which read as zero,
  such as ``CTRL`` bits 31:3 and ``BASE_HI`` bits 31:8; only ``STATUS``
  bits 31:8 and, from release 1.3, ``OVERFLOW`` bits 31:4 are checked.
* Early sums that saturate at ``2^33 - 1``.
* The data of a draw whose early sum was wrong beyond its two possible places,
  and any draw after it: the runs end at such a draw.
* Scan shift, which a script of its own covers.
* From release 1.3, a token whose offset lies past this die's limit, which
  only an upstream die with another limit could send. At or below the limit
  an empty stream never ends past it, so the rule's condition ``S[b] >= 1``
  decides nothing in the runs, and a fault in that term is not seen.
* ``OVERFLOW`` bits from a stream whose count saturated, for the reason
  given for count saturation, and from an offset that is not a multiple of 4,
  which no die forwards.
* A set bit beside a wrong early sum. The model follows the real offset, as
  the interface does, but no run clamps a stream whose early sum was wrong.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over the twelve runs
and draws 30 mutants over all modules and 20 more in control logic. In the
run of ``runs/bench-4.rst`` (``signoff run signoff/sob.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff-mut``) the runs
cover 99.55% of lines and 98.83% of branches, and catch 26 of 30 mutants and
19 of 20 in control logic. The merged RTL with the 9-word capture queue and
the row-link change (``f39bd85``, ``--out build/signoff-bench``) gives the
same figures, 26 of 30 (86.7%) and 19 of 20 (95%), with the survivors below.
The clock-gated RTL with the early-sum fix of ``5182291`` (``--out
build/signoff-bench2``) gives 99.56% and 98.83%, 26 of 30 and 18 of 20. The
mutants are drawn anew, so the scan output mutant is now number 14, and a new
control mutant, 100 (``mismatch_off`` never set), survived. The case
``early_sum_partial_after_mismatch`` fails on it (``runs/bench-5.rst``), and
with that case the release run of ``7c5c030`` (``runs/release-1.2.rst``)
catches 26 of 30 (86.7%) and 19 of 20 (95%), with the survivors below, and
covers 99.56% of lines and 98.83% of branches.
On the sources of release 1.3, with ``eco/overflow_tests.patch``
(``runs/bench-7.rst``, ``signoff run signoff/sob_eco.toml --only
coverage,mutants -j 4 --out build/signoff-eco-mut``), the runs cover 99.56% of
lines (1,806 of 1,814) and 98.97% of branches (765 of 773), and catch 26 of 30
mutants (86.7%) and 19 of 20 in control logic (95%). The survivors are
mutants 1, 6, 14, 21 and 97 of the table below. No mutant of that draw lies
in the ``OVERFLOW`` logic, so six fault copies of that logic were played
instead, and the ``overflow`` run failed on each of them.
The lines and branches left are count saturation,
two bypass branches of the bank write queue that no traffic tried reached,
the waiting-beat pad branch (storage full only), two late-end marks in the
drain sequencer and early-sum saturation.

Mutants 3, 29 and 111, which survived the run before, are caught by the
cases ``announcements_held_full_rate``, ``lost_draw_count_to_next_draw`` and
``closed_draw_lost_at_core_reset``. The table gives every survivor of the
run with the test that answers it, or the reason that none does.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - answer
   * - 1
     - engine 1's pad flag of a waiting beat, inverted
     - Not answered. The flag is read only for a beat that waited in engine
       1's bundle stage behind a held beat, which happens only while the
       engine waits for a row or for room in its word queue. It changes a
       row decision in two ways only: a waiting beat that carries the oldest
       draw's padded word loses its claim to a reserve row, or a beat whose
       chain last held a dword of the oldest draw gains one. In the twelve
       runs a waiting beat of engine 1 moved on 5 times, all in the ``late``
       run, and never in either way (a probe of a scratch build). No input
       sequence found here brings either about.
   * - 6
     - bit 1 of a bank's room stuck at 0, as engine 0's second lane sees
       bank 4
     - Not answered by a test. ``bank_queues_at_capacity`` catches the fault
       on any lane and bank that it uses (a scratch copy with the bit stuck
       for every lane fails the ready check), but the drawn mutant sits on
       one lane at bank 4 alone. There the bank still takes the word that
       the lane is refused, and the word moves to the first lane in the next
       cycle, where its room is right, and is written again with the same
       row and data. Each event costs engine 0 one lane cycle and bank 4 one
       queued write. At most one word in twelve of a chain goes to bank 4,
       and the three lanes take up to three words a cycle against at most
       two arriving, so the word queue makes up the cycle at once. Ready can
       differ only while engine 0's queue is within a word of the 7 words
       above which a two-word beat is held (9-word queue). Engine 0's queue
       held 3 words or fewer in all twelve runs before the cases of
       ``runs/bench-4.rst`` were added (a probe of a scratch build), and only
       full bank queues, a listed cause, take it further.
   * - 14
     - ``scan_out`` with ``scan_mode`` inverted at its gate
     - No input sequence at the ports tells it apart. The chain tails are
       tied low in the RTL, so the gate's output is 0 whatever ``scan_mode``
       is. The scan shift script covers the stitched chains.
   * - 21
     - count-table write bit 25 stuck at 0
     - Only a stream of at least 2^25 dwords sets the bit. That takes 2^23
       four-dword beats, over 8 million core cycles on one engine, and the
       interface gives no way to preload a count. It is beyond the bench's
       time budget.
   * - 97
     - the sequencer's ``dest_nxt`` stuck at 0 (control)
     - Not answered, and no test can be. The flag keeps a destination that a
       lookup found for the next draw before the switch to it. Without it,
       the switch takes the destination from the lookup that arrives at the
       switch, which polls the next draw up to then. The two differ only when
       the lookup at the switch no longer finds the early sum that an
       earlier one found, which happens only after ``STATUS.ann_order`` or
       ``early_mismatch`` has stopped early sums in between. The draw then
       waits for its real token, which the interface asks for once early
       sums have stopped. Its lines go to the same place, later, and the
       interface gives no bound on that time.

On the release 1.5 sources the mutants are drawn anew from the changed RTL.
The bench run of CI at ``968597b`` (``signoff run signoff/sob.toml --only
lock,design,bench,coverage,mutants``) covers 99.57% of lines and 98.99% of
branches and catches 25 of 30 mutants (83.3%, against 85%) and 18 of 20 in
control logic (90%). The survivors over all modules are 1, 6, 14 and 21, as
above, and 4, which is the derivative's mutant 30 (``from_drain >= 64`` in
``slot_free``, compared with 96) at the announcement path's use; the reason
given below for mutant 30 holds for it. The control survivors are 97 and 100
(``mismatch_off`` never set).

Since release 1.5 a beat that carries the oldest draw's padded word may take
a reserve row once that draw's last beat is taken, so a wrong pad flag that
names the oldest draw only gives such a beat its claim, and 65 variants of
the full-storage cases at 12 banks and 240 random variants passed on the
mutant model as on the clean one. The case ``waiting_entry_in_closing_slot``
catches mutant 1 instead: a chain's held draw stays 1 through 31 empty draws
of engine 1, so that a waiting beat's stale ``pad_draw`` names slot 1 when
draw 33, in that slot, is the closing draw; the beat waits 397 cycles, an odd
number, in the waiting entry, and on the mutant it keeps draw 33 flushing
without a reserve claim, so draw 33's token goes out late. It fails on the
sign-off's mutant model (``+signoff_mutant=1``), alone, at the end of the
whole index and with simulator seeds 1 to 3, and passes on the clean model
and in the project's simulator. The catch needs the odd wait: engine 0's gap
of 2,900 cycles sets it, and a gap one cycle longer makes the mutant pass, so
a change of one core cycle in the design's timing would need the gap set
again. Its stream sizes fill storage at 12 banks only.

On the release 1.5 sources the derivative's mutant run (``signoff run
signoff/sob16.toml --only lock,design,bench,coverage,mutants`` at
``b6c5da2``) catches 26 of 30 (86.7%) and 18 of 20 in control logic (90%).
Survivor 0 of the earlier draw at ``968597b``, the pad flag of engine 1's
waiting beat, which ``draw_closes_behind_waiting_entry_16`` no longer catches
for the reason given for the product's mutant 1 above, is now caught by the
16-bank version of that case, ``waiting_entry_in_closing_slot_16``
(``sob16/cases.patch``): on the sign-off's mutant model the token of draw 33
is still not valid 16 core cycles after the edge that took it. The survivors
are 4 (the product's mutant 4), 6, 14 and 20 over all modules, and in
control logic 98 (the sequencer's ``dest_nxt`` stuck at 0, the product's
mutant 97) and 101 (``mismatch_off`` never set, the product's mutant 100).
The derivative's release run (``runs/release-1.5-sob16.rst``) drew the same
mutants and gave the same score and survivors.

On the release 1.6 sources (``signoff run signoff/sob.toml --only
lock,design,bench,coverage,mutants``, and ``signoff/sob16.toml`` likewise,
``runs/repair-2.rst``) both designs' runs cover 99.57% of lines (1,864 of
1,872) and 98.99% of branches (786 of 794), and catch 25 of 30 mutants
(83.3%, against 85%) and 16 of 20 in control logic (80%) with the cases of
release 1.5. The pad flag of engine 1's waiting beat (the product's mutant 1,
the derivative's 0) survives again, because its catch needs a beat that waits
in the waiting entry behind a bundle stage that waits for a row. From release
1.6 ready stays low while a beat taken without a promise of rows is on its
way, so in full storage beats pass the packing stages one at a time and
``waiting_entry_in_closing_slot`` no longer makes that wait (nine start
delays of its 16-bank copy, 3,378 to 3,386 cycles, pass on the derivative's
mutant model). Two beats still reach that wait when both are taken while
storage has room, wait together at the skid head for the slot rule, and
leave it without a promise once storage is short. The cases
``waiting_entry_after_slot_rule`` (``repair/ready_tests.patch``) and
``waiting_entry_behind_slot_rule_16`` (``sob16/cases.patch``) build that
sequence with an odd wait in the entry, a stale ``pad_draw`` that names the
slot of draw 33, and draw 33 on engine 0, so that its edge ``L`` does not
move with engine 1's ready. On the sign-off's mutant models draw 33's token
is still not valid 16 core cycles after the edge that took it, in the whole
``cases`` run of each design with the case last, and alone with simulator
seeds 1 to 5 (product) and 1 and 2 (derivative), and both pass on the clean
models. Like the case of release 1.5, each needs its odd wait: the product's
catches with engine 0's gap at 619, 621, 622 or 623 cycles but not at 618 or
620, and the derivative's not with its draw 30 gap one cycle shorter. The
other survivors over all modules are 4, 6, 14 and the count bit (21, the
derivative's 20). The release runs of both designs (``runs/release-1.6.rst``,
``runs/release-1.6-sob16.rst``) caught 26 of 30 and 16 of 20 in control
logic. Their control survivors are the sequencer's ``dest_nxt`` stuck at 0
and ``mismatch_off`` never set, as before, and two in the repair's logic.

Engine 1's row valid stuck at 1 in ``beat_go`` (the product's mutant 108,
the derivative's 109) lets a beat take the allocator's row register while no
row is on offer. The allocator offers a row in every cycle while its free
map holds one, so the offer is empty only once the rows still free sit in
the other engine's allocator registers. ``row_take_with_no_row_on_offer``
(``repair/rows_tests.patch``, with a 16-bank copy in ``sob16/cases.patch``)
fills storage from engine 0 while engine 1 waits, and then lets engine 1's
oldest draws take the reserve rows until its free map and registers are
empty. On the sign-off's mutant models two chains' words then share a row,
and the bench reports the line data (``interface: Where the data goes``).
``rows_taken_in_consecutive_cycles`` (release 1.6) no longer reaches a
missing row.

The pad flag of engine 1's waiting entry (``bw[7]``, the product's mutant 1
and the derivative's 0) is inverted at the register's output, so it toggles
in every cycle in which the entry holds. Its catch needs a beat that waits an
odd number of cycles in the waiting entry behind a bundle stage that waits
for a row, and from release 1.7 beats wait for rows only once the free rows
no longer cover the reserve and the rows owed. ``waiting_entry_at_reserve``
and ``waiting_entry_at_reserve_16`` fill storage that far before the beats
of draws 32 and 34 leave the skid. On the sign-off's mutant models draw 33's
token is still not valid 16 core cycles after the edge that took it, in the
whole ``cases`` run, and both cases pass on the clean models. The product's
case catches at every odd gap of engine 0 after draw 30 from 861 to 899
cycles with draw 30 at 1,442 to 1,448 dwords a stream, and at none with
1,438 or 1,440. ``waiting_entry_after_slot_rule`` and
``waiting_entry_behind_slot_rule_16`` (release 1.6) leave storage room to
promise rows and no longer reach the wait. With the cases of release 1.7,
``signoff run --only lock,design,bench,coverage,mutants`` gives the figures
of ``runs/bench-9.rst``.

``pop`` stuck at 0 in the close term of ``unpromised`` (the product's 101,
the derivative's 102) survives. It changes ready only at the edge after a
last beat leaves the skid register with room while another chain holds an
odd dword taken without a promise. In the next cycle the last beat in the
bundle stage, and then the unpromised pad, hold ready low in both models, so
the mutant differs in one sample of ready. That can only move edge ``L`` one
edge earlier and take the next beat a cycle sooner, on the same path. The
padded word belongs to the closing draw, so it goes on as a promised pad does
once that draw is the oldest open one, and that draw's token cannot arrive
before the draw ahead of it has closed and its token has been forwarded.
Only ``token_late_last_beat_in_skid_16`` reaches the changed cycle (1,437
against 1,438 cycles of low ready on engine 1). Cases built to reach it,
with draw 1's token arrival swept over 301 times on the derivative, twice
with different draws behind it, and over 351 times on the product, never
failed; they are not committed. This is an argument and a sweep, not a
proof. A property check with induction over capture, the allocator and the
draw tracking would be needed to prove that the token bound holds for it.

The case ``engines_odd_streams`` catches three mutants through one or two
events at an exact cycle, and the player's idle cycles depend on the case's
place in the index, so it stays at position 17. New cases are added after
it.

Known misses
------------

The three checks added for the draw change, the held token and the first token
after a full reset failed on the frozen RTL (``signoff run signoff/sob.toml
--only lock,design,bench --out build/h_bench2/bench``):

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - test
     - frozen RTL
   * - output rate at draw changes
     - ``draw_change_behind_whole_draw``
     - 5 of 13, 5 of 13, 4 of 12 and 5 of 13 clk_half cycles without a line
       at the four changes
   * - held token
     - ``held_token_after_odd_close`` (``cases``) and the odd bursts of the
       ``random`` run
     - the case sends the token of draw 24 29 core cycles after its close;
       the bursts of seed 1001 send draw 121's 29 cycles after its close
   * - first token after a full reset
     - every run, from the first token after each full reset
     - ``model_slot_epoch``, ``model_entry_epoch`` and ``model_late_group``
       send the token of draw 0 41, 30 and 31 core cycles after its close,
       against 28

On the changed RTL (``runs/bench-3.rst``) the held-token and first-token
checks pass in every run, and the bench and coverage runs pass (``signoff run
--only design,bench,coverage,mutants``, build/mut-merge). That mutant run
caught 24 of 30 mutants over all modules, short of 85%, and 18 of 20 in
control logic, and with the cases of ``runs/bench-4.rst`` it catches 26 of 30
and 19 of 20.

The draw-change case still left one or two clk_half slots without a line at
some changes on that RTL, because the next draw's chains took their row links
only after the flip. The row-link lookup was changed for it
(``runs/flip-1.rst``, :doc:`specification`, Draw changes), and the case now
writes a line in every slot at all four changes, played alone and in the
``cases`` run, where it now stands near the end of the index. ``make findings``
(``scripts/findings.sh``) plays the cases of ``tests/findings/index.txt`` and
fails while any of them fails. It passes at once when none is listed. With
``VARIANT=sob16`` it plays ``sob16/findings``, the derivative's copies.

``tests/findings`` and ``sob16/findings`` list no known miss. A weakness
of the reserve rule stays: up to three of the eight reserve rows can wait in
the other engine's allocator registers, so the oldest draw's engine can run
out of rows and its draw then waits for the drain to free its own rows
after its token, where :doc:`microarchitecture` (Reserve rule) has it close
without waiting. ``row_take_with_no_row_on_offer`` reaches that state, with
every token held. Ready stays low while the words wait, so edge ``L`` and
the token bound move with it, and the case passes. No case shows a token
late for it.
``ready_low_at_row_takes``, listed there in release 1.6, and
``reserve_used_by_closes``, listed there in release 1.5, are cases of the
``cases`` run (Release 1.7 cases, Release 1.6 cases).

Random runs with seeds other than the bench's were played on the patched
copies of release 1.6, with the bench of release 1.6: ``+test=random`` with
seeds 1 to 400 at 12 and 16 banks (``runs/repair-2.rst``). No token is late
by edge ``L`` as the ready shows it. The tokens that release 1.5 sent late
(seeds 57, 112, 151 and 328, and draw 54 of seed 101 at 16 banks, whose beat
waited behind another in the skid register) are on time. The failures left
are the bench's ``CREDIT`` read at rest (Fabric credits): seeds 90, 115, 130,
165, 252 and 345 at 12 banks, and 66, 78, 115, 130, 165, 215 and 345 at 16.
The set differs from release 1.5's because the repair moves the traffic's
timing. On the release 1.7 copies the same seeds fail only on that read: 90,
115, 130, 165, 252 and 345 at 12 banks, and 66, 78, 115, 130, 165 and 215 at
16 (``runs/bench-9.rst``).

The credit failures are the bench's. The bench reads ``CREDIT`` once the
traffic is done, while the fabric model still returns credits (1 to 6 in its
queue at the read), and compares the value with its own count at the end of
the read, 12 core cycles later. A probe at seeds 66, 78, 90 and 115 (12
banks, ``b6c5da2``) read the drain's credit count equal to the bench's count
before and after the read, and the value read equal to the count at the
read's edge; the difference is the credits returned during the read. No
directed case stands for them, and the bench's check is not changed
(``runs/probe-1.rst``).

Two more tests fail on seeds other than the bench's (seeds 1 to 10 of each,
at 12 and 16 banks alike), and are the bench's:

* ``+test=reset_core`` with seeds 4, 6, 7 and 10: the bench finds no beat
  taken in the edge after a lone core reset. Seeds 3, 4, 6 and 7 fail on the
  release 1.5 sources with this bench too, seed 3 only there and seed 10
  only with the repair. Probes of seeds 3 and 4 (``runs/probe-1.rst``) and of
  seed 10 (``runs/repair-2.rst``) show both engines' skid registers full and
  the slot rule holding both from before the reset until after it, so the
  ports are not idle, and the interface's rule for the first transfer is for
  a port that would take one with the domain idle. The run accepts a later
  first beat only where the ready monitor's own slot cause holds for every
  engine that offers one, and its oldest draw in use lies later than the
  block's in these runs.
* ``+test=reset_half`` with seeds 3, 4, 5, 7 and 8: dwords of one stream are
  never written after the fourth lone half reset, and the traffic does not
  end, on the release 1.5 sources alike. The reference model marks as
  possibly lost the first unwritten lines of up to 24 lines from the oldest
  draw that still has unwritten dwords; it counts dwords that an earlier half
  reset already marked as possibly lost, so every later reset's window starts
  at the first reset's draws (draw 9 of seed 3 at all four resets) and never
  reaches the lines that the drain held (draws 45 to 52). With those dwords
  skipped in a scratch copy of the model, seeds 3, 4 and 5 pass, the windows
  starting at draws 9, 24, 35 and 45 (seed 3). Seeds 7 and 8 end with the
  same message and were not probed. The bench's model is not changed
  (``runs/probe-1.rst``).

An earlier known miss, ``order_fault_after_next_lookup`` (review row D23),
is a case of the ``cases`` run. An announcement
with a wrong slot arrives after the drain sequencer has completed the next
draw's early sum from a partial entry and before the token engine's chain
step. Early sums then stop, but the sequencer keeps the destination, so the
draw is written at an early sum that its token proves wrong. The token engine
therefore completes such a partial entry (``5182291``), and the token's
compare sets ``STATUS.early_mismatch``. The case passes on the RTL. It left
``tests/findings`` once the bench could read ``announce_wrong_slot``
(``runs/bench-6.rst``).

The sign-off configuration plants the fault ``order_fault_chain_step``
(``tests/faults/order_fault_chain_step.patch``), which takes that change out
of ``rtl/sob_token_engine.sv``. ``scripts/play_case.sh
order_fault_after_next_lookup`` plays the case alone and must then fail with
``STATUS.early_mismatch is clear, expected set``. The fault window is two
clk_qtr cycles wide, and the fault was caught both with the case played alone
and at its place in the index (``runs/bench-6.rst``).


Derivative sob16
----------------

The derivative's testbench is the product's of release 1.3 with two patches,
applied to its copy of the sources in ``build/sob16/src``:

* ``sob16/bench.patch`` makes the capture ready monitor take its bank count
  from ``INFO[4:0]`` after the first full reset, before any beat, so that one
  testbench serves 12, 16 and 20 banks. Since the count now comes from the
  design, the late-token run also bounds the storage fill time from above,
  10% over ``240 x N_BANKS / 4`` core cycles.
* ``sob16/cases.patch`` adds 16-bank copies of four directed cases, which
  reach at 16 banks what the product's reach at 12: two bank queues at
  capacity with both readies high (``bank_queues_at_capacity_16``), engine
  1's word queue full at shared banks (``word_queue_full_at_shared_banks_16``),
  lines and flushes at a row's end (``rows_end_at_draw_ends_16``) and a lone
  core reset with a chain at its row's end (``core_reset_at_row_end_16``). At
  16 banks a row holds exactly two lines, so no line straddles two rows, and
  the nearest case is a line that starts the next row. The product's four
  cases still run beside them.

The derivative's bench passed 16 of 16 items and gave the product's other
figures; ``bench_storage_fill_cycles`` was 982 on release 1.5 and is 921 on
release 1.6, under the goal of at least 1,024, a listed miss (``make
sob16-bench VARIANT=sob16``). Each new
case failed on a fault copy of the RTL that it is meant to catch, and a copy
whose monitor count was forced to 12 failed four runs.

The derivative's sign-off run caught 25 of its 30 mutants (83.3%), one short
of the 85% that it needs. ``sob16/cases.patch`` therefore adds a fifth case,
``pad_flag_behind_held_beat_16``, for survivor 0, which inverts the pad flag
of engine 1's waiting entry (``bw.pad``). Engine 1 fills storage to 11 free
rows with draw 1, whose 3-dword beats leave every chain's held draw at 1, and
the first beat of draw 2 then waits for a row with the second beat in the
waiting entry. With the flag inverted, that beat marks draw 1 as still
flushing, so draw 1 stays closing until rows are freed and its token goes
out 39 clk_qtr cycles after it arrived instead of within four. The case
passes on the clean sources and fails on a copy with the mutant, alone and in
the whole ``cases`` run (``runs/sob16-mutant-1.rst``). With it, ``make
sob16-bench VARIANT=sob16`` passes 16 of 16 bench items.

The case does not catch the sign-off's survivor 0, which the sob16-signoff-3 run
still counted as surviving (25 of 30). The fault copy above inverted the flag
as the entry is loaded. The sign-off mutant inverts the flop's output for
every reader, the flop's own hold path included, so the stored flag toggles
in each cycle that the entry waits, and the bundle stage takes the true or
the inverted flag by the parity of the wait. The case with engine 1 started
0 to 3 cycles later, 56 variants of its draw sizes and 400 random variants of
its sizes, beat sizes, credit time and a third draw all pass on that model
(``+test=cases +signoff_mutant=0`` of the run's mutant build), and random
runs of seeds 1 to 400 catch it only where the unchanged design fails too.
In all of them engine 0's draw opens late, so engine 1's closing draw is never
the oldest open one, and a wrong flag that names it never meets the close
pointer.

``sob16/cases.patch`` therefore adds a sixth case,
``draw_closes_behind_waiting_entry_16``. Engine 0's small draw closes first,
so engine 1's draw 1 becomes the oldest open draw while its last beat waits
in the bundle stage for a reserve row and draw 2's first beat waits in the
entry behind it. Engine 0 starts after 2,801 cycles, which makes the entry's
wait odd, so with the mutant the beat reaches the bundle stage with its pad
flag set and naming draw 1. It then waits for a row, since its chain holds 61
rows, and keeps draw 1 flushing, so draw 1's token goes out 39 clk_qtr cycles
after it arrived. The case fails on the mutant model and passes on the
unchanged design, with simulator seeds 1 and 2 and without random reset
values, alone and after the whole index (``runs/sob16-signoff-3.rst``).

No case answers the other four survivors:

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - mutant
     - change
     - reason
   * - 6
     - bit 1 of a bank's room stuck at 0 in one term of capture's grant
     - The fault sits on one lane and one bank, as mutant 6 of the product
       does, and the analysis given for that mutant above is expected to
       hold at 16 banks. Random runs of seeds 1 to 400 on the mutant model
       fail only where the unchanged design fails too.
   * - 14
     - ``scan_mode`` inverted at the gate of chain 5's output
     - No RTL test can see it, because the chain tails are tied to 0.
   * - 20
     - count-table write bit 25 of the low macro stuck at 0
     - The low macro takes the 28-bit dword counts of buffers 0 and 1, so
       only a stream of at least 2^25 dwords sets the bit, which is beyond
       the bench's time budget (as for mutant 21 of the product).
   * - 30
     - ``from_drain >= 64`` in the token engine's ``slot_free`` compared
       with 96 instead
     - The two compares differ only for a draw 33 to 64 draws behind the
       drain's draw. Four cases of 60 draws with announcements held for 800
       to 2,800 cycles passed on the mutant model, since the slot rule held
       capture (about 14,000 cycles at the slot rule). Whether the state is
       reachable was not decided.
