hold-3: hold buffers after the stitch by leaf and the repair of missed ends
===========================================================================

``runs/hold-2.rst`` found two causes of hold buffers that the flow sets. The
repairs after the tree and after global routing also buffered ends that met
the 10 ps margin already, and the scan chains, stitched by place before the
tree existed, changed clock leaf at 8,591 of 27,952 steps. Commit
``6d0adf8`` passes the router's option for repairing only missed ends to both
repairs (``SOB_HOLD_OPTIONS``, set from the tools' make include, and
``flow/grt_pre.tcl`` for the stock repair after global routing), and stitches
every chain again by clock leaf once the tree is built.

The classes below come from layout 6 of ``runs/gating-1.rst`` (the RTL and
flow of the release candidate), with the sign-off parasitics of its
``--only slack,clocks,electrical`` run::

    make hold-classes HOLD_SPEF_slow=$P/SS.spef HOLD_SPEF_typical=$P/TT.spef HOLD_SPEF_fast=$P/FF.spef

.. list-table:: Hold buffers by class, release 1.1 and layout 6
   :header-rows: 1

   * - mode
     - class
     - release 1.1
     - layout 6
     - skew at FF, layout 6 (ps)
   * - func
     - input ports (``msg``, ``cap0``, ``cap1``, ``reg``)
     - 1,533
     - 1,028
     - 29 to 37
   * - func
     - cross-ratio clk_core to clk_half
     - 1,005
     - 1,051
     - 44.4
   * - func
     - cross-ratio clk_qtr to clk_core and clk_half
     - 291
     - 0
     -
   * - shift
     - scan shift (Q to SI)
     - 277
     - 42
     - 22.4
   * - shift
     - scan and reset ports
     - 21
     - 19
     - 29.7
   * - func
     - divider
     - 14
     - 16
     - 158.2
   * - func
     - SRAM inputs
     - 16
     - 14
     - 12.2
   * - func
     - same domain and synchronizers
     - 4
     - 16
     - 0
   * - 
     - total in the routed design
     - 3,161
     - 2,186
     -

By stage, layout 6 inserted 2,058 buffers after the tree, 122 after global
routing and 6 in the timing ECO, against 1,622, 1,548 and 3.

Causes left
-----------

* Input ports. Every input has a minimum delay of 0 ps at the mean clock
  arrival, and the capture registers are clocked about 30 ps later at FF, 11
  ps of it the late derate. This is the constraint budget, which the
  integration sets.
* clk_core to clk_half. The 555 handoff paths from the sequencer's line
  registers to the drain's gather registers see the skew between two trees
  that part at the end of the trunk. On layout 6 the clk_half tree came out
  one level deeper than on release 1.1 (6 or 7 cells from its mux), and the
  median skew at FF rose from 25.8 to 44.4 ps. On release 1.1's trees the
  class needed about 318 buffers (``runs/hold-2.rst``), and here it holds
  1,051. Delaying the 26 launching
  leaves would cost clk_core insertion, which has 1.9 ps left.
* Scan shift. 42 steps remain between two leaves with at least 10 ps of
  skew.
* Divider. Two hub synchronizer flops on the trunk feed ``u_phase``, 158 ps
  ahead of the core tree.

The release run's routed DEF (``runs/release-1.2.rst``) is identical to
layout 6's byte for byte, so the classes hold for release 1.2.
