product-rerun-1: the product's base configuration signed off again
==================================================================

Command: ``make signoff`` in a fresh clone of ``dfbcf40``, with the build
folder linked to an empty folder, an empty home folder and a bare
environment, 17:47 to 19:51. The commit had the lock of the token delay goal
(``bench_storage_fill_cycles`` at least 768) and the shared scripts, make
rules and findings of the derivative's work, all changed since the release
1.3 run (``runs/release-1.3.rst``).

What ran
--------

* Synthesis, the base layout flow and the release 1.3 ECO on it: the base
  routed DEF came out byte-equal to release 1.3's (sha256 ``ce236e3a...``).
* ``signoff run signoff/sob.toml`` on the base design (release 1.2's RTL and
  layout), every check, both modes at SS, TT and FF, on four cores: 105
  minutes.
* ``signoff run signoff/sob_eco.toml`` had passed its lock check when the
  make call was stopped at 19:51, so that the machine could take the layout
  and sign-off of release 1.5, which replaces the ECO as the product. The ECO
  configuration's whole run, the own scripts on the ECO's layout and the
  excerpts were therefore not run. Its fault entry was played alone and
  caught at ``2956700`` (``runs/release-1.4.rst``, The product).

Verdict of the base configuration
---------------------------------

SIGNOFF OPEN: 28 checks passed, goals open, and frozen, antenna, rebuilt,
levels and record not applicable. The two open goals are both listed in
``signoff/pending``:

* ``bench_out_bits_per_cycle`` 255.4 against 256, as in every release;
* ``bench_storage_fill_cycles`` 735 against the newly locked 768, the miss of
  the requirement's 64 core cycles a bank.

The fault ``order_fault_chain_step`` was caught. Figures of the run, equal to
those of the release 1.3 run's base configuration where both have them:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - worst setup, func SS
     - +12.0 ps
   * - worst hold, func FF
     - +6.6 ps
   * - clock slew (TT)
     - 38.9 ps
   * - power on the workload at SS
     - 75.37 mW
   * - IR drop
     - 0.68%
   * - coverage
     - 99.56% lines, 98.83% branches
   * - mutants
     - 86.7% (26 of 30), 95% in control
   * - DRC, router
     - 0 violations, 0 router violations
   * - storage fill
     - 735 core cycles

What it decided
---------------

The shared scripts and make rules changed for the derivative still give the
product's release 1.2 base layout byte for byte and sign it off with only the
listed goals open, and the new goal reports the token delay miss as it should.
