Negative tests of the checks, and the scan inputs in functional mode
====================================================================

The top's functional constraints (``flow/ebino_fcg/func.sdc``) hold
``scan_en`` and ``scan_mode`` at 0 by case analysis, yet the timer still
times every ``scan_in`` port into the first scan flop of its chain. The worst
functional setup path of the final top in flat timing at SS is one of them::

    Startpoint: scan_in[23] (input port clocked by core_clk)
    Endpoint: u_engine_5/u_config/shadow_step[22]$_SDFFE_PP0P_
    ...
                            -196.0   slack (VIOLATED)

The Liberty of the SDFH cells has a setup and a hold arc on SI with no
``when`` condition, next to the two conditioned on SE (seen in
``SDFHx1_ASAP7_75t_R`` at RVT SS), so the case analysis on SE leaves the
check in place. With SE at 0 the flop's mux selects D, and nothing on SI
reaches the flop. The fix is a false path from ``scan_in[*]`` in the
functional SDC only. A false path inside one clock needs a proof, so we
wrote a structural check for it.

Scan input check
----------------

``scripts/check_scan_inputs.py`` (``make check-scan-inputs``) reads the final
netlists of the top and of the engine with its own parser and walks the top
with the engine under each of ``u_engine_0`` to ``u_engine_7``, as if
flattened. It passes only if:

* every ``scan_in`` bit of the top reaches, through buffers and inverters
  (``BUF*``, ``HB*``, ``INV*``, ``CKINV*``) and across engine ports, only SI
  pins of SDFH flops or ``scan_out`` ports,
* every net on that way has exactly one driver,
* the SE pin of every SDFH flop and every clock gate in the flat design comes
  from the ``scan_en`` port through buffers and inverters only, with an even
  number of inversions.

Any other cell or pin on the way fails, as do a pin whose direction is not
known from the kit's cell models, a construct the parser does not read and a
missing file. On the final netlists it passes in about 5 s:

=================  ======================================================
item               result
=================  ======================================================
scan inputs        35, each ending at one SI pin and at no ``scan_out``
cells on the way   1 to 8 per port (8 for ``scan_in[23]``, as in the path)
SE pins traced     53,285 SDFH flops (3,893 in the top, 6,174 per engine)
clock gate SE      480 (60 per engine, none in the top)
=================  ======================================================

::

    scan_in[23]      8  SI of u_engine_5/u_config/shadow_step[22]$_SDFFE_PP0P_
    scan_in[34]      1  SI of u_apb_slave/request_wdata[14]$_DFFE_PP_
    SE pins  53285 SDFH flops and 480 clock gates traced back to scan_en
    check_scan_inputs: PASS, 35 scan inputs end only at 35 SI pins of scan flops enabled by scan_en and 0 scan_out ports

The bad input (``tests/cases/drive_d_from_scan_in.py``) is a copy of the top
netlist in which ``scan_in[23]`` also drives the D pin of the top's first
scan flop. The check fails on it for that reason::

    drive_d_from_scan_in: D of SDFHx1_ASAP7_75t_L \core_reset$_DFF_P_ now driven by scan_in[23]
    FAIL scan_in[23]: reaches pin D of SDFHx1_ASAP7_75t_L core_reset$_DFF_P_
    check_scan_inputs: FAIL, 1 problem

By hand we also saw it fail on an engine copy with ``scan_in[0]`` on an
AND2 input, on an SE tied low, on a first flop's SE fed from ``scan_en``
through one inverter, on an ``always`` block and on a missing file. An engine
copy with ``scan_out[3]`` assigned straight from ``scan_in[3]`` passes, with
the ``scan_out`` ports of the top as end points.

Negative tests
--------------

We ran ``make test-checks`` twice on the current databases (top ECO netlist
of 00:08, engine ECO netlist of 23:30), first with the Makefile as committed
and then with the scan input lines added. Both runs ended with ``test-checks:
every check failed on its bad input``. Another top run used the machine at
the same time. Each check failed on its bad input for the stated reason:

==========================  ======================================  ==========================================  =====  =====
check                       bad input                               failure seen                                run 1  run 2
==========================  ======================================  ==========================================  =====  =====
check_no_256x128            synthesized engine with a 256x128 RAM   instance ``u_ram``                          0:01   0:00
ci_check                    ``engine_bad.sdc``                      ``out_gains`` matches nothing, 76 outputs   0:23   0:17
                                                                    without a delay
