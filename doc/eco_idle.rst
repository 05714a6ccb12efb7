Idle gating ECO (release 1.2)
=============================

Release 1.2 is release 1.1's layout with one functional change at each
level, made as an ECO on the released routed databases. Frozen with a
stalled lane, release 1.1 idled at 58.48% of its full-load standard-cell
power at SS (run record "Release 1.1"), against the 15% that the
requirements allow in every frozen state. With the change the frozen chip
idles at the same share whether its lanes are stalled or not.

Cause
-----

The update unit moves its stages U to U+4 and the output register only
while ``ready_flag`` (``out_ready`` registered at the engine's edge) is
high, and holds their valid flags while it is low. Those flags open the
engine's root clock gate through ``pipeline_busy`` and the direct
``out_valid`` term of ``gate_enable``, so a stalled engine kept its gate
open although no register behind the flags could change. At the top, the
crossbar loads each engine's band gain and process registers on
``out_valid``, and synthesis turns that load enable into one clock gate per
engine, which stayed open for a stalled engine too.

Change
------

The patch ``eco/idle_gate.patch`` changes three RTL files. ``make eco-rtl``
applies it to a copy in ``build/eco/rtl``, so ``rtl/`` stays release 1.1's
and ``make`` still rebuilds the released databases.

================  ==============================================================
file              change
================  ==============================================================
fcg_update.sv     ``pipeline_busy`` takes the stage valids and ``out_valid``
                  only with ``ready``: ``(ready && stages_busy) || read side``
fcg_engine.sv     the ``out_valid`` term of ``gate_enable`` becomes
                  ``out_valid & ready_flag``
fcg_crossbar.sv   ``band_gain`` and ``band_proc`` load on ``take``
                  (``out_valid & ready_sent``) instead of ``out_valid``
================  ==============================================================

With ``ready_flag`` high the enable is exactly release 1.1's, so the change
acts only in cycles with ``ready_flag`` low. In those cycles every register
that the stage terms stand for holds anyway, since each loads only under
``ready``, and so do ``issue``, ``update_count``, ``late_count`` and the
write-back of the process state, which need ``issue_now`` or ``ready``. The
read side, the frame producer, the configuration unit and every pulse flag
keep their own terms and see the same edges as before. ``ready_flag`` is an
ungated register, so the gate opens in the first cycle in which it is high,
which is the cycle whose edge moves the stages in release 1.1 as well. The
gain stream and its timing are unchanged, and so is the lane latency.

What the shut gate stops in addition are the read phase ring, the read
address pipeline and the fill and store data registers. Each is read only
behind a valid flag that is low in those cycles, and release 1.1 already
stops them whenever its own gate shuts in a freeze without a stall.

At the top the band registers now keep the last accepted word instead of
the last offered one. They are read only by the lane muxes, whose lane
register reaches the skid buffer only on a push, which follows ``take``.

Review
------

A reader with no part in the change worked the cases of the design review's
rows R4-1 to R4-8 before the patch was written. None showed a functional
fault. R4-4 showed that the planned physical form, six gates on
``ready_flag``'s own QN, would miss setup at the root gate, and the layout
takes ready from a copy of the register instead (see Engine below).

Proofs and tests
----------------

===========================  ==============================================================
check                        result
===========================  ==============================================================
``make check-gate-hold``     every gated register that can change in a cycle with the
                             patched enable low can also change with release 1.1's enable
                             low (162 of 319 either way, over any register state); with
                             ``ready_flag`` and every other term low, the 77 stage, output
                             and process registers of the update unit hold; the patched
                             crossbar equals release 1.1's at every output and skid entry
                             (SBY, k-induction at depth 10). Each of three bad inputs fails it.
ECO benches                  ``tb/eco/fcg_engine_eco_tb.sv`` (11 runs) and
                             ``tb/eco/ebino_fcg_eco_tb.sv`` (12 runs), extra benches of the
                             ECO configurations: stall from before the freeze, stall released
                             in the freeze, ready toggling in the wake-up cycles, each reset,
                             start, freeze release, epoch and configuration access during a
                             stall with the gate shut, one lane and every lane stalled. Every
                             gain is checked against the model, with the latency bound and
                             the throughput. All pass on the patched and on release 1.1's RTL.
locked benches               every run of release 1.1 passes on the patched RTL and on the
                             ECO netlists (sign-off's bench and gatesim)
``make check-idle-power``    every frozen state at SS and TT, engine and chip (Results)
===========================  ==============================================================

The gate-hold proof reads any register state, so its shut-cycle sets are
larger than what the design reaches, and about half the gated registers lie
in them under either enable. What fails on a stage register that moves
while stalled is the second part, the proof that the stage registers hold.

Engine
------

The root gate's enable is an OR of its terms, so putting ``term &
ready`` in place of a stage term on every branch by which that term reaches
the enable, and on no other, gives exactly the patched enable whatever the
gates of the cone. ``flow/common/eco_idle_edit.tcl`` finds the branches:
the 24 cells of the enable's 61-cell cone that feed nothing else, and the
inputs of those cells whose nets come from a stage register through
buffers and inverters. The six stage terms enter them on seven pins. A
stage register that reached the enable through a shared gate would stop
the step. Each stage register gets one gate that takes its QN and the
inverse of ready, a NOR2x2 where the branch carries the term and an OR2x2
where it carries the inverse.

Ready comes from a copy of ``ready_flag``, an SDFHx4 on the same clock net,
data, scan input and scan enable, placed beside it. The register's own QN
is an SDFHx1 output 30 to 40 um from the stage registers on a path with
40.3 ps of slack into a stage clock gate, and the tries that led to the
copy are in the run record "Release 1.2". The copy is a new sink of the
ungated clock net beside ``ready_flag``, which the ECO configuration lists
as the one exception to the frozen clock tree. The copy shifts with
``ready_flag`` in scan, so the chains are unchanged.

Top
---

Each engine's band registers have one clock gate (``u_crossbar/_827_`` to
``_834_``) whose enable is the engine's ``out_valid`` pin. An AND2x2 of
``out_valid`` and ``ready_sent`` (the inverter output of the register's QN)
now drives it. The AND2 stands beside the gate, since placed between its
pins' cells it pulled the inverter's wire out over the engine row (445 ps
of slew at SS on the first top run).

Routing
-------

The ECO stage (``flow/common/eco_idle.tcl``) reads the released routed
database, edits, legalizes the new cells with every start cell locked, and
routes only the nets whose pins the edit changes. A plain detailed route of
the released database assigns tracks to every net and stopped on a pin of
an untouched net that had no access point, so every other signal net is
held while the touched nets are routed: its wiring becomes routing
obstructions of the same shapes, its pins come off for the routing, and it
becomes special, which global and detailed routing leave alone. Afterwards
each held net gets its pins and its own wiring back from a copy of the
database written before the routing. The router's own check then runs on
the areas of the routed nets in a session of its own. A fault between a
routed net and a held one, which the router does not see against the
obstructions, makes the stage run again with both nets routed
(``eco_reroute.txt``).

=================================  ===========  ===========
figure                             engine       top
=================================  ===========  ===========
cells added (fill aside)           7            8
start cells moved or removed       0            0
fill cells added around the edit   9            24
nets routed again                  23           25
of them touched by the edit        22           24
held nets in a spacing fault       1            1
runs of the stage                  2            2
=================================  ===========  ===========

The goals of the ECO configurations are these figures: ``cells_added`` at
most 7 and 8, ``cells_moved`` 0, ``nets_rerouted`` at most 23 and 25. The
sign-off command counts the same figures from the start database and the
final one.

Results
-------

Idle power, the standard-cell share of full load from ``make
check-idle-power`` on the ECO databases (``build/checks/idle/``). The chip
adds the top's own cells to eight engines, each taking the engine's figure
for the state it is in. Release 1.1's figures are those of its run record.

==========================================  ================  ================  ================  ================
frozen state                                engine SS         engine TT         chip SS           chip TT
==========================================  ================  ================  ================  ================
no epoch, ready high                        12.58% (12.56%)   4.58% (4.57%)     14.53% (14.53%)   7.10% (7.09%)
epoch pending                               12.56% (12.55%)   4.58% (4.57%)     14.53% (14.53%)   7.10% (7.09%)
every lane stalled from the freeze          12.57% (61.91%)   4.58% (57.69%)    14.53% (58.48%)   7.10% (54.23%)
one lane stalled from the freeze                                                14.53% (20.02%)   7.10% (12.98%)
stall from before the freeze, every lane    12.58% (61.92%)   4.58% (57.70%)    14.55% (58.50%)   7.10% (54.24%)
stall from before the freeze, one lane                                          14.54% (20.02%)   7.10% (12.98%)
stall released in the freeze                12.57% (12.56%)   4.58% (4.57%)     14.54% (14.53%)   7.10% (7.09%)
==========================================  ================  ================  ================  ================

Figures in parentheses are release 1.1's databases in the same state. A
stall released in the freeze already idled within the limit in release 1.1,
because its gate shut once the held gains had drained. The chip's SS figure
keeps the 0.45 points of margin that the state with no stall had before.

The other figures of release 1.1 hold (run record "Release 1.2"):

=====================================  =====================  =====================
figure                                 release 1.1            release 1.2
=====================================  =====================  =====================
engine setup at SS, hold at FF         +30.6 ps, +6.5 ps      +30.5 ps, +7.0 ps
top setup at SS, hold at FF            +14.0 ps, +9.6 ps      +13.8 ps, +10.1 ps
flat timing, setup SS, hold FF         +12.2 ps, +6.0 ps      +12.2 ps, +6.1 ps
engine IR drop                         0.63%                  0.63%
top IR drop                            1.71%                  1.71%
top port register skew, clock slew     21.9 ps, 53.6 ps       21.9 ps, 53.6 ps
top mutants, control                   26, 17 of 20           26, 17 of 20
top register insertion at SS           857.7 ps mean          857.7 ps mean
SLVT share, engine and top             24.0%, 24.1%           24.0%, 24.1%
engine mutants, control                30, 17 of 20           29, 18 of 20
=====================================  =====================  =====================

The engine's one surviving mutant of the default draw, 16, holds the new
``stages_busy`` term at 1. It changes no pin, only the power of a freeze,
and no bench can show it (design review R4-8). The idle-power check fails on
it: the patched engine synthesized with that change idles at 23.00% at TT
with no stall, against 4.65% without it (``make test-checks``). The two control
survivors, 90 (divider) and 104 (``fetching``), survive release 1.1's
benches too. The ECO benches catch control mutant 97 (start stuck at 0 in
``stage1_refresh``), which release 1.1's engine bench let through.

Not done
--------

* The ready copy is a scan register off the chains that loads what
  ``ready_flag`` loads, so a fault on the copy's own path is seen only
  through the gate's enable. The project has no ATPG.
* The ECO benches repeat about 300 lines of the locked benches' monitors,
  because those benches are locked and cannot be split into shared files.
* The chip's idle figures add engine runs to the top's run, as in release
  1.1, with the engines as black boxes in the top's power analysis.
* The ECO stage repeats the loading and timing report of the release's
  ECO script (``flow/common/eco.tcl``), which is a stage input of release
  1.1 and would restart its stages if it were split.
* ``make test-checks`` was not run as a whole on release 1.2 (run record
  "Negative tests of the checks", section Release 1.2).
