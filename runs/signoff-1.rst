signoff-1: first whole sign-off run
===================================

``signoff run signoff/sob.toml -j 4`` on the routed 12-bank design of
116,955 synthesized cells (the RTL with the per-engine word queue), after a
flow pass of 2 minutes 47 seconds from synthesis to GDS. The run took 71
minutes and at most 35 GB. Every check ran, in both modes at the slow,
typical and fast corners.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, size, sdc, constrained, exceptions, slack
     - pass; worst setup +32.9 ps (func, SS), worst hold +9.6 ps (func, FF)
   * - coverage
     - lines 99.5%, branches 98.6%
   * - mutants
     - 26 of 30 caught (86.7%), 19 of 20 in control logic
   * - gatesim, equiv, rtl, structure, crossings
     - pass
   * - placement, macros, grid, routing, antenna, parasitics, corners
     - pass; 0 router violations, 1,175 mm of wire
   * - power
     - 101.8 mW on the workload at SS (2.75 mW leakage)
   * - drc, lvs
     - pass (0 violations on the windows that the deck ran)
   * - ir
     - fail: VDD 3.44% (21.7 mV) at the count SRAM ``u_sram_lo``, limit 3%
   * - clocks
     - fail: port skew 190.6 ps at SS (limit 47.2) on the divider's two
       count flops, which sample ``div_align``
   * - electrical
     - fail: the eight ``scan_out`` ports have no buffer
   * - goals
     - fail: ``bench_out_bits_per_cycle`` 255.5 (256 needed)
   * - record
     - open: no ``runs/signoff.csv`` yet

Most checks also failed on ``signoff/pending`` rows that nothing failed under
any more, since the rows still read "no routed database yet". They were
removed.

Causes and fixes, taken into the next pass:

* IR drop. Each count SRAM draws as much as a bank (3.0 mW in the power run)
  on a seventh of its height, so only one M6 strap of each supply crosses it,
  and its M4 bars reached the grid through three M5 straps. The next worst
  node was 0.8% down. The count SRAMs got a macro grid of their own, with M5
  straps at 1.8 um in place of 5.4 um. ``signoff run --only ir`` on that
  layout passed.
* Port skew. The divider's flops make the clock gates' enables, so they are
  clocked from the end of the trunk, 190 ps ahead of the core tree's mean, by
  design. ``div_align``'s path into them meets at every corner on their real
  clock. They are listed under ``[[timing.offset]]`` with that reason.
* Port buffers. The ``scan_out`` drivers are instantiated AND gates that the
  flow keeps, and port buffering passes over them. A placement hook now
  inserts a buffer on each ``scan_out`` net.

The placement hook also repairs setup with ideal clocks before legalizing:
placed timing at SS went from -181.3 ps to -39.1 ps on clk_core (43 failing
endpoints, all in engine 1's word-queue write, to 2), for 45 um2 less cell
area at placement.
