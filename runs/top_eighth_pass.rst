Top, eighth pass
================

The seventh pass left setup on 26 of the 381 lane outputs (-36.2 ps at SS)
and on one core-register path (-2.6 ps), two pins over the slew limit, and
flat timing's hold from ``scan_en`` at FF in shift (-2.9 ps). This pass
finds why the routed ECO read those paths 37 ps better than sign-off, runs
further routed ECO rounds on the seventh pass's database (r3's placement
and tree), and builds the tree stage again with the split tree's new node
placement (r5). RTL, synthesis, placement and the engine's views are those
of the fifth to seventh passes. Runs used 7, 8 or 12 threads, with up to
three runs side by side.

Why the ECO read the lane outputs better than sign-off
------------------------------------------------------

Two causes, read from the seventh pass's worst path (``gain_data[8]``):

- The port budgets refer to the register nearest the mean clock arrival
  (``at_mean_arrival``). The stage's SDC holds the register chosen when the
  tree was built, ``u_timebase/copy[4][37]``, which on the routed database
  sees the clock at 943.9 ps at SS; sign-off chooses again on the final
  layout, ``u_crossbar/band_gain[121]`` at 931.9 ps. Arrival at the port was
  the same in both (1,492.1 ps), so the flow read -24.2 ps where sign-off
  read -36.2 ps. ``eco.tcl`` now reads the database without the stage's
  SDC, reads the extraction, and then reads the project's SDC with the tree
  built, as sign-off does, and writes the SDC it used with its result. Its
  first timing of the seventh pass's database then read -36.0 ps (sign-off
  -36.2 ps).
- A net that a repair makes is timed from placement. A swap of threshold
  or size keeps the net's extraction: on the seventh pass's database, with
  the placement source set, swapping the worst path's ``OR4x1`` for an
  ``OR4x2`` left its output net at 18.862 fF of wire, as extracted, and took
  the worst slack from -24.2 to -13.1 ps.

Second round: setup margin and scan-enable hold
-----------------------------------------------

``eco.tcl`` gained a setup margin (``ECO_SETUP_MARGIN``, also the target of
the threshold speed-up) and a scan-enable hold step: flat timing refers the
port budgets to the mean arrival of all core registers, the engines'
included, which comes earlier than the top's own, so buffers go in behind
``scan_en`` until its worst hold at FF reaches ``ECO_SCAN_EN_HOLD_MARGIN``
(25 ps; ``scan_en`` has five core cycles to set up). Two rounds on the
seventh pass's database (eco_rt2), 7 threads each, side by side:

