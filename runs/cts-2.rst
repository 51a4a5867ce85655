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

Gating the divided clocks from clk_core removed the deep divided trees that
had made several hundred picoseconds of skew at every crossing. The divided
trees now arrive 70 to 130 ps before the core tree, which is the wrong way for
the plan (the divided trees were meant to be one level shallower only to match
a divider's delay that the gates no longer add): the next tree must balance
the three clocks at the crossings, within the 80 ps skew limit, and the
clk_core setup miss (-116 ps, against the 47 ps of the placement target) must
come down before detailed routing is judged. A detailed route of this
database was started; its result is not recorded here.
