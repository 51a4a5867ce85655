hold-2: hold buffers of release 1.1 by mode, corner and class
=============================================================

Release 1.1 (``runs/release-1.1.rst``) carries 3,161 hold buffers in its
routed design. The repairs inserted 3,173, and the setup repair that follows
hold repair at global route took 12 of them out again (2 from the tree stage,
10 of its own):

::

    4_1_cts.log  [INFO RSZ-0032] Inserted 1622 hold buffers.
    5_1_grt.log  [INFO RSZ-0032] Inserted 1548 hold buffers.
    5_1_grt.log  [INFO RSZ-0059] Removed 42 buffers.
    eco.log      [INFO RSZ-0032] Inserted 3 hold buffers.

    Hold names: 1622 hold buffers in .../4_cts.odb
    Hold names: 3158 hold buffers in .../5_1_grt.odb

No layout was run. Every figure below comes from the release's own databases
and sign-off parasitics, read with the router's timer.

Method
------

``scripts/hold_classes.tcl`` times hold as the flow's repair does
(``scan_en`` free, scan inputs and resets against ``clk_core``), follows each
``hold<N>`` buffer to the worst hold path through it and sorts that path by
its ends and clocks. It also splits the path into the skew (late capture
arrival less early launch arrival, less the common-path pessimism), the data
delay from the launch clock pin without the hold buffers' own delays, and the
slack that the path would have without them. A buffer is *short* at a corner
when that bare slack is under the flow's 10 ps margin. ``scripts/hold_table.py``
joins the three corners and estimates how many buffers each path needs at its
worst corner, in buffers of the path's own mean delay. The stage of each
buffer comes from the names in ``4_cts.odb`` and ``5_1_grt.odb``.

With ``B`` for the release's ``flow/results/asap7/sob/base`` and ``P`` for its
``signoff/parasitics``::

    make hold-classes HOLD_ODB=$B/6_final.odb HOLD_TREE_ODB=$B/4_cts.odb HOLD_ROUTE_ODB=$B/5_1_grt.odb \
      HOLD_SPEF_slow=$P/SS.spef HOLD_SPEF_typical=$P/TT.spef HOLD_SPEF_fast=$P/FF.spef
    make hold-classes HOLD_DIR=build/flow/hold-grt HOLD_ODB=$B/5_1_grt.odb HOLD_TREE_ODB=$B/4_cts.odb \
      HOLD_ROUTE_ODB=$B/5_1_grt.odb
    make scan-neighbours SCAN_ODB=$B/4_cts.odb
    make scan-neighbours SCAN_ODB=$B/6_final.odb SCAN_SPEF=$P/FF.spef

Each session takes about 15 s at 4 threads. A session that loads SS and FF
together gave the same fast-corner paths as FF alone (``hold23977`` 57.6 ps
and ``hold24000`` 29.9 ps on ``5_1_grt.odb``), so the divided clocks' latency
is not mixed between corners here.

Classes
-------

Extracted parasitics of the sign-off run, margin 10 ps. Skew and data delay
are medians at FF (SS in parentheses).

.. list-table::
   :header-rows: 1

   * - mode
     - class
     - buffers
     - tree, global route, ECO
     - short at SS, TT only, FF only, none
     - skew (ps)
     - data (ps)
     - needed
   * - func
     - input ports ``msg_*``
     - 680
     - 467, 213, 0
     - 455, 189, 33, 3
     - 32.0 (46.8)
     - 32.7 (69.1)
     - 610
   * - func
     - input ports ``cap0_*``
     - 428
     - 271, 155, 2
     - 341, 78, 4, 5
     - 36.8 (52.4)
     - 29.2 (59.3)
     - 373
   * - func
     - input ports ``cap1_*``
     - 401
     - 253, 147, 1
     - 325, 69, 5, 2
     - 33.3 (50.0)
     - 29.5 (61.6)
     - 355
   * - func
     - input ports ``reg_*``
     - 24
     - 5, 19, 0
     - 3, 0, 10, 11
     - 27.7 (44.9)
     - 51.8 (102.9)
     - 13
   * - func
     - cross-ratio, clk_core to clk_half
     - 1,005
     - 516, 489, 0
     - 0, 0, 631, 374
     - 25.8 (38.1)
     - 48.3 (99.3)
     - 318
   * - func
     - cross-ratio, clk_qtr to clk_core
     - 290
     - 8, 282, 0
     - 0, 0, 62, 228
     - 32.5 (50.7)
     - 66.8 (139.8)
     - 22
   * - func
     - cross-ratio, clk_qtr to clk_half
     - 1
     - 0, 1, 0
     - 0, 0, 0, 1
     - 35.7 (49.0)
     - 72.2 (155.8)
     - 0
   * - shift
     - scan shift (Q to SI)
     - 277
     - 67, 210, 0
     - 2, 12, 170, 93
     - 14.1 (19.9)
     - 38.7 (82.2)
     - 171
   * - shift
     - scan and reset ports
     - 21
     - 12, 9, 0
     - 20, 0, 0, 1
     - 30.8 (40.2)
     - 7.3 (7.8)
     - 20
   * - func
     - SRAM inputs
     - 16
     - 5, 11, 0
     - 0, 0, 1, 15
     - 9.3 (15.5)
     - 79.2 (163.1)
     - 1
   * - func
     - divider
     - 14
     - 14, 0, 0
     - 14, 0, 0, 0
     - 157.7 (239.6)
     - 97.1 (177.7)
     - 12
   * - func
     - same clock
     - 3
     - 1, 2, 0
     - 0, 0, 0, 3
     - 17.7 (25.1)
     - 53.2 (97.2)
     - 0
   * - func
     - synchronizer
     - 1
     - 1, 0, 0
     - 0, 0, 0, 1
     - 18.2 (28.4)
     - 49.0 (91.1)
     - 0
   * - 
     - total
     - 3,161
     - 1,620, 1,538, 3
     - 1,160, 348, 916, 737
     -
     -
     - 1,895

