release-1.7: the product with the release 1.7 repairs
======================================================

Command: ``make gds`` and then ``make signoff SIGNOFF_JOBS=3`` in a fresh
clone of ``902cb45``, with the build folder linked to an empty folder, an
empty home folder and a bare environment. The patched copy, synthesis, the
layout flow and GDS ran from 16:49 to 16:59, beside the derivative's, and the
routed DEF has the sha256 of the development build of the same sources
(``f5917201...``). The sign-off run started at 18:44 with three jobs, two
minutes before the derivative's sign-off run beside it was killed for want of
memory (``runs/release-1.7-sob16.rst``). The sign-off run ended at 21:31 and the project's own scripts followed in the same make call.

Verdict
-------

SIGNOFF OPEN: 28 checks passed in func and shift at SS, TT and FF; goals
open; frozen, antenna, rebuilt, levels and record not applicable. The two
open goals are listed in ``signoff/pending``: ``bench_out_bits_per_cycle``
255.4 against 256 and ``bench_storage_fill_cycles`` 738 against 768. Both
faults were caught. The mutant check caught 26 of 30 (86.7%) and 17 of 20 in
control logic (85%), with 99.47% of lines and 98.88% of branches covered.
Power on the workload at SS is 77.6 mW (3.28 mW leakage), clock slew 39.8 ps
at TT, utilization 52.6%, wire length 1,359,385 um, DRC and router clean.
The excerpt is ``doc/reports/signoff.rst``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.7
     - release 1.6
   * - worst setup, func SS
     - +18.4 ps (``cap0_draw[2]`` to engine 0's ``allowed``)
     - +6.0 ps
   * - worst hold, func FF / shift FF
     - +9.5 / +9.7 ps (``nxt_dest`` to ``drain_next_seen``, clk_core to
       clk_qtr)
     - +8.7 / +8.0 ps
   * - static IR drop, worst rail
     - 0.66%
     - 0.56%
   * - storage fill, output rate
     - 738 core cycles, 255.4 bits a cycle
     - 690 core cycles, 255.4 bits a cycle
   * - coverage, mutants (``make bench`` at ``902cb45``)
     - 99.47% lines, 98.88% branches; 26 of 30, 17 of 20
     - 99.57%, 98.99%; 26 of 30, 16 of 20

The flow's timing ECO ended at +12.4 ps setup (func SS) and +10.0 ps hold
(shift FF) in the flow's extraction, with 51 cells added and 50 resized or
moved, and 0 routing violations.

The project's own scripts
-------------------------

In the same make call, on the layout:

* four-state reset: pass;
* scan shift of 8 chains, 28,118 flops (2,672 on chains 0 to 4, 2,669 on 5,
  5,922 on 6 and 6,167 on 7), each with its traced length and polarity:
  pass;
* clock report: **fails** at SS on clk_core insertion, 350.5 ps against the
  350 ps target (16,032 registers, latest
  ``u_bank_array/g_bank[11].u_slice/queue_data[1][4]``; 342.6 ps in release
  1.6). SRAM insertion 317.7 ps, skew 42.0 ps (43.6 ps with the SRAMs),
  clk_half 329.1 ps, clk_qtr 335.5 ps and cross-ratio skew at most 20.1 ps
  pass, and every figure passes at FF;
* the cross-ratio slack table and the clock gates' checks did not run, since
  make stopped that step at the clock report's miss;
* layout check: pass (52.6% utilization, 7.3% SLVT, 8 chains of 28,118
  flops, pins on their sides);
* divider alignment on the RTL, its compiled model and the routed netlist:
  pass;
* pin order: pass, the same as release 1.6's;
* hand-off views: every read-back passed (abstract, both Liberty views, GDS,
  and the four SDC), with 118,193 to 118,202 endpoint slacks a mode and
  corner within 0.01 ps of the sign-off's;
* the report excerpt: written (``doc/reports/signoff.rst``);
* ``make findings``: pass, no known miss listed.

The make call ended at 22:00 with status 2, on the clock report.

What is open
------------

The clk_core tree must come back under 350 ps at SS: 0.5 ps here, 8.4 ps in
the derivative. The netlist has 118 more scan flops than release 1.6's,
most of them the record's second entry, and the latest register is in bank
11's slice. The fix is a change of the tree on the placed design, and both
layouts must then be signed off again.
