Floorplan
=========

``sob`` is a rectangle of 310 by 196 um with its long edges north and south.
The twelve bank SRAMs fill the middle as a field of two rows of three pairs,
with a horizontal spine between the rows. The units sit round the field next
to the ports that they serve: capture along the south edge, the count SRAMs on
the west side, the token engine and the register port along the north edge,
and the drain in a strip along the east edge. The clock enters at the
northwest corner and is divided in the hub, in the middle of the spine.

The floorplan is written as hook scripts of the layout flow in ``flow/``. They
find every object by query: macros by their master, pins by the pattern of
their port names and cells by the pattern of their instance names. You change
a size by changing the variable at the top of the script that uses it.

Outline
-------

The die and core sizes are the variables at the top of ``flow/floorplan.tcl``.
The core is inset by 2.16 um (eight rows) on every side. The utilization
target of 53% (cells, taps and macros over the core) holds for the routed
design. The outline was first sized from the synthesized netlist with the
growth that scan, the clock tree, hold buffers and repair add. At RTL freeze
it is derived again from the routed area of the full pass (``runs/route-2.rst``,
``N_BANKS = 12``, 116,955 synthesized cells), and frozen.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - quantity
     - value
     - origin
   * - routed cells and taps
     - 21,641 um2
     - final report of the full pass (cells 21,427, taps 214)
   * - macros
     - 8,602 um2
     - 12 x 16.72 x 42.0 plus 2 x 14.63 x 6.0 um
   * - closure growth
     - 430 um2
     - 2% of the routed cells, for the ECO hold and setup fixes that the sign-off
       runs may still call for; timing already meets in the full pass
   * - core for 53%
     - 57,874 um2
     - (21,641 + 8,602 + 430) / 0.53
   * - core at 1.6 to 1
     - 304.3 x 190.2 um
     -
   * - core as frozen
     - 305.64 x 191.43 um
     - 58,509 um2, snapped to sites and rows; 1.1% over the derived core
   * - die as frozen
     - 310.0 x 196.0 um
     - core plus 2 x 2.16 um
   * - utilization of the full pass
     - 51.7%
     - 30,243 um2 over the core
   * - macro share of the core
     - 14.7%
     -

The derived core is within 1.1% of the outline that the first full pass used,
so the outline stays at 310 by 196 um and the field, pins and grid do not move.
The plan's first estimate of 242 by 151 um assumed about 50,000 cells. The
first synthesized RTL had 121,857 cells at 16 banks, and on that outline the
placed design took 94.1% of the core. A 330 by 207 um outline served the 16
bank netlist, and the present one replaced it when ``N_BANKS`` became 12.

Bank field
----------

A ``fakeram_256x64`` is 16.72 um wide and 42.0 um tall, with all its signal
pins on its west edge on M4. Two macros make a pair. The west macro is
mirrored (MY), which turns its pins to the east, and the east macro stands as
drawn (R0), so both pin edges face a shared channel. The channel holds the
two bank slices (write queue, grant, address and read register), so each
slice is next to the pins of its own macro. The pairs stand back to back,
where no pins are, so the field has no other channel. Both macros of such a
pair of backs obstruct M4 up to their edges, so the router's rules treat the
two edges as wide metal, which must stand 0.072 um apart.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - size
     - value
     - derivation
   * - channel
     - 12.008 um
     - 12 um, rounded up to the 0.054 um site
   * - gap between pairs
     - 0.074 um
     - at least 0.072 um, the M4 spacing of wide metal, on the site grid
   * - pair pitch
     - 45.522 um
     - 2 x 16.72 + channel + gap
   * - field width
     - 136.49 um
     - 3 pairs less the last gap
   * - spine
     - 14.16 um
     - 14 um, rounded up so that each row of macros starts on the 2.16 um grid
   * - field height
     - 98.16 um
     - 2 x 42.0 + spine
   * - field origin
     - (69.82, 45.36) um
     - 40% of the free width to the west, 45% of the free height to the
       south, rounded up to the grids

Macro ``k`` of the bank array goes to pair ``k / 2``, west for even ``k`` and
east for odd ``k``. Pairs 0 to 2 form the south row from west to east, pairs
3 to 5 the north row. Every bank can feed every lane of the read crossbar,
since chain ``c`` starts at bank ``2c``, so no order of the banks shortens a
crossbar wire, and this one keeps the index of a macro easy to read from its
place. ``flow/macros.tcl`` sorts the macros by the index in their instance
name, so the field takes 16 or 20 banks too (four or five pairs a row); at
16 and 20 banks the field is 182 and 227 um wide and the outline must grow.

Each macro's origin stands on the site grid across and on a 2.16 um grid up.
The 2.16 um grid is the common multiple of the row height (0.27 um) and the
M4 track pitch (0.048 um), so the macro's M4 pins lie on M4 tracks.

The spine between the rows carries the read crossbar and the core read
register. The clock hub is held in an 8.0 by 2.7 um region in the middle of
the spine, at (134.14, 93.15) um, from which the three clock trees start. Its
18 cells are the two-flop count and the two clock gates that make clk_half and
clk_qtr, the divided domains' reset copies on the ``clk_core`` pin, and the
three clock muxes with their select inverters.

