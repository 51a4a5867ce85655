gating-1: clock gates on the SRAMs and seven register groups
============================================================

Release 1.1 spent 103.4 mW on the workload run at SS, 40.1 mW of it in the
SRAM clock pins, which take the same energy at every edge whatever ``ce``
does (``runs/power-1.rst``). Commit ``955c1aa`` puts a clock gate in front of
each SRAM, enabled by its ``ce``, and gates the bank slices' write queues,
bypass and read words, the free map, the row links and the early sums
(microarchitecture, Clock gating). The flow was brought to the gates in
``6d0adf8``. Six layouts of the gated RTL were built with ``make final`` in
the working build folder. Their sign-off figures come from ``signoff run
signoff/sob.toml --only power`` and ``--only slack,clocks,electrical``, each
with its own ``--out``, and the clock figures from ``make clock-report`` on the
routed database.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - layout
     - change
     - result
   * - 1
     - gated RTL; SRAM gates beside the nearest register leaf; two pad
       buffers at the core root
     - 76.06 mW. Sign-off slack and clocks pass (setup +25.3 ps func SS,
       hold +9.8 ps FF). 3,374 hold buffers, 52.4% utilization
   * - 2
     - chains stitched again by clock leaf after the tree; hold repaired
       after the tree and global route only where the margin is missed
     - layout check fails: ``chain 0 branches or stops after 2649 flops``.
       The re-stitch took the port's buffer for the chain's AND with
       ``scan_mode`` and bypassed the AND. It now walks back to the AND
   * - 3
     - the re-stitch mended
     - every layout check passes, 2,172 hold buffers, ECO setup +30.1 ps and
       hold +10.1 ps, scan shift passes on all 8 chains
   * - 4
     - early-sum fix of ``5182291``
     - clk_core insertion 351.5 ps against 350 at SS: the register gates put
       the core tree one level deeper
   * - 5
     - one pad buffer
     - clk_core 335.4 ps, but the SRAM clock pins 333.5 to 377.4 ps, the
       two count SRAMs behind one gate the latest (design review D29)
   * - 6
     - a gate for each count SRAM; each SRAM gate one level above the leaf
     - clk_core 348.1 ps, SRAMs 299.2 to 321.5 ps, skew with the SRAMs
       48.9 ps. 75.37 mW. Sign-off slack passes, 2,186 hold buffers, ECO
       setup +14.3 ps and hold +10.1 ps, 52.1% utilization

The clock report now judges the SRAM clock pins against the insertion target
and counts them into the skew. On layout 5 it fails (``clk_core SRAM insertion
394.1 ps target 350 FAIL``, with placement parasitics).

Savings
-------

``make gate-savings`` on layout 6 against release 1.1, same workload, window
and corner:

.. list-table:: Power of each gated group (mW)
   :header-rows: 1

   * - group
     - release 1.1
     - layout 6
     - saved
   * - bank SRAMs
     - 36.28
     - 21.82
     - 14.47
   * - count SRAMs
     - 5.97
     - 1.01
     - 4.96
   * - bank write queues
     - 1.91
     - 0.86
     - 1.06
   * - bank bypass
     - 0.81
     - 0.29
     - 0.52
   * - bank read words
     - 0.99
     - 0.51
     - 0.48
   * - free map
     - 0.25
     - 0.10
     - 0.15
   * - row links
     - 2.32
     - 0.15
     - 2.17
   * - early sums
     - 1.05
     - 0.08
     - 0.97
   * - clock network
     - 9.36
     - 7.10
     - 2.26
   * - other cells
     - 29.45
     - 28.47
     - 0.99
   * - total of the instances
     - 88.40
     - 60.37
     - 28.03

The configuration's fixed macro figures (15.0 mW) come on top of both. Each
group saved what ``runs/power-1.rst`` expected from its duty within 0.12 mW,
but for the read words (0.48 against 0.70 mW), whose flops still spend power
on the data that they load. The clock network saved 2.3 mW more, since a
closed gate also stops the buffers of its tree. ``scripts/gate_savings.py`` stops on a row that it cannot
read, and did so when given a domain table with a bad row.

Open
----

The tree builder chooses other levels for each netlist. Layouts 5 and 6
differ by one clock gate, and clk_core's latest register moved from 335.4 to
348.1 ps while the clk_half tree went from 5 or 6 to 6 or 7 levels. The release
run decides the figures, and a later change of the RTL must be checked against
the 350 ps target again.
