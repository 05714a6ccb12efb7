Top, fourth pass
================

The third pass left the top with its registers about 840 ps into the clock
tree, behind some 1,800 leaf padding buffers, with no clock gates, and with
setup, hold, port skew and clock slew misses that its sign-off report traced
to that tree and to the shifting skid buffer. This pass rebuilt the top's
clock structure, put clock gates back, moved the lanes into the band and
changed the skid buffer (commit 6048d50). The engine is unchanged and still
signed off on the flow of 449e96b.

Why hold repair gave up on the third pass
-----------------------------------------

Global-route repair there started from -338.8 ps of hold at FF on lane 7's
``entry_pid[0][9]`` and 1,369 endpoints. Its log shows it inserting and
taking out buffers on the same endpoints for 2,330 iterations and ending at
-278.4 ps with none kept::

    2330 |      79 |       1 |            0 |    +0.2% | -278.351 | -24987.027 | ...entry_pid[0][9]...
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The same endpoints missed setup at SS, because their capture clock came late
(the register behind the repair buffer on a long leaf wire, 350 ps after the
mean) and the ready path fanned out through five levels. A hold buffer on
such a path breaks setup, and the repair keeps setup, so it undid each one.
The cause is the clock, not the repair: this pass removes the long leaf wire
and the fanout, and the repair no longer stalls (see below).

Clock structure
---------------

The structure is the one in the specification ("Clocks, resets and modes"):
one H-tree along the band from the west pin to a tap per engine column,
engine branches of one buffer, and for each column and the west strip a
gated and an ungated branch with a delay chain at its root. The tree stage
logs, on the placed top with placement parasitics::

    clock branches: band1_free     414 sinks, root at x = 254.0 um
    clock branches: band0_gated     17 sinks, root at x = 95.0 um
    clock trunk: 10 trunk buffers from x = 2.4 um along y = 170.1 um
    clock trunk: 127 delay buffers in 10 chains, 18.1 ps each at slow
    clock trunk: 69 gates from -7.2 to +18.3 ps of the target at slow, 6 gate delay buffers, 0 feeds

A first version matched only each branch's mean. Inside a gated branch the
gates' registers then spread over about 220 ps (gates far from the root,
trees of different depth under each gate), and lane outputs missed setup by
up to 196 ps. Each gate is now matched on its own, with a few buffers ahead
of its clock pin, or a feed from an earlier point of its branch's chain when
it comes late.

Placement
---------

The blockages over the north strip and the channels are too thin for the
global placer's bins: on the first run 135 registers and a dozen clock gates
stayed in the north strip, and the placer left lanes 0, 1 and half of lane 3
in the west strip, 150 um from their pins. After global placement a hook now
moves every register and gate outside the band into it, keeps each lane's
registers within 40 um of its pins and puts the gain port buffers in the
band's top row below their pins. Moving the logic as well gave 111,809
tracks of global-route overflow, mostly over the engines' edges, because the
logic's nets no longer matched its registers. The hook now holds the moved
cells and runs global placement again from the current places, so that the
logic follows them.

Results
-------

Three placements were taken to the tree on 8 to 14 threads, all from the
same synthesis of the new RTL (22,731 cells against 31,345 on the third
pass, 69 clock gates; the sign-off command's size check counts 21,494 logic
cells against at most 30,000). Figures are the flow's, at SS with placement
parasitics, after the repair that follows the tree:

==============================  ==============  ==============  ==============
figure                          registers       lane cells      registers held,
                                moved           moved           logic to nets
==============================  ==============  ==============  ==============
setup after placement repair    +35.9 ps        +12.7 ps        -86.4 ps
delay buffers in branch chains  118             127             124
clock gates against the target  -39 to +16 ps   -7 to +18 ps    -30 to +13 ps
setup after the tree            -88.3 ps        -10.6 ps        -145.9 ps
setup TNS after the tree        -0.69 ns        -0.09 ns        -2.41 ns
hold after the tree             +15.6 ps        +9.4 ps         +30.0 ps
trial global route, overflow    not measured    111,809 tracks  211,121 tracks
==============================  ==============  ==============  ==============

* Registers moved: only the registers outside the band moved into it. The
  placer had left lanes 0, 1 and half of lane 3 in the west strip, so the
  lane outputs crossed 150 um and more to their pins. Global route needed
  12 overflow rounds (the third pass needed 15) and its repair started from
  -203 ps on lane 3's read pointer; the run was stopped there.
* Lane cells moved: each lane's cells, logic included, moved under its pins
  and the port buffers into the band's top row. The tree came out closest
  to timing, but global route spilled band nets over the engines' edges,
  where M2 to M6 have no capacity (M3 70,242 and M2 23,528 tracks over).
  The lanes that had lain in the west strip were stacked at the edge of
  their span by the move, which is the likely hot spot.
* Lane cells spread: as before, but the cells that had to move spread over
  their lane's span instead of stacking at its edge. Placement repair then
  ended at -276.6 ps (from -708.0 ps) on lane 7's lane register, since the
  lanes' logic lost its order, and the run was stopped there.
* Registers held, logic to nets: the moved registers and port buffers held,
  the other cells moved three times to the mean centre of their nets.
  Global placement run again from the moved places diverged (overflow 0.35
  rising to 0.8 after 1,300 iterations), and its incremental mode places only
  unplaced cells. Regions per lane (``dbRegion`` of the lane's half column,
  inclusive or exclusive, and kept 2 to 3 um off the engines' edges) made
  the placer count 18,028 um2 of fixed cells in every region of about
  1,000 um2, whatever its place, so each region read a negative free area
  and a density of -0.01. A trial
  global route of this tree (two overflow rounds) left 211,121 tracks over,
  nearly all over the engines' edges next to column 1 (x from 200 to 300 um),
  where the logic of the lanes pulled out of the west strip piled up. Its
  full global route was still in its overflow rounds (23 of 30) when the
  session's runs stopped.

The clock structure itself behaved as planned on all of them: the branches'
register means land within half a delay buffer (18 ps at SS) of the
engines', and every clock gate within about 30 ps once gates are matched one
by one.

Next
----

The clock side is ready for routing. The placement side is not: the lanes
must sit under their pins from global placement on, not be moved there
after it. Two ways are left to try: region constraints that the placer
accepts (it counted the die's fixed cells into every lane region here, so
regions may need the tap cells and port buffers placed after global
placement), or stronger weights on the lane port nets so that the placer
itself keeps the lanes below their pins.

Not checked here
----------------

No run of this pass reached detailed routing, so the sign-off command and
the own checks were not run on the new top; the top's sign-off figures are
still those of the third pass. The runs were stopped at the tree or in
global route once their reports showed the causes above.
