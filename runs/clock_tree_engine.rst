Clock tree on the engine
========================

We took the P = 6 engine from its placement (+88 ps at SS, ideal clocks)
through the clock tree with the project's flow. Timing is from the stage log
(``4_1_cts.log``) with placement parasitics, at SS (``slow``) and FF
(``fast``), with the 15 ps hold margin of the flow. The tree runs on
``core_clk`` at 909 ps with the functional SDC and the scan ports left free.

The stock tree
--------------

The tree builder made 719 clock buffers (BUFx24, LVT), 79 delay buffers for
latency balancing and 453 dummy loads, for the root clock gate and 60
register gates. The estimate for clock wires was set to M5
(``set_wire_rc -clock -layer M5``), because the tree is routed on M4 to M6.

As built, the tree missed hold by 87 ps at FF with 39.8 ns of hold TNS, and
setup by 36 ps at SS. The worst hold paths all ended on the ungated branch
and on one gate that hangs from the root net (``_182_``, the config input
registers). The latency balancer put chains of 14 and 18 delay buffers ahead
of them, and they came out 40 to 60 ps later than the mean arrival::

    tree trim: 2 of 18 delay buffers out ahead of 6 registers, late by 58.9 ps at slow, 43.0 ps at fast
    tree trim: 1 of 14 delay buffers out ahead of 43 registers, late by 47.7 ps at slow, 35.8 ps at fast

Because the input budgets count from the mean arrival, every config input
and every scan link into these registers missed hold by about that much.

Fixes
-----

* Delay buffer trim (``tree_trim.tcl``). Each chain of delay buffers loses as
  many whole buffers as its registers stand late against the mean arrival at
  every corner. A group is never pulled ahead of the mean, because a trial
  that rounded to the nearest buffer moved the 2,616 registers of the root
  gate 14 ps early and doubled the summed hold miss on functional D pins
  (10 to 20 ns). Three buffers went.
* Scan order by leaf (``scan_reorder.tcl``). The chains are rebuilt after
  the tree so that the flops of each leaf net follow each other, leaves in a
  serpentine through their centres and flops by nearest neighbour inside a
  leaf. Only 569 of the 6,633 links between flops now join two leaves. Chain
  lengths (1,659 and 1,660 flops) and the rule on synchronizers are as
  stitched.
* Repair. The SDC is read once the tree is trimmed, so that the port budgets
  follow the mean arrival of the final tree, and ``repair_timing`` then runs
  at both corners. A chain check (``scan_check.tcl``) walks every chain from
  its ``scan_in`` to its ``scan_out`` through the hold buffers and stops the
  flow on a broken or crossed chain.

=======================  ==========  ==========  ==========  ==========  ==========
step                     setup SS    TNS SS      hold SS     hold FF     hold TNS FF
=======================  ==========  ==========  ==========  ==========  ==========
tree as built            -36.2 ps    -156 ps     -113.2 ps   -86.9 ps    -39,821 ps
after the trim           -36.2 ps    -156 ps     -85.0 ps    -62.8 ps    -38,641 ps
after the scan order     -40.9 ps    -168 ps     -85.0 ps    -62.8 ps    -14,979 ps
after repair             +1.2 ps     0           +29.8 ps    +14.6 ps    0
=======================  ==========  ==========  ==========  ==========  ==========

Repair resized 12 cells for setup and inserted 3,632 hold buffers on 2,001
endpoints (+2.1% area, utilization 58% to 59%)::

    [INFO RSZ-0046] Found 2001 endpoints with hold violations.
        final |       0 |    3632 |            0 |    +2.1% |  15.000 |   0.000 | u_update/step[1][41]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 3632 hold buffers.

Of these, 989 sit on 548 scan links, where the P = 8 trial put most of its
12,220. Before repair the remaining misses were about a third on scan links,
a third on functional D pins and a third on the memory macros' inputs, which
need about 50 ps of hold at every corner.

Tree figures
------------

Arrival of the clock at the 6,637 registers, from a session on ``4_cts.odb``:

=========================  ===============  ===============
figure                     SS               FF
=========================  ===============  ===============
mean insertion delay       474 ps           281 ps
earliest to latest         415 to 507 ps    243 to 306 ps
skew at the registers      92 ps            63 ps
memory macros              394 to 511 ps    242 to 306 ps
=========================  ===============  ===============

``report_clock_skew`` gives 451 ps (setup, SS) because it counts the root
gate's clock pin, which sits 91 ps from the root, as a sink. The worst setup
path after repair is the root gate's enable, for the same reason.

Open points
-----------

* The insertion delay (474 ps at SS) is set by two levels of clock gates and
  BUFx24 stages. A smaller root buffer list and a tree without the dummy loads
  were not tried.
* The register skew of 92 ps at SS is mostly between gated groups, which the
  balancer matches only coarsely. It costs hold buffers on functional paths.
* Setup has 1.2 ps to spare at SS with placement parasitics, on the root
  gate's enable. Global route will move it.
* The trim, the scan order and the chain check are in the common post-tree
  hook, which the top's flow shares. They have not been run on the top.
* Not checked here: the shift-mode SDC, clock slew and port skew at sign-off,
  and the hold count without the new scan order at P = 6 (only the hold TNS
  before repair was compared).