check_floorplan             placed engine, a frame RAM at R90 and   rotated macro, no MY partner, ``cfg_ack``   0:18   0:13
                            ``cfg_ack`` on the south edge           on the south edge (4 findings)
check_reset_x               ``fcg_config.sv`` without one reset     engine ``error`` output unknown, and the    0:02   0:01
                            line                                    top through its engines
check_scan_shift, engine    chain 1 cut 800 flops from scan_out     chain 1 of 4 broken                         3:02   2:25
check_scan_shift, top       chain 33 cut 800 flops from scan_out    chain 33 of 35 broken                       17:45  19:33
check_slvt_share            synthesized engine, every cell SLVT     SLVT 100.0% of 52,243 cells                 0:00   0:01
idle_power, engine          idle workload without the freeze        idle share 100.05% SS, 100.01% TT           2:19   0:29
idle_power, top             idle workload without the freeze        idle share 24.44% SS, 17.95% TT             3:25   3:04
flat_timing                 325 ps setup uncertainty                setup -289.7 ps at SS                       0:44   0:28
flat_timing                 engine SPEF cut after one net           SPEF did not annotate every net             0:09   0:07
clock_figures               ``core_clk`` as a virtual clock         reaches no register                         0:28   0:18
clock_figures               50 ps clock transition limit            32 clock pins over the limit (93.5 ps)      0:37   0:26
vt_recover                  SLVT target of 1%                       FLW-0961 at 4.6%                            2:44   2:16
check_scan_inputs           ``scan_in[23]`` also on a D pin         ``scan_in[23]`` reaches pin D               no     0:07
total                                                                                                           31:57  29:46
==========================  ======================================  ==========================================  =====  =====

Times are in minutes and seconds, from the end of one step to the end of the
next. The top's scan shift takes more than half of the run.

Two tests fail for a reason that the good input shares in part:

* ``idle_power, top``. The last run on the good top (``make
  check-idle-power``) already fails at SS with 19.85% against the 15% limit
  and passes at TT with 12.95%. Only the TT figure (17.95%) separates the bad
  input, and the test's pattern (``FAIL idle share``) would match the SS miss
  alone.
* ``check_slvt_share``. The bad input is made from the synthesized engine,
  which fails the 25% limit by itself (36.8%). The pattern holds the test to
  the 100% figure, and the final netlists pass (engine 24.0%, top 17.9%).

On their good input, flat timing of the final engine passes with +10.3 ps
at SS and its clock figures pass with no transition limit set (runs of
23:55). ``check_reset_x`` on the working tree and ``check_no_256x128`` on the
synthesized engine pass in runs made alongside.

Not run or not checked
----------------------

* The four setup misses at sign-off were not read again, only the flat
  timing path above.
* The good inputs of ``ci_check``, ``check_floorplan``, ``check_scan_shift``
  and ``vt_recover`` were not run again here.
* No timing was run with the false path from ``scan_in[*]``, which is now in
  the working tree's ``func.sdc``.
* The final top netlist of 00:08 predates the lane RTL of commit 6048d50, so
  ``make check-scan-inputs`` must run again on the next top.
* The Liberty arcs were read for one cell at one corner. The check does not
  depend on them.
* ``check_reset_x`` simulates the RTL of the working tree, which changed
  between the two runs (``rtl/ebino_fcg.sv``, ``rtl/fcg_crossbar.sv`` and
  ``rtl/fcg_lane.sv``).
* ``check-scan-inputs`` is not in the sign-off list of checks.

Release 1.2
-----------

Release 1.2 adds the gate-hold check and new bad inputs of the idle-power
check. ``make test-checks`` holds them, but was not run as a whole on
release 1.2: each new test below was run alone with the same command, on
release 1.1's databases where it names them, and failed as stated.

==========================  ==========================================  ==================================================
check                       bad input                                   failure seen
==========================  ==========================================  ==================================================
check_gate_hold, engine     ``stage2_valid`` loads without ready        ``u_update.stage2_valid`` joins the registers that
                                                                        move with the patched enable low, and moves while
                                                                        stalled
check_gate_hold, stalled    ``out_gain`` and ``out_proc`` load on       the stage registers that move while stalled
                            ``ready || stage4_valid``
check_gate_hold, crossbar   band registers load on ``out_valid &        crossbar equivalence FAIL, a counterexample at
                            out_ready``                                 step 7
