synth-1: first synthesis of the full RTL
=========================================

The first synthesis of the whole RTL at the slow corner, with every register
kept and RVT and SLVT cells, gave 121,875 cells at ``N_BANKS = 16`` (121,857
standard cells and 18 macros, 27,236 registers), an SLVT share of 5.6%, and
17,813 um2 of standard cells. The plan estimated about 50,000 cells. The same
RTL at ``N_BANKS = 12`` gave 109,275 cells (26,412 registers, 14 macros).

.. list-table:: Cells by unit, 16 banks (hierarchy kept in a side run)
   :header-rows: 1

   * - unit
     - cells
   * - bank array (16 slices, write lanes, queues, read crossbar)
     - 32,514
   * - token engine (early-sum table of 4,224 bits and its read ports)
     - 25,422
   * - capture
     - 19,168
   * - storage allocator (256-entry row-link table in flip-flops)
     - 15,411
   * - drain sequencer
     - 14,693
   * - drain
     - 12,530
   * - register port
     - 1,215
   * - count table
     - 862

The sizing rule of the specification sets ``N_BANKS`` to the value nearest the
planned size, and no other unit is padded or cut for size, so ``N_BANKS`` is
12. The bank count alone cannot bring the design near the plan: most of the
excess lies in the token engine, capture and the allocator. Both counts pass
the sign-off size bar (1.5 times the specification's ``cells = 100000``), but
the design is above the 100,000 that the limits file calls its ceiling; see
``signoff/pending``.

Synthesis's own timing, with ideal clocks and wires estimated by fan-out, gave
-242.1 ps of clk_core slack (TNS -124,505 ps) on a path from
``u_drain_sequencer/read_enable[11]`` to ``u_capture/u_engine0/queue_data``,
through unbuffered nets of fan-out 41 to 130. Its layout estimate met the
clock by 3 ps, with a chain of twelve full adders in the sequencer's
destination arithmetic as the latest path.

What failed or went unchecked: hold was not timed at synthesis.
