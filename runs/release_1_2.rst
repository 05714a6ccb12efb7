Release 1.2
===========

Release 1.2 is commit c22bbed, the idle gating ECO (the ECO note "Idle gating ECO") on
release 1.1's routed databases, which are those of the clean ``make
signoff`` of release 1.0 (run record "Top, tenth pass: the clean build").
Every run below read that build folder. The engine's ECO stage ran on 8
threads and the top's on 12, each with the repository at the commit named
in the tables.

Engine stage
------------

The edit puts a gate on each branch by which a stage valid reaches the root
gate's enable, and takes ready from a copy of ``ready_flag``. The cone of
the enable has 61 cells, 24 of which feed nothing else, and the six stage
terms enter those 24 on seven pins. The first tries failed on timing, each
read at the root gate's enable at SS:

=====================================  ==============  ==========================
ready for the new gates                 placement       routed (sign-off)
=====================================  ==============  ==========================
an inverter on ready's buffer tree      -40.5 ps        not routed
copy of ``ready_flag``, DFFHQNx2        hold -0.9 ps    not routed
                                        at FF, from
                                        ``out_ready``
copy, SDFHx1 (its own master)           +62.1 ps        -32.4 ps (QN at 151 ps
                                                        of slew, 11.2 fF)
copy, SDFHx4, NOR2x2 gates              +62.1 ps        see Results
=====================================  ==============  ==========================

The placement figures are the enable's own slack with the new nets timed
from placement, and the worst setup of the block stayed at +30.6 ps.

Routing only the touched nets took four tries:

#. A plain ``detailed_route`` after an incremental global route assigned
   tracks to every net (211,415 vertical wires in track assignment) and
   stopped 40% into its first iteration on a pin of a net the edit had not
   touched::

       [ERROR DRT-1231] Pin u_config/shadow_ratio\[2\]\[17\]$_SDFFCE_PN0P_/SE
       does not have access point

   The same run with every other net's guide cleared routed only the touched
   nets' guides (139 vertical wires) and stopped on the same pin.
#. Every other signal net made special with its wiring as special wiring
   routed the 22 touched nets with no violation left, then crashed as the
   router wrote its access points back (``odb::dbITerm::setAccessPoint``
   from ``drt::io::Writer::updateDbAccessPoints``). Pin access run first,
   with ``-no_pin_access`` on the route, stopped on DRT-1231 again.
#. With the held nets' instance pins taken off for the routing, the route
   finished (22 nets, 245 um of wire). Sign-off then found six faults
   between routed and held nets that the router had not seen: five corner
   spacing faults on M2 and M3 and one short on M2 beside the ready copy.
#. With the held wiring as routing obstructions of the same shapes instead
   of special wiring, one corner spacing fault was left, on M2 between
   ``u_update/_12824_`` (routed) and ``u_update/_12825_`` (held). The
   stage now checks the area of the routed nets with the router's own
   check, in a session of its own, and runs again with both nets of each
   such fault routed. A second routing in the same session gave the router
   guides that missed the pins (DRT-0218), hence the new run.

The final engine run (two runs of the stage, the second with
``u_update/_12825_`` routed too) routed 23 nets, 245 um of wire in the
first, and reported::

    eco: 0 nets in faults with a held net:
    eco: 23 nets with new wiring, 0 of them not touched by the edit
    eco: 16 cells added (fill included), 0 start cells moved

Top stage
---------

The first top run placed each AND2 at the mean of its pins' cells, which
drew ``ready_sent``'s inverter out over the engine row: sign-off read
445.1 ps of slew at ``eco_idle_take_2/B`` and 433.2 ps at
``u_crossbar/_737_/A`` (limit 320 ps), and found one corner spacing fault
and three end-of-line keep-out faults between routed and held nets. Its
other checks passed, DRC among them (33 minutes). With the AND2 beside its
clock gate and the check of the stage, the second run found one fault
(``out_valid[2]`` against the held ``u_timebase/_09876_``) and the third
routed 25 nets with none left::

    eco: check, 5 areas checked
    eco: 0 nets in faults with a held net:
    eco: 25 nets with new wiring, 0 of them not touched by the edit
    eco: 32 cells added (fill included), 0 start cells moved

Verdicts
--------

::

    signoff run signoff/fcg_engine_eco.toml --record
    SIGNOFF PASS fcg_engine_eco: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    signoff run signoff/fcg_engine_eco.toml --release
    SIGNOFF PASS fcg_engine_eco: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

    signoff run signoff/ebino_fcg_eco.toml --record
    SIGNOFF PASS ebino_fcg_eco: 30 passed; not applicable: antenna,
    rebuilt, faults, record
    signoff run signoff/ebino_fcg_eco.toml --release
    SIGNOFF PASS ebino_fcg_eco: 31 passed; not applicable: antenna,
    rebuilt, faults

The top's first ``--release`` run was killed by the kernel for memory while
two other sign-off runs shared the machine, and ran again alone.

The main configurations, whose settings now stand in common files that the
ECO configurations include, ran again on release 1.1's databases after that
split, with the verdicts of release 1.1::

    signoff run signoff/fcg_engine.toml
    SIGNOFF PASS fcg_engine: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    signoff run signoff/ebino_fcg.toml
    SIGNOFF PASS ebino_fcg: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

The frozen check compared each final layout with the released one, keeping
ports, pins, pin order, outline, clock tree (the engine's one exception is
the ready copy) and placement. The equivalence check proved each final
netlist equal to the patched RTL's synthesis, and the RTL check to the
patched RTL. The mutant check drew from the patched RTL with the release
benches and the ECO benches.

Own checks
----------

``make eco``'s own checks ran on the ECO databases (``build/checks/idle/``):

==========================  ==========================================================
check                       result
==========================  ==========================================================
``check-final``             no 256x128 macro in either ECO netlist or GDS
``check-slvt``              engine 24.0% of 55,192 cells, top 24.1% of 29,852
``check-flat-timing``       engine +30.5 ps setup, +27.6 ps hold at SS, +7.0 ps at FF;
                            top with its engines +12.2 ps setup, +7.2 ps hold at SS,
                            +6.1 ps at FF; both modes pass
``check-clock-figures``     pass; top registers 835.0 to 939.7 ps at SS, mean 857.7 ps
``check-idle-power``        pass in every frozen state (the ECO note, Results)
``check-gate-hold``         pass (162 registers can move in a shut cycle under either
                            enable, 77 of 77 stage registers hold while stalled,
                            crossbar equal by k-induction at depth 10)
``check-reset-x``           pass on the patched RTL
``check-scan-inputs``       pass, 35 scan inputs end only at SI pins
``check-scan-shift``        pass: engine 4 chains (the ready copy reported as a copy of
                            ``ready_flag``), top 35 chains with their stitched lengths
==========================  ==========================================================

The new negative tests: the gate-hold check fails on the stage register
loading without ready, on the output register loading on a stage valid,
and on the band registers loading on ``out_ready`` (runs in a scratch
folder, each failing with its message). The idle-power check fails on
release 1.1's engine in the state with the stall from before the freeze
(61.92% at SS), on a stall released two cycles before the window (gains
still valid), and on the patched engine with the new stages term stuck at 1
(23.00% at TT with no stall, against 4.65%). ``make test-checks`` holds all of them.

``make handoff`` wrote the 20 views from the ECO databases, and its check
passed against the ECO configurations' sign-off runs. CI (``.ci/run`` on a
clean clone of commit 5fa9fe7 with an empty HOME) passed in 17 minutes.