idle_power, engine          release 1.1's engine, stall from before     stall_early share 61.92% at SS, 57.70% at TT
                            the freeze
idle_power, engine          stall released two cycles before the        ``out_valid`` still high where the window opens
                            window
idle_power, top             the same at the chip                        lanes still valid where the window opens
idle_power, engine          patched engine synthesized with the new     idle share 23.00% at TT (4.65% without the change)
                            stages term stuck at 1
==========================  ==========================================  ==================================================

The gate-hold check also failed on a forced time-out of its solver, and
refuses an unknown part. The scan shift check's new rule accepts a scan flop
off the chains only where it copies a chain flop's clock, data, scan input
and scan enable. Its bad input is the ECO engine with the ready copy's data
pin moved onto its scan input's net (``tests/cases/scan_copy_other_data.py``),
and the check failed on it with ``FAIL flops: the netlist holds 6175 scan
flops, its chains 6174 and 0 copies of chain flops``. The existing bad inputs of the scan shift check (a chain cut 800
flops from its output) were not run again after the change.

Release 1.3
-----------

``make test-checks`` ran as a whole once on release 1.3's files (commit
9732a98, before the views recipe of the Makefile became one definition,
which the target does not use) and passed in 36 minutes 22 seconds:
``test-checks: every check failed on its bad input``. It judged release
1.1's and release 1.2's databases where the tests name them. Two bad inputs
are new:

==========================  ==========================================  ==================================================
check                       bad input                                   failure seen
==========================  ==========================================  ==================================================
leak_recover, annotation    an extraction holding one net of the        ``FLW-0973``, 55,279 loaded drivers not annotated
                            engine                                      by the extraction
power_classes               a SAIF folder without the idle workload     ``not found: ... idle.saif``
==========================  ==========================================  ==================================================

The stage's script changed after that run (it keeps the top's cells on
paths to and from the engines' pins). The annotation test was then run
again alone with the same command on the new script, and failed the same
way (``FLW-0973``, 55,279 drivers).

The stage's script changed again (it keeps every register, the top's own
port paths and the side loads of paths to outputs, commit 58534dc).
``make test-checks`` then ran as a whole once more, on 8 threads, with the
repository at commit fd97461, and passed in about 32 minutes: ``test-checks:
every check failed on its bad input``, the annotation test again with
``FLW-0973``.

Release 1.4
-----------

Two bad inputs are new, for the spare check. Each was run alone with the
command that ``make test-checks`` gives it (commit 2f10714's check, and
again on the check with ``--lef``), and failed as expected. ``make
test-checks`` was not run as a whole for release 1.4.

==========================  ==========================================  ==================================================
check                       bad input                                   failure seen
==========================  ==========================================  ==================================================
check_spares                ``tests/cases/spares_open_input.def``: one  ``FAIL spare_g000_nand2a/B: input left open`` (and
                            spare input on no net, a logic cell 68 um   the distance, 67.89 um)
                            from the only group
check_spares overlap        ``tests/cases/spares_overlap.def``: a       ``FAIL spare_g000_inv1 overlaps u_near/_1_`` (and
                            spare on a logic cell, a tie cell 31 um     the tie cell 31.24 um from its group's centre)
                            from its group
==========================  ==========================================  ==================================================

Four-state reset with accesses
------------------------------

The reset check now judges accesses after reset (run record "Four-state
reset with accesses"), and its good input, the design, fails the top. Both
of its bad inputs were run alone with the commands that ``make
test-checks`` gives them, at the commit that carries this section, and
failed as expected. ``make test-checks`` was not run as a whole.

==========================  ==========================================  ==================================================
check                       bad input                                   failure seen
==========================  ==========================================  ==================================================
check_reset_x               ``fcg_config.sv`` without one reset line    ``FAIL engine`` (``error`` output unknown), beside
                                                                        the top's four runs, which fail too (4:00)
check_reset_x wrong ID      ``fcg_core_regs.sv`` with ID 0x4644 in      ``FAIL top: ID read after reset: answered in 6 pclk
                            place of 0x4643                             cycles ... prdata 46440806`` in the run with the
                                                                        toggles set equal in reset (about 5 minutes)
==========================  ==========================================  ==================================================

The pattern of the first test matches the engine's failure alone. The
second test's pattern matches only an answered access with wrong data,
which the three runs without the toggles set never reach, so it separates
the bad input from the design's own miss.