============================  ======================  ======================
figure (the ECO's timer, SS)  eco_rt3a, margin 30 ps  eco_rt3b, margin 45 ps
============================  ======================  ======================
ECO start                     -36.0 ps                -36.0 ps
after the threshold speed-up  +2.3 ps, 756 cells,     +2.2 ps, 900 cells,
                              SLVT 23.7%              SLVT 24.0%
after slew repair             -6.3 ps, 23 buffers     -6.4 ps, 23 buffers
                              on 28 nets              on 28 nets
after setup repair            +16.6 ps                +17.0 ps
after hold repair             +2.6 ps, 10 buffers     +16.9 ps, 9 buffers
scan_en hold at FF            10.9 ps, one buffer,    10.9 ps, one buffer,
                              then 35.2 ps            then 35.2 ps
routed, flow's final report   -18.0 ps, TNS -71.1 ps  -36.1 ps, TNS -56.3 ps
============================  ======================  ======================

The sign-off command's timing checks on eco_rt3b (``--only
slack,clocks,electrical``, ``build/so_rt3b_t``): clocks pass, hold +5.7 ps,
setup -35.6 ps on one lane output (``gain_data[100]``, from 26) and
-10.3 ps on four lane registers behind ``gain_ready[5]`` (22.2 ps in all),
three pins over the slew limit (``output174/A`` 424 ps, the core register
block's scan input 389 ps, ``place11717/A`` 383 ps).

Channel repeaters
-----------------

``gain_data[100]`` left the band through three ``BUFx16f`` (``wire14022``,
``wire14793``, ``wire15116``) within 26 um of each other at the band's north
edge (y = 158.8 to 184.4 um), and the last drove 34.5 fF to the port buffer
at (275.2, 338.6), 206 ps at SS. Engine 3 fills x = 190.7 to 339.2 um
between them, so the route runs east to the channel at x = 339 to 349 um,
up it and back west along the north strip. The slew repair had buffered the
net where the straight line between its pins runs, over the engine, and
legalization put the buffer back at the band's edge; the ECO then timed a
straight 155 um. ``eco.tcl`` now puts a repeater (``BUFx12f``) at the mouth of
a channel, on the load's side of the engine row, on every two-pin net whose
load sees more than ``ECO_CHANNEL_SLEW`` (240 ps, the repair's threshold at
the flow's 25% margin) and whose straight path crosses an engine both ways
round; both of its nets then run where their placement estimates run.

Third round (eco_rt4, on eco_rt3b, the ECO of commit 06995c6 before
``vt_extracted``, which changes nothing where no cell goes back to LVT, as
here): two repeaters, one on
``gain_data[100]``'s net at (344.2, 336.3) and one on the core register
block's scan input from the south strip at (27.2, 156.4), in the west strip
beside engine 0. The ECO read -40.2 ps at its start, -21.3 ps after the
repeaters (the estimate now runs the channel), +12.4 ps after its repairs
and +10.4 ps of hold at FF. Its first run, on 8 threads, was killed by the
kernel for memory in its second routing iteration, while r5's detailed route
stood stopped (its memory still held) and a test of the engine's ECO routed
beside it; it was run again alone on 12 threads.

eco_rt4 routed clean in eight iterations (12,105, 1,757, 1,279, 61, 18,
17, 17 and 0 violations); the flow's final report read -11.4 ps of setup
(TNS -37.9 ps) and +5.3 ps of hold. The sign-off command's timing checks
(``--only slack,clocks,electrical``, ``build/so_rt4_t``)::

    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 1 pins over; worst place11717/A 0.3815 ns (at most 0.32)
    OPEN  slack        29 of 30 items passed
        fail setup/func/SS: -0.008425 ns (at least 0), gain_ready[5] to u_crossbar/lanes[5].u_lane/occupancy[0]$_SDFFE_PP0P_/D; 7 of 8572 endpoints miss, by 0.01705 ns in all
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.909 setup_slack_ns=-0.008425 hold_slack_ns=0.009516

==============================  ===================  ===================  ===================
sign-off command, SS            seventh pass         eco_rt3b             eco_rt4
                                (eco_rt2, recorded)  (timing checks)      (timing checks)
==============================  ===================  ===================  ===================
lane outputs missing setup      26 of 381, -36.2 ps  1, -35.6 ps          none
other setup endpoints missing   1, -2.6 ps           4, -10.3 ps          7, -8.4 ps (17.1 ps
                                                                          in all)
hold, worst corner              +2.1 ps              +5.7 ps              +9.5 ps
pins over 320 ps of slew        2                    3                    1 (381.5 ps)
clocks                          pass                 pass                 pass
==============================  ===================  ===================  ===================

The sign-off command's other checks on eco_rt4, all but DRC and the
function checks (``build/so_rt4_nodrc``): design, size, structure,
placement, crossings, equiv, parasitics, corners, rtl, constrained, clocks,
grid, exceptions, power, sdc, macros, lvs, ir (1.71% at worst), routing and
levels pass; goals reports an error only because the bench, whose figures
it reads, was left out of the run. DRC was not run on eco_rt4.

The project's own checks on eco_rt4: ``check-reset-x``, ``check-final``,
``check-slvt`` (top 24.1% of 29,056 cells) and ``check-scan-inputs`` pass;
flat timing fails on setup only, -8.4 ps at SS in ``func`` on 9 endpoints
(the same lane 5 registers), and its hold passes in both modes at both
corners (+5.3 ps at worst; the seventh pass's -2.9 ps on four scan-enable
pins is mended by the buffer behind ``scan_en``); clock figures pass (top
registers 850.7 to 935.2 ps at SS, mean 864.0 ps, skew 84.6 ps; engine
pins 478.8 to 495.2 ps).
Idle power passes: the chip at 14.48% of its full-load standard-cell power
at SS and 7.07% at TT (the engine alone 12.56% and 4.57%).
``check-scan-shift`` passes: the engine's 4 chains and all 35 of the top
shift with their stitched lengths (2,352 core_clk and 489 pclk cycles).

Every lane output now meets setup. What is left:

- ``gain_ready[5]`` into lane 5's occupancy and entry registers (7
  endpoints, -8.4 ps): the input's net from the north strip to the band
  crosses engine 5 and has two loads, so the channel step (two-pin nets
  only) left it, and each round's slew repair added one more ``BUFx16f`` at
  the band's edge (``wire14250``, ``wire14249``, ``wire15138``, then
  ``wire15169``, which drives 28.8 fF to a ``NAND2x2`` taking 123 ps).
