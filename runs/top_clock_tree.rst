Clock tree at the top
=====================

The top's tree must reach 3,532 registers of ``core_clk`` spread over the
band, the three channels between the engine columns and the north edge strip,
and the eight engines' clock pins, which face the band. An engine's registers
see the clock one insertion delay after its pin (368 ps at SS and 234 ps at
FF, the mean of the shortest and longest clock tree paths in the routed
engine's views). The top's registers must see it at the same time as the
engines' registers, so the engines' pins must come early by that much.

We tried the tree on scratch copies of the placed top, judged after the tree
and its repair with placement parasitics at SS (slow) and FF (fast). The
trials ran on views of the engine after its tree (not yet routed), with an
insertion delay of 439 ps at SS.

Stock tree with the engines as sinks
------------------------------------

The tree builder put the engines' clock pins on its macro tree and balanced
them against the registers with 257 delay buffers. The registers came out
between 1,160 and 1,590 ps at SS and the engines' pins at 500 to 663 ps::

    tree timing, stitched order, slow: setup -1088.2 ps, TNS -223885.5 ps, hold -401.1 ps
    663 ... network latency u_engine_0/core_clk
    1590.79 network latency u_core_reset_sync/stage_first$_DFF_P_/CLK

Engine trunk
------------

The engines' clock pins now leave the clock net before the tree is built
(``flow/ebino_fcg/pre_cts.tcl``). After the tree, ``clock_trunk.tcl`` builds a
binary trunk of BUFx24 along the band's centre line: repeaters at most 100 um
apart, a node at the centre of each half and one tap per column for the
column's two pins, so every pin sees the same number of stages and wire
length. Buffers at the root of whichever branch is early then match the
engines' registers to the mean of the top's registers at SS, within half a
buffer. In the last run it took two buffers on the top's side::

    engine trunk: 17 buffers from x = 2.4 um along y = 171.7 um
    engine trunk: engines' registers +31.9 ps from the top's at slow, +13.3 ps at fast
    engine trunk: engines' registers -17.9 ps from the top's at slow, -14.7 ps at fast

No clock gates at the top
-------------------------

With the engines out of the tree, the top's registers still spread from 550
to 800 ps at SS. Most of the spread came from the 47 clock gates that
synthesis had made from the lanes' and the config block's enables, whose
branches the builder balanced coarsely. The top has about 5% of the chip's
flops, so we took its clock gates out (``CLOCK_GATES = 0`` in the top's
settings). The spread fell to 456 to 691 ps at SS and 322 to 523 ps at FF.

Leaf padding
------------

The remaining spread is between leaves: the band's leaves arrive about 200 ps
before those at the north edge, at the far end of the channels.
``leaf_pad.tcl`` puts a chain of BUFx2 at the input of each early leaf buffer,
counted to bring the leaf's registers to the latest leaf's mean. A first round
of two buffers per leaf measures the delay of one, the next rounds close 70% of
what is left and take buffers out where a leaf overshoots, and the count
minimizes the squared miss over both corners. Each round is legalized before
it is measured.

=============================  ===============  ===============
top registers, ``core_clk``    SS               FF
=============================  ===============  ===============
stock tree, gated              550 to 800 ps    not measured
no gates                       456 to 691 ps    322 to 523 ps
no gates, leaves padded        684 to 722 ps    462 to 547 ps
=============================  ===============  ===============

The padding takes about 2,400 BUFx2. It matches SS better than FF, because
the late leaves are late by wire, which scales less between the corners than
the buffers that pad the early ones.

Timing after the tree
---------------------

Two failures showed up only once the tree existed, and both were fixed:

* ``scan_en`` into the APB registers fell under the core-to-APB crossing
  bound of one core period, counted from the core's mean arrival, which is
  about 900 ps after the tree (-529 ps). The flow's SDC now gives the scan
  controls the shift period into the APB clock.
* The config answer of the east engines crossed the die into the central
  selection in one cycle (-173 ps). Each engine's answer is now registered
  beside it first (``fcg_core_regs.sv``), which adds a cycle to a config
  access.

=============================================  ===========  ============
run                                            setup SS     hold FF
=============================================  ===========  ============
trunk, gated, after repair                     -528.9 ps    -49.8 ps
no gates, scan controls fixed, after repair    -232.1 ps    -92.3 ps
leaves padded, after repair                    -173.2 ps    -49.8 ps
answer registers, full run, after repair       -89.4 ps     -29.9 ps
=============================================  ===========  ============

What is left
------------

In the full run the worst setup paths are:

* ``scan_out[32]``, whose chain ended on an answer register beside engine 4,
  about 500 um from its pin (-89.4 ps). The top's chains now end on the flop
  nearest their pin (``SCAN_END_NEAREST``).
* ``gain_ready`` into the lanes' skid entries (-88 ps). The port budget counts
  from a reference register at about 800 ps of insertion, and the derates of
  0.95 and 1.05 on the clock paths then cost about 80 ps that no common-path
  credit returns, because the launch is an input delay.

The insertion delay is set by the engines' own (368 ps) and the trunk's
(about 440 ps at SS over 17 stages). A faster trunk would cut both.
