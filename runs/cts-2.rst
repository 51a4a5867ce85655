cts-2: clock tree on the gated clocks, 12 banks
===============================================

The 12-bank netlist with the divided clocks gated from clk_core, through
placement, the clock tree with the SRAM clock pins on the register tree, and
global route. Figures are from the tree stage's analysis log and the global
route log in ``build/flow/logs/``:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1 (flip-flop divider, 16 banks)
     - cts-2 (gated clocks, 12 banks)
   * - clk_core latency
     - 437 ps
     - 299 to 307 ps (skew 8.2 ps)
   * - divided clock latency
     - about 800 ps
     - 233 to 237 ps and 175 to 178 ps (skew 4.3 and 2.8 ps)
   * - clk_core setup WNS / TNS at SS
     - -184 / -34,200 ps
     - -116 / -1,533 ps
   * - hold endpoints within 10 ps, SS / FF
     - 19,848 hold buffers added
     - 986 / 3,272
   * - global route overflow
     - not run
     - 255 tracks on 247 gcell edges

The latencies in this table are the tree builder's per-tree figures,
measured from each clock mux, not from the clk_core pin; they are not the
insertion delays of the specification. From the pin, ``make clock-report`` on
the final database (run route-1) gives the figures to use.

The 19,848 hold buffers of cts-1 came from the divider flops, which the tree
builder balanced as ordinary clk_core sinks to about 350 ps, so every divided
tree started late and each core-to-divided crossing was about 360 ps late on
the capture side (worst ``u_drain/gather_data``, -379 ps). The fix is a trunk
of SLVT buffers from the pin to the hub on M6 and M7 with double width and
spacing, with the hub's cells taken off the trunk while the trees are built.