Units round the field
---------------------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - unit
     - place
     - room
   * - capture
     - south band, under the field
     - 43.2 um tall, next to the ``cap0_`` and ``cap1_`` pins
   * - count table
     - west band, about the spine
     - two ``fakeram7_64x28`` flush with the core's west edge, pins east;
       the band is 67.7 um wide
   * - token engine
     - north band, west half
     - 50.3 um tall, under the ``msg_`` pins
   * - register port
     - north band, east half
     - under the ``reg_`` pins
   * - drain
     - east strip
     - 101.5 um wide, beside the ``fab_`` pins
   * - storage allocator, drain sequencer
     - free
     - they have no pins, and land where their connections pull them

The count SRAMs stand in the west band, between capture, which writes the
counts, and the token engine, which reads them. They are mirrored so that
their pins face east, away from the core edge. Flush with the core edge, they
leave no short rows behind them.

The units are not fenced. With the pins and macros fixed, timing-driven
placement puts each unit with pins next to them. Only the clock hub has a
region, since its cells are named. The synthesized netlist names its
registers by unit but not its gates, so a fence round a unit would shut its
own gates out.

Keep-outs
---------

``flow/tapcell.tcl`` cuts the rows 1.0 um clear of every macro edge across and
1.08 um (four rows) up and down. The router needs that margin to leave the
macros' M4 pins, and the M1 and M2 rails end clear of the macro. The SRAM
grid's own keep-out (0.5 um) is narrower than the rows' keep-out, so that the
core's M5 straps still reach the rails next to a macro. The channels keep
rows of 9.88 um, which end in a tap at each side, so every cell there is
within 5 um of a tap. No placement blockage is set.

Pins
----

``flow/pins.tcl`` puts each port group on its own stretch of an edge, spread
evenly on the routing tracks, at least two tracks apart. North and south pins
are on M5, east and west pins on M4. A port that matches no group stops the
flow. A group is laid from the first end of its stretch to the second, in bus
order: ports of up to 8 bits first, then the wide buses, each by name and bit
from 0. The valid, ready and other control pins of the two capture ports thus
stand together at the middle of the south edge, where both engines' control
logic is, and the data buses run out under the field.

.. list-table::
   :header-rows: 1
   :widths: 22 10 26 8 14 20

   * - ports
     - edge
     - stretch (of the edge, first to second end)
     - pins
     - pitch
     - neighbour
   * - ``clk_core``, ``div_align``, ``rst_*``
     - north
     - 0.010 to 0.040
     - 5
     - 2.304 um
     - chip clock and resets
   * - ``msg_*``
     - north
     - 0.050 to 0.490
     - 544
     - 0.240 um
     - die-to-die adapter
   * - ``reg_*``
     - north
     - 0.550 to 0.800
     - 75
     - 1.008 um
     - register master
   * - ``cap0_*``
     - south
     - 0.445 to 0.190
     - 141
     - 0.528 um
     - geometry engine 0
   * - ``cap1_*``
     - south
     - 0.475 to 0.730
     - 141
     - 0.528 um
     - geometry engine 1
   * - ``fab_*``
     - east
     - 0.030 to 0.970
     - 564
     - 0.288 um
     - memory fabric
   * - ``scan_*``
     - west
     - 0.300 to 0.700
     - 19
     - 4.320 um
     - tester

The flow writes the order as ``build/flow/sob_pin_order.csv``, one line per
pin with its edge, its place in the order along that edge (from the west end
on the north and south edges, from the south end on the east and west edges),
the port, its direction, layer and centre, and the neighbour. Integration
reads it to order the pins of the geometry engines, the memory fabric, the
die-to-die adapter and the register master.

Power grid
----------

``flow/pdn.tcl`` builds one grid for VDD and VSS. The M7 straps are the
block's supply pins, which the chip's grid on M8 and M9 joins. Signals route
on M2 to M7.

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 16 36

   * - layer
     - use
     - width
     - pitch
     - joins
   * - M1, M2
     - rails
     - 0.018 um
     - 0.27 um rows
     - cell supply pins
   * - M5
     - straps, up
     - 0.12 um
     - 5.4 um
     - rails through V2 to V4; over each SRAM its M4 supply bars
   * - M6
     - straps, across
     - 0.288 um
     - 5.4 um
     - M5 and M7
   * - M7
     - straps, up; block pins
     - 0.544 um
     - 10.8 um
     - M6

Each bank SRAM has its own grid of M5 straps (0.12 um at 5.4 um) that cross
its horizontal M4 supply bars, with vias up to M6. The count SRAMs have a grid
of their own with M5 straps at 1.8 um. The core grid's M6 and M7 straps run
over the macros and join there as elsewhere. The M6 straps are at the M5 pitch
so that every count SRAM, only 6 um tall, is crossed by at least one of them
of each supply, and two M7 straps cross each count SRAM. The V6 cuts between
M6 and M7 are set 0.34 um apart across and 0.08 um along
(``add_pdn_connect -cut_pitch``), which leaves the 45 nm between cuts that the
layout rules ask; the generator's own arrays leave 34 nm.

The specification's static drop limit is 3% per rail. The power run gives
each count SRAM about 3.0 mW from its timing view, as much as a bank on a
seventh of the height. With the bank pitch over them, the count SRAMs dropped
3.44% of VDD (``runs/signoff-1.rst``), while the next worst node was at 0.8%.
The denser straps over them took the drop to 2.37% of VDD and 2.02% of VSS
(``signoff run --only ir`` on the next layout, before the whole run that the
README quotes).

Clock plan
----------

