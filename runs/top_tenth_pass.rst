Top, tenth pass: the clean build
================================

This pass runs one ``make signoff`` from a clean checkout through to the top,
on the engine that the same run built and signed off, after two changes to
the flow: the ECO results now redo by the content of their scripts, and the
routed ECO's long-net step counts an engine's input pin as a load. ECO
rounds and the top's detailed route ran on 12 threads, the engine's on 8.

The ECO results redo by content
-------------------------------

The stages restart when their inputs change in content
(``flow/common/restart_stages.sh``), but the ECO results depended on their
scripts by date, so a pull that touched any ECO script ran the engine's ECO
again (about an hour) although the engine uses none of the top's steps.
Commit 0c9375b puts the ECO results under the same rule: the engine's ECO
hashes ``eco.tcl`` and the three Vt scripts, the top's two rounds those and
``channel_repeaters.tcl``, which only defines the procedures of the channel
and long-net steps that the engine never calls. A result that predates its
stamp keeps itself and gets the stamp on the first run (as every stage did
when the rule came in); the clean build's engine ECO did so, and was not
run again.

Engine pins as loads of the long-net step
-----------------------------------------

Flat timing of the ninth pass missed by 0.1 ps on one endpoint: from
``u_core_regs/cfg_wdata[15]`` through four band buffers into engine 7's
``wdata_hold[15]``. The last buffer (``place10572``, ``BUFx3``) drives
``net10571``, 47.5 fF to the pins of four engines, and reaches engine 7's pin
with 361.0 ps of slew at SS, which the engine's own input buffer then pays
for. The top's timing reads the engine through its Liberty view and passes
the path; the long-net step skipped engine pins as loads.

Commit d8526de counts an engine's input pin as a load of the long-net step,
at the centre of its pin shape (an engine's origin lies far from its pins),
and moves a midpoint that falls inside an engine to the nearest point 2 um
outside it. A net whose farthest load is a cell across or beside an engine
row stays with the channel step, as before. A dry run on eco_rt6 at 240 ps
listed 69 nets (``net10571`` among them, 390.7 ps at its worst load, 2 of
its 4 loads moved):

* 57 nets from band buffers to engine pins on the band's edges
  (configuration write data and controls such as ``cfg_req[7]`` and
  ``ctl_epoch[6]``, 249.3 to 511.3 ps), each repeater in the band;
* 6 nets from the south strip and 2 from the west strip to engine pins on
  the band's edges (266.5 to 734.8 ps), whose midpoints fell inside engines
  0 and 2 and moved into the west strip (x = 30.2 um) or the channel between
  engine columns 0 and 1 (x = 188.7 um);
* 2 nets from a channel and from the east strip to one engine pin each
  (346.5 and 348.1 ps);
* ``scan_mode``'s net from the west strip to all eight engines, 1,882.5 ps
  at the farthest pin, its repeater moved from inside engine 2 to the band's
  edge (y = 156.4 um); ``scan_mode`` is held constant in both modes, so this
  changes no timed path;
* one lane net within the band (263.8 ps).

The same script, run with insertion on eco_rt6, put in all 69 without an
error. It was not routed on eco_rt6: its first routed use is the clean
build below.

The mutant check again
----------------------

The mutant check ran again on its own with sign-off 1.6d (``--only
mutants``, ``build/so_mut10``, 139 s): 25 of 30 with the default seed, one
more proved equivalent, the same five survivors (0, 3, 7, 15 and 25). The
'tool:' row stays as it is.

The clean make signoff
----------------------

The run is one ``make signoff`` in a clone of the repository with an empty
build folder, outside the working copy. It started from commit 0acbc40 in
the previous pass: it built the engine from its sources (synthesis to its
ECO and views, with the engine's global placement byte for byte that of the
signed-off engine), signed it off, built the top to its global route, and
was stopped in the top's detailed route (run record "Top, ninth
pass"). This pass pulled it to commit 0c9375b and ran ``make signoff`` again
in the same folder, which went on from the top's global route; commit
d8526de was pulled during the top's detailed route, before its ECO. Between
0acbc40 and d8526de only the ECO scripts, the Makefile's ECO rules and
comments, and documents changed, so every stage before the ECO had the same
inputs at all three commits; the two ECO rounds and everything after them
ran on d8526de. The top's sign-off compared the lock (pass); the engine's,
which started before the lock's folder was reachable from the clone, marked
that check not applicable (``signoff lock`` passes in the clone).

=========================  ===========================================================
stage                      result
=========================  ===========================================================
top detailed route         0 violations after 7 iterations (12,231, 1,832, 1,286, 27,
                           5, 5, 0), 65 minutes on 12 threads
flow's final report        setup -57.7 ps at SS (lane 3's read pointer to
                           ``gain_data[120]``), TNS -2,098.6 ps, hold -7.0 ps
                           (``scan_en`` to the core reset's stage)
ECO round 1 (eco1)         timer at its start -61.8 ps, TNS -2,486.8 ps; Vt speed-up to
                           -55.6 ps (1,387 cells, SLVT 23.9%); 6 channel repeaters
                           (-15.6 ps); 116 long-net repeaters; slew repair 105 buffers
                           on 103 nets (+15.6 ps); setup repair 22 buffers and 44
                           cells resized (+45.1 ps); hold repair 13 buffers and the
                           scan-enable buffer; +4.1 ps of setup and +10.2 ps of hold
                           at FF before routing; detailed route 8 iterations to 0
                           violations; final report -15.9 ps (``band_gain[0]`` into
                           lane 7), hold -2.8 ps
ECO round 2 (eco)          timer at its start -15.9 ps, hold -4.2 ps at FF; 20 cells
                           slowed for hold; 2 channel and 26 long-net repeaters
                           (+2.2 ps); setup repair resized 119 cells (50 of them in
                           threshold) to +45.1 ps; 12 hold buffers; +13.9 ps and
                           +4.7 ps before routing; detailed route 8 iterations to 0
                           violations; final report +15.4 ps, TNS 0
=========================  ===========================================================

The sign-off command in ``make signoff``:

::

    SIGNOFF PASS fcg_engine: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF OPEN ebino_fcg (not signed off): 29 passed; open: mutants;
    not applicable: frozen, antenna, rebuilt, faults

The engine's figures are those of its recorded run (setup +30.6 ps at SS,
hold +6.5 ps at FF, IR 0.63%, port register skew 31.4 ps, clock pin slew
22.7 ps at TT, DRC 0). The top passes every check but the mutant check, which
stays on its 'tool:' row:

======================================  ============================================
figure (top, sign-off)                  value
======================================  ============================================
setup, func, SS / TT / FF               +14.0 / +106.7 / +156.3 ps (``seq_start`` into
                                        the timebase's west start register at SS)
setup at the lane outputs, SS           +23.9 ps (lane 2 to ``gain_data[70]``)
setup, shift, SS                        +438.5 ps
hold, func, SS / TT / FF                +27.8 / +17.4 / +9.6 ps (``seq_epoch`` at FF)
hold, shift, SS / TT / FF               +26.9 / +17.4 / +9.6 ps
TNS                                     0 in every corner and mode
port register skew, core_clk            21.9 ps at SS, 20.9 at TT, 20.6 at FF
clock pin slew                          53.6 ps at TT (limit 60)
signal slew, worst                      268.2 ps at SS (limit 320)
IR drop                                 1.71% VDD, 1.64% VSS (limit 2.2%)
DRC                                     0 violations
LVS, routing, equivalence               pass
synthesized cells (size check)          21,494 logic cells, buffers and ties aside
                                        (22,731 in all; at most 30,000)
placed cells                            29,844
bench                                   1,000 permille, no missed slot, latency 9
                                        cycles (11 at most)
mutants                                 25 of 30 ('tool:' row)
======================================  ============================================

The project's own checks, run apart from ``make signoff`` on the same
databases while its sign-off command ran (the same make targets, which
``make signoff`` then ran again):

* ``check-final``: no 256x128 in either final netlist or GDS;
* ``check-slvt``: engine 24.0% of 55,185 cells, top 24.1% of 29,844;
* ``check-scan-inputs``: the 35 scan inputs reach only SI pins of scan
  flops enabled by ``scan_en``;
* ``check-reset-x``: pass at both levels;
* ``check-flat-timing``: pass at both levels; the top with its engines::

      corner   mode  setup worst  setup TNS  setup viol  hold worst  hold TNS  hold viol
        slow   func         12.2        0.0           0         7.1       0.0          0
        slow  shift        438.5        0.0           0         7.1       0.0          0
        fast   func        156.3        0.0           0         6.0       0.0          0
        fast  shift        606.0        0.0           0         6.0       0.0          0

  The ninth pass's miss into engine 7 (-0.1 ps) is gone; the engine alone
  reads +30.6 ps of setup at SS and +6.5 ps of hold at FF.
* ``check-clock-figures``: pass. Top registers 835.0 to 939.6 ps at SS (mean
  857.7 ps, skew 104.7 ps), 553.0 to 657.7 ps at FF; pclk registers 155.0 to
  163.7 ps at SS; engine clock pins 463.4 to 491.2 ps at SS, engine
  registers 785.9 to 908.3 ps. Engine alone: 371.0 to 432.7 ps at SS
  (skew 61.7 ps), its 144 port registers within -18.8 and +31.4 ps of the
  mean (the sign-off command's port register skew is the larger offset,
  31.4 ps).
* ``check-idle-power``: engine 12.56% at SS and 4.57% at TT; chip 14.53% at
  SS (21.068 of 145.033 mW) and 7.09% at TT; the top's own cells at 28.7% of
  their full load at SS.
* ``check-scan-shift``: the engine's 4 chains (1,944 core_clk cycles) and all
  35 of the top (2,352 core_clk and 489 pclk cycles) shift with their
  stitched lengths.

``make signoff`` ended without an error: both sign-off runs returned their
verdicts above, and every own check passed in its own loop as well (the same
figures as the runs apart from it). Its top part took from 12:05 to 16:43 on the
machine's clock: detailed route 58 minutes, the two ECO rounds 85 and 65
minutes (most of each in the full detailed route), sign-off 6 minutes for
the engine and 26 for the top, the own checks 28 minutes.

After it, in the same clone: the sign-off command with ``--release`` on both
levels (run record "Release 1.0") and ``make handoff``. A run
with ``--record`` of the top, started beside the own checks, was stopped by
the kernel for memory (its process held 8.6 GB while flat timing's two
timers held 13 GB and the engine's release run 15 GB); its orphaned tool
processes were ended and the run was started again once the own
checks were done: SIGNOFF OPEN, 28 checks passing and the mutant check open
(the record check does not apply while it records). Its figures are the
top's rows of ``runs/signoff.csv`` (setup +14.0 ps, hold +9.6 ps, power
576.2 mW, wire length 548,636 um).

What is left
------------

* The top's mutant check, on its 'tool:' row (25 of 30).
* The top's clock insertion, 857.7 ps mean at SS against the plan's aim of
  about 550 ps. The fourth to sixth passes changed the trunk's wires and
  moved the delay to the branch roots; the plan's estimate puts a floor of
  about 45 ps on each 160 um trunk stage, and the engine's own insertion
  (401 ps mean at SS) sets most of the rest (the specification, section
  Clocks, resets and modes). No new attempt was made in this pass.
