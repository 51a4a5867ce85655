Integration
===========

``sob`` is a flat hard block of 310.0 by 196.0 um with its long edges north
and south. You place it with its clock pin at the north-west corner, next to
the end of the die's clock spine and the die-to-die adapter. Signals use M1 to
M7, and M8 and M9 belong to the chip grid. The figures on this page come from
the release run release-1.7 in ``runs/`` unless a line names another run.

Release 1.7 keeps every port, pin, pin order and the outline of release 1.2
and release 1.3, and the ``OVERFLOW`` register of release 1.3 at word 0x04 of
the register port (:doc:`interface`), which your driver reads after a draw to
learn which buffers lost data at their limit. It has the RTL repairs of
releases 1.5 and 1.6 and three of release 1.7. Storage hides 738 core cycles
of token delay at 12 banks (690 in release 1.6) before ``capN_ready`` falls,
a token that arrives 8 core cycles after edge ``L`` is sent within four
clk_qtr cycles whatever closes come beside it, and one engine can start rows
on all four buffers in consecutive cycles with its ready high. Your geometry
engines see ``capN_ready`` fall after a lone beat that waits for its slot,
and in full storage the block takes one beat at a time while it has no room
to promise rows. No port or register changes. The block is laid out anew,
so its netlist, placement, GDS and timing views all differ from release
1.6's.

Earlier releases are rebuilt from their own commits: check one out in a fresh
clone with an empty ``build/`` and run ``make signoff``. Release 1.6 is
``970a262``, release 1.5 ``0035bab``, release 1.3 ``4ba6541``, release 1.2 ``7c5c030`` and release 1.1
``e45c47b``.

Views
-----

``make signoff`` builds the views with ``make own``, from the routed database
and the parasitics of its sign-off run (``build/signoff``). ``make handoff``
alone builds them again. They are written into ``build/handoff`` and none of
them is committed. The parasitics are copied from the sign-off's extraction
(``HANDOFF_SPEF_DIR``, by default ``build/signoff/parasitics``), so run ``make
signoff`` first. The target stops with a message if a corner's SPEF is
missing. To build the views of another run, name its results and sign-off
folders::

    make handoff FLOW_RESULTS=RUN/flow/results/asap7/sob/base \
        HANDOFF_SPEF_DIR=RUN/signoff/parasitics HANDOFF_SIGNOFF_TIMING=RUN/signoff/timing

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``sob.gds``
   * - abstract, with every layer up to M7 blocked over the die
     - ``sob.lef``
   * - timing models, functional mode
     - ``sob_ss.lib``, ``sob_ff.lib``
   * - netlist
     - ``sob.v``
   * - parasitics
     - ``sob_ss.spef``, ``sob_ff.spef``
   * - constraints by mode and corner
     - ``sob_func_ss.sdc``, ``sob_func_ff.sdc``, ``sob_shift_ss.sdc``, ``sob_shift_ff.sdc``

Every view of a corner is written in a session with only that corner loaded.
Each timing model comes from constraints without ``set_driving_cell``, so
that its arcs start at the port and the chip's own driver is not counted
twice.

The hand-off constraints source nothing. The block's own constraints count
each port delay from the clock arrival at a reference register near the mean
of its domain. In the hand-off copy that arrival is written as a number, taken
from the clock's root to the reference register: the late arrival for
``-max`` delays and the early arrival for ``-min`` delays. The root is the
``clk_core`` pin for ``clk_core`` and ``scan_clk``, and the hub's clock mux
for clk_half and clk_qtr, because the timer already adds the arrival at a
generated clock's own source. Read them with clocks propagated and the SPEF of
the same corner.

Note that the ASAP7 clock-gate cells condition their clock arc on the
enable. OpenSTA then passes no clock edge through a gate whose enable is
held, and the registers behind it go untimed. The hand-off sessions read a
run-time copy of each sequential library with that condition removed, and
your timer must do the same to reproduce the block's slacks.

