route-1: first full pass of the 12-bank netlist
================================================

The 12-bank netlist (115,194 cells, gated divided clocks) through the trunk
and hub tree, global and detailed route, fill and GDS, on a 310 x 196 um
outline derived for 12 banks (see :doc:`../doc/floorplan`).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - insertion from the pin, SS: core, half, qtr
     - 318.3, 362.5, 307.9 ps (targets 350, 420, 420)
   * - skew inside each domain
     - at most 14.7 ps
   * - skew clk_core to clk_half, SS / FF
     - 62.4 / 41.7 ps (target 80)
   * - setup worst after the tree, core / half / qtr
     - +2.6 / +300.4 / +130.2 ps
   * - setup worst at global route, core
     - +16.0 ps
   * - hold buffers after global route
     - 6,956
   * - global route overflow
     - 256 tracks over adjusted capacity, no edge short
   * - detailed route violations
     - 0
   * - utilization, SLVT share
     - 51.2%, 4.7%
   * - cross-ratio slack table
     - every group meets setup and hold at SS and FF; least +39.2 ps setup
       (clk_qtr to clk_core, SS) and +20.0 ps hold (clk_core to clk_half, FF);
       committed as ``doc/reports/slack_table.rst``

Placement before repair, with ideal clocks, missed clk_core by 89.7 ps;
detailed routing was started because setup was met after the tree and at
global route and no global-route edge was short of tracks.

The sign-off slack check (``--only slack``) first failed shift-mode hold at
``scan_in[0]`` (-47 ps) and ``rst_core_n`` (-11 ps), inputs that the
functional constraints keep out of hold; the tree's repair step now times them
for repair only, and the check then gave +41.3 ps setup and +1.5 ps hold at
worst, in both modes at every corner. The sign-off ``clocks`` check and the
whole sign-off run were not run.

Open: the clk_half tree is 7 to 8 cells below the hub against 5 for the core
(nine clock gates in the drain and 100 um to it); ``div_align`` to the hub is
the worst clk_core path (+2.6 ps); ``u_phase`` reads ``align_allowed`` from the
hub's early-clocked copies, which needs hold cells (-55.6 ps before repair).
