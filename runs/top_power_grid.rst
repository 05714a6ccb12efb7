The top's power grid
====================

The sign-off command found 7.9% of static drop on VDD and 8.6% on VSS at the
top's second run, against the top's share of 2.2%. The engines draw 71.4 mW
each at the sign-off workload, so the top's grid carries about 0.82 A per
rail into eight 150 um squares, about 3.2 W/mm2 over the engines.

Cause
-----

We read the sign-off command's own voltage and current files for the top.
Each engine's whole current enters the grid at one node per M6 supply strap,
at the centre line of the engine (x = 107.2 um for engine 0), and reaches the
top's M7 straps through the nearest V6 array. The highest currents were on
M9 (15.7 mA per segment near the bumps) and on M6 and M7 beside the engine
centres (6.4 mA). Three parts added up:

* M9 at 1.6 um every 25 um per net, fed by bumps on every other strap, took
  about half of the drop (7.9% with bumps against 4.1% with the whole M9 strap
  as source, in our own run below).
* M8 at 1.6 um every 32.4 um per net spread the current into M7 over long
  spans.
* With M7 every 10.8 um, the nearest M7 strap to an engine's centre line was
  up to 5 um away, so each M6 strap carried its 3.6 mA that far on 0.288 um of
  M6.

Grid study
----------

We ran OpenROAD's drop analysis ourselves on the top's tapcell floorplan with
each grid variant built by pdngen, the eight engines at 71.4 mW each and
nothing else, the layer resistances of the sign-off command, and each bump
given as four 1.6 um squares on the strap under its pad. On the old grid this
gives 7.91% on VDD, against 7.92% from the sign-off command on the routed
top, so the study's figures compare directly.

===============================================  ======  =======
grid (change on top of the row above)            VDD     VSS
===============================================  ======  =======
old grid (M7 10.8 um, M8 32.4 um, M9 25 um)      7.91%   not run
M9 2.0 um every 6.25 um                          6.49%   not run
M8 2.0 um every 6.0 um                           2.99%   not run
M7 every 5.4 um                                  2.37%   not run
M7 every 2.7 um                                  1.85%   1.92%
M7 every 3.6 um instead                          2.04%   2.04%
M7 every 2.7 um, M8 and M9 at 1.8 um             1.96%   2.04%
M7 every 1.8 um, M8 and M9 at 1.8 um             1.76%   1.77%
===============================================  ======  =======

The last row is the new grid (``flow/ebino_fcg/pdn.tcl``). M8 and M9 stay
at 1.8 um, below the 1.805 um at which the technology LEF asks for two cuts from above
and below, and within the 2 um maximum width of both layers. The M9 pitch of
6.25 um divides the 50 um bump pitch, so the bumps of a rail still land on
straps of their own net once the VSS bumps sit 28.125 um east of the VDD
bumps (4.5 strap pitches) instead of 37.5 um (``scripts/bump_sources.tcl``).
M7 now covers 60% of its tracks. The top's signals used 0.4% of M7 on the
old grid, and the new grid's global route ended without overflow with 0.6%.

Not covered
-----------

The study leaves out the top's own cells (about 18 mW of the 589 mW) and
reads the floorplan, not the routed database. The grid and M7 density over
the top's own cells were not studied separately.