Read-back checks
----------------

``make handoff`` reads every view back, and fails if one can't be read or
disagrees with the layout. The logs are kept in ``build/handoff/checks``.

.. list-table::
   :header-rows: 1

   * - view
     - read into
     - check
   * - ``sob.lef``
     - OpenROAD, with the technology LEF
     - macro ``sob`` is 310 x 196 um and has as many pins as the routed DEF
   * - ``sob_ss.lib``, ``sob_ff.lib``
     - OpenSTA
     - cell ``sob`` has every signal pin of the DEF (the DEF's pins less
       ``VDD`` and ``VSS``), and the nominal voltage is 0.63 V at SS and
       0.77 V at FF
   * - ``sob.gds``
     - KLayout
     - the only top cell is ``sob``, and its box is 310 x 196 um from the
       origin
   * - each SDC
     - OpenSTA, with ``sob.v`` and the corner's SPEF
     - the worst setup and hold slack, and the slack at every endpoint that
       the timer reaches from a port or at an output, are within 2 ps of the
       sign-off's for that mode and corner (``HANDOFF_TOLERANCE``)

The slack comparison covers 118,193 to 118,202 endpoint slacks a mode and
corner in release-1.7, with the largest difference 0.01 ps, and every path
that starts or ends at a port must be among them. The constraints are written
in OpenSTA, the sign-off's timer, and each port clock's budgets count from
the reference register that the sign-off's timing table names for that mode
and corner: each budget is the port's budget plus or minus that register's
late (setup) or early (hold) clock arrival less that of the clock's root.
``make handoff-fails`` shows each kind of read-back failing on a broken copy:
an abstract of the wrong width, a GDS cut short, and func constraints whose
``clk_core`` port delays count from 25 ps earlier, as from the mean arrival.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - neighbour
     - table
   * - ``cap0_*``, ``cap1_*``
     - south
     - M5
     - geometry engines 0 and 1
     - :doc:`reports/pins_south`
   * - ``fab_*``
     - east
     - M4
     - memory fabric
     - :doc:`reports/pins_east`
   * - ``msg_*`` (west half), ``reg_*`` (east half)
     - north
     - M5
     - die-to-die adapter, register master
     - :doc:`reports/pins_north`
   * - ``clk_core``, ``div_align``, ``rst_*``
     - north, west end
     - M5
     - chip clock and resets
     - :doc:`reports/pins_clock_scan`
   * - ``scan_*``
     - west
     - M4
     - tester
     - :doc:`reports/pins_clock_scan`

The tables are written from the routed DEF by ``make pin-order``, each pin in
order along its edge with its layer and centre.

Clock
-----

``clk_core`` (943 ps) enters 3.3 um from the north-west corner. The block
divides it into clk_half and clk_qtr in its hub, so you deliver only
``clk_core``. Balance the chip's tree against these insertion delays, measured
from the pin at the registers (``make clock-report`` on the routed database
with its own extraction):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - FF
     - target
   * - clk_core
     - 350.5 ps
     - 237.2 ps
     - 350 ps
   * - clk_core SRAM clock pins
     - 317.7 ps
     - 214.2 ps
     - 350 ps
   * - clk_half
     - 329.1 ps
     - 219.2 ps
     - 420 ps
   * - clk_qtr
     - 335.5 ps
     - 224.5 ps
     - 420 ps

The figures are those of release 1.7's layout. Its clk_core registers end
0.5 ps past their 350 ps target at SS, a miss that the project's clock report
shows, so allow for 350.5 ps until a layout meets the target.

Divider alignment
-----------------

