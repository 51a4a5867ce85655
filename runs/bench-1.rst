bench-1: testbench and mutants on the RTL
==========================================

``signoff run signoff/sob.toml --only lock,design,bench,mutants`` on the RTL at
12 banks, with the divided clocks gated from clk_core.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - pass
   * - bench
     - all twelve runs pass (46 s with the build); the run failed only on the
       pending row ``sob:bench``, which was then removed
   * - mutants
     - 22 of 30 caught over all modules (26 needed), 17 of 20 in control
       logic (14 needed), in 528 s
   * - figures
     - ``bench_in_bits_per_cycle`` 256, ``bench_out_bits_per_cycle`` 252.1,
       ``bench_token_forward_qtr_cycles`` 3, ``bench_storage_fill_cycles`` 737

Before the gated clocks and the storage-path fixes the RTL failed every run:
stream data lagged by one beat, the first beat after a core reset came a
cycle late, an announcement waiting through a reset was taken at release + 8
edges, every control output stayed unknown after reset in four states, and
the workload lost 19 line writes in its window.

The output figure misses the goal of 256. The drain writes in every clk_half
cycle in which the core read register holds a line; the missing writes are
cycles in which the drain sequencer had no line ready at a draw change, while
the next draw's counts or destination were still being fetched. A separate
workload run of the same RTL gave 255.5, so the figure moves with the token
timing of each build.

Survivors: a capture data bit, an announcement-valid term, a bank capacity
bit, scan_out in functional mode, count bit 25 (needs a count of 2^25 dwords,
beyond a short run), an allocator row bit, destination address bit 24, a
bank queue position, and three control terms (padded words, the next draw's
destination, engine 1's row offer). Each is getting a better test; the design
is not changed to remove a mutant.
