release-1.5: the product with the RTL repairs, signed off
=========================================================

Command: ``make signoff`` in a fresh clone of ``0035bab``, with the build
folder linked to an empty folder, an empty home folder and a bare
environment, alone on the machine apart from light simulations, from 21:02.
The patched copy, synthesis, the layout flow and GDS took about 10 minutes;
the sign-off run (``signoff run signoff/sob.toml -j 4``) ended at 22:44. The
routed DEF (sha256 ``ea65c6be...``) is byte-equal to the layout of
``runs/repair-1.rst``.

Verdict
-------

SIGNOFF OPEN: 28 checks passed in func and shift at SS, TT and FF; goals
open; frozen, antenna, rebuilt, levels and record not applicable. The two
open goals are listed in ``signoff/pending``: ``bench_out_bits_per_cycle``
255.4 against 256 and ``bench_storage_fill_cycles`` 735 against 768. Both
faults were caught: ``order_fault_chain_step`` by its case
(``STATUS.early_mismatch is clear, expected set``) and
``overflow_set_at_limit`` by ``test=registers``. The mutant check caught 26
of 30 (86.7%; survivors 4, 6, 14 and 21, for the reasons in
``doc/verification.rst``) and 18 of 20 in control logic (90%). The excerpt
is ``doc/reports/signoff.rst``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.5
     - release 1.3 (ECO)
   * - worst setup, func SS
     - +17.4 ps
     - +12.2 ps
   * - worst hold, func FF / shift FF
     - +9.9 / +8.5 ps
     - +6.6 ps (func FF)
   * - clock slew, TT
     - 36.6 ps
     - not in the record
   * - clk_core, clk_half, clk_qtr arrival, SS
     - 320.1, 325.8, 325.6 ps
     - 348.2, 359.0, 332.0 ps (clock report)
   * - power on the workload at SS (leakage)
     - 77.31 mW (3.03 mW)
     - 75.37 mW (2.93 mW)
   * - static IR drop, worst rail
     - 0.57%
     - 0.68%
   * - cells: synthesized, placed
     - 125,189, 141,469
     - 124,604, 140,240
   * - standard-cell area, utilization
     - 21,747.7 um2, 52.2%
     - 21,651 um2 (release 1.2 base), 52.1%
   * - wire length
     - 1,307,775 um
     - 1,193,580 um (release 1.2 base)
   * - coverage
     - 99.57% lines, 98.99% branches
     - 99.56%, 98.97%
   * - mutants
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - DRC, router
     - 0, 0
     - 0, 0
   * - storage fill, output rate
     - 735 core cycles, 255.4 bits a cycle
     - the same

The release 1.3 column is from ``runs/release-1.3.rst`` and
``runs/product-rerun-1.rst``.

The project's own scripts
-------------------------

Each ran in this make call on the layout and passed: the four-state reset
run; the scan shift of 8 chains (27,981 flops, chain 7 at 6,167); the clock
report (clk_core 337.5 ps, SRAM pins 311.4 ps, clk_half 326.8 ps, clk_qtr
323.7 ps at SS, skew at most 48.2 ps with the SRAMs and 13.4 ps across
ratios); the cross-ratio slack table with no failing end (least setup
clk_qtr to clk_core +79.8 ps at SS, least hold clk_core to clk_qtr +13.1 ps
at FF); the clock gates' checks (least setup +136.7 ps, least hold +104.0
ps); the layout target check (52.2% utilization, 6.2% SLVT, 8 chains); the
divider alignment on the RTL, its compiled model and the routed netlist; the
pin order, the same as release 1.3's; and the hand-off views, each read back,
with 117,645 to 117,654 endpoint slacks a mode and corner within 0.60 to 1.51
ps of the sign-off's. ``make findings`` then failed on the listed known miss
``reserve_used_by_closes`` (the token of draw 18 never sent in its window,
draws 18 to 30 not announced), so the make call ended with an error, as the
known miss requires.

Attempts before this run
------------------------

* ``make signoff`` in a fresh clone of ``63dd593`` (19:52) was stopped in its
  flow, once CI's bench run in a second clone had failed the cases run: the
  sign-off's simulator refused the case statement ``last_beat_at_core_reset``
  with one draw (``cannot read line``), which the project's simulator read.
  ``968597b`` reads it with two scans.
* ``make signoff`` in a fresh clone of ``968597b`` (19:55) was stopped after
  lock, size, placement, structure, grid, design, crossings, equiv and lvs had
  passed, once CI at the same commit showed the mutant score at 25 of 30
  against 85%: the changed RTL draws new mutants.
* ``make signoff`` in a fresh clone of ``7037203`` (20:17), with the
  product's mutant score listed in ``signoff/pending``, lost its sign-off
  process to the kernel's out-of-memory killer at 20:58, after 16 checks had
  passed, when the derivative's sign-off was started beside it
  (``make signoff-sob16 SIGNOFF_JOBS=2`` in a fresh clone of ``e621f98``; its
  make call was killed first). Both were then stopped. Two sign-off runs do
  not fit side by side in the machine's 47 GB, as before.
* The case ``waiting_entry_in_closing_slot`` then caught the surviving
  mutant, ``signoff run signoff/sob.toml --only
  lock,design,bench,coverage,mutants`` at ``0035bab`` passed with 26 of 30
  (survivors 4, 6, 14 and 21) and 18 of 20 in control logic, and the
  product's mutant row left ``signoff/pending``.
