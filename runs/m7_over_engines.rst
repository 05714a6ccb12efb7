M7 over the engines
===================

The lane outputs were planned to reach the north pins on M7 over the
north-row engines. In the release they run through the channels and along
the north strip instead, and the top's global route gives M7 a demand of 1 of
408,936 (the top's sign-off finds 7.5 um of M7 wire in all). The
specification put this down to the global router reading every layer over an
engine as blocked, although the engine's abstract obstructs only M1 to M6. We
read the router's M7 capacity on the released top, found what removes it, and
estimated what routing the lane outputs north on M7 would cost. Nothing here
changes the release's layout, and every database below was loaded read only
from the clean build of release 1.0 (run record "Top, tenth pass: the clean
build"), changed in memory where a case asks for it, and never written back.

Capacity over the engines
-------------------------

We loaded ``base/5_1_grt.odb`` in OpenROAD 26Q2 on 4 threads. The layer
adjustments stored in it (each of M2 to M7 reduced by a quarter, from the
platform's global route settings) were kept, and ``flow/ebino_fcg/grt_layers.tcl`` was sourced
as in the flow. To keep each run short, every signal net but the 632 nets of
the lane output pins and their port buffers' inputs was removed from the copy
in memory, which leaves the capacity as it was: the router's resource table
for M7 reads 611,290 before and 408,936 after the adjustment, the same as the
flow's global route. After ``global_route -verbose`` we read capacity and
usage of every gcell from the block's gcell grid (1,189 x 598 gcells of
0.57 um, 8.9 M7 tracks each at the 0.064 um pitch). The table gives the free
M7 tracks per gcell (capacity less usage) averaged over the four north
engines, the channel between columns 1 and 2 beside the north row, and the
band.

===============================================  =============  =======  =====
case (change to the copy)                        north engines  channel  band
===============================================  =============  =======  =====
released top                                     0.02           1.94     1.95
M7 straps and their V6 and V7 vias removed       0.03           6.00     6.00
no layer adjustment on M7                        0.02           2.88     2.91
M8 as top routing layer                          0.02           1.94     1.95
engines removed                                  1.95           1.94     1.95
engine master as class CORE                      1.95           1.94     1.95
abstract read again, unchanged (control)         0.02           1.94     1.95
abstract without obstructions                    1.95           1.94     1.95
abstract obstructing M1 to M5                    1.95           1.94     1.95
abstract obstructing M6 only                     0.02           1.94     1.95
abstract obstructing M1 to M6, M6 on west half   0.98           1.94     1.95
===============================================  =============  =======  =====

The abstract variants were copies of ``fcg_engine.lef`` under new macro
names, read with ``read_lef -library`` and swapped onto the eight engines.
Note that ``odb::dbBox_destroy`` on the master's obstructions returns without
removing them, so cases built that way were discarded.

The global router removes M7 over a block wherever the block obstructs M6.
With the straps gone, M7 over the engines stays empty. Without the M6
obstruction it has the same capacity as the channels, and an M6 obstruction
over half the engine leaves half of that. The straps, the layer adjustment and
the top routing layer make no difference over the engines. The router
handles lower layers in the same way but only in part: an M4 obstruction
alone leaves 3.92 free M5 tracks per gcell over the engines against 8.56 in
the channel, and M1 to M5 leave 2.42 free M6 tracks against 5.31. We did not
find why M7 loses all of its capacity and the lower layers about half. The
detailed router reads the abstract as drawn, but it follows the guides, so
no lane wire reaches M7.

The M7 straps
-------------

The top's grid draws M7 straps 0.544 um wide, a VSS and a VDD strap 0.9 um
apart in every 1.8 um, over the whole die, the engines included. They cover
60.4% of M7 over engine 3. A 0.032 um wire must keep 0.072 um from a strap
(the M7 spacing table for widths above 0.033 um), so each 0.356 um gap holds
two or three tracks of the M7 grid (offset 0.016 um, pitch 0.064 um):

==============================================  ======  ==============
span                                            tracks  free of straps
==============================================  ======  ==============
north engine 3 (x 190.7 to 339.2 um)            2,320   470 (20.3%)
lane 2 pin span over it (x 193.5 to 260.3 um)   1,043   215 (20.6%)
channel between columns 1 and 2                 157     31 (19.7%)
==============================================  ======  ==============

That is 1.80 tracks per 0.57 um gcell. The global router counts 2.88 free
tracks per gcell in the channels without its quarter adjustment and 1.95
with it.

Routing the lane outputs north on M7
------------------------------------

Each north engine is crossed by two lanes, whose 39 pins each span about
67 um of the north edge (lanes 0 and 1 at x 35.1 to 101.8 um and 109.3 to
176.0 um over engine 1, and so on), so an engine must carry 78 of the 312
lane wires on M7. The straps already leave 470 tracks per engine and 215 per
lane span, so no strap has to go or thin. What has to change is the engine's
abstract: with M6 obstructed only where the engine draws M6 (its supply
straps and 7,401 um of signal wire, from the engine's sign-off), the router
would keep M7 over the rest, in proportion as in the half-engine case above.
That changes the engine's views, so the top would restart from its
floorplan, and the lane outputs would drop from M7 to their M5 pins in the
north strip. M7 has 12.5 ohm/um in the platform's parasitics against 19 to
20 on M5 and M4. None of this was tried.

For a wider margin of tracks, we also measured what fewer M7 straps over the
north engines would cost in drop. We ran ``analyze_power_grid`` on
``eco/6_final.odb`` with the sign-off's layer resistances and instance powers
(70.9 mW per engine and the top's cells from the sign-off's power table,
576.2 mW in all) and each point of ``signoff/ebino_fcg.bumps.toml`` as a
1.8 um square on M9. Straps were counted in adjacent pairs from the west edge
of each north engine, each removed strap was cut between the engine's south
and north edges, and the V6 and V7 vias inside the cut went with it. The
unchanged grid gives the sign-off's 1.71% and 1.64%, so the figures compare
directly.

=====================================  =====  =====  ======  =====  =====
M7 over each north engine              pairs  vias   free    VDD    VSS
                                       cut    cut    tracks
=====================================  =====  =====  ======  =====  =====
as released, 164 straps                0      0      470     1.71%  1.64%
every second pair removed, 82 straps   41     4,305  1,387   1.98%  2.15%
two pairs in three removed, 56 straps  54     5,670  1,680   2.42%  2.43%
=====================================  =====  =====  ======  =====  =====

The counts are per engine (17,220 and 22,680 vias over the four). The worst
node moves from the south row (engine 6 for VDD, engine 4 for VSS) to the
north-row engines once straps go. Half the straps keep the top within its
2.2% share, with 0.05% left on VSS. Two in three do not.

Commands
--------

Capacity, once per case, with the case's change made to the copy before the
route::

    read_db base/5_1_grt.odb
    source flow/ebino_fcg/grt_layers.tcl
    global_route -verbose
    [$grid getCapacity $layer $x $y]   # and getUsage, per gcell

Drop, once per rail and case::

    read_db eco/6_final.odb
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set_pdnsim_net_voltage -net VDD -voltage 0.7
    analyze_power_grid -net VDD -voltage_file half_VDD.voltage.csv

The scripts ran in a scratch folder outside the repository and are not part
of the flow.

What is left
------------

* No lane output was routed on M7. The release's repeaters on the lane
  outputs stand in the channels (``gain_data[0]`` is driven through a
  ``BUFx5`` at x 30, y 241 um), so the kept nets run from a channel to the
  north strip, and with M7 open they put a demand of only 313 on it. A
  global route of the released netlist says nothing about lanes routed
  over the engines.
* The rule by which the router removes capacity above a block's obstruction
  was read from its results, not from its code.
* The drop trial leaves the engines' own grid as signed off and does not
  check the cut straps against the deck.
