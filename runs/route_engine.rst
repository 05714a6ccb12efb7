Routing the engine
==================

We routed the P = 6 engine from its clock tree (see Clock tree on the
engine) with ``make route-engine`` and wrote its GDS with the ORFS final
stage, on 8 threads. The stages ran with the ORFS defaults: global route with
repair of design and timing on its parasitics, detailed route with up to 64
iterations, then fill, extraction and the GDS merge.

Global route
------------

Global route finished without overflow, with 18% of the tracks in use and
M2 and M3 the busiest::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              437780        142479           32.55%             0 /  0 /  0
    M3              596660        193466           32.42%             0 /  0 /  0
    M4              459529         53727           11.69%             0 /  0 /  0
    Total          2350652        425389           18.10%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 329869 um

Repair on the global-route parasitics found 23 setup misses, all on clock
gate enables, and fixed them with 20 buffers and 18 resized cells. It added
321 hold buffers on 320 endpoints. No antenna violation was found.

========================  ===============  ===============
figure                    after the tree   global route
========================  ===============  ===============
setup, SS                 +1.2 ps          +0.6 ps
TNS, SS                   0                0
hold, SS                  +29.8 ps         +31.3 ps
hold, FF                  +14.6 ps         +14.7 ps
hold buffers              3,632            3,953
cells                     60,963           61,305
utilization               59%              59%
========================  ===============  ===============

The worst setup path is still the root clock gate's enable, whose clock pin
sits about 90 ps from the root while the flops that drive the enable sit
near the mean insertion delay.

Detailed route
--------------

Detailed route took 40 minutes (peak 20 GB) and ran all 64 iterations. It
came down from 10,128 violations to 3 by iteration 6 and stayed there:

==========  =======  =====  ====  ====  ===  ==============
iteration   0        1      2     3     4    6 to 63
==========  =======  =====  ====  ====  ===  ==============
violations  10,128   993    438   14    5    3
==========  =======  =====  ====  ====  ===  ==============

The three are the same spacing error on M4, once in each column of the frame
group, where the upper macro of the column stands on the lower one::

    violation type: Metal Spacing
        srcs: inst:u_frame_store/frame_ram\[0\].u_frame_ram/u_ram net:u_frame_store/macro_data\[256\]
        bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4

The upper macro's ``rd_out[0]`` pin lies 48 nm above its lower edge, and the
lower macro's M4 obstruction covers it up to that edge (43.104 um), so any wire
onto the pin is too close to the obstruction. The router can't mend this. The
frame rows need a gap between them (one site row would put the pin 0.32 um
from the obstruction), or the upper row mirrored (MX or R180) so that the
pin moves to its upper edge. Either change
is in the floorplan and restarts the engine from there. Antenna checks found
no violation, and the routed wire is 245 mm (M2 70 mm, M3 114 mm, M4 41 mm).

Final stage
-----------

Extraction and the GDS merge ran clean, and the withdrawn macro is in
neither ``6_final.v`` nor ``6_final.gds`` (``make check-final``). Timing
below is from a session on ``6_final.odb`` with the extracted SPEF read for
each corner (the stock final report reads it once).

=====================  ==============  ===============  ===============
figure                 global route    final, SS        final, FF
=====================  ==============  ===============  ===============
setup                  +0.6 ps (SS)    +11.0 ps         +370.3 ps
TNS                    0               0                0
hold                   +14.7 ps (FF)   +23.8 ps         +4.4 ps
clock insertion        n/a             377 to 485 ps    222 to 295 ps
register skew          n/a             108 ps           73 ps
DRC                    n/a             3                3
=====================  ==============  ===============  ===============

The worst setup path now ends on the config block's read data register::

    u_config/read_data[7]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1283.87 1272.83   11.04 (MET)

Hold at FF came out at +4.4 ps, inside the 15 ps margin that the flow
repaired to, so extraction took about 10 ps from the estimate. The mean
insertion delay fell from 474 ps (placement estimate, M5 wires) to 433 ps at
SS once routed.

Open points
-----------

* The three M4 spacing errors at the frame macros stand until the floorplan
  changes (see above). The GDS was written with them.
* The ``4_1_cts`` result was removed once by the stage restart after an edit
  to the trim script that changed only a comment and the way it lists the
  clocks, and the run was stopped before it rebuilt the tree. The result was
  restored from its copy (``4_cts.odb``), so the routed database is from the
  first tree. The edited script was checked to make the same cuts on a saved
  tree, and the scan chain check passed on ``4_cts.odb`` in a separate
  session, since the check was added after the tree was built.
* At global route the root gate's enable had only 0.6 ps to spare at SS.
  Moving the flops that drive the enable onto the ungated branch would give
  that path back part of the insertion delay.
* The views for the top are still written from the placed database. The
  routed engine's registers see the clock about 433 ps after its port at SS,
  which the top's tree must allow for.
* Not checked: sign-off timing, clock slew and port skew, the shift-mode
  SDC, and IR drop on the routed engine.

Row gap
-------

The floorplan now stands the two rows of frame macros 0.54 um apart
(``FRAME_ROW_GAP``), which clears the read pin of each upper macro from the
obstruction of the macro below. The engine was placed again with it: worst
slack +85.6 ps at SS (was +88.1 ps), utilization 56%, and ``make ci-engine``
passes. The tree, routing and GDS have not been run again with the gap, so
the three spacing errors above still stand until they are.
