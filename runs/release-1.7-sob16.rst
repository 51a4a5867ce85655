release-1.7-sob16: the derivative with the release 1.7 repairs, sign-off not completed
=======================================================================================

Command: ``make VARIANT=sob16 gds`` and then ``make signoff-sob16`` in a fresh
clone of ``902cb45``, with the build folder linked to an empty folder, an
empty home folder and a bare environment, from 16:49. The patched copy,
synthesis, the layout flow and GDS took 9 minutes, and the routed DEF has
the sha256 of the development build of the same sources (``e4c8a312...``).
The sign-off run (``signoff run signoff/sob16.toml -j 4``) started at 16:59.

At 18:46, 1 hour 47 minutes in, the kernel killed the sign-off command for
want of memory (``Out of memory: Killed process 29928 (python3)``, 17.9 GB
resident). The product's sign-off run had been started beside it two
minutes before (``runs/release-1.7.rst``), while this run's drc, gatesim and
timing audits were still going. The run gave no verdict and wrote no
report. The make call went on with the project's own scripts.

Checks that ended
-----------------

Every check that had ended passed:

.. code-block:: text

   PASS  lock         2 of 2        PASS  equiv        6 of 6
   PASS  size         2 of 2        PASS  bench       16 of 16
   PASS  structure    7 of 7        PASS  rtl          6 of 6
   PASS  placement    4 of 4        PASS  power        4 of 4
   PASS  design      14 of 14       PASS  ir           2 of 2
   PASS  grid         7 of 7        PASS  macros      11 of 11
   PASS  crossings    3 of 3        PASS  electrical  13 of 13
   PASS  coverage     3 of 3        PASS  parasitics   3 of 3
   PASS  lvs          7 of 7        PASS  slack       36 of 36
   PASS  routing      6 of 6        PASS  corners     11 of 11

Not ended, so not signed off: drc, gatesim, mutants, clocks, sdc, constrained,
exceptions, levels, goals, faults and record. The mutant check of the same
sources passed in ``make VARIANT=sob16 bench`` at ``39f440e`` (26 of 30, 17
of 20, ``runs/bench-9.rst``); the cases changed after that commit only in the
product's ``waiting_entry_at_reserve``, which the derivative plays too.

Figures read from the run's folders:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.7 (partial run)
     - release 1.6
   * - worst setup, func SS
     - +1.1 ps (``div_align`` to the clk_qtr clock gate's enable)
     - +8.3 ps
   * - worst hold, func FF / shift FF
     - +6.1 / +8.4 ps
     - +5.2 / +9.8 ps
   * - static IR drop, worst rail
     - 0.84% (VDD), 0.71% (VSS)
     - 0.83%
   * - storage fill (bench)
     - 988 core cycles
     - 921 core cycles

The flow's timing ECO ended at +1.9 ps setup (func SS) and +10.1 ps hold
(func FF) in the flow's extraction, with 34 cells added and 123 resized or
moved, and 0 routing violations. The flow's own final report read -6.5 ps
at ``cap1_draw[0]`` to engine 1's ``allowed`` with its extraction. The
sign-off's worst setup end is the ``div_align`` input at +1.1 ps.

The project's own scripts
-------------------------

The make call went on with ``make sob16-own`` on the layout and the run's
parasitics and timing folders, which the checks that ended had written:

* four-state reset: pass;
* scan shift of 8 chains, 29,396 flops (2,885 on chains 0 to 4, 2,882 on 5,
  5,922 on 6 and 6,167 on 7), each with its traced length and polarity:
  pass;
* clock report: **fails** at SS on clk_core insertion, 358.4 ps against the
  350 ps target (17,310 registers, latest
  ``u_bank_array/g_bank[6].u_slice/bypass_data[34]``, clk_core tree 6 to 8
  cells deep). Every other figure passes: SRAM insertion 335.4 ps, skew
  48.0 ps (53.8 ps with the SRAMs), clk_half 364.0 ps, clk_qtr 321.0 ps,
  cross-ratio skew at most 47.0 ps. At FF every figure passes;
* the cross-ratio slack table and the clock gates' checks did not run, since
  make stopped that step at the clock report's miss;
* layout check: pass (51.3% utilization, 7.8% SLVT, 390,973 cells and 18
  macros placed);
* divider alignment on the RTL, its compiled model and the routed netlist:
  pass;
* pin order: pass;
* hand-off views: every read-back passed, with 124,521 endpoint slacks of
  func FF within 0.01 ps of the sign-off's, and 124,521 to 124,530 for
  each of the other three mode and corner pairs, within 0.01 ps;
* the report excerpt failed, since the run wrote no ``report.json``;
* ``make findings``: pass, no known miss listed.

The make call ended with status 2.

What is open
------------

A whole ``make signoff-sob16`` run, alone on the machine, is still needed
before the derivative of release 1.7 is signed off, and its clk_core tree
must come back under the 350 ps insertion target, which release 1.6 met at
332.8 ps with the same tree settings. Its setup margin is 1.1 ps at the
clk_qtr clock gate's enable from ``div_align``.
