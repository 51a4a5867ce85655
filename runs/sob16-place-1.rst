sob16-place-1: first placement of the derivative
================================================

``make place place-report VARIANT=sob16`` on the first outline, 330.0 by
208.0 um, derived from the derivative's synthesis with release 1.2's growth
from synthesis to routing (1.202). The field, pins and hub came out as the
plan gives them: rows at y = 49.68 and 105.84 um, the count SRAMs at y = 92.88
and 101.52 um on the west core edge, the hub's region at (146.72, 97.47) um,
every pin group on its edge with 5 tracks or more between pins. Placement took
2 minutes on six threads.

.. code-block:: text

   Setup at the slow corner, ideal clocks, placement parasitics
   clock      worst (ps)     TNS (ps)    failing
   clk_core         40.0          0.0          0
   clk_half        242.6          0.0          0
   clk_qtr         175.8          0.0          0
   repair buffers    15770 cells
   Design area 34371 um^2 52% utilization.

A timing session on ``3_place.odb`` (SS, ideal clocks, placement parasitics)
read the paths of the review's rows D52 and D55:

.. list-table::
   :header-rows: 1

   * - ends
     - worst setup
     - start
   * - ``u_drain_sequencer/line_low``, ``line_high`` (read crossbar)
     - +184.9 ps
     - ``u_bank_array/g_bank[10].u_slice/read_word[59]``
   * - ``u_capture/u_engine1/fifo_tail``
     - +87.9 ps
     - ``u_capture/u_engine1/b2[10]``
   * - ``u_capture/u_engine0/fifo_tail``
     - +102.6 ps
     - ``u_storage_alloc/held[2][6]``
   * - ``u_drain/gather_data`` (512-bit handoff)
     - +595.1 ps
     - ``u_drain_sequencer/line_high[246]``

The word-queue write that synthesis put at -263.2 ps meets setup after
placement repair, and the read crossbar keeps 185 ps, so neither needs a change
of the RTL or a region for the line registers.

Placement took 34,371 um2 with the macros, 52% of the core, against 50%
(29,098 um2) for the product at the same stage. With the product's growth from
placement to routing (1.067), the routed design would take about 54%, over the
53% target, so the outline was derived again from this placement
(``doc/floorplan.rst``, Derivative sob16): 336.0 by 212.0 um.
