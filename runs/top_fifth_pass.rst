Top, fifth pass
===============

The fourth pass left the lanes' placement open: the global placer put
lanes 0, 1 and half of lane 3 in the west strip, and every way of moving
them under their pins afterwards either congested the band or lost the
lanes' internal order. This pass gives each lane a region for global
placement, keeps the lane port buffers beside their pins, and takes the top
to sign-off. RTL, synthesis, clock structure and engine views are those of
the fourth pass.

Lane regions
------------

The regions of the fourth pass failed because the placer counted 18,028 um2
of fixed area into every lane region, whatever its place. That figure is
the area of the density-0 blockages over the north strip and the channels'
ends. A trial global placement with the blockages removed accepted the same
regions::

    [INFO GPL-0014] Region name: lane_0.
    [INFO GPL-0017] Fixed instances area:            0.000 um^2
    [INFO GPL-0019] Utilization:                    20.055 %

Each lane then lay in its region, and without blockages the placer still
kept the top's registers in the band: 1,601 in the band, 43 in the west
strip and 2 over an engine. The top now has no placement blockages, the
regions (``flow/ebino_fcg/lane_regions.tcl``) hold the lanes during global
placement and are removed after it, and ``place_band.tcl`` moves the few
registers left outside the band (8 on both runs below).

No M7 over the engines
----------------------

The first run (r1) kept the lane port buffers in the band's top row, as the
fourth pass did. Global route needed no overflow rounds beyond its first and
left no overflow, but setup after its repair was -242.9 ps on the lane
outputs. The
port buffer drove the whole wire to the pin::

    1   72.4  258.1   62.8 1311.7 v output424/Y (BUFx2_ASAP7_75t_L)
              1339.1  446.2 1757.9 v gain_data[96] (out)

Its route guide runs up the channel east of column 1 on M3, back along the
north strip on M2 and M4, about 465 um in all, and uses no M7. Global route
used 36 of 408,936 M7 resources on the whole top. We ran four trial global
routes of the same tree to find out why:

=====================================  ==================  ==============
trial                                  M7 resources        M7 used
=====================================  ==================  ==============
as built                               408,936             36
M7 straps removed                      825,471             329
engine obstructions removed            408,936             33
whole power grid removed               1,061,968           0
=====================================  ==================  ==============

Removing the engine's obstructions did not change any layer's resources,
and the resources of M2 to M7 all match a die whose engine areas are
blocked on every layer. The global router therefore reads all layers over
a block as blocked, M7 included, and the lane outputs cannot cross the
north engines. The plan's M7 wires are replaced by routes through the
channels beside each column and along the north strip.

In the second run (r2) the port buffers stay beside their pins, where the
placer put them, so the detour is an internal net that repair buffers.

Results
-------

Both runs ran from the same synthesis on 12 threads. Figures are the flow's
at SS (hold at SS and FF), with placement parasitics up to the tree and
global-route parasitics after it.

==================================  ==================  ==================
figure                              r1, port buffers    r2, port buffers
                                    in the band         by their pins
==================================  ==================  ==================
setup after placement repair        +62.1 ps            +70.0 ps
setup after the tree's repair       +3.4 ps             +1.3 ps
hold after the tree's repair        +21.4 / +14.7 ps    +15.7 / +14.7 ps
hold buffers at the tree            1,656               2,003
global route overflow               0                   0
setup after global route repair     -242.9 ps           -31.9 ps
setup TNS after global route        -4.18 ns            -0.53 ns
==================================  ==================  ==================

The tree matched every branch within 9 ps of the engines' registers and
every clock gate within -9 to +12 ps at SS. At global route, the trunk
between the H-tree's buffers was routed on M4, not M6, and the registers'
insertion delay read about 980 ps at SS (785 ps at the tree stage with
placement parasitics). The router picks the layer, and the flow has no
per-net layer range.

Routing and ECO
---------------

r2's detailed route ended with no violations after 74 minutes on 12
threads, while another build shared the machine (iteration 0 left 11,639,
iteration 1 1,612). With extracted parasitics, setup at SS was -42.0 ps
(TNS -1.45 ns), nearly all on the lane outputs, and hold at FF -2.6 ps::

    1   18.97  165.35   92.30 1218.00 v u_crossbar/lanes[2].u_lane/_0955_/Y (OR4x1_ASAP7_75t_SL)
    1   30.99  103.95   58.19 1308.37 v place9156/Y (BUFx3_ASAP7_75t_L)
                305.86   98.51 1406.88 v output408/A (BUFx2_ASAP7_75t_L)
                                 -41.99   slack (VIOLATED)

The ECO stage gained three steps in this pass, all in
``flow/common/eco.tcl``: a setup step that moves the cells of the 200
worst failing paths one threshold down (``vt_speed.tcl``), a hold step that
moves cells of failing hold paths one threshold up where setup allows
(``vt_hold.tcl``), and, in its routed part, a setup repair by sizing and
buffering. Neither threshold step needs routing.