``clk_core`` enters at the west end of the north edge, 3.3 um from the
northwest corner. The hub in the middle of the spine holds the three clock
muxes and the cells that divide ``clk_core``. A trunk carries ``clk_core`` from
the pin to the hub, and each domain has its own tree from its mux there.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - how it is built
   * - trunk
     - ``flow/cts_pre.tcl`` lays ``BUFx12f`` SLVT buffers at most 60 um apart,
       south from the pin to the height of the hub, east of the count SRAMs
       that stand on the spine's middle line, and then east along the spine.
       They are kept from later repair, and their nets get a rule of twice the
       width and spacing on M6 and M7 (``create_ndr``, ``assign_ndr``).
       ``MIN_CLK_ROUTING_LAYER`` keeps every clock net that reaches no register
       on M6 and M7.
   * - hub
     - the trunk ends at the core mux and the divider. The muxes, the cells
       from the divider to the mux inputs and every clock gate are changed
       to their SLVT cell of the same size, so that the divided roots lag the
       core root as little as the divider allows.
   * - trees
     - the tree builder runs with the divider off the trunk. It then starts
       the divided trees at their muxes and does not balance the divider
       against the core registers. ``flow/cts_post.tcl`` puts the divider back
       on the trunk's end.
   * - buffers
     - SLVT ``BUFx4`` to ``BUFx24``, with the clock slew held to 60 ps
       (``CLOCK_SLEW``), the sign-off limit at the clock pins. Clock wires
       are estimated with the resistance of M5
       (``set_wire_rc -clock -layer M5`` in ``flow/rc.tcl``) in place of the
       platform's average.
   * - SRAMs
     - every SRAM is clocked through a clock gate of its own. The gate's
       clock pin is taken off its net before the tree, so the tree builder
       makes no separate macro tree. Afterwards the gate is placed beside the
       SRAM's clock pin, changed to ``ICGx3`` SLVT, and driven from the net
       one level above the nearest register leaf. An ``ICGx3`` driving the
       25 fF macro pin takes 52 to 65 ps at SS, about two buffer levels, so
       hung beside a leaf it clocked the SRAMs up to 40 ps after their
       registers (377.4 ps), and one level higher it clocks them 299 to
       322 ps, inside the 350 ps target. ``scripts/clock_report.tcl`` judges
       the SRAM pins against the insertion target and counts them into the
       domain's skew.
   * - clock gates
     - the register gates are sinks of their domain's tree, and the tree
       builder builds each gate's own tree below it, so a gate stands one
       level above the leaf buffers of its flops, next to them. Every gated
       group lies in one unit (a bank slice, the allocator, the drain or the
       token engine), so no gate is copied by region.
   * - core pad
     - ``CORE_PAD_BUFFERS`` SLVT ``BUFx12f`` at the core mux's output,
       inserted once the SRAM gates hang on the tree, delay the whole core
       tree so that it meets the divided trees within the 80 ps skew target.
       Release 1.1 needed two (about 28 ps at SS) against the clk_half tree,
       which the drain's gates made deeper. The register gates now put
       clk_core one level deeper too, and two pads took its latest register
       to 351.5 ps, so one is used (335.4 ps).

``flow/cts_post.tcl`` then reads the constraints again with
``::clock_tree_built`` set, so that port delays count from the mean clock
arrival, and repairs setup and hold at both corners. For the repair alone it
leaves ``scan_en`` free, and times the hold of ``scan_in`` and the reset pins
against ``clk_core`` at the mean arrival, so that the shift paths into the
scan inputs and the first stages of the chains and synchronizers get hold
cells too. The sign-off modes hold ``scan_en`` by case analysis again and
time the shift paths against ``scan_clk``.

``scripts/clock_report.tcl`` measures the trees at one corner in a session of
its own (``make clock-report`` runs it at SS and FF). A latency is the clock
pin's arrival from the ``clk_core`` pin, midway between the early and the late
arrival. The report takes the rising-edge registers of each clock, less the
hub's divider and the clock gates, and prints the SRAM clock pins apart. It
judges the insertion (latest latency), the skew within each domain (latest
less earliest) and, for every register pair of a path between ``clk_core`` and
a divided clock, the difference of their latencies. It also counts the cells
between each hub mux and its registers, and exits with 1 on a miss.
``make clock-report-fails`` runs it on the placed design, which has no tree,
and must see it fail.

The plan builds the divided trees one buffer level shallower than the core
tree. The tree builder chooses its own levels, and the clk_half tree comes out
deeper than the core tree (see the first full passes below).

A gated branch gains the gate's delay, and the tree builder balances every
other register of the domain to it, so gating moves a whole domain later.
Release 1.1 left clk_core 15.1 ps under its 350 ps target at SS (334.9 ps).
The SRAM gates take the place of the SRAMs' leaf buffers and the level above.
The register gates add one level (7 to 8 cells from the core mux, 6 for
clk_qtr), about 15 ps on clk_core at SS, which one pad buffer less makes up.
A gate's enable must be set up at the gate's clock pin, one level above its
flops, and the SRAM gates latch ``ce`` beside the macro, where the macro
itself needs ``ce`` 50 ps before its clock. The tree builder's levels vary
from netlist to netlist, so these figures are those of the release run.

Scan
----

