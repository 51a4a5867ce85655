sob16-route-1: first full pass of the derivative
================================================

``make final gds VARIANT=sob16`` from the tree stage of run sob16-cts-1 (last
row: trunk of three ``BUFx12f``, trees of ``BUFx8`` to ``BUFx16f``, no core
pad), through global and detailed routing, the timing ECO stage, the final
report and the GDS. The whole flow from synthesis to GDS takes about
7 minutes on six threads.

Global routing left 751 overflowed gcell edges, against 234 for the product,
most on M4 (356) and M6 (296), with no edge short of tracks. Detailed routing
ended with 0 violations and 0 antenna violations. The timing ECO stage read
the routed design with its own extraction:

.. code-block:: text

   eco: func_slow   setup     12.4 ps (0 under margin), hold     27.4 ps (0 under margin)
   eco: func_fast   setup    199.7 ps (0 under margin), hold     -4.5 ps (37 under margin)
   eco: shift_fast  setup   6011.1 ps (0 under margin), hold     -5.9 ps (61 under margin)
   eco: pass 0, 11 cells added, 37 resized or moved
   ...
   eco: func_fast   setup    199.7 ps (0 under margin), hold     10.1 ps (0 under margin)
   eco: shift_fast  setup   6011.1 ps (0 under margin), hold     10.1 ps (0 under margin)
   eco: repaired, 13 cells added and 42 resized or moved

The flow's hold margin is 10 ps, which covers the 3.5 ps by which sign-off's
extraction read the product's hold below the flow's own in release 1.2.

Clock report
------------

``make clock-report VARIANT=sob16`` on ``6_final.odb`` with the final
report's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - clk_core insertion
     - 329.4 ps
     - 222.9 ps
     - 350 ps
   * - clk_core SRAM insertion
     - 302.0 ps
     - 197.2 ps
     - 350 ps
   * - clk_half insertion
     - 337.2 ps
     - 225.2 ps
     - 420 ps
   * - clk_qtr insertion
     - 318.9 ps
     - 217.2 ps
     - 420 ps
   * - skew within clk_core, with SRAMs
     - 40.5 ps, 50.1 ps
     - 30.1 ps, 43.8 ps
     - 80 ps
   * - skew within clk_half, clk_qtr
     - 15.4 ps, 11.4 ps
     - 13.2 ps, 11.9 ps
     - 80 ps
   * - worst cross-ratio skew
     - 41.7 ps (clk_core to clk_half)
     - 29.2 ps
     - 80 ps

Routed and extracted, clk_core reads 20.4 ps under its tree-stage figure
(the product: 5.5 ps), and the core tree has 5 to 6 cells from the hub mux.
The routed figure leaves 20.6 ps of the 350 ps target.

Layout check
------------

``make layout-check-final VARIANT=sob16``:

.. code-block:: text

   check placed                 PASS  383683 cells and 18 macros, 0 unplaced
   check utilization            PASS  50.7% of 68864 um2 (target 45 to 53%)
   check slvt-share             PASS  12243 of 151627 cells, 8.1% (at most 32%)
   check keep-out               PASS  0 cells within 1.0 um of a macro
   check macro-orientation      PASS  8 bank pairs facing channels; 0 faults
   check pin-sides              PASS  1489 pins; 0 misplaced ; 0 in no group
   check scan-chains            PASS  8 chains of 29243 flops; 0 faults
   check routing-layers         PASS  top M7; signal wire layers {M4 M3 M2 M1 M5 M7 M6}; 0 faults

The first reading of the scan check failed: chain 4 seemed to stop after
1,984 flops. The chain was whole. Repair had buffered the busy output of
``u_capture/u_engine1/skid_read`` with a tree of inverters and left the next
flop's scan input 11 cells down it, while the check followed at most 8. The
check now follows up to 16 (``scripts/check_layout.tcl``), and the scan shift
simulation of the sign-off run checks the chain's function.

The routed design takes 50.7% of the core, under the 53% of the outline's
derivation, since the tree, the repairs and the ECO stage grew the placed cells by 2.1%
and not the product's 6.7%. The outline stays frozen at 336.0 by 212.0 um.
The picture is ``doc/layout_sob16.png``.
