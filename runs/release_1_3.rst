Release 1.3
===========

Release 1.3 is the leakage recovery (the recovery note "Leakage recovery")
on release 1.2's final databases. The engine's stage ran on 8 threads and
the top's on 12, each with the repository at the commit named below.

Release 1.2 made again
----------------------

Release 1.2's engine database had been made by its ECO stage before two
changes to the stage's own check (the empty fault file and merged check
boxes). We made both levels' release 1.2 databases again from the committed
scripts (``make eco-idle-top`` at commit 45ede74, 8 and 12 threads). The
engine's stage took two runs as before, with the same pair of nets
(``u_update/_12824_``, ``u_update/_12825_``) routed again in the second.
The final DEF and Verilog of both levels are byte for byte those of the
signed-off databases, their SPEF differ only in the date line and their
GDS only in time stamps, and the engine's views are byte for byte the same.
The release 1.2 sign-off runs therefore stand for these databases.

Measurement
-----------

``scripts/power_classes.py`` (``make power-classes``) reads the idle check's
own netlists, SPEF and SAIF and gives power by threshold class and cell
kind. On release 1.2 its cell totals are within 0.0005 mW of the check's
summary at both levels, and its group reports are the check's own. Release
1.2 at SS, idle: the engine's standard cells leak 1.487 mW of 2.003 mW,
SLVT 1.055, LVT 0.388 and RVT 0.044. The top's leak 0.982 of 5.060 mW.

Engine stage
------------

The first run died after its last round with ``STA-0341 incomplete command
at end of file``, because the stage's script was edited while OpenROAD was
still reading it. The log up to that point gave 20,095 swaps to RVT and
2,280 to LVT. A second run, with the fixes of design review rows R5-1 to
R5-6, was stopped at its candidate count: the walk from the ports entered
every flop by its scan enable and kept 6,488 LVT cells. The walk now skips
scan enable pins (commit 9732a98):

.. code-block:: text

   leak: cells port_L 458
   leak: cells tree_L 959
   leak: 27289 candidates, 71 within the setup guard of 35 ps, 27218 to try
   leak: RVT round 1, 16701 swapped, 10517 left
   leak: RVT round 2, 1401 swapped, 9116 left
   leak: LVT round 1, 1284 swapped, 5147 left
   leak: LVT round 2, 892 swapped, 4255 left
   leak: final check 1, 91 cells back
   leak: end, setup slow 30.49 ps, hold fast 6.18 ps, hold slow 26.59 ps, 0 slew and 0 capacitance violations
   leak: standard-cell leakage at SS with the SDC's default activity 0.9901 -> 0.4126 mW

Sign-off passed at once (commit 9732a98; the plain run's goal on
``cells_resized`` was then a cap of 30,000, and both runs were made again
with the cap at the stage's 20,187):

.. code-block:: text

   SIGNOFF PASS fcg_engine_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fcg_engine_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

The views moved by at most 0.7 ps at FF. At SS ``scan_en``'s setup arc
grew by 14 ps (every flop's SE pin, 5 ns away in shift mode) and its hold
arc by 0.8 ps, and one output arc by 1.1 ps.

Top stage, first run
--------------------

The first top run kept only the clock tree (commit 9732a98) and swapped
12,076 cells with the top's own worst slacks held (setup 11.18 ps as the
stage times it). The idle check then gave 10.07% at SS, but flat timing of
the chip failed at SS:

.. code-block:: text

   slow   func        -45.3    -1292.1          61         7.8       0.0          0  FAIL

   Startpoint: u_core_regs/cfg_wdata[30]$_DFFE_PP_
   Endpoint: u_engine_7/wdata_hold[30]$_DFFE_PP_
     place10662/Y (BUFx3_ASAP7_75t_R)            176.3 ps slew at 32 fF
     u_engine_7/hold5760/A (BUFx2_ASAP7_75t_R)   203.3 ps slew
                            -45.3   slack (VIOLATED)

The top times its paths into an engine on the engine's views, whose input
setup arcs do not follow the slew at the pin, and the RVT buffers of the
configuration bus slowed the edge that the engine's hold buffers then pass
on. We stopped that top's sign-off run, and the stage now also keeps the
cells between an engine's pins and the top's first or last register, as it
keeps the engine's own port paths.

Top stage, second run
---------------------

With the top's paths to and from the engines kept (1,552 cells), the
engine's stage ran again first, since its script had changed, and gave a
DEF and netlist byte for byte those of its run before. The top's stage
then swapped 11,188 cells:

.. code-block:: text

   leak: cells port_L 1094
   leak: 14659 candidates, 3 within the setup guard of 19 ps, 14656 to try
   leak: end, setup slow 11.19 ps, hold fast 10.09 ps, hold slow 27.25 ps, 0 slew and 0 capacitance violations
   leak: standard-cell leakage at SS with the SDC's default activity 0.6293 -> 0.2684 mW

Flat timing of the chip now passes (setup +11.2 ps at SS, hold +7.2 ps at
SS and +6.0 ps at FF), as do the idle check (chip 10.12% to 10.13% at SS,
6.54% at TT; engine 7.78% to 7.79% and 3.94%), the clock figures, the scan
shift of all 35 chains, the scan inputs, reset X, SLVT share (engine 7.9%,
top 5.3%) and the withdrawn-macro check.

The top's sign-off run (``--record``) failed on one check:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail fcg_engine: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL ebino_fcg_leakage (not signed off): 29 passed; failed: levels

The engine's rerun had written its GDS again (the same layout, new time
stamps), after the engine's sign-off runs. The engine's plain sign-off ran
again on that GDS and passed (30 checks). Its ``--release`` run (SIGNOFF
PASS, 30 checks) judged the GDS before the rerun, whose DEF and netlist are
byte for byte those of the current one. With no engine power from a run of its
own, that top run also counted the engines at 0 mW in its power and IR
checks (IR 0.49% against release 1.2's 1.71%), so its IR figure does not
stand. A run of the levels, power and IR checks alone (``--only
levels,power,ir``) then passed all three, with each engine at the 70.51 mW
of its own run and IR at 1.70% (1.71% in release 1.2):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 496 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PARTIAL ebino_fcg_leakage (not signed off): 3 passed Its setup slack at SS is +11.2 ps, 2.6 ps under release 1.2's, on
the chip input ``seq_start`` to ``u_timebase/start_west`` (recovery note,
section Timing). The top's ``--release`` run was started and stopped
unfinished, so it has no verdict.
