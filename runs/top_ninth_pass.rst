Top, ninth pass
===============

The eighth pass (eco_rt4) left two items at sign-off: setup -8.4 ps at SS on
7 registers of lane 5 behind ``gain_ready[5]``, and one pin over the slew
limit, ``place11717/A`` at 381.5 ps. This pass reads both at their cause,
extends the routed ECO by two repeater steps, and runs two more ECO rounds on
eco_rt4 (eco_rt5, eco_rt6; the sixth pass's placement and tree). RTL,
synthesis, placement, tree and the engine's views are those of the fifth to
eighth passes. ECO rounds ran on 7 threads; a clean ``make signoff`` ran
beside them (see the last section).

Lane 5's ready input
--------------------

``gain_ready[5]`` enters at (494.8, 340.9) um in the north strip. On eco_rt4
its path ran through two buffers in the strip (x = 443 to 450 um), three
``BUFx16f`` within 31 um of each other in the channel between engines 5 and 7
(``wire14249`` at y = 297.5, ``wire15138`` at 274.9, ``wire15169`` at
266.2 um), and from the last over 142 um down the channel and west along the
band to a ``NAND2x2`` and an inverter of lane 5 at (443.7, 179) um: 28.8 fF,
217.6 ps of slew at the ``NAND2x2`` (170.9 ps by the placement estimate),
which then took 123.4 ps. The eighth pass's channel step took only two-pin
nets whose driver and load lie on opposite sides of an engine row; this net
has two loads and its driver stands in the channel.

The step (now ``flow/common/channel_repeaters.tcl``) takes a net of any
fan-out when a load sees more than ``ECO_CHANNEL_SLEW`` and either the
driver and the load lie on opposite sides of an engine row with an engine in
both L shapes between them (as before), or one of them lies beside the row
(in a channel or edge strip) and the other outside it. The repeater stands at
the mouth of that channel and takes every load beyond the mouth. A dry run on
eco_rt4 listed 121 nets at 150 ps, most of them lane outputs from the band to
their channel buffers about 45 um beyond the mouth, which meet their budgets.
A repeater costs about 20 ps, so it now goes in only where the wires on both
of its sides run at least 50 um; with that rule the dry run listed 0 nets at
240 ps, 4 at 200 ps and 7 at 150 ps, the ready inputs of lanes 1, 4 and 5
among them. The top's threshold is 150 ps (commit 0acbc40).

eco_rt5 (ECO of commit 0acbc40 on eco_rt4)
------------------------------------------

The ECO's timer read -8.1 ps at SS at its start, +17.9 ps after the 7
channel repeaters, +26.7 ps after setup repair (7 buffers, 92 cells resized,
54 of them in threshold; the 45 ps margin was not reached) and +10.8 ps of hold at FF after 2 hold
buffers; the slew repair found 12 nets over its threshold and added 2
buffers. Detailed route converged in 7 iterations (12,030, 1,733, 1,289, 44,
20, 14 and 0 violations). The flow's final report: setup +24.2 ps, TNS 0.

The sign-off command's timing checks (``--only slack,clocks,electrical``,
``build/so_rt5_t``)::

    FAIL  slack        30 of 31 items passed
        fail pending/*: nothing fails under the pending row ebino_fcg:slack:*: remove the row
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 1 pins over; worst place11717/A 0.3715 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.909 setup_slack_ns=0.021977 hold_slack_ns=0.00554

Setup passes at every corner in both modes (+22.0 ps at SS, still on
``gain_ready[5]`` into lane 5's occupancy); hold passes (+5.5 ps at FF, from
``seq_start``). The slack row of ``signoff/pending`` was removed. The
project's own checks on eco_rt5: ``check-reset-x``, ``check-final``,
``check-slvt`` (top 24.1% of 29,074 cells) and ``check-scan-inputs`` pass;
clock figures pass (top registers 857.7 to 942.4 ps at SS, mean 870.9 ps,
skew 84.7 ps; engine pins 486.9 to 501.3 ps). Flat timing fails on setup in
``func`` at SS, -4.9 ps on 2 endpoints (8.0 ps in all), and passes hold at
both corners (+5.4 ps at worst): the path runs from
``u_core_regs/cfg_wdata[15]`` through four band buffers to engine 7's
``wdata_hold[15]``; the last buffer, ``place10572``, drives 47.5 fF and
reaches the engine's pin with 361.1 ps of slew, and the engine's own input
hold buffers follow. The top's timing sees the engine through its Liberty
view and passes the same path. The idle power and scan shift checks were
stopped unfinished (see the last section).

The slew pin
------------

``place11717/A`` is the last load of the core reset's distribution in the
band: one ``BUFx16f`` at x = 198.7 um, loads at 200.4, 273.8 and 346.0 um.
Read on eco_rt5 with the extraction and again with the placement estimate:

================================  ==============  ===================
figure (SS)                       extraction      placement estimate
================================  ==============  ===================
net capacitance                   41.0 fF         27.5 fF
slew at ``place11717/A``          381.5 ps        160.2 ps
slew at ``lane_reset[3]``'s D     303.9 ps        126.5 ps
lane 5's ready net, slew at the   217.6 ps        170.9 ps
``NAND2x2`` (28.8 / 28.1 fF)
================================  ==============  ===================

The slew repair re-estimates each net it looks at from placement, so it
read 160 ps here in two rounds and left the net. A new step
(``ECO_LONG_NET_SLEW``, commit 567f97a) reads the extraction: a net outside
the channel step whose load sees more than the threshold gets a
``BUFx12f`` halfway between its driver and its farthest load, which takes
every load beyond that midpoint. A dry run on eco_rt5 listed 11 nets at
240 ps (the repair's own threshold at the flow's 25% margin) and 265 at
200 ps; the top's threshold is 240 ps.

Engine inputs were tried as loads of this step too, for flat timing's path
into engine 7: the dry run on eco_rt5 then listed 79 nets, among them nets
from the south strip to the lower pins of engines 1 and 3 (up to 732.9 ps
of slew at the pin), whose midpoints lie inside engines 0 and 2, and a net
from the west strip to the pins of eight engines (1,887.8 ps at the
farthest). That version was not used;
it needs a rule for where such a repeater may stand.

eco_rt6 (ECO of commit 567f97a on eco_rt5)
------------------------------------------

The ECO's timer read +25.0 ps at SS at its start, placed no channel repeater
and 11 long-net repeaters, after which it read no slew or capacitance miss,
so the slew repair did not run; setup repair (4 buffers, 30 cells
resized) left +25.1 ps, and hold stood
at +10.7 ps at FF with no hold buffer.

Detailed route converged in 8 iterations (12,102, 1,676, 1,302, 26, 5, 1, 1
and 0 violations). The flow's final report: setup +26.5 ps, TNS 0, hold
+2.5 ps (one extraction for both corners; sign-off reads one corner a
session).

The sign-off command's timing checks (``build/so_rt6_t``): slack, clocks and
electrical pass (setup +26.3 ps at SS, hold +8.8 ps at worst, no pin over the
slew limit); the electrical check failed only on its pending row, which had
nothing left under it, and the row was removed. The full run, recorded
(``--record``, ``build/signoff_rt6rec``, commit 567f97a with the pending rows
as committed with this record):

::

    SIGNOFF OPEN ebino_fcg (not signed off): 28 passed; open: mutants;
    not applicable: frozen, antenna, rebuilt, faults, record

Every check but the mutant check passes: setup +26.3 ps at SS (still on
``gain_ready[5]`` into lane 5's occupancy), +26.8 ps on the lane outputs,
hold +20.0 ps at SS and +8.8 ps at FF, no pin over the slew or capacitance
limits (worst slew 263.5 ps), port register skew 11.2 ps at SS, clock pin
slew 37.2 ps at TT, IR drop 1.71% on VDD and 1.64% on VSS, DRC clean (0
violations; 258 rules), LVS, routing, equivalence with the RTL, bench and
coverage pass. The mutant check stays open on its 'tool:' row (25 of 30,
the same survivors; it was run again on its own this pass with sign-off
1.6d, ``build/so_mut9``, with the same result). The run's figures are the
top's rows of ``runs/signoff.csv``.

The project's own checks on eco_rt6: ``check-reset-x``, ``check-final``,
``check-slvt`` (top 24.0% of 29,089 cells) and ``check-scan-inputs`` pass.
Flat timing fails on one endpoint in ``func`` at SS, -0.1 ps: the same path
from ``u_core_regs/cfg_wdata[15]`` into engine 7 as on eco_rt5
(``place10572`` still drives 47.5 fF and reaches the engine's pin with
361.0 ps of slew), and passes hold at both corners (+5.4 ps at worst) and
setup everywhere else::

    corner   mode  setup worst  setup TNS  setup viol  hold worst  hold TNS  hold viol
      slow   func         -0.1       -0.1           1         6.6       0.0          0
      slow  shift        437.3        0.0           0         6.6       0.0          0
      fast   func        172.4        0.0           0         5.4       0.0          0
      fast  shift        610.8        0.0           0         5.4       0.0          0

Clock figures pass (top registers 843.7 to 929.4 ps at SS, mean 858.6 ps,
skew 85.7 ps; engine pins 476.4 to 486.9 ps, engine registers 798.5 to
904.0 ps). Idle power passes: the chip at 14.48% of its full-load
standard-cell power at SS and 7.06% at TT (the top's own cells at 28.5% of
theirs at SS). ``check-scan-shift`` passes: the engine's 4 chains and all 35
of the top shift with their stitched lengths (2,352 core_clk and 489 pclk
cycles). These checks ran with the engine of commit 449e96b's flow, on which
eco_rt6 was built.

What is left at the top: flat timing's -0.1 ps, the mutant check's 'tool:'
row, and building the top again on the current engine by one clean
``make signoff``.

Clean build: the engine signed off again
----------------------------------------

A clean ``make signoff`` (clone of commit 0acbc40, empty build folder, 8
threads for the engine and 12 for the top) started beside eco_rt5. Its
engine synthesis and placement reproduced the signed-off engine's global
placement byte for byte (the same ``3_3_place_gp.odb``). Its engine ECO read
-24.0 ps of hold at SS and -12.9 ps at FF on the routed engine, swapped
SLVT from 31.9% to 24.0% of 55,184 cells at +27.6 ps of setup, and put in one
hold buffer (+28.5 ps at SS, +5.3 ps at FF by the ECO's timer). In that
ECO's detailed route the kernel killed it for memory: eco_rt6's detailed
route (17 GB) and flat timing of eco_rt5 (two timers of 6 GB) ran beside it
(20 GB). The project's checks of eco_rt5 that were still running (idle power,
scan shift) were stopped, and the clean run was started again in the same
folder; it went on from the routed engine. Its second ECO routed clean in 7
iterations, and the flow's final report read +30.6 ps of setup.

The sign-off command on that engine (``build/so_engine_clean``) passed every
check but ``record``, whose setup figure had moved from the recorded
+10.3 ps; the run again with ``--record`` (``build/so_engine_clean_rec``)
gave SIGNOFF PASS: setup +30.6 ps at SS, hold +6.5 ps, IR 0.53% VDD and 0.63%
VSS, port register skew 31.4 ps at SS, clock pin slew 22.7 ps at TT, DRC and
LVS clean, mutants pass. Its figures are now the engine's rows of
``runs/signoff.csv``. The project's engine checks on it: SLVT 24.0% of 55,185
cells, flat timing passes (setup +30.6 ps at SS, hold +27.6 ps at SS and
+6.5 ps at FF), clock figures pass, idle power 12.56% at SS and 4.57% at TT
(pass). Scan shift passes: its 4 chains shift with their stitched lengths
(1,944 core_clk cycles), read with the clean build's own stitching log.

The clean run had built the top through global route and was in the top's
detailed route (14 GB) when it was stopped by hand, to leave memory for the
recorded sign-off of eco_rt6 (up to about 25 GB); its folder keeps every stage
up to ``5_1_grt``. The top that the clean run builds (on the engine above,
with the leaf split of commit befa95d and the two ECO rounds with the
repeater steps) has no routed figures yet.
