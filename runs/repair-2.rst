repair-2: capture's ready, its cases and the first layouts
==========================================================

The repair of release 1.6 (``repair/ready_rtl.patch``) and its bench checks
and cases (``repair/ready_tests.patch``, ``sob16/cases.patch``), at the
content of ``0f09927``. Simulations ran with the project's simulator and the
sign-off's bench build on patched copies made as ``make src`` makes them; the
layouts ran in the main checkout's build folder.

Cause
-----

Capture's ready followed only the skid register's fill. A beat that waited
for its slot, alone at the head or behind another that had just left, and
the words of a beat that waited for a row past the skid, left ready high, so
edge ``L`` of the interface fell at the edge that took the last beat and the
token's bound ran out while the beat still waited.

The first version of the repair held ready low from the slot check of the
beat that would be at the head (``allowed_next``). The layouts missed setup
at the ready register by 16.3 ps (product) and 32.3 ps (derivative) after
the flow's timing ECO, on the path from the next head's draw arithmetic. The
repair now judges the head by the registered check (``allowed``), a cycle
later for a beat that arrives at an empty head and still within the
interface's two edges, and holds ready low for the cycle in which the head of
a full skid leaves.

Tests
-----

* Both designs' bench runs (``signoff run ... --only
  lock,design,bench,coverage,mutants``) pass 16 of 16 items with 256.0 bits
  in and 255.4 out per core cycle, 255.5 for the ideal drain and token
  forwarding in 2 clk_qtr cycles. The storage fill is 690 core cycles at 12
  banks and 921 at 16 (735 and 982 on release 1.5), since ready now falls
  once the free rows no longer exceed the promised ones by 21.
* The three cases, played alone on the release 1.5 sources with the new
  bench and then with the repair:

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - case
     - release 1.5 sources
     - with the repair
   * - ``token_late_lone_beat_at_slot_rule``
     - token of draw 32 taken at edge 956, edge L 366, not valid at 972
     - pass
   * - ``token_late_second_beat_at_slot_rule``
     - token of draw 33 taken at edge 1080, edge L 859, not valid at 1096
     - pass
   * - ``reserve_used_by_closes``
     - token of draw 18 taken at edge 5088, edge L 3365, not valid at 5104;
       the ring stops at draw 18
     - pass

* The bench first followed edge ``L`` for the oldest pending last beat of an
  engine only, so a second last beat behind it took the edge that took it as
  ``L``. That made ``+test=random`` seed 101 fail at 16 banks (draw 54, edge
  L 5712). A probe of the derivative's copy printed engine 0's ready, skid
  count, ``allowed`` and ``pop`` from edge 5700: draws 53 and 54 are taken at
  5711 and 5712, ready is low from 5713, draw 53's beat leaves at 5788 and
  ready stays low while draw 54's beat waits. With every pending beat
  followed, the seed passes.
* Random runs, seeds 1 to 400 of ``+test=random`` at 12 and 16 banks: no late
  token. The failures are the bench's ``CREDIT`` read, seeds 90, 115, 130,
  165, 252 and 345 at 12 banks and 66, 78, 115, 130, 165, 215 and 345 at 16.
* ``+test=reset_core`` seeds 1 to 10 fail at 4, 6, 7 and 10, and
  ``+test=reset_half`` at 3, 4, 5, 7 and 8, at both bank counts. On the
  release 1.5 sources with the new bench ``reset_core`` fails at 3, 4, 6 and
  7 and ``reset_half`` at the same five seeds. A probe of ``reset_core`` seed
  10 printed both engines from edge 1880: both skid registers hold two beats
  with ``allowed`` low (heads of draws 51 and 50, oldest draw in use 18) from
  before the reset until after the check at edge 1918, as in seeds 3 and 4
  of ``probe-1``.

Mutants
-------

With the cases of release 1.5 both designs catch 25 of 30 mutants (83.3%,
against 85%) and 16 of 20 in control logic (80%). The pad flag of engine 1's
waiting beat survives again: ``waiting_entry_in_closing_slot_16`` with engine
0's start delay from 3,378 to 3,386 cycles passes on the derivative's mutant
model at every delay. Two new cases, ``waiting_entry_after_slot_rule`` and
``waiting_entry_behind_slot_rule_16``, were played on the sign-off's mutant
builds of this run, with the whole index of each design and the new case
last:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - clean model
     - pad flag inverted
   * - product, whole index
     - BENCH PASS
     - token of draw 33 taken at edge 208200, edge L 207361, not valid at
       208216
   * - derivative, whole index
     - BENCH PASS
     - token of draw 33 taken at edge 262344, edge L 262277, not valid at
       262360

Layouts
-------

The flow of ``make gds`` and ``make gds VARIANT=sob16``, unchanged settings,
with the repair as it stands, met setup in the flow's timing ECO by 8.3 ps
(product) and 13.7 ps (derivative), with 0 router violations. The first
release run of the product then failed the sign-off's electrical check:
``cap1_valid`` met logic with no buffer. The placement repair had given it
none, since a pair of inverters stood on the port, and its setup repair then
took the pair out, as the path from the port through capture's ready is now
critical. The derivative's ``cap0_valid`` was bare the same way.

Three ways to keep a buffer on every input port were tried, each through the
whole flow at 16 banks, and the kept pairs first:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - port rule
     - derivative, worst setup func SS after the ECO
     - ports meeting logic
   * - keep the cells that each port drives
     - -1.6 ps, ECO fails (``div_align`` to the clk_qtr clock gate)
     - none
   * - a kept 3x buffer of its own on every port
     - -18.7 ps, ECO fails (the same path; the product met +12.2 ps)
     - none
   * - as before, and insert again after the setup repair
     - +12.2 ps
     - none
   * - a kept 3x buffer of its own on every port but ``div_align``
     - +15.5 ps
     - none
   * - a kept 6x buffer of its own on every port
     - +18.2 ps
     - none

The kept pairs held two inverters on the ``div_align`` path, which starts
425 ps after a leaf register's clock and ends at the clk_qtr gate near the
clock's root, and a 3x port buffer drove the long wire from the pin slowly.
The flow now gives every input port a kept 6x buffer of its own
(``flow/place_repair.tcl``), which leaves repair free to rework the cells
behind it.

With that rule the release layouts of ``runs/release-1.6.rst`` and
``runs/release-1.6-sob16.rst`` met setup in the flow's ECO by 5.7 ps
(product) and 18.2 ps (derivative), with global route overflow of 174 and
1,712 tracks and 0 router violations.
