variant-1: the derivative beside the product
============================================

The derivative ``sob16`` is built by the same Makefile and hook scripts as the
product, with ``VARIANT=sob16``. Three shared files changed for it:

* ``flow/floorplan.tcl`` takes the die size from the layout settings
  (``SOB_DIE_WIDTH``, ``SOB_DIE_HEIGHT``), which ``flow/config.mk`` sets to the
  product's 310.0 by 196.0 um and ``flow/sob16.mk`` to 330.0 by 208.0 um;
* ``tools/tools.mk``, ``flow/flow.mk`` and ``flow/handoff.mk`` put their
  results under the variant's build folder (``build`` for the product) and
  read the variant's layout settings;
* ``scripts/fourstate.sh``, ``scripts/divider_align.sh`` and
  ``scripts/play_case.sh`` read the design description that ``DESIGN_JSON``
  names, ``design.json`` unless set.

Product rebuilt
---------------

In the working checkout, whose build held release 1.3, ``make final gds
eco-final`` at ``071dd41`` saw the new content, reran synthesis (its stamp
reads ``tools/tools.mk``), the whole base flow from the floorplan, the timing
ECO stage, the final report and GDS, then the OVERFLOW ECO's synthesis,
layout, final report and GDS. It took 9.5 minutes and exited with 0.

.. code-block:: text

   flow: flow/floorplan.tcl changed
   flow: flow/config.mk changed
   stamp: build/eco/synth/inputs.sha has new inputs
   stamp: build/eco/layout/inputs.sha has new inputs

Both routed DEFs equal those of the release-1.3 run (``runs/release-1.3.rst``)
byte for byte:

.. list-table::
   :header-rows: 1

   * - DEF
     - sha256
   * - ``base/6_final.def``
     - ``ce236e3a8f39d5aeaf07027b0ce027172767ddd6fb1e64033db41f3f5bbec2a3``
   * - ``eco/6_final.def``
     - ``9a051480aa3a8e1377dd56b3808e4b68cf3ae88e0f0c409532d3b6ec7eef4186``

The derivative's later changes to shared scripts were checked the same way,
each time with ``make final gds eco-final`` in the working checkout, and both
DEFs kept the hashes above:

* at ``569e474``, the trunk buffer and step moved from ``flow/cts_pre.tcl``
  into the layout settings (``SOB_TRUNK_BUFFER``, ``SOB_TRUNK_STEP``, the
  product's ``BUFx12f`` and 60 um);
* with the port buffers of ``flow/place_repair.tcl`` (``runs/sob16-route-2.rst``),
  which insert nothing on the product (``Port buffers: 0 inserted``).

The release run of the derivative repeats this in a fresh clone.

Fault in the OVERFLOW logic
---------------------------

``signoff/sob_eco.toml`` and ``signoff/sob16.toml`` now plant
``overflow_set_at_limit`` in every sign-off run: it changes ``>`` to ``>=`` in
the set of ``OVERFLOW`` inside ``eco/overflow_rtl.patch``, and the copy's
sources are made again from the patched patch. ``signoff run
signoff/sob_eco.toml --only faults -j 2`` passed (1 of 1 items, 174 s): the
bench failed on the fault copy. The sob16 configuration's two faults, the
order fault of ``5182291`` and this one, passed likewise in ``signoff run
signoff/sob16.toml --only faults -j 4`` on the derivative's sources with
``sob16/bench.patch``, the OVERFLOW fault caught by the ``registers`` run.
