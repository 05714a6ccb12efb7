Release 1.1
===========

Release 1.1 is commit d654582, and keeps the layout of release 1.0. The RTL, the flow scripts and
their settings are those of release 1.0, and so are both levels' databases:
every run below read the build folder of the clean ``make signoff`` of
release 1.0 (run record "Top, tenth pass: the clean build"). What changed is
the top bench, the idle-power check and the documents:

* The top bench judges every output that holds a value in every cycle
  (``prdata``, ``pready`` and ``pslverr`` from the APB reset on, and
  ``gain_data`` and ``gain_pid`` of an empty skid buffer), as the interface
  specification now defines them, and cuts the old gains at a start exactly
  for a lane that was not stalled. A twelfth run (``top:reset_epoch``) sends
  an epoch after a core reset that follows a run of over 2^15 updates, and
  checks that every engine accepts it.
* ``make check-idle-power`` measures three more frozen states besides the
  one with no epoch and every ``gain_ready`` high: an epoch pending in every
  engine, every lane stalled, and one lane stalled.
* The specification's account of M7 over the engines is corrected (run
  record "M7 over the engines").

The sign-off command and the own checks ran in a clone of the repository
whose ``build`` is that folder. The top's runs and ``make handoff`` ran at
commit 137d510. The engine's two runs and the own checks ran at commits
from e5cd9c0 on, which differ from 137d510 only in the top bench and its
list of runs, the documents, ``signoff/pending`` and, before 509b0b3, the
Makefile's recipe of the idle-power check. The top's runs were first made
at commit 9a94262, before the twelfth bench run, with the same verdicts and
figures (SIGNOFF PASS, 30 checks, plain and ``--release``). The stages
restart by the content of their inputs, and none of those changed, so no
stage ran again. The top's gate-level check ran all twelve bench runs on
the synthesized and on the final netlist, and passed.

Verdicts
--------

::

    signoff run signoff/fcg_engine.toml
    SIGNOFF PASS fcg_engine: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    signoff run signoff/fcg_engine.toml --release
    SIGNOFF PASS fcg_engine: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

    signoff run signoff/ebino_fcg.toml
    SIGNOFF PASS ebino_fcg: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults
    signoff run signoff/ebino_fcg.toml --release
    SIGNOFF PASS ebino_fcg: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

Both levels compared the lock (pass), and the record check matched the
figures of ``runs/signoff.csv`` at both levels, so nothing was recorded
again.

Every figure came out as in release 1.0, since the databases are the same:

===============================  ====================  ======================
figure                           engine                top
===============================  ====================  ======================
setup, func, SS                  +30.6 ps              +14.0 ps
hold, FF (both modes)            +6.5 ps               +9.6 ps
port register skew, SS           31.4 ps               21.9 ps
clock pin slew, TT               22.7 ps               53.6 ps
IR drop, VDD / VSS               0.53% / 0.63%         1.71% / 1.64%
DRC / LVS                        0 / pass              0 / pass
power (bench workload)           70.9 mW               576.2 mW
===============================  ====================  ======================

The sign-off command passes at both levels. The design still misses one
target that the command does not measure: frozen with a stalled lane, the
chip idles far above 15% of its full load (below). That miss stands in
``signoff/pending`` under the idle-power check's own key, and
``make check-idle-power`` fails on it.

Mutants
-------

With the default seed the top catches 26 of 30, against 25 in release 1.0.
Mutant 25 (bit 5 of the reset value of ``prdata``) is now caught, since the
bench checks ``prdata`` in every cycle after the APB reset. The other four
survivors could not be brought to a pin by any legal sequence that we ran,
and stand as known weaknesses of the bench in the design review (section
"Known weaknesses of the top bench"), with what was run for each. They use
the bar's allowance of four.

======  ====  =====================  ===================  ====================
level   seed  caught (bar 26 of 30)  survivors            control (bar 14/20)
======  ====  =====================  ===================  ====================
top     1     26                     0, 3, 7, 15          17 (103, 106, 110)
top     2     29                     4                    19 (90)
top     3     28                     2, 8                 19 (94)
engine  1     30 (sign-off run)      none                 17 (90, 97, 104)
engine  1     29 (``--only`` run)    16                   17 (90, 97, 104)
engine  2     29                     12                   19 (109)
======  ====  =====================  ===================  ====================

Seed 1 is the default. The seeded runs and the engine's ``--only`` run were
``signoff run ... --only mutants`` runs on this release's sources, the
top's with all twelve bench runs. Before the twelfth run, seed 3 left control
mutant 106 as well (18 of 20), and seeds 1 and 2 gave the same counts. The
engine's mutant 16 (``bin_q_sum[2]`` stuck at 0 in the shaper) was proved to
change no output in the engine's sign-off run and was replaced; in the
``--only mutants`` run, made while other runs loaded the machine, its proof
was still undecided after the command's time allowance, so it counted as a
survivor. The top's sign-off run gave the survivors of the seed-1 row above
(26 of 30, 86.7%; control 17 of 20, 85%).

