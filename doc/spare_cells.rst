Spare cells (release 1.4)
=========================

Release 1.4 is release 1.3's layout with groups of spare cells added to both
levels, as an ECO on the routed databases. A logic fix found once the base
layers are fixed (an RTL bug, a timing fix at the chip's integration, a
wrong reset value) needs cells. Without spares it needs new base masks, in
the engine (eight copies) or the top. With spares it can be made in metal
alone: the spare's inputs are cut from their ties and wired to the fix, and
its output drives the fix's load.

Nothing of release 1.3 moves. The stage takes the fill out and puts the
spares and their tie cells into free sites. It ties every spare input and
routes only the new tie nets, on M2 and M3, with every other net held as in
release 1.2's ECO stage. Then it puts the fill back. The stage is
``flow/common/spare_cells.tcl`` (plan, placement and routing) and
``flow/common/spare_finish.tcl`` (spacing check, layers, fill, figures), with
``flow/common/spare_common.tcl`` and ``flow/common/eco_route.tcl``. The plan
is made by ``scripts/spare_plan.py`` and checked by ``scripts/check_spares.py``.
``make spare`` runs it all.

The group
---------

Every group holds the cells below, its own tie-low and tie-high cells, and
a clock gate in every second group. The gates are among those that the
netlists use most (after the flops: INVx1, BUFx2, NOR2x1, NAND2x1,
OAI21x1, AOI21x1, XOR2, AO21 and AO22 in release 1.3's netlists of both
levels), and they are what a typical fix needs: an inverter and a buffer of
two drive strengths each, NAND2, NOR2, AOI/OAI, XOR/XNOR, and AO22, which
with an inverter makes a mux.

.. table:: Content of a group

   ==========  ======================  =========  =====================================
   name        cell                    threshold  inputs tied (least leakage at SS)
   ==========  ======================  =========  =====================================
   inv1        INVx1                   RVT        A=0
   inv3        INVx3                   RVT        A=0
   buf2        BUFx2                   RVT        A=1
   buf4        BUFx4f                  RVT        A=1
   nand2a, b   NAND2x1                 RVT        A=0 B=0
   nor2a, b    NOR2x1                  RVT        A=1 B=1
   aoi21       AOI21x1                 RVT        A1=0 A2=0 B=0
   oai21       OAI21x1                 RVT        A1=0 A2=0 B=0
   aoi22       AOI22x1                 RVT        A1=0 A2=0 B1=0 B2=0
   xor2        XOR2x1                  RVT        A=1 B=0
   xnor2       XNOR2x1                 RVT        A=0 B=0
   ao22        AO22x1                  RVT        A1=1 A2=1 B1=1 B2=1
   sdff        SDFHx1 (scan flop)      LVT        CLK=1 D=1 SE=0 SI=0
   icg         ICGx1 (every 2nd group) RVT        CLK=0 ENA=1 SE=1
   tielo       TIELOx1                 RVT        (drives the inputs tied to 0)
   tiehi       TIEHIx1                 RVT        (drives the inputs tied to 1)
   ==========  ======================  =========  =====================================

Every spare leaks, and none needs speed until it is used, so the gates are
RVT, the lowest-leakage threshold. The flop is LVT and the clock gate RVT, as
the levels' own registers and clock gates are. A fix that wires one in then
times like the cells it joins, since a metal change cannot change a
threshold.

Each input is tied to the value of the input vector whose leakage at SS is
the least in the cell's Liberty view. The views give leakage by state, and a
flop's stored state is free, so its vectors are averaged over that state.
``scripts/spare_plan.py`` chooses the vectors and prints them. No input is
left open, so no gate floats. Outputs stay open. The spare flops are on no
chain, and their clock, data, scan input and scan enable are tied. They load
no clock net, so the clock tree and the chains stay as they are. Their clock
pin is tied high: with it low the flop leaks at least 15% more at SS (24.6
against 21.3 nW), and either value is cut at the pin by a later change.

