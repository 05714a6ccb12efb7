Routing the top
===============

We took the top from its placement through the clock tree described in
Clock tree at the top, global and detailed route, the final report and the
ECO stage, on the views of the routed engine, 8 threads, with the flow of
commit 53b6c77. The final report and GDS ran with the two settings added in
commit 073323c (below). It is the first full pass and its timing is not
closed.

Global route
------------

Global route ended without overflow after 12 extra iterations, with 9% of
the tracks in use (M2 16%, M4 13%, M7 0.4%). Its repair left setup at
-170.7 ps at SS on ``scan_out[32]`` and could not fix it::

    final |  85 | 1311 | 239 | 14 | 15 | +0.0% | -170.685 | -21223.1 | -4795.9 | 424 | scan_out[32]
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1313 endpoints with hold violations.
    final |   0 |    4 |   0 | +0.2% | -84.023 | -8395.555 | u_core_regs/answer_rdata[126]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 4 hold buffers.

Hold repair ran for about 2,000 iterations and kept 4 buffers, leaving
-84.0 ps at FF and 8.4 ns of hold TNS, mostly on the engines' config
answers into the new answer registers and on their gains into the band
registers. On the worst path the answer register's clock arrives at 713 ps
at FF with global-route parasitics, while the engine's pin sees the clock at
287 ps and its own registers about 234 ps later: the top's tree has drifted
about 190 ps late against the engines at FF since the match at the tree,
which used placement estimates. The same path has 626 ps of setup slack at
SS, so hold buffers would fit, and we did not find why the repair gave them
up.

Detailed route
--------------

Detailed route took 28 minutes (peak 14 GB) and ended with no violation::

    8032, 961, 568, 9, 2, 2, 0 violations in iterations 0 to 6

Wire length is 474,613 um.

A rerun from synthesis
----------------------

``make final-top`` went on to ORFS's ``finish``, which found the engine's
views newer than the top's synthesis (the engine's ECO had been run again)
and started the top again from synthesis. We stopped it in global route,
before it reached the routed database, and finished from the routed
database with ``do-finish`` and ``do-gds``. The top's synthesis, placement
and tree databases in the build folder are from that rerun, with the same
sources.

Final report, ECO and GDS
-------------------------

The final report stopped on the top's M8 and M9, which the platform gives no
resistance (PSM-0021); ``flow/ebino_fcg/pre_final_report.tcl`` now sets the
extraction rules' values. The GDS merge then found no layout for
``fcg_engine``: the top's settings now name the engine's final GDS as an
additional GDS. The ECO stage found the top at 19.0% SLVT and swapped
nothing. Read one SPEF per corner, the routed top has::

    eco timing, routed, slow: setup -141.8 ps, TNS -35721.6 ps, hold -0.0 ps
    eco timing, routed, fast: setup 101.7 ps, TNS 0.0 ps, hold -13.9 ps, hold TNS -825.4 ps

Sign-off
--------

The sign-off command ran in full (``--record``) and failed 10 checks. Routing,
DRC (25 minutes), LVS, power, bench, coverage, mutants and 12 others pass.

=================  ==========================================================
check              finding
=================  ==========================================================
slack              setup -366 ps at SS in functional mode on ``scan_in[33]``
                   into its chain's first SI across the die; 832 of 8,338
                   endpoints, 46.6 ns in all. Hold -4.9 ps at FF on 11.
electrical         57 pins over the 320 ps slew limit at SS, worst 785 ps
clocks             port register skew 76.8 ps at SS (limit 45.5 ps)
ir                 7.9% on VDD and 8.6% on VSS at engines 0 and 4 (limit 2.2%)
equiv, gatesim     two lane 7 registers differ from synthesis, and 4 of 20
                   gate-level runs fail on bit 28 of lane 7 (below)
rtl                the same fault, and the register match as at the engine
structure          ``paddr[1:0]`` and ``pprot`` unread, as the interface says
crossings          the APB request and answer crossings were not listed
levels             the engine's own sign-off fails
=================  ==========================================================

Structure and crossings were mended in the configuration afterwards and pass
on the same database (``--only structure,crossings``). Power at full load is
589 mW with the engines' own runs.

A fault made by the scan reorder
--------------------------------

Equivalence with the synthesized netlist failed on
``u_crossbar.lanes[7].u_lane.entry_gain[4][28]`` and ``[5][28]``, and the
gate-level runs saw bit 28 of lane 7 inverted after stalls. A gate in the
fan-in of ``entry_gain[4][28]`` took ``entry_gain[0][30]`` in place of
``entry_gain[5][28]``. The stitched chain 33 had ended on
``entry_gain[5][28]``, whose QN fed a buffer that repair had put in front of
both ``scan_out[33]`` and that gate. The reorder walked back from the port
through that buffer and moved its input to the new last flop, and the gate
with it. The walk now stops at any buffer whose output has other loads, and
moves only the port's own segment. On the tree stage of a new run with the
fix the fan-in cone matches the placed netlist (pin swaps aside), and the
sign-off command's equivalence check passes on it::

    PASS  equiv        6 of 6 items passed, 28 s

The engine's chains end without such a buffer, and its equivalence and
gate-level checks pass. Our own chain check (``scan_check.tcl``) follows the
chains only, so it did not see the fault.

IR drop
-------

The engines draw 71 mW each in their own sign-off runs, macros included,
where the plan had assumed 20.6 mW of macro power, so the top carries about
0.57 W over 0.236 mm2. The worst drop is at engines 0 and 4. The engines are
fed only through the top's M7 straps (0.544 um wide at a 10.8 um pitch),
which join their M6 pins, and the drop is largest where the bumps' M9
straps are furthest from an engine's middle. A denser M7 and M8 over the
engines is the next change to the grid.

Second run with the fixed reorder
---------------------------------

We ran the top again from its tree stage with the fixed reorder (same
placement, 8 threads). Global route repair again stopped at -170.7 ps of
setup and -84.0 ps of hold (5 hold buffers kept), and detailed route ended
with no violation in iteration 6. The ECO stage read::

    eco timing, routed, slow: setup -149.3 ps, TNS -32940.8 ps, hold 10.6 ps
    eco timing, routed, fast: setup 95.8 ps, TNS 0.0 ps, hold -25.9 ps, hold TNS -947.5 ps

The sign-off command ran on it with every check but DRC, the RTL match and
the function checks, whose inputs are unchanged:

* equiv and gatesim pass (20 of 20 gate-level runs), so the lane 7 fault is
  gone;
* structure, crossings, routing, LVS, power, grid and sdc pass;
* slack: setup -366 ps at SS on 714 of 8,338 endpoints (41.7 ns in all),
  hold -15.1 ps at FF on 25 endpoints (``gain_ready`` into the lanes);
* slew 64 pins over, port skew 77.2 ps, IR 7.9% and 8.6%, as before.

Not done
--------

DRC, the RTL match, flat timing and the clock figures were not run again on
the second run. The scan shift check covers the engine's chains only, and
the idle power check the engine only.