``div_align`` is sampled on ``clk_core``. If it is high at edge ``A`` while
both divided domains are held in reset, clk_half and clk_qtr rise together at
``A + 1``, clk_half on every second edge after that and clk_qtr on every
fourth. Your neighbours on clk_half and clk_qtr must count their phase from
the same edge. Pulse ``div_align`` for one core cycle during the full reset,
at least 24 core cycles after the later of ``rst_half_n`` and ``rst_qtr_n``
falls and 24 before the earlier rises. A pulse while either divided domain
runs is ignored and sets ``STATUS.align_phase``, unless it falls in the
present phase. The divider alignment simulation (``make divider-align``,
:doc:`reports/divider_align`) checks this on the RTL and the routed netlist.

Resets
------

Each reset is asynchronous, active low and synchronized inside the block.

.. list-table::
   :header-rows: 1

   * - reset
     - alone, it clears
     - minimum low time
   * - ``rst_core_n``
     - capture, storage and the drain sequencer; stored stream data is dropped
     - 16 clk_core cycles
   * - ``rst_half_n``
     - the drain and the fabric port's pipeline
     - 16 clk_half cycles
   * - ``rst_qtr_n``
     - the token engine's pipeline and the register port's request
     - 16 clk_qtr cycles
   * - all three
     - everything, settings included
     - 64 clk_core cycles together

Release the three together after a full reset. A port can take a transfer
three edges of its clock after its reset pin is seen high, so you need no
order between the resets of a lone domain.

Port budgets
------------

Every port is timed against the clock of the logic behind it, from the
arrival of that clock at a register near the mean of its domain. A port on a divided clock is timed on
that clock's real edges (``-edges {1 2 5}`` and ``{1 2 9}`` of clk_core).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block
   * - ``cap0_*``, ``cap1_*``, ``div_align``
     - clk_core
     - 425 ps in and out
   * - ``fab_*``
     - clk_half
     - 945 ps out, 755 ps in
   * - ``msg_*``
     - clk_qtr
     - 1,700 ps in and out
   * - ``reg_*``
     - clk_qtr
     - 1,320 ps in and out
   * - ``scan_*``
     - scan_clk
     - 3 ns in and out, shift mode

Scan
----

The block has eight muxed-D chains from ``scan_in[i]`` to ``scan_out[i]``,
28,118 flops in all (release run release-1.7), and 29,396 in ``sob16``
(release-1.7-sob16), whose added bank slices lengthen the core chains. The
four ``OVERFLOW`` flops sit in chain 7 after ``u_reg_port/rdata_q[0]``, and
chain 7 takes the token engine's 16 flops of release 1.5.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, sob
     - flops, sob16
   * - 0 to 4
     - clk_core
     - 2,672 each
     - 2,885 each
   * - 5
     - clk_core
     - 2,669
     - 2,882
   * - 6
     - clk_half
     - 5,922
     - 5,922
   * - 7
     - clk_qtr
     - 6,167
     - 6,167

For shift, hold ``scan_mode`` and ``scan_en`` high, hold ``clk_core`` low
and clock ``scan_clk`` at 10 ns or slower. Change ``scan_mode`` only while
both ``clk_core`` and ``scan_clk`` are low. Chains invert, since the scan
flops have only an inverted output. Every chain is stitched again by clock
leaf once the tree is built, so its order is not by location alone. Every
clock gate passes the clock while ``scan_en`` is high, so a shift clocks every
flop.

Supply
------

The block's supply pins are its M7 straps, 0.544 um wide at a 10.8 um pitch
per net, listed in :doc:`reports/pins_supply`. Your M8 and M9 grid must
connect to every strap. The block's static drop is held to 3% per rail at the
slow corner (0.66% on the worst rail in release-1.7, with the SRAM clocks
gated on the workload). That is the block's
share of the drop, and the chip grid above M7 has its own share, which adds
to it.

Keep-outs
---------

The abstract blocks M1 to M7 over the whole die apart from the pins. Route
nothing of the chip's own on those layers over the block, and keep the chip's
cells outside the outline.

What the block does not check
-----------------------------

