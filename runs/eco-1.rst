eco-1: timing ECO stage on the release's routed database
========================================================

``flow/eco.tcl`` now runs between detailed routing and the final report. It
reads ``5_route.odb``, extracts the routed wires with the platform's rules,
and times four scenes (func and shift, each at SS and FF) with
``constraints/func.sdc`` and ``constraints/shift.sdc``. Each scene holds one
corner. Where every scene meets the flow's margins (setup 0 ps, hold 10 ps
from ``HOLD_SLACK_MARGIN``), the stage copies the database unchanged to
``6_1_fill.odb``. Otherwise it repairs setup and hold, legalizes only the
changed cells, routes their nets again and extracts once more. It stops with
``eco: FAIL`` and exit 1 if any endpoint stays under its margin or the router
leaves violations. The flow's own fill stage copies ``5_route.odb`` unchanged
without ``USE_FILL``, so the stock final report and GDS read the ECO's output
in its place.

You can run the stage on a copy of any routed database with ``make eco-copy
ECO_COPY=DIR`` (``DIR/5_route.odb``). ``ECO_HOLD_EXTRA`` raises the hold
margin for a trial.

Cause
-----

On the release's routed database (signoff-3), the stage's timing agrees with
the sign-off's within 3 ps in every scene, and both find hold at FF under the
flow's 10 ps margin. The flow repaired hold to 10 ps on global-route
parasitics, and extraction after detailed routing took a few picoseconds off.

.. list-table::
   :header-rows: 1

   * - scene
     - setup, sign-off (ps)
     - setup, ECO stage (ps)
     - hold, sign-off (ps)
     - hold, ECO stage (ps)
   * - func SS
     - 17.3
     - 20.3
     - 25.5
     - 24.6
   * - func FF
     - 185.3
     - 193.4
     - 7.2
     - 6.6
   * - shift SS
     - 5,467.8
     - 5,453.0
     - 25.5
     - 24.6
   * - shift FF
     - 6,099.3
     - 6,094.8
     - 6.8
     - 6.3

::

   eco: func_fast   setup    193.4 ps (0 under margin), hold      6.6 ps (18 under margin)
   eco: shift_fast  setup   6094.8 ps (0 under margin), hold      6.3 ps (31 under margin)

The worst endpoint is ``u_capture/u_engine1/skid[0][6]$_DFFE_PP_/D``. Most
of the others are scan inputs in the capture unit, and one is the output
``msg_ann_out_size[3]``.

Fix
---

The stage ran with ``make eco-copy`` on a copy of that database in
``build/eco-dev``, with four threads.

.. list-table::
   :header-rows: 1

   * - scene
     - setup before (ps)
     - setup after (ps)
     - hold before (ps)
     - hold after (ps)
   * - func SS
     - 20.3
     - 21.0
     - 24.6
     - 31.8
   * - func FF
     - 193.4
     - 193.3
     - 6.6
     - 12.7
   * - shift SS
     - 5,453.0
     - 5,453.0
     - 24.6
     - 31.8
   * - shift FF
     - 6,094.8
     - 6,094.8
     - 6.3
     - 12.7

The hold repair found 31 endpoints and added 1,986 buffers. It also resized
or moved 3,224 cells, because it pads endpoints near the margin as well as
those under it. The wires of 9,498 nets were taken off and routed again, and
detailed routing ended with 0 violations (123, 9, 1 and 0 over its first four
iterations). No endpoint was left for the pin-by-pin delay cells. The run
took 62 seconds.

With the router's own option that leaves endpoints above the margin alone
(``PNR_HOLD_OPTIONS``, passed to the stage as ``ECO_HOLD_OPTIONS``), the same
database took 13 buffers and 17 resized cells, 60 nets were routed again with
0 violations, and hold at FF rose from 6.3 to 10.2 ps. Setup at func SS then
fell from 20.3 to 11.2 ps. That path was not examined.

With ``make -o flow-inputs FLOW_WORK=build/eco-flow`` on a copy of the
release's results without the ``6_*`` files, the stage ran inside the flow
with the same figures as in ``build/eco-dev``. The stock final report and GDS
then read its ``6_1_fill.odb``, and the whole step from the routed database
to ``6_final.gds`` took 2 minutes 4 seconds. The final report's cell count
shows the buffers:

::

   release:  Timing Repair Buffer    14882    1258.25
   eco-1:    Timing Repair Buffer    16868    1345.14

No violations and failure
-------------------------

On a copy of its own 13-buffer output (``build/eco-clean``), the stage
printed ``eco: no violations`` and wrote a byte-identical ``6_1_fill.odb``
(checked with ``cmp``) in 32 seconds with four threads.

With ``ECO_HOLD_EXTRA=18`` (a 28 ps hold margin, ``build/eco-hold``), 20,106
endpoints failed. Repair added 16,275 buffers and resized 3,684 cells, and
39,617 nets routed again with 0 violations. After extraction 34 func and 29
shift endpoints at FF stayed at 27.3 ps, so the stage failed as it must:

::

   eco: FAIL, 63 endpoints under margin and 0 routing violations after the ECO

It kept that database as ``eco/eco_failed.odb`` and left no ``6_1_fill.odb``.
Repair times the new nets by estimate, and extraction then read them about
0.7 ps slower. The stage runs one round of repair, so these endpoints need a
second run.

Not run
-------

The sign-off was not run on any ECO result, and the scan shift simulation and
equivalence check were not run on the repaired netlist. The pin-by-pin delay
cells for endpoints that repair leaves (RSZ-0064) never ran, since no run
left any. No route ended with violations, so the count taken from the
router's report was never seen above 0. The stage's own extraction was used
throughout, not the sign-off's parasitics.