Scan uses muxed-D flops and eight chains. ``flow/scan_swap.tcl`` runs after the
floorplan and replaces each ``DFFHQN`` and ``DFFLQN`` by the ``SDFH`` or
``SDFL`` of the same size and Vt, with the same name and nets, and ties its
``SE`` to ``scan_en``. The scan flops have ``QN`` only, as the flops they
replace, so the function holds and each chain inverts at every stage. The
swap stops if the constraints lose any line with it. It leaves out the
divider flops, which run on the ``clk_core`` pin and not on a hub mux, and
every stage of the reset synchronizers, so no chain can end on a
synchronizer's first stage.

``flow/scan_stitch.tcl`` runs after global placement. It sorts the scan flops
by clock domain, tracing each clock pin back through buffers and clock gates
to its hub mux.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - domain
     - order
   * - 0 to 5
     - clk_core
     - six bands of equal length from south to north
   * - 6
     - clk_half
     - the whole domain
   * - 7
     - clk_qtr
     - the whole domain

Within a chain the flops are grouped by the clock net that they hang on:
the flops behind each clock gate first, in the order in which the strips meet
them, and the flops on the domain's own tree last. Within a group they are
taken in 5.4 um strips from south to north, east and west in turn. A gate adds
a level to its branch, so a chain that stepped between gated and free branches
every few flops needed a hold buffer at most steps; grouped, it changes branch
once per gate (``runs/hold-1.rst``: 4,341 scan-chain hold buffers at global
route fell to 359).

Once the tree is built, ``flow/cts_post.tcl`` stitches each chain again by
clock leaf (``restitch_by_leaf`` in ``flow/scan_domains.tcl``). A chain keeps
its flops and its ends, and takes them leaf by leaf, the leaves in the strip
order of their centres and each leaf's flops in strip order. Neighbours on two
leaves see the variation of both branches below their common buffer, and a
chain stitched by place alone changed leaf at 8,591 of 27,952 steps in
release 1.1 (``runs/hold-2.rst``). Buffers that only drove a scan input are
removed. Every chain holds gated flops now. Chain ``i`` starts at ``scan_in[i]`` and ends at the
free input of the AND with ``scan_mode`` that drives ``scan_out[i]`` in the
RTL; the tie cell that held that input is removed. No chain crosses a domain,
so no lockup latch is needed.

Running the flow
----------------

The flow is OpenROAD-flow-scripts on the ASAP7 platform, run on the
place-and-route tool that ``tools/tools.mk`` names, with the synthesized
netlist (``build/synth/sob.v``) and its constraints as inputs. ``flow/flow.mk``
holds the targets and ``flow/config.mk`` the settings, by stage.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - result
   * - ``make floorplan``
     - outline, macros, pins, taps and grid (``2_floorplan.odb``)
   * - ``make place``
     - global and detailed placement with the chains stitched, then
       ``build/flow/sob_placed.def``, ``sob_placed.v`` and the pin order
   * - ``make cts``
     - trunk, clock trees and their repair at both corners (``4_cts.odb``)
   * - ``make grt``
     - global route with repair on its wires (``5_1_grt.odb``)
   * - ``make route``
     - detailed route (``5_2_route.odb``)
   * - ``make fill``
     - filler cells in every free site (``5_route.odb``, ``6_1_fill.odb``)
   * - ``make final``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v`` and the extracted
       ``6_final.spef``, with the stock final report
   * - ``make gds``
     - ``6_final.gds``, the cells' layouts merged by KLayout
   * - ``make place-report``, ``cts-report``, ``grt-report``
     - worst slack per clock (setup at SS, hold at SS and FF), the cells
       of the tree and of hold repair, the area, and for the placement a
       congestion estimate (``build/flow/sob_STAGE_report.log``)
   * - ``make clock-report``
     - insertion and skew at SS and FF on ``CLOCK_ODB`` (default
       ``4_cts.odb``); fails on a miss
   * - ``make clock-report-fails``
     - the clock report on the placed design, which must fail
   * - ``make slack-table``
     - the cross-ratio slack table at SS and FF on ``CLOCK_ODB``
       (``build/flow/sob_slack_table.rst``)
   * - ``make layout-check``, ``layout-check-final``
     - the checks below on the placed or the final DEF
   * - ``make layout-check-fails``
     - the same checks on a copy with one bank macro turned, which must fail
   * - ``make layout-picture``
     - ``build/flow/sob_placed.png``

Each stage saves its database in ``build/flow/results/asap7/sob/base``, where
the sign-off configuration reads ``6_final.def`` and ``6_final.gds``. The early
sign-off run reads ``build/flow/sob_placed.def``. Before every run ``flow.mk``
copies the netlist, the constraints and the hook scripts to where the flow
reads them, but only those whose content changed, so a stage runs again only
when one of its inputs really changed. A change of ``flow/config.mk`` reruns
every stage. The flow uses six threads and both corners
(``CORNERS = slow fast``). It never runs synthesis itself: run ``make synth``
first, or give make ``-o build/synth/sob.v`` to take the netlist as it is.

The stock metrics are left out of every stage but the final report
(``SKIP_REPORT_METRICS``). The project's own reports time one corner per
session, with the committed constraints and ``::clock_tree_built`` set, as
sign-off does (``scripts/layout_timing.tcl``). With several corners in one
session a divided clock takes the slow corner's latency up to its divider at
the fast corner too. They estimate wires from the placement, take the global
routes of a ``5_`` database, and read ``6_final.spef`` for ``6_final.odb``.

