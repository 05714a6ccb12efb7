Release 1.0
===========

Release 1.0 is the design as built by one clean ``make signoff`` (run record
"Top, tenth pass: the clean build"): a clone of the repository with an empty
build folder, started on commit 0acbc40 and resumed twice in the same folder,
whose ECO rounds and every step after them ran on commit d8526de. The stages
before the ECO have the same inputs at every commit from 0acbc40 to d8526de.
The release commit, 002e32f, adds to d8526de only documents, run records, the layout
pictures and the removal of the flat-timing row from ``signoff/pending``. After
``make signoff``, the sign-off command ran with ``--release`` on both levels
in the same clone, and ``make handoff`` wrote the views.

Verdicts
--------

::

    make signoff (sign-off command, then the project's own checks)
    SIGNOFF PASS fcg_engine: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF OPEN ebino_fcg (not signed off): 29 passed; open: mutants;
    not applicable: frozen, antenna, rebuilt, faults

::

    signoff run signoff/fcg_engine.toml --release
    SIGNOFF PASS fcg_engine: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    signoff run signoff/ebino_fcg.toml --release
    SIGNOFF FAIL ebino_fcg (not signed off): 29 passed; failed: mutants;
    not applicable: frozen, antenna, rebuilt, faults

The release runs compared the lock at both levels (pass); the engine's run
in ``make signoff`` had not.

The engine is signed off. The top is not signed off on one item: the mutant
check catches 25 of the 30 drawn mutants against a bar of 26, which stays
on its 'tool:' row in ``signoff/pending`` (the proof step cuts the engines
out and treats their outputs as free inputs, so the two survivors on
``band_flush`` cannot be caught there; the other three change no pin under a
legal APB master). The release bars accept no open item, so the top's
release run fails on it; every other check of the top passes.

Main figures
------------

===============================  ====================  ======================================
figure                           engine                top
===============================  ====================  ======================================
setup, func, SS                  +30.6 ps              +14.0 ps
setup, shift, SS                 +3,134.7 ps           +438.5 ps
hold, FF (both modes)            +6.5 ps               +9.6 ps
hold, SS (func)                  +27.6 ps              +27.8 ps
TNS                              0                     0
port register skew, SS           31.4 ps               21.9 ps
clock pin slew, TT               22.7 ps               53.6 ps
IR drop, VDD / VSS               0.53% / 0.63%         1.71% / 1.64%
DRC / LVS                        0 / pass              0 / pass
placed cells                     55,185                29,844 (the top's own)
SLVT share                       24.0%                 24.1%
idle power, SS / TT              12.56% / 4.57%        chip 14.53% / 7.09%
flat timing, SS func / FF hold   +30.6 / +6.5 ps       +12.2 / +6.0 ps (with the engines)
scan shift                       4 chains              35 chains
bench                            1,000 permille, no    1,000 permille, no missed slot,
                                 missed slot           latency 9 cycles (11 at most)
===============================  ====================  ======================================

The top's clock reaches its registers at 835.0 to 939.6 ps at SS (mean
857.7 ps), against the clock plan's aim of about 550 ps; that aim is not a
sign-off limit and stays open (the specification, section Clocks, resets and modes).

Hand-off views
--------------

``make handoff`` in the same clone wrote all 20 views (10 a level: GDS,
LEF, Liberty at SS, TT and FF, the netlist with and without supply pins,
SPEF, and the SDC of each mode) and its check passed::

    check_handoff: PASS, 20 views in build/handoff

The check found the engine's LEF, its three Liberty views and its GDS byte
for byte those that the top's sign-off run in ``make signoff`` read, both
levels' final databases and mode SDCs those that their sign-off runs read,
and no 256x128 in any view. The hand-off log gives the clock arrivals of the
integration notes ("Ebino-FCG integration", section Clocks): ``core_clk`` at
the top's registers 857.7 ps mean at SS (835.0 to 939.6), 678.8 at TT and
574.5 at FF; ``pclk`` 159.4, 119.0 and 96.3 ps.

Open at release
---------------

* The top's mutant check ('tool:' row), above.
* The top's clock insertion against the 550 ps aim, above.
* ``runs/signoff.csv`` holds both levels' figures of this build: the top's
  from a run of the sign-off command with ``--record`` on the same
  databases after ``make signoff`` (SIGNOFF OPEN, 28 checks passing, the
  mutant check open, the record check not applicable while it records), the
  engine's from the clean build's recorded run of the previous pass, whose
  figures this run's record check matched.
