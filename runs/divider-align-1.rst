divider-align-1: divider alignment on the RTL and the release netlist
=====================================================================

``scripts/divider_align.sh`` ran the divider alignment bench on the RTL in the
four-state simulator and in Verilator, and on ``6_final.v`` of the release run
(signoff-3) with the kit's cell models and no timing. All 27 rows pass, and the
table is ``doc/reports/divider_align.rst``. In every case clk_half rose on
each odd clk_core edge after the reference edge and clk_qtr on the first of
every four. The four pulses in reset moved the divider by 0 to 3 edges, and
the three pulses out of phase while the divided domains ran left the clocks in
their phase and set ``STATUS.align_phase``.

To see the check fail, the bench was told to expect the clocks one edge late
(``scripts/divider_align.sh --fails``, which runs the RTL with
``--expected-offset 1``)::

    divider_align: rtl: case reset-1, in reset, offset 1: clk_qtr last rose at edge 246, pulse at edge 250, reference edge 251, edges after it B.H.B.H..., align_phase 0 (expected 0), FAIL
    divider_align: rtl: FAIL (exit 2, 0 of 9 cases passed, last line 'divider_align: FAIL: 9 of 9 cases')
    divider_align: FAIL: one or more runs failed
    divider_align: PASS: the run with the expected phase one edge off failed, as it must

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - result
   * - RTL, four-state
     - 9
     - pass
   * - RTL, Verilator from zero
     - 9
     - pass
   * - release netlist, zero delay
     - 9
     - pass
   * - RTL, expected phase one edge off
     - 9
     - all fail, as they must

Verilator runs from a zero start state. From a random one the token engine's
invariant assertions fire at time 0, before the reset reaches them, so that
start state was not used. The netlist was run without timing, so the
alignment with delays is covered only by the clock report and the slack table.