The block does not check the order or timing of its reset pins, the width of
the ``div_align`` pulse, the phase of its neighbours' divided clocks, or the
chip grid's share of the drop. Hold across the boundary is checked only
against the port budgets above, so you must time the boundary flat or with
the timing models. Inside the block the worst hold slack is +9.5 ps at FF in
release-1.7 (func mode; +9.7 ps in shift), so a flat chip timing that reads hold a few ps worse than the
block's own should be checked at those paths.

Derivative sob16
----------------

``sob16`` is the 16-bank derivative for the die variant that needs 32 KiB of
storage (:doc:`specification`, Derivative sob16). It is a flat hard block of
336.0 by 212.0 um, placed as ``sob`` is, with its clock pin at the north-west
corner. Its top module and ports have the product's names, and every port
group stands on the same edge, on the same layer and in the same order. Only
the positions along the edges change, since each group keeps its stretch as
a fraction of a longer edge (:doc:`floorplan`, Derivative sob16, Pins), so the
neighbours' pin order needs no change, only their spacing. ``INFO`` reads 16
banks. The port budgets, clocks and modes are the product's, and your driver
sees the product's register map.

Each group's pins in both blocks, in um along the edge from its west or south
end (``sob_pin_order.csv`` of each layout; ``cap0_*`` is laid from east to
west):

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 28 28

   * - ports
     - edge
     - pins
     - sob: first to last, pitch
     - sob16: first to last, pitch
   * - ``clk_core``, ``div_align``, ``rst_*``
     - north
     - 5
     - 3.084 to 12.300, 2.304
     - 3.372 to 13.356, 2.496
   * - ``msg_*``
     - north
     - 544
     - 15.516 to 145.836, 0.240
     - 16.812 to 147.132, 0.240
   * - ``reg_*``
     - north
     - 75
     - 170.508 to 245.100, 1.008
     - 184.812 to 266.508, 1.104
   * - ``cap0_*``
     - south
     - 141
     - 64.044 to 137.964, 0.528
     - 68.892 to 149.532, 0.576
   * - ``cap1_*``
     - south
     - 141
     - 147.228 to 221.148, 0.528
     - 159.612 to 240.252, 0.576
   * - ``fab_*``
     - east
     - 564
     - 5.868 to 168.012, 0.288
     - 6.348 to 195.516, 0.336
   * - ``scan_*``
     - west
     - 19
     - 58.812 to 136.572, 4.320
     - 63.612 to 148.284, 4.704

A neighbour that serves both dies must therefore take each group's own start
and pitch; the message pins keep their pitch and move 1.296 um east.

``make signoff-sob16`` builds the derivative from a clean checkout to GDS and
writes its views into ``build/sob16/handoff``: GDS, LEF, Liberty at SS and FF,
netlist, SPEF at SS and FF, and an SDC for each mode and corner, each read back
as the product's are. Its pin tables are in ``doc/reports/sob16``.

The derivative of release 1.7 is not signed off: its sign-off run
(release-1.7-sob16) was killed for want of memory before its drc, gatesim,
mutant and clock checks had ended. In the checks that ended, every one of
which passed, the worst hold slack inside the block is +6.1 ps at FF in func
and +8.4 ps in shift, the worst setup +1.1 ps at SS, and the static drop
0.84% on the worst rail (``runs/release-1.7-sob16.rst``). Take its views as
preliminary until a whole run has passed. Its token delay that storage
hides is 988 core cycles against 1,024, a listed goal. The notes of the
product (:doc:`verification`, Known misses) hold for it too.

The derivative's views of that layout were written by the same make call
from the parasitics and timing that its run had written, and every read-back
passed, the constraints within 0.01 ps of that run's slack at every endpoint.
Its clk_core insertion is 358.4 ps at SS, over the 350 ps that the chip's
clock plan allows for, so the derivative's views of release 1.7 must not be
used to balance the chip's tree.
