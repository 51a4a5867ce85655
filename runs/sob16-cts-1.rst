sob16-cts-1: the derivative's clock trees against the insertion budget
======================================================================

The derivative's placement on the 336.0 by 212.0 um outline (run
sob16-place-2: clk_core +26.4 ps at SS with ideal clocks, 34,423 um2, 50%)
was taken through the tree stage five times, each followed by ``make
clock-report VARIANT=sob16`` at SS and FF with placement parasitics. Each run
changed only the tree settings in ``flow/sob16.mk``. The product's own tree
stage read 353.7 ps for clk_core at this stage, 5.5 ps over its routed
figure (348.2 ps), so the stage's figure must stay near 344 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - settings
     - clk_core
     - clk_half
     - clk_qtr
     - skew core to half
     - mux output, late
   * - no core pad, trunk of 5 ``BUFx12f`` (48 um stages)
     - 371.8 ps
     - 397.1 ps
     - 359.5 ps
     - 43.5 ps
     - 169.0 ps
   * - trunk of 3 ``BUFx12f`` (80 um stages)
     - 359.7 ps
     - 383.3 ps
     - 349.0 ps
     - 42.0 ps
     - not read
   * - and no ``BUFx4`` in the trees
     - 347.1 ps
     - 412.7 ps
     - 344.8 ps
     - 87.4 ps (fail)
     - 158.1 ps
   * - trunk of 3 ``BUFx24``, ``BUFx4`` back
     - 372.3 ps
     - 408.9 ps
     - 361.4 ps
     - 53.9 ps
     - 174.9 ps
   * - trunk of 3 ``BUFx12f``, trees of ``BUFx8`` to ``BUFx16f``
     - 349.8 ps
     - 364.3 ps
     - 343.8 ps
     - 42.5 ps
     - not read

The plan's estimate (341 ps) missed the trunk and the hub: with five stages
the core mux's output was reached at 169.0 ps late, against 139.0 ps in
release 1.3, 30 ps more where the plan allowed 10. A trunk stage costs about
20 ps in the ``BUFx12f`` and only about 3 ps in 50 um of the doubled M6 and M7
wire, so three stages of 80 um took 11 ps off. ``BUFx24`` stages were slower
(29 to 36 ps), since each drives the next one's larger input. Below the hub,
a ``BUFx4`` above the leaves took 45 to 55 ps at SS. Without it, clk_core lost
another 12.6 ps, but the clk_half tree built chains of ``BUFx24`` to balance
its gated branches (nine buffer levels) and came out 29 ps later, so the skew
from clk_core to clk_half failed its 80 ps target. Trees of ``BUFx8`` to
``BUFx16f`` alone kept both: clk_core 349.8 ps, the half tree 364.3 ps and
every cross-ratio skew within 42.5 ps.

.. code-block:: text

   clk_core insertion          349.8 ps  target   350  PASS  17173 registers, latest u_bank_array/g_bank[9].u_slice/queue_data[0][8]
   clk_core skew                34.5 ps  target    80  PASS
   clk_core SRAM insertion     331.1 ps  target   350  PASS  latest u_count_table/u_sram_hi/u_macro
   clk_half insertion          364.3 ps  target   420  PASS
   clk_qtr insertion           343.8 ps  target   420  PASS
   skew clk_core to clk_half    42.5 ps  target    80  PASS  1264 paths
   skew clk_half to clk_core    37.6 ps  target    80  PASS  102 paths

The tree builder's levels vary from netlist to netlist, and the stage's
figure leaves 0.2 ps, so the routed layout's clock report decides
(``runs/sob16-route-1.rst``). The stage's setup report shows the
``div_align`` paths into the hub's gates at -32.4 and -11.3 ps: the flow
counts the port delay from the mean clock arrival, while the gates are clocked
at the trunk's end, and sign-off times ``div_align`` against the divider's own
clock arrival (``[[timing.offset]]``), as for the product.
