hold-1: hold buffers by path class, scan chains grouped by clock gate
=====================================================================

The release run (signoff-3) routed the design with 7,641 hold buffers, not
the 4,590 that its record gives: the repair after the tree added 4,590, and
the repair after global route added 3,075 more. ``make hold-causes`` sorts
every buffer of a database (the repair names them ``hold<N>``) by the worst
hold path through it, at SS and FF, with the flow's own view of hold
(``scan_en`` free). On the release's routed database with the sign-off's
extracted parasitics, at FF:

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - share
     - endpoints
   * - scan chain (shift), clk_half chain
     - 3,998
     - 52.3%
     - 4,274 in both scan rows
   * - scan chain (shift), clk_core and clk_qtr chains
     - 343
     - 4.5%
     -
   * - cross-ratio, clk_core to clk_half
     - 1,456
     - 19.1%
     - 808 in all cross-ratio rows
   * - cross-ratio, clk_qtr to clk_core and clk_half
     - 626
     - 8.2%
     -
   * - input ports (capture and message channel)
     - 1,176
     - 15.4%
     - 628
   * - SRAM inputs
     - 9
     - 0.1%
     - 9
   * - within clk_core
     - 33
     - 0.4%
     - 14
   * - divider flops
     - 0
     - 0
     - 0

Cause
-----

The clk_half chain ran through the drain in location order and stepped between
the nine clock-gated branches (line buffer entries, merge carries) and the free
branch every few flops. A gated branch is one gate level deeper, and arrives
about 44 ps later at FF (for example ``write_data[449]`` at 227.9 ps against
``carry_data[479]`` at 271.8 ps), so most steps from a free flop to a gated
one missed the 10 ps hold margin.

Fix
---

``flow/scan_stitch.tcl`` now takes the flops of each clock gate together
within a chain, gated groups first and the free group last, so that the
chain steps between branches once per gate. Chains 0 to 5 and 7 have no gated
flops and keep their order.

.. list-table::
   :header-rows: 1

   * - figure
     - release flow
     - grouped chains
   * - hold buffers after the tree
     - 4,590
     - 2,658
   * - hold buffers after global route
     - 7,641
     - 4,621
   * - scan-chain hold buffers
     - 4,341
     - 359
   * - setup clk_core at SS, global route
     - -5.1 ps
     - +7.2 ps
   * - hold at FF, global route (core, half, qtr)
     - 10.2, 13.3, 10.2 ps
     - 10.0, 12.9, 10.3 ps
   * - design area, global route
     - 30,178 um2 (52%)
     - 30,000 um2 (51%)

After the change the cross-ratio paths hold 57% of the buffers (2,636),
and the input ports 34%.

Not run
-------

The grouped flow was not routed in detail, extracted or signed off, and the
scan shift simulation was not run on it. The cross-ratio and port classes are
unchanged.