By mode, 2,863 buffers serve functional paths and 298 serve shift paths.
Every buffer that is short at SS or TT is short at FF too, so FF binds every
buffer that some corner needs, and 737 lie on paths that meet the margin at
every corner without any hold buffer. No buffer serves a clock-gate enable.

Causes
------

Input ports (1,533). The capture engines' skid registers and the token
engine's ``skid_size`` and ``held_offset`` registers take their ports
through about 30 ps of wire and input buffer. The constraints give every input
a minimum delay of 0 ps at the mean clock arrival, and these registers are
clocked about 33 ps after that reference at FF. About 11 ps of that is the 5%
late derate on a 226 ps tree, with no common path to remove it, and the rest
is the lateness of their leaves against the mean. With the 8 ps
uncertainty and the 10 ps margin, most paths miss at SS as well as FF. This
is the budget in the constraints, not a flow setting.

clk_core to clk_half (1,005). These are the 555 paths of the 512-bit handoff
from ``u_drain_sequencer`` (``line_low``, ``line_high``, ``line_info``, on 26
clk_core leaves) to ``u_drain`` (``gather_data``, ``gather_address``, on 29
clk_half leaves). The two trees part at the end of the trunk, one through the
core mux and its pad buffers, the other through the clock gate and the half
mux, so only 8 ps of common-path pessimism comes off. For example,
``line_low[98]`` is clocked at 207.6 ps (early) and ``gather_data[98]`` at
241.8 ps (late) at FF. Of the 26 ps left, about 16 ps is the 5% derate on the
two separate branches of about 160 ps each, and about 10 ps is the later
nominal arrival of the clk_half leaves. The estimate needs 318 buffers here,
and none with 10 ps less skew.

clk_qtr to clk_core (290). The paths run from ``u_reg_port`` and
``u_token_engine`` to ``u_drain_sequencer``, with 32.5 ps of skew against
66.8 ps of data. 282 of these buffers came from the global-route repair, and
228 lie on paths that meet the margin without any. The same is true of 374
of the clk_core to clk_half buffers, 15 of the 16 SRAM buffers (all on bank
8, whose 50 ps hold the 79 ps address path already covers) and 93 of the scan
buffers. The repair in the tree stage and at global route runs without
``PNR_HOLD_OPTIONS``, so it also pads ends that meet the margin narrowly,
which the ECO stage does not do. In the global-route stage's own view
(``5_1_grt.odb`` with global-route parasitics, the second command) the paths
need 2,153 buffers where 3,158 stand.

Scan shift (277). Every one of these buffers is on a hop between two clock
leaves, none on a gated branch. Stitched by place, a chain changes leaf at
8,591 of its 27,952 hops, about every third flop. A hop between two leaves
carries the derate of both branches below their common driver as well as
their nominal difference, about 14 ps at FF, which leaves a 39 ps Q to SI hop
just under the margin.

Scan and reset ports (21). ``scan_in[0]``, ``[1]``, ``[2]``, ``[5]`` and ``[7]``
reach their first flop's SI through 7 ps of wire, and ``rst_core_n`` and
``rst_qtr_n`` reach their first synchronizer stage. The flow times them
against clk_core with a minimum delay of 0 ps, as the shift mode times every
input against scan_clk.

Divider (14). ``u_clock_hub/u_sync_half/s3`` and ``u_sync_qtr/s3`` run on the
end of the clk_core trunk, 158 ps ahead of ``u_phase/core_phase[0]`` on the
core tree, and each path takes 7 buffers.

Flow causes and fixes
---------------------

The savings below are estimates on the release's databases. They overlap on
the cross-ratio class, so they do not add up.