Layout checks
-------------

``scripts/check_layout.tcl`` reads a DEF and prints one line per check, then
exits with 1 if any failed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - passes when
   * - placed
     - every instance is placed
   * - utilization
     - cells, taps and macros take 45 to 53% of the core
   * - slvt-share
     - at most 32% of the cells are SLVT, taps, fill and decap aside
   * - keep-out
     - no cell but a tap stands within 1.0 um of a macro
   * - macro-orientation
     - every bank macro is MY with pins east or R0 with pins west, and faces
       a partner across a channel of 10 to 14 um; each count macro is MY with
       pins east
   * - pin-sides
     - every signal port is in a group of the pin table and lies on its edge
       and stretch
   * - scan-chains
     - ``scan_in[i]`` leads through the flops to ``scan_out[i]`` for eight
       chains, six on clk_core and one each on clk_half and clk_qtr, no chain
       ends on a synchronizer's first stage, and every scan flop is on a chain
   * - routing-layers
     - ``MAX_ROUTING_LAYER`` is M7, no signal pin or wire lies above M7, and
       the supply pins are on M7

Repair after the tree puts buffers and inverter pairs on some chains, and the
trace passes through them. Only a scan input or a ``scan_out`` port ends a
stage, so the functional loads of a flop's output are passed by.

First placement
---------------

These figures come from ``make place place-report layout-check`` on the
first synthesized netlist of the RTL (121,857 cells, ``N_BANKS = 16``), with
ideal clocks and placement parasitics at the slow corner. No setup repair runs
between placement and the clock tree in this flow, so the slacks are before
repair.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 242 x 151 um
     - 330 x 207 um, pins by name
     - 330 x 207 um, control pins first
   * - utilization
     - 94.1%
     - 49.3%
     - 49.4%
   * - clk_core WNS / TNS
     - -112.4 / -22,044 ps
     - -173.5 / -1,026 ps
     - -214.6 / -1,756 ps
   * - failing clk_core ends
     - 652
     - 30
     - 94
   * - clk_half, clk_qtr WNS
     - met, met
     - met, met
     - met, -15.4 ps
   * - trial global route overflow
     - 6,827 tracks, 16.5% of the die over capacity
     - 31 tracks, 0.4%
     - 248 tracks, 0.7%

The layout checks pass on the 330 by 207 um outline and fail on utilization
on the first one. The early sign-off run (``signoff run --early``) on the last
placed DEF passes its constraint, exception and tap checks.

The misses have three causes. The drain sequencer's plan and refresh logic is
15 to 20 gates deep with adder chains, and its 4,000 registers spread over
150 um of the north band, so its paths add 150 to 250 ps of wire. Synthesis
met the clock there by only 3 ps, before any wire. The capture ports' ready
logic (``allowed``) and skid loads reach the storage allocator and count table
state, which the placer puts in the west or north band, so those paths cross
the die and come back. With the capture pins in name order, ``cap1_valid``
stood at the far east end of its stretch, 150 um from the engine's control
logic; putting the narrow ports first took that path from -173.5 to +120 ps.
The storage allocator, drain sequencer and token engine have no pins of their
own to hold them, and they moved between the west, north and east bands from
one run to the next.


First full passes
-----------------

Two passes ran to GDS with ``make -o build/synth/sob.v gds`` and the reports
after it: one on the 16-bank netlist with the flip-flop divider (119,902 cells,
330 by 207 um), and one on the 12-bank netlist whose divided clocks come from
clock gates (115,194 cells, 310 by 196 um). Insertion and skew are from ``make
clock-report``, the slack per clock from ``make cts-report`` and ``make
grt-report``, all at SS unless named. The earlier tree is the one that the
first placement got, and its latencies are the late arrivals that
``report_clock_latency`` gave.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - earlier tree, 16 banks
     - trunk and hub, 16 banks
     - trunk and hub, 12 banks
   * - clk_core insertion, skew
     - 437 ps (an SRAM pin), 118 ps
     - 316.6 ps, 14.5 ps
     - 324.4 ps, 14.7 ps
   * - clk_half insertion, skew
     - 797 ps, 108 ps
     - 412.2 ps, 13.1 ps
     - 380.0 ps, 4.8 ps
   * - clk_qtr insertion, skew
     - 747 ps, 97 ps
     - 359.4 ps, 2.2 ps
     - 321.1 ps, 2.9 ps
   * - skew clk_core to clk_half, SS and FF
     - about 360 ps
     - 103.5 ps, 66.7 ps
     - 67.1 ps, 44.5 ps
   * - skew clk_core to clk_qtr, SS and FF
     - about 300 ps
     - 53.8 ps, 33.8 ps
     - 8.2 ps, 11.0 ps
   * - tree levels below the hub: core, half, qtr
     - not counted
     - 5, 6 to 7, 5
     - 5, 7 to 8, 5
   * - hold ends before repair, worst
     - 3,499, -379.4 ps
     - 2,614, -62.1 ps
     - 3,279, -55.6 ps
   * - hold buffers after the tree
     - 19,848
     - 5,329
     - 4,252
   * - setup worst after the tree: core, half, qtr
     - -184.4 ps (clk_core)
     - -1.9, +260.3, +151.3 ps
     - +2.6, +300.4, +130.2 ps
   * - setup worst at global route
     - not run
     - +21.4, +240.4, +127.3 ps
     - +16.0, +288.1, +125.6 ps
   * - hold buffers at global route
     - not run
     - 2,937 more, 8,266 in all
     - 2,704 more, 6,956 in all
   * - global route over the adjusted capacity
     - not run
     - 345 tracks on 339 gcell edges
     - 256 tracks on 252 gcell edges
   * - utilization, SLVT share of the routed design
     - not run
     - 50.7%, 4.9%
     - 51.2%, 4.7%