Every spare and tie cell is named ``spare_gNNN_<name>`` and its tie nets
``spare_gNNN_lo`` and ``spare_gNNN_hi``. The frozen tables and later ECOs
find them by that prefix. They are ``dont_touch``, so that later repairs
neither remove nor resize them.

The plan
--------

``scripts/spare_plan.py`` plans the groups from the layout of the start
with its fill removed. The stage writes that layout: rows, every placed cell
with its kind, unit and worst setup slack, and every signal M2 shape.

- Amount: at least 1% of the level's logic cells. Logic cells leave out
  fill, taps, ties, macros and the clock tree (every cell that drives a
  clock net).
- Spread: groups go to the units in proportion to their logic cells. A
  unit's groups sit at the centres of a k-means clustering of its cells'
  places (seeded, so the plan repeats). Groups are then added at the logic
  cell farthest from any group until every logic cell has a group's centre
  within 20 um. At the top this puts groups in the band between the engine
  rows, in the channels that carry the lanes, and along the edges by the
  port registers, since that is where the top's cells are.
- Sites: a group's cells take the free sites nearest its centre, within
  6 um in x and y. The plan leaves out three kinds of site:

  - sites under a signal M2 shape of the start's wiring. SDFHx1, ICGx1,
    XOR2x1 and XNOR2x1 draw M2 in their pins or obstructions, which would
    short a held wire. Every spare keeps its M2 free for access to its
    pins, now for the ties and later for a metal change.
  - sites within 1 um of a cell on a path within 5 ps of the level's worst
    setup slack at SS. The extraction's coupling tables reach 0.48 um, and
    a tie wire's run from a pin to its track comes on top of that. A tie
    wire beside such a path is the only way a spare can cost a worst path,
    since the spares load no existing net.
  - sites outside rows: the rows are cut around the macros' halos, so no
    group lies in a halo.

  A group that does not fit at its seed takes the nearest point on rings
  around it, 2 um apart, where it fits with every cell within 10 um of the
  group's centre (9 um left one engine group without a place). The plan
  prints each such move. Where no place within 20 um holds the flop, the
  group is made without its flop and clock gate. Where no place holds even
  that, the seed is left out and said. A logic cell that no cover group can
  reach is then left out of the cover, with the cells within 2 um of it,
  and the check fails on them.

The plan's settings are make variables (``SPARE_SHARE``, ``SPARE_RADIUS``,
``SPARE_CRITICAL``, ``SPARE_KEEP_OUT``, ``SPARE_GROUP_SPAN``), and the
stage restarts when they change, or when a script of the stage changes
(``flow/common/restart_stages.sh`` counts ``STAGE_SETTINGS`` as an input).

Routing
-------

Only the tie nets are routed. Every other net is held, as in release 1.2's
ECO stage: its wiring becomes obstructions of the same shapes, and it
gets the wiring back from a copy of the database afterwards. The global
router gets no capacity above M3, and the detailed router is bounded to M2
and M3 once the guides are made. Without that bound it took M4 to M6
beside the guides on the first engine run. The second session checks the
areas of the routed nets for spacing faults with held nets, in a session
of its own, and the Makefile runs both sessions again while it finds some.
The stage fails if a tie net has a shape above M3 or V2.

Results
-------

The figures below come from the last runs of the stage (run record
"Release 1.4") and from ``make check-spares`` on their final DEFs.

.. table:: Spares by level

   ===========================  =======================  =========================
   figure                       engine (each of eight)   top
   ===========================  =======================  =========================
   logic cells                  54,259                   29,167
   groups (by share, cover)     44 (36, 8)               178 (19, 159)
   spares, share of logic       682, 1.26%               2,745, 9.41%
   tie cells, tie nets          88, 88                   356, 356
   INVx1, INVx3, BUFx2, BUFx4f  44 each                  178 each
   NAND2x1, NOR2x1              88 each                  356 each
   AOI21, OAI21, AOI22, AO22    44 each                  178 each
   XOR2x1, XNOR2x1              44 each                  178 each
   SDFHx1 (LVT)                 44                       169
   ICGx1                        22                       84
   groups moved off their seed  20                       62
   ===========================  =======================  =========================