===================================  ===========  ============  ===========
ECO step (flow's timer, extracted)   setup SS     setup TNS     hold FF
===================================  ===========  ============  ===========
routed                               -42.0 ps     -1,454.6 ps   -2.6 ps
threshold speed-up, 399 cells        -19.6 ps     -96.2 ps      -2.6 ps
threshold slow-down, 4 cells         -19.6 ps     -96.2 ps      -0.9 ps
sizing and buffering (routed ECO)    -4.9 ps      -9.6 ps       -0.9 ps
hold buffers (routed ECO)            -4.9 ps      -9.6 ps       +4.3 ps
===================================  ===========  ============  ===========

The routed ECO then has to route its changes on the routed database, and
that is where it failed. Its detailed route stopped with DRT-1231 (a pin
without access point) on scan-enable pins of flops that the ECO had not
touched, a new pin on each attempt, at the top and on a clean engine build
alike. Taking the wire off each named net and routing again only moved the
error to the next scan-enable pin. With every scan-enable net rerouted along
with the changed ones (149 nets at the top), the error went away, but the
route left 3,053 violations after its first iteration, 4,027 after the
second and 856 after the fourth, and had not converged when the sign-off
run below had to start. The sign-off run therefore reads the ECO without
its routed part (``ECO_ROUTE = 0``): the two threshold steps on r2's routed
database, setup -19.6 ps (TNS -96.2 ps) and hold -0.9 ps at FF in the
flow's own final report.

Sign-off
--------

The sign-off command ran on r2 after the ECO without its routed part, with
the signed-off engine's views (``build/signoff_r2vt``). Its verdict was
SIGNOFF FAIL, on three checks that needed the configuration brought up to
date rather than the design: the scan-input crossings below, the pending
row for port register skew, which now passes, and the record of figures
from the third pass. A second run with those updated and ``--record``
(``build/signoff_r2rec``) gave SIGNOFF OPEN: 25 checks pass, and mutants, slack, clocks and
electrical are open on their pending rows. The checks:

==========================  ===================================================
check                       result
==========================  ===================================================
slack                       setup -39.8 ps at SS on 85 of 381 lane output
                            ports (0.79 ns); hold -5.9 ps at FF on 3 endpoints
                            from ``seq_freeze`` into the timebase; registers
                            meet setup
clocks                      port register skew passes (third pass: 324.4 ps);
                            clock pin slew 190.9 ps at TT on 30 registers of
                            the core register block
electrical                  15 pins over the 320 ps slew limit at SS, worst
                            555 ps, all on lane output wires
crossings                   32 scan inputs into the engines' first scan flops
                            read as asynchronous in ``func``, because the
                            functional SDC cuts them by a false path. They
                            are now listed as static in ``func``, and the
                            check passes with the entry (``build/so_cross``)
ir                          1.71% VDD, 1.64% VSS (limit 2.2%)
DRC and LVS                 pass (DRC in 37 minutes)
mutants                     25 of 30, the 'tool:' row as before
others                      pass: lock, size, placement, structure, design,
                            equiv, parasitics, corners, bench, constrained,
                            exceptions, sdc, gatesim, grid, coverage, macros,
                            power, rtl, routing
==========================  ===================================================

The project's own checks on the same databases:

* ``check-idle-power``: the chip idles at 14.46% of its full-load
  standard-cell power at SS (20.9 of 144.3 mW) and 7.07% at TT, under the
  15% limit. The top's own cells idle at 28.7% of their full load (66% on
  the third pass).
* ``check-flat-timing``: setup -39.8 ps at SS in ``func`` (99 endpoints),
  hold -5.9 ps at FF in both modes (3 endpoints), the same paths as above.
  The scan-input paths of the third pass (-196 ps) are gone.
* ``check-clock-figures``: the top's ``core_clk`` registers at 831 to 959
  ps at SS (mean 853 ps), the engines' registers at 781 to 910 ps, their
  clock pins at 459 to 493 ps.
* ``check-final``, ``check-slvt`` (top 22.7%), ``check-scan-inputs`` and
  ``check-reset-x`` pass.
* ``check-scan-shift`` did not run: the engine's stitching log had been
  overwritten by an engine rebuild started by mistake and stopped early in
  this session, and the check refuses a stitching log from another run.

Clock tree cells
----------------

The final top netlist holds 10 trunk buffers, 122 delay buffers in the
branch chains, 13 branch roots, one feed buffer for a late clock gate, 111
buffers from the tree builder and 260 dummy loads that the builder added
for balance, 517 cells in all, and 69 clock gates. The third pass had about 1,800 leaf padding buffers on top of
its tree.

Not checked here
----------------

r1 was stopped in detailed routing. The routed ECO did not converge, as
above.
