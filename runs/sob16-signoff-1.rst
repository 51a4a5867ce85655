sob16-signoff-1: first sign-off run of the derivative
=====================================================

``make signoff-sob16`` in the working checkout at ``37772d8``, on the layout
of sob16-route-1, four jobs, from 21:43. It was stopped after 104 minutes,
before the mutants, faults, levels, goals and record checks had reported,
because one electrical item had failed and the layout was to be rebuilt
(``runs/sob16-route-2.rst``). Every check that reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: cap0_valid, cap1_valid
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
   N/A   antenna      the kit has no antenna rules

The stopped run wrote no ``report.json``, so its figures are not recorded
here. The faults of ``signoff/sob16.toml`` had passed in a run of their own
before (``signoff run signoff/sob16.toml --only faults``, 2 of 2). The
whole run was repeated on the rebuilt layout (``runs/sob16-signoff-2.rst``).