The hold buffers of the earlier tree had one cause. The tree builder treated
the divider flops as sinks of the ``clk_core`` tree and balanced them against
the core registers, so they were clocked at about 350 ps, and the divided
trees started only behind them. Every path from a core register to a divided
register then saw a capture clock about 360 ps late, which hold repair paid
for on the 512-bit handoff (``u_drain/gather_data``, -379.4 ps) and every other
crossing. The fix is the trunk and the hub trees of the clock plan. The
divider now runs on the trunk's end at about 100 ps, and with the clock gates
of the 12-bank netlist the divided muxes lag the core mux by one gate.

The ends left for hold repair were read in sessions that ran the tree stage's
hooks without the repair and sorted the ends within 10 ps of a miss by
clock pair and pin. With the first trunk and hub tree on the 16-bank netlist,
the SRAM inputs (45 ends, worst -16.1 ps at FF) and the scan inputs (2 ends)
were a small share against 562 crossings into clk_half (-94.2 ps). On the
12-bank pass at FF they fall in these groups:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ends
     - count
     - worst (ps)
     - cause
   * - shift paths into the drain's scan inputs
     - 1,697
     - +1.2
     - the 10 ps margin
   * - crossings from clk_core into clk_half
     - 554
     - -27.0
     - skew
   * - capture port inputs
     - 509
     - -21.2
     - port budget
   * - message port inputs
     - 382
     - -17.8
     - port budget
   * - clk_core shift paths
     - 118
     - -4.8
     - margin
   * - core phase register from the hub's reset copies
     - 3
     - -55.6
     - skew

A port input's minimum delay of 0 counts from the mean clock arrival, so a
register later than the mean needs hold cells. The core phase register reads
``align_allowed`` from the hub's reset copies, which run on the trunk's end
about 210 ps before the core registers. Global route then adds buffers where
the wires take an end back under the margin.

The sign-off command's slack check (``signoff run signoff/sob.toml --only slack
--out build/flow/signoff-slack``) on the 12-bank pass found the shift-mode hold
of the first stage of chain 0 missed by 47 ps at SS, and after the first fix
that of the first stage of the core reset synchronizer by 11 ps. The
functional constraints keep the scan inputs and the resets out of hold, so the
flow never repaired those paths. ``flow/cts_post.tcl`` now times their hold
against ``clk_core`` at the mean arrival, as the shift mode times every input
against ``scan_clk``. On the run after that change, which gives the 12-bank
column, the check passes every mode and corner, with +41.3 ps of setup and
+1.5 ps of hold slack at worst. Its only failure is the pending row of
``sob:slack``, which nothing fails under any more.

Both passes went on to GDS. Global route left no gcell edge short of tracks,
and detailed route ended with no violation. On ``6_final.odb`` of the 12-bank
pass, with the extracted parasitics, every layout check passes (``make
layout-check-final``), and the stock final report shows no setup or hold
violation, with four tree pins just over the flow's own 60 ps clock slew
limit. The clock report passes at both corners: insertion 318.3, 362.5 and
307.9 ps at SS, skew between clk_core and clk_half 62.4 ps at SS and 41.7 ps at
FF. Every cross-ratio group meets setup and hold at both corners (``make
slack-table``); the least slack is +39.2 ps for setup from clk_qtr to clk_core
at SS and +20.0 ps for hold from clk_core to clk_half at FF.

The divided trees are not one level shallower than the core tree. The drain's
nine clock gates add a level to every clk_half branch, and the drain strip lies
100 um from the hub. With the clock gates in the hub the clocks still arrive
within the skew target where data crosses. On the 16-bank pass, with the
flip-flop divider, the skew between clk_core and clk_half was 102.5 ps on the
final database and missed the target. The path from ``div_align`` to the
count failed setup by 22.5 ps on one 16-bank run: its 425 ps input delay
counts from the mean core arrival of about 320 ps, while the count at the hub
is clocked at about 100 ps and stands 250 um from the pin. On the 12-bank
pass the same path into the clk_qtr gate's enable is the worst of clk_core
after the tree, with 2.6 ps to spare. Placement before repair, with ideal clocks,
misses clk_core by 89.7 ps at 21 ends on the 12-bank pass, which repair after
the tree closes.

On the frozen RTL with the word queue, placement before repair missed
clk_core by 181.3 ps at 43 ends in engine 1's word-queue write. Setup repair
at placement (``flow/place_repair.tcl``) takes that to 39.1 ps at 2 ends. That
placement moved the clk_half tree, and on the routed design the skew from
clk_half to clk_core was 80.8 ps at SS (run signoff-2). Two buffers at the
core root, about 28 ps, took it to 50.3 ps, with the core's latest register at
335.8 ps (run signoff-3). ``div_align`` into the clk_qtr gate's enable is then
the worst path of the block, with 17.3 ps to spare, since its budget counts
from the later core mean.

Derivative sob16
----------------

