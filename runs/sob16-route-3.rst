sob16-route-3: a shorter last trunk stage
=========================================

Sign-off run sob16-signoff-2 failed the clock slew item at TT on the hub's
clock pins:

.. code-block:: text

   fail slew/func/TT: 61.206 ps (at most 60), u_clock_hub/u_divider/half_count$_DFF_P_/CLK; 8 of 29260 pins over

Cause
-----

The trunk had three equal stages of 80 um. A timing session on the routed
database of sob16-route-2 at SS, with the flow's extraction, gave these
arrivals and slews along it:

.. list-table::
   :header-rows: 1

   * - pin
     - arrival (ps)
     - slew (ps)
   * - ``clk_trunk_1`` input, end of stage 1
     - 35.6
     - 24.8
   * - ``clk_trunk_2`` input, end of stage 2
     - 62.1
     - 26.5
   * - ``clk_trunk_2`` output
     - 83.3
     - 29.3
   * - hub mux ``A1``, end of stage 3
     - 101.0
     - 59.2

The middle stages each drive one buffer input (about 2 fF) and lose 7 ps on
their wire. The last stage drives the hub's eleven pins (the core mux, the
divider, the six synchronizer flops and the two clock gates, 6.0 to 8.5 fF)
over 77 um with 16 fF of wire, and loses 18 ps and 30 ps of slew. A stronger
trunk buffer does little there: with every trunk cell swapped to ``BUFx16f``
or ``BUFx24`` the hub pins still read 54.4 and 54.0 ps at TT, against 56.0 ps
with ``BUFx12f``, while the latest core register moved 5 and 16 ps later. A
fourth stage would add one buffer (about 20 ps) to an insertion that kept only
3.3 ps of its target.

Fix
---

``flow/cts_pre.tcl`` now takes an optional length for the last stage
(``SOB_TRUNK_LAST``); the stages before it share the rest evenly. The
derivative sets 48 um, the product's stage length, so its stages are 96, 96
and 48 um (buffers at (19.8, 208.9), (19.8, 113.9) and (102.3, 101.5)). The
product does not set it, and its trunk is laid as before.

Result
------

``make VARIANT=sob16 gds`` reran the derivative from synthesis's database,
since its layout settings changed, to GDS in 7 minutes. On the routed and
extracted database at SS:

.. code-block:: text

   clk_trunk_2 output          arrival  70.3 ps at TT, slew 19.9 ps
   hub mux A1                  arrival  79.6 ps at TT, slew 33.5 ps
   clk_core insertion                    341.8 ps  target   350  PASS  17173 registers
   clk_core SRAM insertion               311.8 ps  target   350  PASS
   clk_half insertion                    347.6 ps  target   420  PASS
   clk_qtr insertion                     323.1 ps  target   420  PASS
   skew clk_core to clk_half              37.0 ps  target    80  PASS  1264 paths
   Clock report: every figure meets its target

The hub's pins now see 33.5 ps at TT in the flow's extraction, and the
slowest clock pins of the design are the SRAMs' at 48.6 ps. The shorter last
wire took 4.9 ps off the clk_core insertion (346.7 to 341.8 ps). The timing
ECO stage closed with:

.. code-block:: text

   eco: func_slow   setup     17.1 ps (0 under margin), hold     27.7 ps (0 under margin)
   eco: func_fast   setup    190.6 ps (0 under margin), hold     10.2 ps (0 under margin)
   eco: shift_fast  setup   5973.1 ps (0 under margin), hold     10.2 ps (0 under margin)
   eco: repaired, 15 cells added and 92 resized or moved

The router left no violations, the final report's setup slack is +17.1 ps,
and the cell area is 34,895 um2 at 51% utilization. The flow's final report
still lists clock slews above 60 ps at SS on the SRAM clock gates' outputs
(94.7 ps) and on the SRAM clock pins (71.2 ps), as do sob16-route-1 and the
product's release 1.3 (94.4 ps); the sign-off item measures clock pins at TT,
where the SRAMs read 48.6 ps.

Sign-off of this layout is the release-1.4 run (``runs/release-1.4.rst``).
The product's routed DEFs, rebuilt with the changed script, are compared
there as well.
