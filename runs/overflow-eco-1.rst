overflow-eco-1: the OVERFLOW ECO on release 1.2's routed database
=================================================================

The ECO of ``doc/eco.rst`` was built three times on the routed database of
release 1.2 (``build/flow/results/asap7/sob/base/6_final.odb``, which the
flow rebuilds byte for byte). Each run takes about two minutes for the layout
script and one more for the flow's final stage and GDS.

Gate-level change
-----------------

``make eco-change`` compared the patched synthesis (124,251 cells for the
first RTL patch and 124,604 for the revised one, as the release-1.3 run's log
counts them, against 123,647 for release 1.2, since synthesis maps the whole
flat design afresh) with the routed netlist by six draws of 16,384 random
patterns:

.. code-block:: text

   cones: 28074 registers and macros compared, 4 changed, 4 new, 0 gone
   cones: new      u_reg_port/overflow[0]$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_R)
   cones: changed  u_reg_port/rdata_q[0]$_SDFF_PP0_
   cones: 61 cells to add, 152 nets of the start reused

A structural comparison of the two synthesized netlists had first called
25,619 of 28,070 registers changed, because synthesis had mapped every cone
differently, so the comparison is by value. Reuse brought the change from
497 copied cells (every cone copied down to registers and ports) to 61. The
first RTL patch gave 62 cells; the review's D38 added ``!reset`` to the set
term, and the reused nets changed with it.

Runs
----

The first layout (RTL patch before D38) met every touched endpoint. The
second, with ``!reset``, failed setup at the four new flops by 181.4 ps at
SS. The set term had been hung on a 31-pin net of the core reset tree
(``rebuffer21638``, 188 ps of slew), and the new ``AOI21x1`` behind it drove
20 fF to a cell placed far off, because the placement ignored nets of more
than 24 pins and had no other anchor for it:

.. code-block:: text

   31   47.4  188.2   99.5 3559.6 v rebuffer21638/Y (BUFx3_ASAP7_75t_R)
    1   20.3  348.0  264.7 3824.3 ^ eco_180085_/Y (AOI21x1_ASAP7_75t_R)
    1   19.8  310.2  237.6 4061.9 ^ eco_194574_/Y (AO32x1_ASAP7_75t_R)
                                   -181.4   slack (VIOLATED)

Two fixes followed. A large net now places a new cell by its driver, which
took the miss to -144.5 ps. The script then repairs setup at touched
endpoints with every start cell marked dont-touch, so that only new cells are
sized and buffers added. One round added or changed 8 cells and met setup.

.. list-table:: The third run (``make eco-final``), ECO's own extraction
   :header-rows: 1

   * - figure
     - release 1.2
     - after routing
     - after the repair round
   * - setup, func SS, worst (ps)
     - +14.3
     - -144.5
     - +14.4
   * - setup, func SS, touched ends (ps)
     - n/a
     - -144.5
     - +42.0
   * - hold, func FF, worst (ps)
     - +10.1
     - +10.1
     - +10.0
   * - hold, func FF, touched ends (ps)
     - n/a
     - +18.6
     - +18.5
   * - hold, shift FF, touched ends (ps)
     - n/a
     - +23.7
     - +23.7
   * - router violations
     - 0
     - 0
     - 0

The layout adds 65 cells at the end of the script (61 logic cells and 4
scan flops), removes 11 dead cells of the old read cones, moves and resizes
no start cell, and routes 229 nets again, 27 more in the repair round. The
four flops join chain 7 after ``rdata_q[0]``, ahead of ``rdata_q[6]``, and
hang on ``clknet_leaf_75__028803_``, 2.9 to 4.4 um from its nearest sink.

Checks of the layout
--------------------

The sign-off run of the ECO configuration without the testbench checks
(``--only frozen,equiv,rtl,...,exceptions -j 4``, ``build/signoff-eco``)
passed ``frozen`` with 66 cells added, 11 removed, 0 resized, 0 moved and 258
nets rerouted, and ``equiv``, ``rtl``, ``lvs``, ``slack``, ``electrical``,
``ir``, ``routing`` and the rest that it ran. The first frozen check had
failed on ``FILLER_*`` in ``except``, since the check counts no fill, and on
the 11 removed cells, which are now listed by name. The project's own checks
on the ECO's layout passed: ``make eco-scan-shift`` (8 chains of 27,965
flops, chain 7 at 6,151) and ``make eco-layout-check``.

``make eco-hold-correlation`` compared the ECO's own hold at the 13 touched
endpoints with the sign-off run's, in both modes at both corners. The
sign-off extraction read at most 2.7 ps less than the ECO's own
(``overflow[0]/SI``, func SS), and at the data pins it read 14 to 26 ps more.
The 14 ps margin covers 4 ps, so no second ECO run was needed. The script
failed as it must with an allowance of 1 ps and with a missing sign-off
folder.