``sob16`` is the block at 16 banks (:doc:`specification`, Derivative sob16).
It runs through the same hook scripts with its own layout settings,
``flow/sob16.mk``, which include those of the product and set the outline and
the few values below. ``make <target> VARIANT=sob16`` builds any stage of it
under ``build/sob16``. Everything that this page does not name here is the
product's: keep-outs, rows and taps, the pin stretches and layers, the grid,
the trunk and tree settings, scan and routing layers.

Outline
~~~~~~~

The outline is derived as the product's, at 53% utilization of the routed
cells, taps and macros with the same closure growth. A first derivation from
the derivative's synthesis (``make synth VARIANT=sob16``, 130,847 cells with
29,260 registers, 19,073 um2 without macros) and release 1.2's growth from
synthesis to routing (1.202) gave a die of 330.0 by 208.0 um. The first
placement on it (run sob16-place-1) took 52% of the core before the clock
tree, against the product's 50%, because placement repair adds more to the
derivative's slower synthesis (``runs/sob16-place-1.rst``). The outline is
therefore derived from that placement and the product's growth from placement
to routing.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - quantity
     - value
     - origin
   * - placed cells and taps
     - 22,960 um2
     - sob16-place-1: 34,371 um2 of placement less the macros
   * - growth from placement to routing
     - 1.067
     - release 1.2: 21,865 um2 of routed cells and taps over 20,496 um2 placed
   * - routed cells and taps
     - 24,494 um2
     -
   * - macros
     - 11,411 um2
     - 16 x 16.72 x 42.0 plus 2 x 14.63 x 6.0 um
   * - closure growth
     - 490 um2
     - 2% of the routed cells, as for the product
   * - core for 53%
     - 68,669 um2
     - (24,494 + 11,411 + 490) / 0.53
   * - core at 1.6 to 1
     - 331.5 x 207.2 um
     -
   * - die
     - 336.0 x 212.0 um
     - core plus 2 x 2.16 um, rounded up; core 331.68 x 207.68 um (68,883 um2)
   * - macro share of the core
     - 16.6%
     - 14.7% for the product

The die is 8.4% wider and 8.2% taller than the product's. The bank field of
two rows of four pairs is 182.01 um wide (4 x 45.522 less one gap) and
98.16 um tall, so it leaves 149.7 um of the core's width, against 169.2 um for
the product. ``flow/macros.tcl`` places it with the product's shares and
snaps the rows up to the 2.16 um grid, so the field starts about 60 um east of
the core's west edge and the drain's strip on the east is about 90 um wide.
The field report of the floorplan stage gives the rows, the count SRAMs and the
hub's region (``runs/sob16-place-2.rst``). The synthesis timing of the
derivative is worse than the product's in one place (engine 1's word-queue
write, -263.2 ps against -101.4 ps before any repair and with wires estimated
by fan-out). After placement repair that write meets setup with +87.9 ps
(sob16-place-1), so it needs no change of the RTL. The outline is frozen once
the first full pass confirms it, and its area goes into ``signoff/sob16.toml``
as a goal on ``die_area_um2``.

Pins
~~~~

Pins stay on the same edges, in the same order and on the same layers. Each
group keeps its stretch as a fraction of its edge, so its pins spread over an
edge 1.084 times (north and south) or 1.082 times (east and west) as long, and
the pitch between them grows to the next whole number of tracks that fits.
Every group therefore starts further along its edge than in the product, by
up to 13 um on the north and south edges (``reg_*``). The clock pin stays at
the northwest corner, 3.4 um from it, with ``div_align`` and the resets beside
it.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - ports
     - edge
     - stretch
     - product pitch
     - sob16 pitch
   * - ``clk_core``, ``div_align``, ``rst_*``
     - north
     - 0.010 to 0.040
     - 2.304 um
     - 2.496 um
   * - ``msg_*``
     - north
     - 0.050 to 0.490
     - 0.240 um
     - 0.240 um
   * - ``reg_*``
     - north
     - 0.550 to 0.800
     - 1.008 um
     - 1.104 um
   * - ``cap0_*``, ``cap1_*``
     - south
     - 0.445 to 0.190, 0.475 to 0.730
     - 0.528 um
     - 0.576 um
   * - ``fab_*``
     - east
     - 0.030 to 0.970
     - 0.288 um
     - 0.336 um
   * - ``scan_*``
     - west
     - 0.300 to 0.700
     - 4.320 um
     - 4.704 um

``make pin-order VARIANT=sob16`` writes the derivative's tables into
``doc/reports/sob16``, and they must list the ports in the product's order.

Clock plan
~~~~~~~~~~

Insertion delay is the binding budget. Release 1.3 reaches 348.2 ps of the
350 ps target for ``clk_core`` at SS, and the derivative's trunk and trees are
longer. The estimate below takes release 1.3's slowest ``clk_core`` path at SS,
from its routed database and extraction, and scales each part to the
derivative's outline.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - part, late arrival at SS
     - release 1.3
     - sob16 estimate
     - basis
   * - pin and input wire
     - 9.0 ps
     - 9.0 ps
     - same driver and pin
   * - trunk, ``BUFx12f`` on M6 and M7
     - 91.1 ps over 217 um, 4 stages
     - 101 ps over 242 um, 5 stages
     - at most 60 um a stage, so 5 of 48.4 um instead of 4 of 54.3 um;
       about 20 ps a stage
   * - core mux (``AO22x2`` SLVT)
     - 38.9 ps
     - 38.9 ps
     - same cell and load
   * - core pad buffer
     - 17.0 ps
     - none
     - ``CORE_PAD_BUFFERS = 0``
   * - tree, 5 levels to the latest register
     - 216.9 ps
     - 217 ps, 230 ps with one more level
     - five levels of 174.3 ps of cells and 42.6 ps of wire; the latest
       register is 17.7 um from the hub, so depth sets it, not distance
   * - latest register, late
     - 372.9 ps
     - 366 ps, 379 ps with one more level
     -
   * - insertion (mean of early and late)
     - 347.3 ps
     - about 341 ps, 353 ps with one more level
     - early arrival 0.863 of the late, as in release 1.3

