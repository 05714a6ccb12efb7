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
   SIGNOFF PARTIAL ebino_fcg_leakage (not signed off): 3 passed

That top's setup slack at SS was +11.2 ps, 2.6 ps under release 1.2's, on
the chip input ``seq_start`` to ``u_timebase/start_west``. Its
``--release`` run was started and stopped unfinished, so it has no verdict.

Why the top's port path fell
----------------------------

None of the cells on that path had been swapped. Sign-off's reference for
the port budgets had moved: on release 1.2 it took
``u_timebase/commit_count[23]$_SDFFE_PP0P_/CLK`` (late arrival 914.5 ps at
SS), on the recovered top ``u_timebase/copy[3][43]$_SDFFCE_PN0P_/CLK``
(917.0 ps). We measured every register's clock latency at SS, as the
budgets' helper does (midway between early and late), on both sign-off
databases and SPEF, in an OpenROAD session of its own: the swapped flops'
smaller clock pins made the arrivals up to 0.2 ps earlier, and the mean of
the 3,904 core_clk registers moved from 857.684 to 857.629 ps. Registers
whose latency lies that close to the mean differ by ps in their late
arrival, so the reference register and the budgets moved with it. Flat
timing's launch into the crossbar came 0.05 ps earlier the same way (hold
6.06 to 6.01 ps at FF, ``u_engine_4/u_update/out_gain[10]`` to
``u_crossbar/band_gain[138]``). Design review rows R5-11 to R5-13 hold the
fixes: registers keep their threshold at both levels, the top keeps its own
port paths, and the loads of nets on a path to an output stay as they are.

Last runs
---------

With those fixes (the commit that carries this record), the engine's stage
ran again, then its views, then the top's stage, each on 8 threads:

.. code-block:: text

   engine
   leak: kept for port paths 964 cells, 91 of them side loads
   leak: cells register_L 6175
   leak: 21253 candidates, 57 within the setup guard of 35 ps, 21196 to try
   leak: RVT round 1, 13028 swapped, 8168 left
   leak: RVT round 2, 716 swapped, 7452 left
   leak: LVT round 1, 1023 swapped, 5259 left
   leak: LVT round 2, 923 swapped, 4336 left
   leak: final check 1, 36 cells back
   leak: 15654 cells swapped
   leak: end, setup slow 30.49 ps, hold fast 6.18 ps, hold slow 26.57 ps, 0 slew and 0 capacitance violations
   leak: standard-cell leakage at SS with the SDC's default activity 0.9901 -> 0.5129 mW

   top
   leak: kept for port paths 5963 cells, 1870 of them side loads
   leak: cells register_L 3993
   leak: 8706 candidates, 0 within the setup guard of 19 ps, 8706 to try
   leak: RVT round 1, 6390 swapped, 2316 left
   leak: RVT round 2, 157 swapped, 2159 left
   leak: LVT round 1, 344 swapped, 916 left
   leak: LVT round 2, 140 swapped, 776 left
   leak: final check 1, 21 cells back
   leak: 7010 cells swapped
   leak: end, setup slow 11.18 ps, hold fast 9.64 ps, hold slow 26.91 ps, 0 slew and 0 capacitance violations
   leak: standard-cell leakage at SS with the SDC's default activity 0.6293 -> 0.3923 mW

The engine's views (LEF and the Liberty of each corner) are byte for byte
those of release 1.2. ``cells_resized`` in both recovery configurations
is capped at these counts.


Sign-off of the last runs
-------------------------

Each level's sign-off ran after its last stage run, on the final GDS, the
engine's plain run with ``--record`` beside its ``--release`` run, then the
top's plain run with ``--record`` and its ``--release`` run:

.. code-block:: text

   SIGNOFF PASS fcg_engine_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fcg_engine_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       25 of 25 items passed, 94 s
   PASS  drc          3 of 3 items passed, 1670 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS ebino_fcg_leakage: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ebino_fcg_leakage: 31 passed; not applicable: antenna, rebuilt, faults

Worst slacks (ns), the same in the plain and ``--release`` runs:

