freeze: RTL freeze
==================

The RTL was frozen at commit ``4dd6b3321d9dbbe9aef449cfbd6f34c95899ef75``
(per-engine word queue, second close record, forwarded close). After the
freeze, the RTL changes only where a report, a review or a failing test calls
for it, and each such change is listed here.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - commit
     - reason
     - run or test that showed it
   * - ``23d62c2``
     - the next draw's destination came about 21 core cycles after the
       closing draw's last beat, a held token was sent 29 core cycles after
       its close, and the first token after a full reset 30 to 41, against
       the interface's bound of 28; a token read could be starved by
       back-to-back closes (design review of the change)
     - ``runs/bench-3.rst``: cases ``draw_change_behind_whole_draw``,
       ``held_token_after_odd_close``, the first-token check after every full
       reset, the odd burst search of the random run
   * - ``0084fd9``
     - after some draw changes behind a whole draw, the next draw's streams
       became eligible one after another over 5 to 8 core cycles, because
       chains that had caught up with their writer held the row-link port and
       the next draw's chains took their links only after the flip; a chain
       now asks for a link only once words beyond the row are written
     - ``runs/flip-1.rst``: case ``draw_change_behind_whole_draw`` (then in
       ``tests/findings``, played by ``make findings``), 2 of 10 clk_half
       slots without a line at its third change
   * - ``497afbb``
     - in the workload run engine 1's lanes were refused for three core
       cycles while engine 0 and the drain used the same two banks; its
       8-word queue reached 7 words, over the 5 that its room rule allows,
       and ready fell for one cycle, which with the bench's close phase cost
       4 beats; each engine's word queue now holds 9 words and a beat needs room
       for its own words only (specification,
       Bank conflicts), in place of 16 in ``497afbb``, which took
       utilization to 54.5%
     - ``runs/rate-1.rst``: a probe of the workload run at the capture
       lanes, then the testbench's ready check, which fails the workload
       window on the 8-word queue
   * - ``5182291``
     - the drain keeps the next draw's destination once looked up; an
       announcement order fault after that lookup stopped the chain step
       that completes the draw's partial early-sum entry, so a wrong early sum
       was used and never compared with the real token (design review D23);
       the token engine now completes such an entry unless a mismatch has
       been seen
     - ``runs/bench-5.rst``: case ``order_fault_after_next_lookup`` on a
       copy of the testbench that can inject a wrong-slot announcement
       (``STATUS.early_mismatch is clear, expected set`` before, pass after);
       the testbench plays it in the ``cases`` run since ``runs/bench-6.rst``
   * - ``955c1aa``
     - release 1.1 spent 40.1 mW in the 14 SRAM clock pins whatever ``ce``
       did, and 21.4 mW in register clock pins, much of it in groups that
       seldom load; the SRAMs and seven register groups now have clock gates
       (microarchitecture, Clock gating), each count SRAM with a gate of its
       own after the shared gate clocked both 88 ps late (design review D29)
     - ``runs/power-1.rst`` (power of release 1.1 by group and register,
       and the duty of each enable); ``runs/gating-1.rst``

The outline is frozen with it at 310.0 x 196.0 um (core 305.64 x 191.43 um),
derived from the routed area of the full pass at 53% utilization with 2%
closure growth (:doc:`../doc/floorplan`).

Runs on the frozen RTL:

.. list-table::
   :header-rows: 1

   * - run
     - what it decided
   * - signoff-1
     - every check ran on the routed design; three misses (IR drop at the
       count SRAMs, the divider's port skew, unbuffered scan outputs) were
       mended in the flow and the configuration
   * - signoff-2
     - the first run of ``make signoff`` from a clean checkout; 27 checks
       pass, the output goal open; the clock report, on the routed design,
       missed clk_half to clk_core skew by 0.8 ps
   * - signoff-3
     - the release run, with the core tree padded at its root; 27 checks
       pass, the output goal open, and every own script passes

Open at the freeze, and still open after the changes above, is the output
rate at draw changes (255.4 against 256 bits per core cycle), listed in
``signoff/pending``. The held token and the first token after a full reset
were fixed by ``23d62c2``, the missed line slots after some draw changes
in the directed case by ``0084fd9``, and the lost input beats by
``497afbb`` with the 9-word queue that follows it.
The cell count is within the corrected planned size. Layout and sign-off of
these changes are in the run of release 1.1, and those of ``5182291`` and
``955c1aa`` in the run of release 1.2 (``runs/release-1.2.rst``).