In release 1.3 the latest ``clk_core`` register is 17.7 um from the hub, and
the registers 200 to 240 um out arrive 25 to 28 ps before it, so the tree's
depth, not the die's size, sets the insertion. The risk is one more level,
which 16 bank slices' clock gates could bring (about 13 ps). With the
product's core pad buffer the estimate is about 357 ps, and 369 ps with a
deeper tree, so the derivative builds the core tree without it. Should the
tree stage still read over 350 ps, the fallback is the trunk, at 0.41 ps per
um: the hub can move west along the spine, about 8 ps for 20 um, which the
east registers can take. The pad only
delayed the core tree to meet the divided trees, whose own targets are 420 ps
(359.0 and 332.0 ps in release 1.3). Without it, every ``clk_core`` register
is clocked 17.1 ps earlier at SS and 10.6 ps at FF. ``clk_half`` registers
that capture ``clk_core`` data are then clocked about 60 ps after their
launching registers, against 43.4 ps in release 1.3 and the 80 ps target, and
the paths into ``clk_core`` lose 17 ps of setup: ``clk_qtr`` to ``clk_core``
goes from +84.6 to about +67.5 ps at SS and ``clk_half`` to ``clk_core`` from
+269.0 to about +251.9 ps, while ``clk_core`` to ``clk_qtr`` gains. Hold
repair after the tree covers the crossings from ``clk_core``, with about 20
more hold cells. Everything else is the product's plan:
trunk buffers at most 60 um apart, the route on M6 and M7 at twice the width
and spacing, SLVT clock cells, the SRAM gates one level above the nearest
register leaf, and the release-1.2 register clock gates. The clock report at
the tree stage decides, before routing, and the targets are 350 ps for
``clk_core`` and 420 ps for the divided clocks, with 80 ps of skew within each
domain and across ratios.

The tree stage read 371.8 ps for ``clk_core`` with the plan's five trunk
stages (``runs/sob16-cts-1.rst``). The trunk and hub took 30 ps more than
release 1.3's, where the plan allowed 10, because a trunk stage costs about
20 ps in its ``BUFx12f`` and only a few ps in 50 um of the doubled wire. The
derivative's settings therefore lay the trunk in stages of up to 81 um
(``SOB_TRUNK_STEP``), three in all, and build the trees from ``BUFx8``,
``BUFx12`` and ``BUFx16f`` alone (``CTS_BUF_LIST``), since a ``BUFx4`` above
the leaves took 45 to 55 ps. A ``BUFx24`` trunk was slower, and trees without
``BUFx4`` but with ``BUFx24`` made the ``clk_half`` tree 29 ps later.

Three equal stages left 77 um of wire and the hub's eleven clock pins on the
last trunk buffer, and sign-off read 61.2 ps of slew on the hub's flops at TT,
against 60 ps (``runs/sob16-signoff-2.rst``). The last stage is therefore
48 um long (``SOB_TRUNK_LAST``), as the product's stages, and the two before
it 96 um each, since they drive one buffer input apiece. Routed and extracted,
the hub's pins read 33.5 ps at TT, and ``clk_core`` reads 341.8 ps at SS
(``runs/sob16-route-3.rst``), ``clk_half`` 347.6 ps and ``clk_qtr`` 323.1 ps,
with at most 37.0 ps of skew across ratios. The tree builder's levels vary
from netlist to netlist (329.4 ps on sob16-route-1, 346.7 ps on
sob16-route-2), so a change of the netlist must be checked against the 350 ps
target again.

The tree builder may also end a tree later than it could, so that paths
into it meet hold without hold cells. On the release 1.6 netlist it did so
for ``clk_half``, 10 levels deep and 77 ps after ``clk_core`` at SS, and the
skew from ``clk_core`` to ``clk_half`` was 112.1 ps against 80
(``runs/release-1.6-sob16.rst``). The derivative's trees are therefore built
so that none waits for another (``flow/sob16.mk``), and the hold repair
after the tree takes those paths. With that setting ``clk_half`` is 6 to 7
levels deep, at 336.3 ps, and the skew across ratios at most 32.4 ps at SS.

Power grid
~~~~~~~~~~

The grid is the product's. Each of the 16 bank SRAMs and both count SRAMs get
the product's macro grids, and the core straps keep their pitches over the
larger core. The IR run takes 1.2 mW for each bank SRAM and 0.3 mW for each
count SRAM (19.8 mW in all, against 15.0 mW), on top of the cells' power. At
the derivative's power goal of 90.3 mW over 1.13 times the product's core, the
power density is 1.06 times the product's, so the drop is expected near the
product's 0.68% and within 3% per rail. The macro grids are local, so every
added bank brings its own straps and vias.
