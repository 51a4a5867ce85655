Release 1.3 ECO
===============

Release 1.3 adds the ``OVERFLOW`` register (:doc:`interface`, Register port)
to the routed design of release 1.2 by an engineering change order. The RTL,
constraints, macros and flow scripts of release 1.2 stay as they are, so that
``make`` still rebuilds the release-1.2 database, and the ECO is a script that
starts from that database. This page is the plan of the change and of its
checks.

The change
----------

Four sticky flops (``overflow[3:0]``) are added to the register port in the
clk_qtr domain. The token engine's T2 stage already compares the 33-bit sum
``in[b] + 4 S[b]`` with ``limit[b]`` to clamp the outgoing offset. The change
takes that compare, gated by a nonzero count and by ``t1_valid``, to the port
as ``overflow_set[3:0]``, so each bit is set at the edge that loads the token
output register. A write of 1 to word 0x04 clears a bit unless a set comes at
the same edge, a full reset clears all four, and the read mux returns them at
word 0x04. No port, register address other than 0x04, or response timing
changes.

.. list-table:: Sources of the change
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``eco/overflow_rtl.patch``
     - the RTL change to ``sob.sv``, ``sob_reg_port.sv`` and
       ``sob_token_engine.sv``
   * - ``eco/overflow_tests.patch``
     - the testbench, the reference model and the new tests
   * - ``eco/design.json``
     - the design description of the patched copy under ``build/eco/src``
   * - ``eco/eco.mk``
     - the make rules of the ECO
   * - ``signoff/sob_eco.toml``
     - the ECO's sign-off configuration

``make eco-src`` copies ``rtl/``, ``tb/`` and ``tests/cases`` to
``build/eco/src`` and applies the patches there. A patch that leaves a reject
stops the build.

Gate-level change
-----------------

No tool computes a functional patch here, so the change is derived from a
synthesis of the patched RTL with the base design's script and settings
(``make eco-synth``):

1. Every register of the patched netlist is matched by name with the
   release-1.2 synthesized netlist. Registers keep their RTL names through
   synthesis, scan insertion and layout.
2. For each register, the fan-in cone of its data input is written as a
   canonical expression of cell types and pins whose leaves are register
   outputs, macro outputs, ports and constants. A register that is new, or
   whose cone differs from the base netlist's, is a target of the ECO.
3. The ECO copies the cone of every target from the patched netlist into
   the routed database. Its leaves are found in the database by instance
   and pin name. The new cells get names of their own (prefix ``eco_``).
4. A changed register's data pin is moved to the copied cone. Cells of the
   old cone that then drive nothing are removed.

A cone that synthesis rebuilt without a functional change would also be
copied, which costs cells but not correctness. Equivalence of the final
netlist with the patched synthesis, and of the final netlist with the
patched RTL, are proved by the sign-off run of the ECO configuration, so a
target that step 2 missed fails there.

Physical change
---------------

The start is ``6_final.odb`` of release 1.2, which ``make`` rebuilds
unchanged (``build/flow/results/asap7/sob/base``). The ECO script
(``eco/overflow.tcl``) runs these steps on it:

1. Remove the fill, and note every start cell's master, place and
   orientation.
2. Add the cells and nets of the gate-level change, found and connected by
   query.
3. Place each new cell at the mean of the pins that it connects, then
   legalize with every start cell locked, so that only new cells move.
4. Clock the new flops from the clock leaf net of the register port flop
   that is nearest to each, which is the clk_qtr leaf that clocks
   ``rdata_q``. The tree keeps its buffers and places and gains four sinks.
5. Route the new nets and every net whose pins changed, with the rest of the
   wiring kept, by an incremental global route and detailed route.
6. Extract, time both modes at both corners, and repair hold and setup only
   at endpoints in the fan-out and fan-in of the change, with the hold
   margin given below.
7. Fill again, connect the supplies, and write the database. The flow's own
   final stage then writes the DEF, SPEF and GDS.

The new flops are scan flops. They join the chain of the neighbouring
``rdata_q`` flop, after it, so that their set, clear and read logic stays
testable through the chains and no chain port is added. The chain grows by
four flops, and the scan shift simulation traces every chain from the
netlist, so it covers them.

Hold margin
-----------

The flow's timing ECO stage repairs hold with its own extraction at a margin
of 10 ps. In release 1.2 the sign-off extraction read the worst func hold at
FF 3.5 ps below the flow's figure (+6.6 ps against +10.1 ps). The ECO
measures the same difference on its touched endpoints, with the sign-off
parasitics of its own layout read into the flow's timer, and repairs the
touched endpoints with a margin of 10 ps plus that difference rounded up.

Frozen table and targets
------------------------

The ECO's sign-off configuration freezes ports, pin shapes, pin order,
outline and the placement of every start cell. Its netlist and logic change
by design, and the clock tree gains the four new sinks, so ``clock_tree`` is
left out of ``[frozen]`` and the clock report is compared with release
1.2's instead. Start cells that the ECO removes, which are dead cells of old
cones and fill under the new cells, are listed under ``except`` with this
reason.

The targets are set from the gate count of the change before the first
layout run, as goals of the ECO configuration on the figures of the frozen
check (cells added, removed and moved, nets rerouted).