The seeded and control survivors were then compared in the same way, pin
by pin against the unchanged design (design review, section "Known
weaknesses of the top bench"). Seven reach no pin under any sequence that we
ran: seed 3's mutant 2, seed 2's mutant 4, and the control mutants 103, 106
and 110 of seed 1, 90 of seed 2 and 94 of seed 3. Seed 3's mutant 8 is the
case of mutant 15. One did reach a pin: seed 3's control mutant 106 keeps
engine 2's count copy through a core reset, so that after a run of over
2^15 updates an epoch before any start reaches engine 2 alone. The twelfth
bench run checks that case, and the seed-3 mutant check now catches the
mutant there::

    106,control,caught,"test=reset_epoch,seed=13","rtl/fcg_timebase.sv:128:
    'rst || start_edge' stuck at 0 in 'rst || start_edge || flush', in the
    logic of u_timebase.copy"

The engine's seed-2 survivor 12 inverts the root clock gate's test enable,
so the gate passes every edge in functional mode. That changes power but no
pin, and no bench judges power.

Idle power in every frozen state
--------------------------------

``make check-idle-power`` on the release databases. Standard-cell power in
mW, and its share of full load (engine 15.926 mW at SS and 18.042 mW at TT,
chip 145.033 and 164.925 mW). The chip adds the top's own cells in the
state to eight engine figures, each for the state that engine is in.

=========================  ===============  ===============  ===============  ===============
frozen state               engine, SS       engine, TT       chip, SS         chip, TT
=========================  ===============  ===============  ===============  ===============
no epoch, ready high       2.001, 12.56%    0.824, 4.57%     21.068, 14.53%   11.689, 7.09%
epoch pending              1.999, 12.55%    0.824, 4.57%     21.067, 14.53%   11.689, 7.09%
every lane stalled         9.860, 61.91%    10.409, 57.69%   84.821, 58.48%   89.440, 54.23%
one lane stalled           (as above)       (as above)       29.033, 20.02%   21.404, 12.98%
=========================  ===============  ===============  ===============  ===============

Five of the sixteen figures miss the 15% target. In the stalled states the
engine's update unit holds ``out_valid`` and its pipeline while
``out_ready`` is low, and ``out_valid`` and ``pipeline_busy`` are terms of the
root clock gate's enable, so the gate stays open and the engine's whole tree
toggles (its clock group 5.05 mW against 0.63 mW idle at SS). Only the
engines that feed a stalled lane are held: all eight with every lane
stalled, engine 1 alone with lane 0 stalled (map of the case
``top_aligned``). At the top the band-register clock gates of a held engine,
enabled by its ``out_valid``, stay open as well (+0.88 mW at SS with every
lane stalled). The pending epoch keeps no gate open. ``epoch_pending`` is
not in the engine's gate enable and the epoch flag lasts one cycle, so
design review row R3-2 holds for the stalled lane only, and only for the
engines behind it.

The fix is not part of this release. It will follow as an ECO on the
released databases.

The stall workloads drop ``gain_ready`` in the cycle of the freeze while
gains are in flight, because a lane that is already empty does not stall.
At the chip, the stalled engines take the engine-alone stall figure, whose
``out_ready`` falls in the freeze cycle, where on the chip it falls a few
cycles after the lane's ready. A freeze with the epoch arriving during the
freeze, and ready patterns other than low from the freeze on, were not run.
The checks' bad inputs still fail (no freeze: engine 100.05% at SS, chip
23.19% at SS), and an epoch workload without a freeze fails on the bench's
status read.

Own checks
----------

=================  ======  ==================================================
check              result  figures
=================  ======  ==================================================
check-final        pass    no 256x128 in the final netlists and GDS
check-slvt         pass    engine 24.0% of 55,185; top 24.1% of 29,844
check-flat-timing  pass    top with engines: SS func +12.2 / hold +7.1 ps,
                           FF func +156.3 / hold +6.0 ps
check-clock-fig.   pass    as in release 1.0
check-idle-power   FAIL    stalled states, above
check-reset-x      pass    no unknown control output after reset
check-scan-shift   pass    35 chains, 2,352 core_clk and 489 pclk cycles
check-scan-inputs  pass    35 scan inputs end only at SI pins
=================  ======  ==================================================

Hand-off views
--------------

``make handoff`` in the same clone, after the sign-off runs, wrote all 20
views and its check passed::

    sign-off verdict of fcg_engine: PASS
    sign-off verdict of ebino_fcg: PASS
    check_handoff: PASS, 20 views in build/handoff

The engine's LEF, its three Liberty views and its GDS are byte for byte
those that the top's sign-off run read, and both levels' final databases
and mode SDCs those of their sign-off runs, as in release 1.0. The views
were written one corner a session, as before.

What is open
------------

* Idle power with a stalled lane, above, in ``signoff/pending``.
* The top's clock insertion, 857.7 ps mean at SS against the clock plan's
  aim of 550 ps (not a sign-off limit), as in release 1.0.
* Four mutant survivors at the top that no bench run reaches, within the
  bar's allowance.
