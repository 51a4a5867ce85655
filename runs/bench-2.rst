bench-2: output rate at draw changes
====================================

The workload run gives 255.5 bits per core cycle out against the goal of 256
(``signoff run --only lock,design,bench``, build/signoff-bench-now, on the RTL
of the 12-bank word queue). A copy of the workload test with probes on the
sequencer, the token engine and the ports, and with more draws and a movable
window, was run to find where the lines go. The copy is not part of the
project.

In the window, the fabric port misses four line slots in one place. The
sequencer has a line slot free and its current draw (41) started, but no
destination for it. Draw 40 (engine 0, a long draw) closed with its last beat
at 2,272 ns, while draw 41 (engine 1) already stood whole in storage.

.. list-table::
   :header-rows: 1

   * - time (ns)
     - event
   * - 2,272
     - last beat of draw 40 at the capture port
   * - 2,280
     - clk_qtr edge at which the token engine first sees the close
   * - 2,284
     - count-table answer for draw 40
   * - 2,285
     - first free line slot with no destination for draw 41
   * - 2,288
     - chained early sum for draw 41 written in the early-sum table
   * - 2,293
     - first line of draw 41 selected (four slots missed)

With a longer workload (900 draws) and the window moved on by 4,096 cycles at
a time, the windows gave 2,044, 2,041, 2,047 and 2,038 of 2,048 lines, so the
loss repeats at each such draw change and is not a start-up transient. The
cause and the bound are written into the specification (Draw changes). The
goal stays open in ``signoff/pending`` as ``sob:goals``.
