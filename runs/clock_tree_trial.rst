Clock tree trial on the engine
==============================

One trial took the P = 8 engine past placement through the tree and the
post-tree repair hook, to see what the next stage needs. The stock tree was
built, the SDC was read again with ``clock_tree_built`` set, and
``repair_timing`` ran with a 15 ps hold margin::

    repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
        final |      15 |   12220 |            0 |    +6.0% |  15.004 |   0.000 | u_update/step[1][22]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 12220 hold buffers.

Hold repair inserted 12,220 buffers, most of them on the direct scan links
between neighbouring flops (SI pins) and on the config block's held input
registers, and setup then fell to -192 ps. The scan links have almost no
logic between a flop's QN and the next SI, so any skew between the two
flops is a hold miss.

The fix for the next pass: reorder the chains after the tree so that each
link joins flops on the same leaf buffer, allow the HB delay cells for the
remaining links, and check the input budgets of the held config registers
once the SDC follows the built tree. Nothing of this trial is kept in the
flow.
