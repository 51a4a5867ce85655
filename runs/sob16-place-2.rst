sob16-place-2: placement on the frozen outline
==============================================

``make place place-report VARIANT=sob16`` on the outline derived from
sob16-place-1, 336.0 by 212.0 um. The floorplan stage's field report:

.. code-block:: text

   Outline: die 336.0 x 212.0 um, core inset 2.16 um
   u_bank_array/g_bank[0].u_sram/u_macro  MY  x  62.046- 78.766  y  51.840- 93.840
   ...
   u_bank_array/g_bank[15].u_sram/u_macro R0  x 227.340-244.060  y 108.000-150.000
   u_count_table/u_sram_hi/u_macro        MY  x   2.160- 16.790  y 103.680-109.680
   u_count_table/u_sram_lo/u_macro        MY  x   2.160- 16.790  y  95.040-101.040
   Clock hub: 18 cells in 8.00 x 2.70 um at (149.094, 99.630)

The rows stand at y = 51.84 and 108.0 um, which leaves a band of 49.7 um
under the field and 59.8 um over it, and the drain's strip on the east is
89.8 um wide. Every pin group came out with the pitch of
``doc/floorplan.rst`` (52, 5, 23, 12, 12, 7 and 98 tracks).

.. code-block:: text

   Setup at the slow corner, ideal clocks, placement parasitics
   clock      worst (ps)     TNS (ps)    failing
   clk_core         26.4          0.0          0
   clk_half        231.7          0.0          0
   clk_qtr         166.9          0.0          0
   repair buffers    16439 cells
   Design area 34423 um^2 50% utilization.

Placement took 50% of the larger core, the product's share at this stage, and
the layout check of the placed design passed (utilization 50.0% of
68,864 um2, eight chains of 29,243 flops).
