sob16-route-2: port buffers kept on the capture valids
======================================================

The first sign-off run of the derivative (on the layout of sob16-route-1)
failed one electrical item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2161 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: cap0_valid, cap1_valid

Port buffering puts a ``BUFx3`` on every input before global placement, and
the timing-driven placement's repair took the buffers of ``cap0_valid`` and
``cap1_valid`` out again, leaving each port on an ``AND2`` of its capture
engine. The product keeps both buffers through the same flow. Elsewhere,
repair had turned port buffers into inverters or hold cells, which sign-off
accepts.

``flow/place_repair.tcl`` now buffers, after the placement's repair, any input
whose net meets a cell other than a buffer or an inverter, clock and scan
ports aside, and marks the buffer dont-touch so that later repair keeps it.
On the derivative it inserted two (``port_buffer_cap0_valid24319`` and
``port_buffer_cap1_valid24320``; the resizer appends a number to the name
given). A first version set the dont-touch by the given name, found no such
cell, and lost both buffers again at the same stage, so the script now takes
the buffer from the port's net. Scan ports, which the scan stitch joins to the
chains after port buffering, are left out, since the first version buffered
six of them. On the product the script inserts nothing, and its base and ECO
routed DEFs stay byte-equal to release 1.3's (run variant-1).

The flow from placement to GDS ran again (``make final gds VARIANT=sob16``):

.. code-block:: text

   Port buffers: 2 inserted on inputs that met logic directly port_buffer_cap0_valid24319 port_buffer_cap1_valid24320
   eco: func_slow   setup      9.7 ps (0 under margin), hold     28.2 ps (0 under margin)
   eco: func_fast   setup    177.2 ps (0 under margin), hold     10.2 ps (0 under margin)
   eco: shift_fast  setup   5959.4 ps (0 under margin), hold     10.1 ps (0 under margin)
   eco: repaired, 7 cells added and 50 resized or moved

Every input now reaches the logic through a buffer, an inverter or a hold
cell, scan ports aside. The clock report at SS with the final extraction:

.. code-block:: text

   clk_core insertion                    346.7 ps  target   350  PASS  17173 registers
   clk_core SRAM insertion               320.9 ps  target   350  PASS
   clk_half insertion                    348.3 ps  target   420  PASS
   clk_qtr insertion                     324.7 ps  target   420  PASS
   skew clk_core to clk_half              24.2 ps  target    80  PASS  1264 paths

The tree builder chose other levels for this netlist than for sob16-route-1
(329.4 ps), so clk_core keeps only 3.3 ps of its target. The layout check
passed every item.