.. list-table::
   :header-rows: 1

   * - cause in the flow
     - fix
     - classes
     - buffers now
     - expected saving
   * - hold repair pads ends that meet the margin, in the tree stage and at
       global route
     - repair only missed ends, as the ECO does: ``PNR_HOLD_OPTIONS`` to
       ``repair_timing_helper`` in ``flow/cts_post.tcl``, and hold left to the
       ECO stage or to a repair of the flow's own after global route, since
       the stock global-route script passes no options
     - all
     - 3,161
     - about 1,000 (3,158 against 2,153 needed in the global-route view;
       1,266 against the 1,895 of the extracted view)
   * - chains stitched by place before the tree, so neighbours sit on
       different leaves
     - stitch each chain again by clock leaf in ``flow/cts_post.tcl``
       (below)
     - scan shift
     - 277
     - about 165 (to about 110)
   * - the handoff's clk_core leaves lead its clk_half leaves by about 10 ps
       nominal, 26 ps with the derate, at FF
     - about 10 ps of clock delay at FF on the 26 launching leaves of
       ``u_drain_sequencer``, by ``insert_buffer -load_pins`` after the tree
     - clk_core to clk_half
     - 1,005 (318 needed)
     - 318 beyond the first fix
   * - none (port budget)
     - a minimum input delay from integration, or earlier leaves for the
       port registers: 10 ps less skew leaves 958 of the 1,351 needed, 20
       ps leaves 510
     - input ports
     - 1,533
     - about 390 to 840

Stitching by leaf
-----------------

The chains are stitched after global placement, before any leaf exists. The
proposed change leaves ``flow/scan_stitch.tcl`` to choose each chain's
members and ends, and in ``flow/cts_post.tcl``, once the tree is built and
before the repair, stitches every chain again leaf by leaf. The leaves are
taken in the serpentine order of their centres and each leaf's flops in
serpentine order. Buffers that served only the old scan inputs are removed.
``make scan-neighbours`` counts the hops of both orders on the same tree
(skew as hold sees it, FF):

.. list-table::
   :header-rows: 1

   * - hops
     - by place, ``4_cts.odb``
     - by leaf, ``4_cts.odb``
     - by place, extracted
     - by leaf, extracted
     - release hold buffers on them, extracted
   * - between two leaves
     - 8,591
     - 1,002
     - 8,591
     - 1,002
     -
   * - skew 5 to 10 ps
     - 4,340
     - 433
     - 4,696
     - 447
     - 38
   * - skew 10 to 15 ps
     - 502
     - 230
     - 447
     - 213
     - 119
   * - skew 15 to 20 ps
     - 71
     - 36
     - 118
     - 56
     - 91
   * - skew 20 to 30 ps
     - 9
     - 1
     - 27
     - 7
     - 29
   * - scan wire between flops
     - 70.8 mm
     - 75.4 mm
     - 70.8 mm
     - 75.4 mm
     -

At the release's rate of buffers per hop in each skew bin, the leaf order
needs about 111 buffers where 277 stand. Taking the leaves from the latest to
the earliest does no better (412 hops of 10 to 15 ps on ``4_cts.odb``) and
takes 126 mm of wire, since the pessimism of separate branches outweighs
their order.

As a check of the change itself, its procedure ran on ``4_cts.odb`` at FF with
placement parasitics, once keeping each chain's order and once by leaf, each
followed by ``repair_timing -hold -hold_margin 10``. Both removed the 169
buffers that drove only the old scan inputs and scan outputs, 77 of them hold
buffers. Scan inputs under the margin fell from 86 to 7, and the repair
inserted 98 buffers instead of 173.