.. table:: Groups by unit (logic cells, groups)

   ==============  =======================  ===================
   level           unit                     logic cells, groups
   ==============  =======================  ===================
   engine          ``u_producer``           26,683, 17
   engine          ``u_update``             17,948, 13
   engine          ``u_config``             5,930, 5
   engine          ``u_frame_store``        1,379, 7
   engine          engine's own cells       2,319, 2
   top             ``u_timebase``           11,688, 42
   top             ``u_crossbar``           9,210, 10
   top             ``u_core_regs``          3,280, 7
   top             ``u_apb_slave``          302, 3
   top             top's own cells          4,679, 115
   top             smaller units            8, 1
   ==============  =======================  ===================

Cover groups count under the unit of the cell that they were added for.
At the top these are mostly the port buffers and repeaters along the edges
and in the channels, which belong to no unit. The engine's
``u_frame_store`` has two groups by its share and five cover groups, added
where its cells lay more than 20 um from any group.

.. table:: Distance from each logic cell to the nearest group's centre (um)

   ======================  =========  ===============  =====
   level                   max        95th percentile  mean
   ======================  =========  ===============  =====
   engine                  19.83      13.47            7.73
   top                     33.58      22.98            10.29
   ======================  =========  ===============  =====

To the nearest spare of one type, the engine's largest distance is 21.6 um
(AO22x1), and 47.7 um to a clock gate, which only every second group
holds. At the top it is 35.0 um (SDFHx1), and 92.5 um to a clock gate.

Where no group fits. In the engine every group fits, but 20 had to move
off their seeds, 2 to 18 um. Nearly all of them moved because no free run
of 25 sites clear of M2 wiring lay within 6 um of the seed for the flop. At
the top, 9 groups hold no flop and no clock gate, because no place within
20 um of their seeds holds a flop. Around two spots of the band, 208 to
236 um and 295 to 304 um in x and 155 to 185 um in y, no group fits at all:
no place within 20 um of the seed has enough free sites clear of the M2
wiring of the lanes and the band's registers to hold even a group without
a flop within 10 um of its centre. So 2,221 of the top's logic cells
(7.6%) have no group within 20 um, the farthest 33.6 um (``clkload65``).
``make check-spares`` fails the top on this, and it stays open. Placing
gates without M2 of their own under M2 wiring would close the gap. It was
not tried, because a tie pin under a held wire finds no access and makes
the router take up the held net (DRT-1231).

Tie routing. The tie nets use M2 and M3 with V1 and V2 and nothing else,
and no start net is routed again.

.. table:: Tie nets

   ======  ====  ==================  =========  ============  ================================
   level   nets  wire in all (um)    mean (um)  longest (um)  shapes (M2, M3, V1, V2)
   ======  ====  ==================  =========  ============  ================================
   engine  88    1,795.5             20.4       53.3          2,180, 1,638, 1,364, 3,053
   top     356   2,865.7             8.0        81.1          5,629, 3,725, 5,538, 6,011
   ======  ====  ==================  =========  ============  ================================

The lengths are summed from the final DEFs by ``make check-spares``. A tie
net joins about eight pins spread over a group up to 20 um across. Where
the held wiring leaves no straight track, it detours. Its coupling to the
nets beside it is what a spare can cost. The engine's extraction (the flow's
own, of the final database) gives 4,800 nets more capacitance than in
release 1.3, by at most 0.32 fF, 208 of them clock nets, by at most 0.16 fF.
In the engine's timing views, 459 of 588 tables at SS changed. 26 moved by
more than 0.15 ps, those of ``scan_in[1]``, ``scan_in[3]``, ``cfg_error``
and ``scan_out[2]``, at most 1.15 ps (``scan_in[1]``'s setup, whose path
runs through ``net5694``, +0.24 fF; run record "Release 1.4", section
Views). The LEF view is release 1.3's, byte for byte.

