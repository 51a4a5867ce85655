probe-1: causes of the bench failures at seeds other than the bench's
======================================================================

The failures listed as not analysed in the verification plan (Known misses)
were played again on scratch copies of the patched sources of ``b6c5da2``
(``make src`` and ``make VARIANT=sob16 sob16-src``), with the project's
simulator, seed 1, ``+period_ns=0.943``, and the failing ``+test`` and
``+seed``. Each copy had display statements added to ``tb/sob_tb.sv`` and, for
the half reset, to the reference model. Neither the design nor the committed
bench was changed. The copies and logs are not kept.

First the runs were played unchanged: each failed with the message that the
plan gives.

``+test=reset_core``, seeds 3 and 4 (12 banks)
----------------------------------------------

The probe printed both engines' ``cap_valid``, ``cap_ready``, skid count,
``pop``, ``allowed`` (the 32-draw slot rule), ``b1_free``, ``quiesce`` and the
engine's reset at every clk_core edge around the failing reset (phase 2 of
each seed).

* Seed 3: from edge 1680, before the core domain enters reset, to 1705 both
  skid registers hold two beats and ``allowed`` is 0 on both engines. The
  reset ends at edge 1701. Engine 1's slot rule opens at 1706 and it takes
  a beat at 1708, which the bench reports as 7 cycles late.
* Seed 4: the same state holds from before the reset (edge 1505) to after
  it (1590); the first beat comes at edge 1592, after the bench's check, so
  the bench reports the previous reset's edge.

The interface's rule for edge ``R + 3`` is for a port that would take a
transfer with the domain idle; the ports here are held by the slot rule
throughout. The bench's check counts any beat offered at the reset's end as
pending. Cause: the bench.

``+test=reset_half``, seeds 3 to 5 (12 banks)
---------------------------------------------

The probe printed, at each half reset, the draw at which the reference
model's ``half_reset`` starts its window of possibly lost lines and each draw
that it visits. In seed 3 the window starts at draw 9 at all four resets and
ends at draws 12, 25, 35 and 35; at the fourth reset the draws with unwritten
dwords are 9, 35, 45 and 48 to 52, and the lines that are never written are
draw 45's, buffer 0, from dword 6 (the fabric probe shows line 0x...65c0
written at edge 2084 and the next write of that stream after the reset at
0x...66c0). ``has_unwritten`` counts dwords that an earlier reset already
marked as optional, so draw 9 stays the oldest.

With ``has_unwritten`` skipping optional dwords, in the scratch copy alone,
the windows start at draws 9, 24, 35 and 45 (seed 3), 7, 19, 32 and 39 (seed
4) and 5, 15, 27 and 38 (seed 5), and all three seeds end in BENCH PASS.
Cause: the bench's reference model.

``CREDIT`` at rest, ``+test=random`` seeds 66, 78, 90 and 115 (12 banks)
------------------------------------------------------------------------

The probe printed the bench's credit count, the drain's ``credit_count``, the
fabric model's queue of credits still to return, and the edge, before and
after the read of ``CREDIT`` in ``check_idle_registers``:

.. list-table::
   :header-rows: 1

   * - seed
     - before the read (bench, block, queued, edge)
     - after the read (bench, block, read, edge)
   * - 66
     - 17, 17, 6, 6012
     - 22, 22, 19, 6024
   * - 78
     - 27, 27, 3, 4724
     - 30, 30, 27, 4736
   * - 90
     - 0, 0, 2, 6670
     - 3, 3, 2, 6680
   * - 115
     - 2, 2, 1, 6508
     - 3, 3, 2, 6520

The block's count equals the bench's at both points; the read returns the
count of its own edge, and credits still come back during the read. Cause:
the bench compares with its count at the end of the read.

Late token of draw 54, ``+test=random`` seed 101 (16 banks)
-----------------------------------------------------------

The probe printed engine 0's port and skid state and the token ports (this is
die 3: the token out carries the next slot).

* Edges 5711 and 5712 take the last beats of draws 53 (slot 21) and 54
  (slot 22), each a draw of one beat. From 5712 the skid register holds both
  and ``allowed`` is 0 (the slots of draws 21 and 22).
* Draw 53's beat enters storage at 5788; ``cap0_ready`` is high at 5789 only,
  and a beat of draw 55 fills the register again.
* Draw 53's token is taken at 5772 and sent at 5800.
* Draw 54's token is taken at 5848. Its beat enters storage at 6008 and the
  token is sent at 6020.

By the interface's text, edge ``L`` of draw 54 is 5789, where ``cap0_ready``
rose, so a token taken at 5848 is bound to the fourth clk_qtr edge after it
and is late. The beat was still waiting in the skid register for the slot of
the draw 32 earlier, which is the wait that the text gives for ``L``, and the
token left 12 core cycles after the beat entered storage. Cause: the
interface's definition of ``L`` for a beat behind another in the skid
register.
