freeze: RTL freeze
==================

The RTL is frozen at commit ``4dd6b3321d9dbbe9aef449cfbd6f34c95899ef75``
(per-engine word queue, second close record, forwarded close). Every file of
``rtl/``, ``macros/`` and ``design.json`` is as it stands there, and no RTL
change has been made since. Later fixes are made in the layout flow, the
constraints and the sign-off configuration, or by ECO on the routed design.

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

Open at the freeze, each listed in ``signoff/pending``: the output rate at
draw changes (255.5 against 256 bits per core cycle), a held token sent one
core cycle past the interface's bound in some odd-length traffic, the bench's
untimed first token after a full reset, and the cell count (116,955 against
the planned 50,000). A fix to any of them changes the RTL and needs the freeze
lifted.
