Release 1.3 ECO
===============

Release 1.3 adds the ``OVERFLOW`` register (:doc:`interface`, Register port)
to the routed design of release 1.2 by an engineering change order. The RTL,
constraints, macros and flow scripts of release 1.2 stay as they are, so that
``make`` still rebuilds the release-1.2 database, and the ECO is a script that
starts from that database. This page is the plan of the change and of its
checks. From release 1.5 the product is laid out anew from the patched
sources, and the ECO's scripts and configuration are outside the build: they
run at ``3354fc9``, where ``make signoff`` builds release 1.2's base and the
ECO on it.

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
(``make eco-synth``), compared with the routed netlist of release 1.2
(``make eco-change``, ``eco/cones.py``):

1. Every register and macro of the patched netlist is matched by name with
   the routed netlist. Registers keep their RTL names through synthesis, scan
   insertion and layout.
2. Both netlists are simulated with the same random values on register
   outputs, macro outputs and ports (six draws of 16,384 patterns), and each
   register's next state and each macro's inputs are compared. A register
   that is new, or whose next state differs in any pattern, is a target.
3. The fan-in cone of every target is copied from the patched netlist. A
   cone stops at a register, a macro or a port, and at any net whose values
   equal those of a net of the routed netlist in every pattern, which is
   then reused. Copied cells get names of their own (prefix ``eco_``). New
   flops keep their names from the patched synthesis.
4. A changed register's data pin is moved to the copied cone, and cells of
   the old cone that then drive nothing are removed.

Random patterns seldom make two compared words equal, so a match in step 3
can hold for every pattern and still differ at equality (``>`` against
``>=``), and a register whose next state differs only there can be missed in
step 2. Each match and each target is therefore only proposed. Equivalence
of the final netlist with the patched synthesis and with the patched RTL
(the ``equiv`` and ``rtl`` checks of the ECO's sign-off run) is the check
that decides, and a wrong match fails it.

Physical change
---------------

The start is ``6_final.odb`` of release 1.2, which ``make`` rebuilds
unchanged (``build/flow/results/asap7/sob/base``). The ECO script
(``eco/overflow.tcl``, ``make eco-layout``) runs these steps on it:

1. Note every start cell's master, place and orientation, remove the fill,
   and open an incremental global route.
2. Add the cells and nets of the gate-level change, found and connected by
   query. The new flops are made as the scan flop of their size and Vt
   (``SDFH``), as the flow's scan swap makes every other flop.
3. Remove the dead cells of the old cones.
4. Join the four new flops to the chain of the first ``rdata_q`` flop whose
   output drives a scan input directly, after it, with ``SE`` on that flop's
   scan enable net, so that their set, clear and read logic stays testable
   and no chain port is added. The chain grows by four flops, and the scan
   shift simulation traces every chain from the netlist, so it covers them.
5. Place each new cell at the mean of the cells on its nets, three times
   over so that cells between new cells follow, with nets of more than 24
   pins (scan enable, resets) left out. Legalize with every start cell
   locked, so that only new cells move.
6. Clock each new flop from the leaf net of the nearest start register on
   the same clock (clk_qtr of the register port). The tree keeps its buffers
   and places and gains four sinks.
7. Take the wires off every net whose pins changed and route those nets
   again, with the rest of the wiring kept.
8. Extract, time both modes at both corners, and find the endpoints in the
   fan-out of the change. Hold at those endpoints is repaired only by delay
   cells inserted on their own pins, legalized with every start cell locked,
   so no start cell is resized or moved. Other endpoints are not repaired.
   Setup is only measured, since the change lies in clk_qtr.
9. Fill again, connect the supplies, and write the database as the fill
   stage of a flow variant (``eco``). The flow's own final stage then writes
   the DEF, netlist, SPEF and GDS (``make eco-final``).

Hold margin
-----------

The flow's timing ECO stage repairs hold with its own extraction at a margin
of 10 ps. In release 1.2 the sign-off extraction read the worst func hold at
FF 3.5 ps below the flow's figure (+6.6 ps against +10.1 ps). The ECO
therefore repairs its touched endpoints to 14 ps in its own extraction. The
sign-off run of the ECO's layout then gives the same endpoints' hold, and
where one reads more than 4 ps below the ECO's own figure, the margin is
raised by the largest difference and the ECO is run again.

Frozen table and targets
------------------------

The ECO's sign-off configuration freezes ports, pin shapes, pin order,
outline and the placement of every start cell. Its netlist and logic change
by design, and the clock tree gains the four new sinks, so ``clock_tree`` is
left out of ``[frozen]`` and the clock report is compared with release
1.2's instead. Start cells that the ECO removes, which are the dead cells of
the old read cones and fill under the new cells, are listed under ``except``
by name, with this reason.

The targets are set from the gate count of the change before the first
layout run, as goals of the ECO configuration on the figures of the frozen
check (cells added, removed and moved, nets rerouted).

Results
-------

The figures below come from the ECO layout of ``runs/overflow-eco-1.rst`` and
its sign-off run of the layout checks (``build/signoff-eco``). The release
run ``runs/release-1.3.rst`` rebuilds the same layout and runs every check.

.. list-table:: Frozen figures against the targets
   :header-rows: 1

   * - figure
     - target
     - measured
   * - cells added
     - at most 100
     - 65 (61 logic cells and 4 scan flops at the end of the script; the
       repair round sized new cells and added buffers among them)
   * - cells removed
     - at most 132
     - 11, the dead cells of the old read cones, each listed under
       ``except``
   * - cells moved
     - 0
     - 0, and 0 resized
   * - nets rerouted
     - at most 400
     - 273

The four new flops hang on one clk_qtr leaf, which raises that domain's
register count from 6,150 to 6,154. Against release 1.2 the clock report
gives clk_core insertion 348.2 ps (348.1), SRAM pins 321.6 ps (321.5),
clk_half 359.0 ps (359.0), clk_qtr 332.0 ps (331.9), and the same skews
within and across domains. The tree's buffers and places are those of
release 1.2.

The scan chains hold 27,965 flops, with chain 7 at 6,151, and the scan shift
simulation passes through every chain of the ECO's routed netlist. Worst
setup is +12.2 ps (func SS) and worst hold +6.6 ps (func FF), as in release
1.2, since both lie outside the change. At the touched endpoints the ECO's
own extraction gives +42.0 ps of setup at SS and +18.5 ps of hold at FF, and
the sign-off extraction reads hold at most 2.7 ps lower there.

You rebuild the ECO from a clean checkout with ``make eco-final``, which
first rebuilds release 1.2's database, and check it with ``make signoff`` or
with ``make eco-signoff`` and ``make eco-own`` on a built layout.