- ``place11717/A`` (381.5 ps): the core reset's distribution along the band
  (``lane_reset[3]``, ``lane_reset[4]``, ``band_reset[4]`` and ``[5]``), a
  net from x = 198.7 um to 346.0 um in the band, not across an engine; the
  round's slew repair (12 pins over its threshold, 4 buffers on 12 nets)
  left it over.

The next round would take the channel step to nets with several loads
(a repeater for the loads beyond the engine row) and stop the slew repair
from buffering a net that crosses an engine.

Engine ECO with these scripts
-----------------------------

The engine's ECO with the scripts of this pass (scratch variant eco_s8 on
the engine's routed database, 6 threads) crashed with a segmentation fault
at its first threshold swap: ``vt_flip`` estimated the swapped cell's nets
again, and with an extraction read and placement set as the source for
changed nets, OpenROAD crashed on the extracted net. The engine's recorded
ECO predates the placement source (commit ccf4ed4), so its signed-off result
is not affected, but ``make signoff`` from a clean build would have stopped
there. With ``::vt_extracted`` set by the ECO the swaps keep the extraction:
the run again took SLVT from 31.9% to 24.0% of 55,200 cells with setup held
at +10.3 ps, mended hold (-21.7 ps at SS and -10.5 ps at FF on the engine's
routed database; +27.2 ps at SS and +5.6 ps at FF after its repair, by the
ECO's timer), and
was stopped in detailed route, with the other runs,
to give eco_rt4 the machine's memory. Its routed figures were not read.

Split tree at the midpoint (r5)
-------------------------------

The split tree's nodes now stand at the midpoint of their two halves'
buffers (commit befa95d). The tree stage again on r4's placement:

==================================  ======================  ======================
figure                              r4 (centre of loads)    r5 (midpoint)
==================================  ======================  ======================
tree path, split root to its 7      151.0 to 225.3 um       151.0 to 167.4 um
leaves
tree stage, setup / hold at FF      +1.8 / +14.9 ps         +1.8 / +14.8 ps
global route, after repair          -44.7 ps, TNS -68.0 ps  -3.4 ps, TNS -3.9 ps
global route, hold buffers          523                     471
global route, report's worst setup  -85.1 ps                -21.3 ps
==================================  ======================  ======================

Global route had no overflow. r5's detailed route (12 threads) was stopped
in its second iteration to free the machine for eco_rt4, and then ended;
r5 has no routed figures. The leaf split is the only change of the flow between r4 and r5, on the
same placement; the paths behind the gain at global route were not read
beyond the count of hold buffers.
