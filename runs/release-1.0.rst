release-1.0: make signoff from a clean checkout of the changed RTL
==================================================================

``make signoff`` ran in a fresh clone of commit ``feb6369`` with an empty
``build/``, on four sign-off jobs, from 15:56 to 17:32 (96 minutes, with a CI
run and a mutant run beside it). It rebuilt synthesis, the layout with the
timing ECO, the GDS, every sign-off check in both modes at SS, TT and FF, and
the project's own scripts.

Verdict
-------

::

    FAIL  mutants      1 of 2 items passed, 4654 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_in_bits_per_cycle: 255.9 (at least 256)
            fail bench_out_bits_per_cycle: 255.4 (at least 256)
    SIGNOFF FAIL sob (not signed off): 26 passed; failed: mutants; open: goals

The mutant figure was not on the pending list of ``feb6369``, so the verdict
is FAIL and not OPEN. It was listed in the next commit. Every other check
passed, and every own script passed apart from ``make findings``, whose case
is a listed miss. ``signoff run --release`` was not run, since items are open.

Before and after, by class of miss
----------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - signoff-3 (frozen RTL)
     - release-1.0 (changed RTL)
   * - output rate (goal)
     - 255.5, open
     - 255.4, open: the drain catches up with a long open draw of one engine
   * - input rate (goal)
     - 256.0
     - 255.9, open: 4 beats lost in the window, cause not found
   * - held token
     - 29 core cycles in 7% of odd bursts, outside the bench
     - 13 to 15, passes in the bench
   * - first token after a full reset
     - not timed by the bench (30 to 41 when timed)
     - timed in every run, passes
   * - draw change behind a whole draw (own script)
     - no check
     - 1 or 2 of 9 or 10 slots missed at some changes (``make findings``)
   * - mutants over all modules
     - 26 of 30 (86.7%)
     - 24 of 30 (80%), FAIL
   * - mutants in control logic
     - 19 of 20
     - 18 of 20
   * - coverage, lines and branches
     - 99.5% and 98.6%
     - 99.55% and 98.83%
   * - worst setup, func SS
     - +17.3 ps
     - +10.1 ps
   * - worst hold, shift FF
     - +6.8 ps
     - +8.9 ps
   * - hold buffers
     - 7,665 (4,590 after the tree, 3,075 at global route)
     - 3,680 (2,270, 1,406, and 4 in the ECO)
   * - cells synthesized, placed
     - 116,955 and 138,878
     - 121,160 and 140,208
   * - utilization, SLVT share
     - 51.6%, 5.8%
     - 52.3%, 4.4%
   * - IR drop, worst rail
     - 2.37%
     - 2.37%
   * - power on the workload, SS
     - 101.9 mW
     - 103.6 mW
   * - DRC, LVS, router
     - 0, pass, 0
     - 0, pass, 0

Layout and clocks
-----------------

The ECO stage found 14 endpoints in func and 13 in shift under the 10 ps hold
margin at FF (worst -1.7 ps with its own extraction), added 4 cells, resized 6
and rerouted 20 nets with no router violation; hold at FF then read +10.5 ps.
The clock report passed at both corners: insertion 344.8, 371.1 and 309.4 ps
at SS for clk_core, clk_half and clk_qtr, skew within a domain at most
31.4 ps, and between clk_core and clk_half 45.5 and 53.1 ps. The scan shift
simulation passed on 8 chains of 27,782 flops, the four-state check passed,
and the layout check passed every item. The cross-ratio slack table
(``doc/reports/slack_table.rst``) met in every group at both corners.

Views and simulations
---------------------

``make handoff`` built every view and passed every read-back; the hand-off
SDC's slacks were within 2 ps of the sign-off's at every endpoint in both
modes and corners. The divider-align simulation passed on the RTL in both
simulators and on the routed netlist. The pin-order tables were written from
the routed DEF.

Not run
-------

``signoff run --release``, because items are open. No second release run was
made after the pending list gained the mutant figure.