Timing and power against release 1.3
------------------------------------

.. table:: Worst slack over both modes (ps; sign-off, and flat timing of the chip)

   ===============  ==================  ==================  ==================
   figure           engine 1.3 / 1.4    top 1.3 / 1.4       flat 1.3 / 1.4
   ===============  ==================  ==================  ==================
   setup SS         30.49 / 30.39       13.78 / 13.78       12.21 / 12.15
   hold SS          27.63 / 27.73       26.91 / 26.91       7.22 / 7.23
   hold FF          7.05 / 7.10         10.09 / 10.14       6.06 / 6.07
   ===============  ==================  ==================  ==================

The top's worst hold at SS is in shift mode (26.913 to 26.911 ps, the
release 1.3 sign-off report against release 1.4's; in functional mode
27.829 to 27.830 ps). Setup is not held. The engine's worst path, the same as in release 1.3,
loses 0.10 ps, and flat timing's, into ``u_engine_7/wdata_hold[29]``,
loses 0.06 ps. Its launch and capture clocks and its nets carry a little
more capacitance, up to 0.07 fF a net, without one tie wire on the path's
cells (run record "Release 1.4", section Engine sign-off). Hold is held or
better at both corners. No slew, capacitance or fanout limit is broken at
either level, and the port budgets are met at both (sign-off
``electrical`` and ``slack``).

The spares add leakage and nothing else, since they switch no net. The
idle check (``make check-idle-power``, every frozen state):

- engine alone: 8.30% at SS (8.29% in release 1.3) and 3.98% at TT
  (3.98%); full-load standard cells 15.005 mW at SS (15.001);
- chip: 10.67% at SS in every state (10.65% to 10.66%) and 6.58% at TT
  (6.58%); full load 137.046 mW at SS (137.003) and 162.192 mW at TT
  (162.163).

Leakage of the standard cells at idle, SS (``make power-classes``): the
engine 0.7287 mW (0.7268), the top's own cells 0.5800 mW (0.573). The SLVT
share falls, from 8.0% to 7.9% of the engine's cells and from 8.4% to 7.6%
of the top's, since every spare is RVT or LVT. IR drop is unchanged at both
levels (engine 0.63%, top 1.70%). The 12.5% aim holds at both levels, but
idle share and full-load power are each a little over release 1.3's, by
the spares' leakage (about 1.8 uW an engine, 7 uW at the top).

Using a spare in a later metal-only change
------------------------------------------

1. Pick the spare of the needed type in the group nearest the fix
   (``build/handoff/<level>/<level>_spares.tsv``, or ``spare_*`` by query).
   Clear its ``dont_touch``.
2. Cut each input that the fix uses from its tie net. This removes the tie
   net's V1 on that pin and the M2 stub to it. Connect the input to the
   fix's signal on M2 and up.
3. Connect the output (open so far) to the fix's load.
4. Route the changed nets with every other net held (``eco_route.tcl``), and
   run sign-off with ``[frozen]`` keeping ``base_layers``, since no cell is
   added or moved. ``logic`` changes, so equivalence is against the fixed
   RTL's synthesis, as in release 1.2.

A spare flop's clock pin is tied high. To use it, cut the tie and connect the
pin to the nearest leaf net of its clock, which adds one sink to that net.
The pin adds about 0.5 fF, plus a few um of wire, to a leaf of about ten
sinks. ``[frozen]`` ``clock_tree`` then lists that sink under ``except``, as
release 1.2 did for its ready copy. The leaf's arrival moves by a fraction
of a ps, which sign-off's clock and slack checks judge. The scan input and
scan enable stay tied unless the flop joins a chain, which would change the
chain's length and the scan test.
