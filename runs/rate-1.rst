rate-1: input and output rate of the workload run
=================================================

The workload run (``+test=workload``) measures both rates over a window of
4,096 core cycles, edges 1,800 to 5,896. On the RTL of ``fa7d67f`` it took
8,188 beats and wrote 2,043 lines there: 255.9 bits per core cycle in and
255.4 out, against 256.

Input: four lost beats
----------------------

A probe bound into each capture engine and the lane grant (a scratch build,
not kept) printed every cycle in which a ready was low. In the window only
engine 1's ready fell, for one cycle at edge 5,695, with its skid holding two
beats. The three cycles before, its lanes for banks 6 and 7 were refused:

.. code-block:: text

   LANES t=5370000 L0: 6g L1: 7g L2:-0  L3: 4g L4: 5g L5:-2  q:0.0.2.2.2.2.0r0r0r0r0.0.
   LANES t=5371000 L0: 6g L1: 7g L2:-2  L3: 6  L4: 7  L5:-2  q:0.0.1.1.2.2.1r1r0r0r0.0.
   LANES t=5372000 L0: 6g L1: 7g L2:-4  L3: 6  L4: 7  L5: 8g q:0r0r0.0.1.1.2.2.0.0.0r0r
   LANES t=5373000 L0: 8g L1: 9g L2:-6  L3: 6  L4: 7  L5:-8  q:0.0.0.0.0r0r2r2r0.0.0.0.
   PROBE t=5374000 eng=1 ready=1 skid=1 allowed=1 b1_free=1 lastwait=0 b2v=1 fifo_room=0 fifo=7 rowneed=0 rowv=1 beat_allowed=1
   PROBE t=5376000 eng=1 ready=0 skid=2 allowed=1 b1_free=1 lastwait=0 b2v=1 fifo_room=1 fifo=3 rowneed=0 rowv=1 beat_allowed=1

Lanes L0 to L2 are engine 0's and L3 to L5 engine 1's (bank, ``g`` granted),
and ``q`` gives each bank's queue count, ``r`` where the drain reads it.
Engine 0 wrote banks 6 and 7 from three of its streams in three cycles while
the drain read them, so engine 1's words for those banks waited, and its
8-word queue reached 7 words against the 5 that its room rule allows. The
skid then held a beat, and ready fell for one cycle. The testbench starts each
engine's draws on a phase of four cycles, so the next draw waited three more
cycles for its phase. One cycle of low ready cost 4 beats.

The interface says that both readies stay high under the Throughput
conditions, which this traffic meets, so the design was at fault. Commit
``497afbb`` deepened each engine's word queue to 16 words. The same run then
took 8,192 beats in its window, and the deepest queue reached 7 words. Routed
on the frozen outline, the 16-word queue gave 54.5% utilization against the
53% of the layout check:

.. code-block:: text

   check utilization            FAIL  54.5% of 58509 um2 (target 45 to 53%)

Commit ``a97283c`` holds the queue at 9 words and takes a beat whenever the
queue has room for its own words, keeping room for three words only for a
padded word, so a two-word beat is refused only above 7 words, as with 10
words and the old rule. A 9-word queue with the old rule lost the beats
again (255.9), and one that kept bank numbers in place of one-hot banks grew
by 2,900 cells. The specification (Bank conflicts) gives the wait that 9 words
cover and the longer one that they do not. With it:

.. list-table::
   :header-rows: 1

   * - word queue
     - beats in the window
     - input, bits per core cycle
     - synthesis, cells and um2
     - routed utilization
   * - 8 words (``fa7d67f``)
     - 8,188
     - 255.9
     - 120,626 and 26,417 (with ``0084fd9``)
     - 52.3% (release-1.0)
   * - 16 words (``ef96fe3``)
     - 8,192
     - 256.0
     - 128,130 and 27,583
     - 54.5%
   * - 9 words, room for the beat's words (``a97283c``)
     - 8,192
     - 256.0
     - 124,128 and 26,789
     - 52.7%

The testbench's ready check (``runs/bench-4.rst``) fails the workload window
on the 8-word queue and passes on the 9-word one.

Output: the lost line slots by cause
------------------------------------

The workload run now names the cause of each empty line slot in its window
(``report_line_losses`` in ``tb/sob_tb.sv``), prints the storage held at the
window's start and end, and replays the same lines through an ideal drain
that writes each line as soon as its data is in and its draw's place can be
known. On the RTL of ``ef96fe3`` (16-word queue, link lookup of
``runs/flip-1.rst``), and the same on ``f39bd85`` (9-word queue):

.. code-block:: text

   empty slot at edge 2416 between draws 40 and 40 (draw 40: 2816 bytes, last beat at edge 2407): drain caught up with a draw still arriving
   empty slot at edge 2420 between draws 40 and 40 (draw 40: 2816 bytes, last beat at edge 2407): drain caught up with a draw still arriving
   empty slot at edge 2424 between draws 40 and 40 (draw 40: 2816 bytes, last beat at edge 2407): drain caught up with a draw still arriving
   empty slot at edge 2428 between draws 40 and 40 (draw 40: 2816 bytes, last beat at edge 2407): drain caught up with a draw still arriving
   empty slot at edge 3992 between draws 70 and 71 (draw 70: 128 bytes, last beat at edge 3875): draw change after a draw under 256 bytes
   window: 5 line slots lost, 5 empty with a credit and 0 without
   storage at the window's start 3232 bytes, at its end 3552 bytes
   FIGURE ideal_out_bits_per_cycle 255.5
   ideal drain: 2044 lines and 4 empty slots in the window, against 2043 and 5

.. list-table::
   :header-rows: 1

   * - cause
     - design
     - ideal drain
   * - drain caught up with a draw still arriving (draw 40, engine 0)
     - 4
     - 4
   * - draw change after a draw under 256 bytes (draw 70)
     - 1
     - 0
   * - draw change behind a late announcement group (review row D5)
     - 0
     - 0
   * - draw change with the place known in time
     - 0
     - 0
   * - no credit
     - 0
     - 0

A probe of the drain sequencer showed both. Draw 40's buffer 1 is the last
stream left while the draw still arrives, and its chain holds 8 to 14 words,
so a line can be issued only every fourth core cycle, after the draw's last
beat too, while its last words pass capture. The ideal drain loses the same 4
slots, so no design that writes lines in draw order can fill them. Draw 70
has two lines, issued in four core cycles, and the sequencer looks up the
draw after next only when the next draw becomes current, which takes about six
cycles: draw 71's streams were eligible two cycles after the change instead of
at once. Draws under 256 bytes are outside the Throughput conditions, and a
second draw of lookahead was not added.

The output goal therefore stays open at 255.4, with 255.5 the best that any
design reaches over this window. The three attempts are the destination fast
path (``runs/bench-3.rst``, 255.5 to 255.4 with the RTL of ``23d62c2``), the
link lookup (``runs/flip-1.rst``, no change in this window), and this
breakdown with the 9-word queue (no change in the output, 256.0 in).

Checks
------

The breakdown fails the run when its causes do not add up to the window's
loss. A scratch copy that counted one more lost slot failed as expected:

.. code-block:: text

   BENCH FAIL cycle 8032: bench: lost slots by cause add up to 5, the window lost 6

Not run here: the breakdown on the other runs, which measure no window, and
layout of these changes, which is in the run of release 1.1.
