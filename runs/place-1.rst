place-1: first placements of the real netlist
==============================================

The first placement of the 16-bank netlist used the plan's first outline of
242 by 151 um. The cells took 94.1% of the core, and the trial global route
overflowed 6,827 tracks (16.5% of the die over capacity), so the outline was
derived again from the netlist (see :doc:`../doc/floorplan`): 17,813 um2 of
cells, 20,528 um2 after the scan swap and taps, and 15% growth for the tree,
hold buffers and repair, at 53% and 1.6 to 1, gave a die of 330 by 207 um.

.. list-table::
   :header-rows: 1

   * - run
     - outline
     - utilization
     - clk_core WNS / TNS (ps)
     - overflow
   * - place-a
     - 242 x 151 um
     - 94.1%
     - -112.4 / -22,044 (652 endpoints)
     - 6,827
   * - place-b
     - 330 x 207 um, pins in name order
     - 49.3%
     - -173.5 / -1,026 (30 endpoints)
     - 31
   * - place-c
     - 330 x 207 um, narrow control pins first
     - 49.4%
     - -214.6 / -1,756 (94 endpoints)
     - 248

Causes read from the paths and the picture:

* In name order ``cap1_valid`` sat 150 um from its engine's logic. Placing the
  narrow control ports first moved that path from -173.5 to +120 ps.
* The drain sequencer's pick and destination arithmetic are 15 to 20 gates
  deep with adder chains, and its 4,000 registers spread over 150 um of the
  north band.
* Capture's ready and skid paths run through allocator and count-table logic
  placed in other bands.
* The allocator, sequencer and token engine have no pins of their own and
  moved between bands from run to run, which is why place-b and place-c
  differ.

Fix that followed: the long sequencer, capture and allocator paths are being
pipelined in the RTL, and ``N_BANKS`` is 12. No setup repair runs between
placement and the clock tree, so these slacks are before repair.