The change, not applied::

    --- a/flow/cts_post.tcl
    +++ b/flow/cts_post.tcl
    @@ -96,6 +96,9 @@
     puts "Clock tree: core tree padded by two buffers at [$core_root getName]"
     detailed_placement

    +# Stitch the chains again by clock leaf, now that the leaves are known
    +restitch_by_leaf 5.4
    +
     # Read the constraints again with the tree built, so that port delays count from the mean clock arrival
    --- a/flow/scan_domains.tcl
    +++ b/flow/scan_domains.tcl
    @@ -71,3 +71,126 @@
    +# Order a chain in strips from south to north, going east and west in turn; lsort keeps the order of equal keys
    +proc serpentine {members strip_height} {
    +  (moved unchanged from flow/scan_stitch.tcl)
    +}
    +
    +proc output_driver {net} {
    +  foreach iterm [$net getITerms] {
    +    if {[$iterm isOutputSignal]} {
    +      return $iterm
    +    }
    +  }
    +  return ""
    +}
    +
    +# Stitch every chain again once the tree is built, each chain's flops taken leaf by leaf, the leaves in the
    +# serpentine order of their centres. Neighbours on two leaves see the OCV of their separate branches, and a chain
    +# stitched by place alone changes leaf at about every third flop. Chain members and ends stay as they are. Buffers
    +# that served only a scan input are removed.
    +proc restitch_by_leaf {strip_height} {
    +  set block [ord::get_db_block]
    +  set dbu [$block getDbUnitsPerMicron]
    +
    +  # Find each flop's scan predecessor, through any buffers on its scan input
    +  set next [dict create]
    +  set heads [dict create]
    +  set buffers {}
    +  foreach inst [$block getInsts] {
    +    if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] == "NULL"} {
    +      continue
    +    }
    +    set net [[$inst findITerm SI] getNet]
    +    while {1} {
    +      if {[llength [$net getBTerms]]} {
    +        dict set heads [[lindex [$net getBTerms] 0] getName] $inst
    +        break
    +      }
    +      set driver [[output_driver $net] getInst]
    +      if {[string match SDF* [[$driver getMaster] getName]]} {
    +        dict set next [$driver getName] $inst
    +        break
    +      }
    +      lappend buffers $driver
    +      set net [[$driver findITerm A] getNet]
    +    }
    +  }
    +
    +  dict for {port head} $heads {
    +    # Walk the chain and group its flops by leaf net
    +    set members [list $head]
    +    while {[dict exists $next [[lindex $members end] getName]]} {
    +      lappend members [dict get $next [[lindex $members end] getName]]
    +    }
    +    set groups [dict create]
    +    foreach inst $members {
    +      lassign [$inst getLocation] x y
    +      dict lappend groups [[[$inst findITerm CLK] getNet] getName] \
    +        [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
    +    }
    +
    +    # Order the leaves by their centres, then each leaf's flops
    +    set centres {}
    +    dict for {leaf group} $groups {
    +      set sum_x 0.0
    +      set sum_y 0.0
    +      foreach member $group {
    +        set sum_x [expr {$sum_x + [lindex $member 0]}]
    +        set sum_y [expr {$sum_y + [lindex $member 1]}]
    +      }
    +      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $leaf]
    +    }
    +    set order {}
    +    foreach leaf [serpentine $centres $strip_height] {
    +      lappend order {*}[serpentine [dict get $groups $leaf] $strip_height]
    +    }
    +
    +    # Connect the scan inputs in the new order, and the last flop to the chain's scan_out gate
    +    set previous [[$block findBTerm $port] getNet]
    +    foreach inst $order {
    +      set iterm [$inst findITerm SI]
    +      $iterm disconnect
    +      $iterm connect $previous
    +      set previous [[$inst findITerm QN] getNet]
    +    }
    +    set last [lindex $members end]
    +    set out_net [[$block findBTerm [string map {scan_in scan_out} $port]] getNet]
    +    set gate [[output_driver $out_net] getInst]
    +    foreach iterm [$gate getITerms] {
    +      if {![$iterm isInputSignal] || [$iterm getNet] == [$block findNet scan_mode]} {
    +        continue
    +      }
    +      set net [$iterm getNet]
    +      while {[[set driver [[output_driver $net] getInst]] getName] != [$last getName]} {
    +        lappend buffers $driver
    +        set net [[$driver findITerm A] getNet]
    +      }
    +      $iterm disconnect
    +      $iterm connect $previous
    +    }
    +    puts [format "Scan restitch: %-12s %5d flops on %4d leaves" $port [llength $order] [dict size $groups]]
    +  }
    +
    +  # Remove the buffers that no longer drive anything, nearest the old scan inputs first
    +  set removed 0
    +  foreach buffer $buffers {
    +    set net [[$buffer findITerm Y] getNet]
    +    if {$net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
    +      continue
    +    }
    +    odb::dbInst_destroy $buffer
    +    if {$net != "NULL"} {
    +      odb::dbNet_destroy $net
    +    }
    +    incr removed
    +  }
    +  puts "Scan restitch: $removed buffers left without loads removed"
    +}
    --- a/flow/scan_stitch.tcl
    +++ b/flow/scan_stitch.tcl
    -(proc serpentine, moved to flow/scan_domains.tcl)

Not checked
-----------

No layout ran with any of the fixes, so none of the savings is measured on a
routed design, and the sign-off was not run. The estimates assume that each
path needs whole buffers of its present mean delay and that a buffer serves
one worst path. The leaf stitching removes slew buffers that drove a scan
input alone, and no ``repair_design`` follows it, so slew and capacitance on
the new scan nets are unchecked, as are the chains in the scan shift
simulation. The 10 ps of launch delay at the drain handoff was not timed for
setup on the paths that start or end at those ``u_drain_sequencer``
registers. The classes follow the flow's own view (functional constraints,
``scan_en`` free). The shift mode's own view on scan_clk was not timed, and
neither was a session with both corners on placement parasitics.
