sob16-signoff-2: sign-off run on the rebuilt layout
===================================================

``make signoff-sob16`` on the layout of sob16-route-2 (content of ``2b8d4d5``;
the working copy stood at ``a9f5cf2`` with that commit's
``flow/place_repair.tcl``), four jobs, 23:40 to 01:24. Verdict:

.. code-block:: text

   SIGNOFF FAIL sob16 (not signed off): 26 passed; failed: mutants, clocks; open: goals
   FAIL  clocks   15 of 16 items passed
           fail slew/func/TT: 61.206 ps (at most 60), u_clock_hub/u_divider/half_count$_DFF_P_/CLK; 8 of 29260 pins over
   FAIL  mutants  1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught; survivor u_capture.u_engine1.bw[6] inverted (sob_capture_engine.sv:473)
   PASS  electrical 13 of 13, faults 2 of 2, drc 3 of 3, lvs 7 of 7, slack 36 of 36, ir, power, bench 16 of 16

The port-buffer item of sob16-signoff-1 now passes. Two new misses, both open:

* Clock slew at TT: the divider's flops sit on the trunk's last net, which
  is now one 80 um stage loaded by 11 pins (runs/sob16-cts-1.rst). The fix
  goes to the trunk's last stage (a shorter last step or a stronger end
  buffer) and is not yet made or run.
* Mutants: 25 of the sample's 30 were caught, so five survived; the
  report's summary line names only the first of them, in capture's word
  ordering (``bw[6]`` inverted). Better tests are needed; the design is not
  changed for them. ``runs/sob16-mutant-1.rst`` lists all five and gives the
  case that catches the first.

The project's own scripts ran after it (``make sob16-own``): four-state
reset, scan shift through all eight chains, divider alignment on the RTL, in
Verilator and on the routed netlist (9 cases each), pin order, and the
hand-off views with every read-back (shift FF SDC within 0.61 ps of
sign-off). Their complete logs were not read before this record was written.
The excerpt is ``doc/reports/sob16/signoff.rst``.
