release-1.3: make signoff from a fresh clone, the OVERFLOW ECO
===============================================================

``make signoff`` ran in a fresh clone of commit ``4ba6541`` with an empty
``build/`` and an empty home folder, on four sign-off jobs, from 15:08 to
18:40 (212 minutes). It rebuilt synthesis, the base layout of release 1.2 with
its timing ECO and GDS (to 15:14), the patched copy, its synthesis, the
gate-level change and the ECO layout with its GDS (to 15:20), then ran the
base configuration (15:21 to 16:52), the ECO configuration (16:52 to 18:28)
and the project's own scripts (to 18:40). ``make`` exited with 0.

The commits after ``4ba6541`` add records and the generator of the
before-and-after table (``scripts/release_compare.py``, which ``make
signoff-excerpt`` now runs). That script ran on this run's two reports and
wrote ``doc/reports/release_compare.rst``; the other reports in
``doc/reports`` are copied from the run's clone.

Against the working-checkout run that this record replaced, ``4ba6541`` gives
each play of a case a folder of its own. Sign-off plays the clean and the
faulty copy of ``order_fault_chain_step`` side by side, both copies' build
links led to one folder, and the clean copy's log had been removed under it.

Verdicts
--------

Base configuration (``signoff/sob.toml``, ``build/signoff``), on the layout
of release 1.2::

    PASS  lvs          7 of 7 items passed, 620 s
    PASS  drc          3 of 3 items passed, 5308 s
    PASS  mutants      2 of 2 items passed, 5504 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_out_bits_per_cycle: 255.4 (at least 256) [open: ...]
    PASS  faults       1 of 1 items passed, 3 s
    SIGNOFF OPEN sob (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

ECO configuration (``signoff/sob_eco.toml``, ``build/signoff-eco``), on the
ECO's layout::

    PASS  frozen       6 of 6 items passed, 454 s
            note: placement: frozen.except allows 11 changes
    PASS  equiv        6 of 6 items passed, 523 s
    PASS  lvs          7 of 7 items passed, 1096 s
    PASS  bench        16 of 16 items passed, 1696 s
    PASS  rtl          6 of 6 items passed, 1748 s
    PASS  power        4 of 4 items passed, 2145 s
    PASS  drc          3 of 3 items passed, 5508 s
    PASS  mutants      2 of 2 items passed, 5758 s
    OPEN  goals        8 of 9 items passed, 0 s
            fail bench_out_bits_per_cycle: 255.4 (at least 256) [open: ...]
    SIGNOFF OPEN sob_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Neither configuration is signed off. In both, every check passed in both
modes at SS, TT and FF, and only the output goal is open, 255.4 against 256
bits per core cycle, which ``signoff/pending`` lists with its cause
(``runs/rate-1.rst``). ``signoff run --release`` was not run, since an item
is open. The full excerpts are ``doc/reports/signoff.rst`` and
``doc/reports/signoff_eco.rst``.

The base configuration rebuilt release 1.2: its routed DEF equals that of
the release-1.2 run byte for byte (``ce236e3a...``), and every figure of its
report equals that run's but the RTL simulation time (9.2 s against 6.1 s).
The fault ``order_fault_chain_step`` passed: with the ``5182291`` fix taken
out, the D23 case fails on the base testbench. The ECO's routed DEF equals
that of the working-checkout run byte for byte (``9a051480...``).

Frozen figures against the ECO's targets
----------------------------------------

The targets were set from the change's gate count before the ECO's first
run (``doc/eco.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - target (goal)
     - release-1.3
   * - cells added
     - at most 100
     - 65
   * - cells removed
     - at most 132
     - 11, each listed under ``[frozen] except``
   * - cells moved
     - 0
     - 0
   * - cells resized
     - none set
     - 0
   * - nets rerouted
     - at most 400
     - 273

``frozen`` passed on ports, pins, pin order, outline and placement against
the base routed DEF. ``clock_tree`` is not kept, since the four new flops are
new sinks of a clk_qtr leaf; the clock report below stands for it.

Release 1.2 against release 1.3
-------------------------------

``doc/reports/release_compare.rst`` gives 38 figures of both reports. In
short (sign-off's figures unless a row names the clock report):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (base configuration)
     - release 1.3 (ECO configuration)
   * - cells placed, synthesized
     - 140,186; 123,647
     - 140,240; 124,604 (the patched RTL's synthesis, which equiv reads)
   * - standard-cell area
     - 21,651.1 um2
     - 21,657.8 um2
   * - power on the workload at SS, leakage
     - 75.37 mW, 2.933 mW
     - 75.37 mW, 2.933 mW
   * - setup, func SS / TT / FF
     - +12.0 / +137.0 / +194.4 ps
     - +12.2 / +136.1 / +194.4 ps
   * - hold, func SS / TT / FF
     - +28.2 / +17.7 / +6.6 ps
     - +28.2 / +17.7 / +6.6 ps
   * - setup, shift SS / TT / FF
     - +5537.0 / +5923.1 / +6134.0 ps
     - +5535.5 / +5922.2 / +6133.7 ps
   * - hold, shift SS / TT / FF
     - +28.2 / +17.7 / +10.0 ps
     - +28.2 / +17.7 / +10.0 ps
   * - insertion at SS, clk_core, SRAMs, clk_half, clk_qtr (clock report)
     - 348.1, 321.5, 359.0, 331.9 ps
     - 348.2, 321.6, 359.0, 332.0 ps
   * - insertion at FF, same order (clock report)
     - 232.1, 212.1, 233.8, 222.3 ps (release-1.2 run's log)
     - 232.1, 212.2, 233.8, 222.4 ps
   * - clk_core skew with SRAMs at SS; worst cross-ratio skew (clock report)
     - 48.9 ps; 43.4 ps
     - 48.9 ps; 43.4 ps
   * - static IR drop, worst rail
     - 0.68%
     - 0.68%
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - coverage, lines and branches
     - 99.56%, 98.83%
     - 99.56%, 98.97%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The worst setup and hold of every scene lie outside the change. Of the
cross-ratio groups in ``doc/reports/slack_table.rst``, clk_core to clk_qtr
setup at SS fell from 135.6 ps to 41.7 ps: its worst path now runs from the
core reset synchronizer (``u_rst_core/s3``) into the set term of a new
``OVERFLOW`` flop (``u_reg_port/overflow[2]``), the touched endpoint whose
setup ``runs/overflow-eco-1.rst`` gives as +42.0 ps. clk_half to clk_qtr
setup fell from 952.7 to 854.1 ps on the same kind of path from
``u_rst_half/s3``.

The project's own scripts
-------------------------

Each ran in this make call on the ECO's layout and passed:

* Four-state reset simulation of the base RTL and of the patched copy: no
  control output unknown after reset.
* Hold at the touched endpoints, the ECO's own extraction against the
  sign-off run's: largest difference 2.7 ps (at
  ``u_reg_port/overflow[0]$_DFFE_PP_/SI``), within the 4 ps that the margin
  of 14 ps covers over the flow's 10.
* Scan shift through the ECO's routed netlist: 8 chains of 27,965 flops, 0
  bits wrong; chain 7, which holds the four new flops, has 6,151.
* Clock report at SS and FF, every figure within its target (values above).
  clk_qtr has 6,154 registers, four more than in release 1.2.
* Clock gates' enable checks: least setup 194.9 ps at SS and least hold
  107.8 ps at FF, as in release 1.2.
* Layout check: 52.1% of the 58,509 um2 core, 5.4% SLVT (7,524 of 140,240
  cells), 8 chains of 27,965 flops, pins on their sides, routing up to M7.
* Divider alignment on the RTL, in Verilator and on the ECO's routed
  netlist: 9 cases each.
* Pin order from the ECO's DEF: 1,491 pins, each on the edge of its group;
  the tables equal release 1.2's but for the name of the DEF in their
  header.
* Hand-off views from the ECO's database and this run's parasitics
  (``build/handoff-eco``): LEF, both Liberty views and the GDS read back,
  and each mode and corner's constraints compared with sign-off over 117,581
  to 117,590 endpoint slacks, largest difference 1.40 ps (func SS) against
  2 ps.
* ``make findings``: no known miss is listed.

Not checked
-----------

Chip-level flat timing of the block was not run. The ECO configuration's
mutant sample (the 52 rows of the run's ``mutants.csv``, the 30 and 20
mutants with their redraws) holds no mutant in the ``OVERFLOW`` logic (the
``overflow`` register and its set term); the six scratch fault copies of
``runs/bench-7.rst``, each failing the ``overflow`` test, are the only faults
tried there. ``signoff run --release`` was not run.