.. code-block:: text

   fcg_engine_leakage
     setup/func/SS   0.030488  u_update/slot[0]$_SDFFE_PP0P_/QN to u_update/stage1_x2[3]$_DFFE_PP_/D
     hold/func/SS    0.027632  u_config/shadow_step[123]$_SDFFE_PP0P_/QN to wdata_hold[9]$_DFFE_PP_/SI
     hold/func/FF    0.007047  out_ready to ready_flag$_DFF_P_/D
   ebino_fcg_leakage
     setup/func/SS   0.013775  seq_start to u_timebase/start_west$_SDFF_PP0_/D
     hold/func/SS    0.027829  pwdata[1] to u_apb_slave/request_wdata[1]$_DFFE_PP_/D
     hold/func/FF    0.01009   u_timebase/copy[6][28]$_SDFFCE_PN0P_/QN to u_core_regs/answered[6]$_SDFFCE_PN0P_/SI
     setup/shift/SS  0.43837   pwrite to u_apb_slave/_444_/ENA   (release 1.2: 0.43847)

Each is release 1.2's to the last digit that sign-off prints, but the
top's shift setup (recovery note, section Timing). The port budgets'
reference registers at SS are release 1.2's too
(``u_timebase/commit_count[23]`` and ``u_apb_slave/request_wdata[24]`` at
the top, ``u_update/phi[0][0]`` in the engine, read from each run's
``audit.sdc``). The frozen check found
no change of ports, pins, outline, clock tree, placement, logic or any
routing or via layer; ``cells_resized`` read 15,654 and 7,010, the stage's
own counts. IR drop was 0.63% (engine, VSS) and 1.70% (top, VDD), port
register skew 31.4 and 21.9 ps, and clock pin slew 22.7 and 53.6 ps.

Own checks on the last runs
---------------------------

``make check-final check-slvt check-idle-power power-classes
check-clock-figures check-flat-timing check-reset-x check-scan-inputs
check-scan-shift FINAL_VARIANT=leak`` (results in ``build/checks/leak/``):

.. code-block:: text

   check_slvt_share: PASS ...fcg_engine/leak/6_final.v: SLVT 8.0% of 55192 cells (limit 25%; L 10589, R 40177, SL 4426)
   check_slvt_share: PASS ...ebino_fcg/leak/6_final.v: SLVT 8.4% of 29852 cells (limit 25%; L 7552, R 19780, SL 2520)
   ss idle share 8.29% of full-load standard-cell power (limit 15%) ok                 (engine, every state)
   tt idle share 3.98% of full-load standard-cell power (limit 15%) ok
   ss stall_all share 10.65% of full-load standard-cell power of the chip, 14.593 of 137.003 mW with 8 engines (limit 15%) ok
   ss idle share 10.66% of full-load standard-cell power of the chip, 14.603 of 137.003 mW with 8 engines (limit 15%) ok
   tt idle share 6.58% of full-load standard-cell power of the chip, 10.672 of 162.163 mW with 8 engines (limit 15%) ok
   idle_power: PASS

   flat timing of ebino_fcg
   corner   mode  setup worst  setup TNS  setup viol  hold worst  hold TNS  hold viol  unannotated  unclocked  verdict
     slow   func         12.2        0.0           0         7.2       0.0          0            0          0     PASS
     slow  shift        438.4        0.0           0         7.2       0.0          0            0          0     PASS
     fast   func        157.4        0.0           0         6.1       0.0          0            0          0     PASS
     fast  shift        606.0        0.0           0         6.1       0.0          0            0          0     PASS

The clock figures (insertion 857.7 ps mean at SS, skew 104.7 ps), reset
X, the scan inputs and the scan shift (the engine's 4 chains, 1,944 core_clk
cycles; all 35 of the top with its engines, 2,352 core_clk and 489 pclk
cycles) passed as in release 1.2,
and the withdrawn macro is absent from both netlists and GDS.

Views and the annotation test
-----------------------------

``make handoff`` wrote release 1.3's views of both levels and checked them
against the recovery configurations' sign-off records:
``check_handoff: PASS, 20 views in build/handoff``, each level's verdict
PASS. The annotation test of ``make test-checks`` (an extraction holding
one net) was run alone on the last script first and failed as it should,
with ``FLW-0973`` and 55,279 drivers. ``make test-checks`` then ran as
a whole at commit fd97461 and passed (run record "Negative tests of the
checks", section Release 1.3).
