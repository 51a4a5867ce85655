cts-1: first clock tree
=======================

The stock tree builder on place-c, with the SRAM clock pins moved to the
register tree after the tree was built, reached 437 ps of insertion on
clk_core and about 800 ps on the divided clocks, against 350 and 420 ps. Setup
after repair was -184 ps WNS and -34.2 ns TNS at the slow corner, and hold
repair added 19,848 buffers.

At that time the divided clocks came from flip-flops in the hub, and the tree
builder built them deeper than the core tree, so every path between clk_core
and a divided clock saw several hundred picoseconds of skew, which hold repair
then filled with buffers. The divided clocks are now gated copies of clk_core
(see :doc:`../doc/specification`, Clocks), and the planned structure (a shared
trunk to the hub and divided trees one level shallower) is being built next.
