# Ebino-FCG

Ebino-FCG is the Doppler fading coefficient generator of a radio channel
emulator. Eight identical engine partitions each run six fading processes by
the block inverse-FFT method (Gaussian source, spectral shaper, 256-point
IFFT, frame memory, crossfade and linear interpolator), and the top holds an
APB4 slave on its own clock, the start, freeze and epoch timebase, and an 8x8
crossbar onto the output lanes. Each engine sustains one 16-bit I/Q gain per
core cycle at 1.1 GHz. The frame memory sits on `fakeram_256x64` macros, one
per process. The withdrawn 256x128 macro is removed from the build's copy of
the ASAP7 platform, and any instance of it fails the build.

![Top level after routing, eight engines in two rows around the band; spare cells in black](doc/ebino_fcg_routed.png)

Release 1.4 is release 1.3's layout with groups of spare cells added to both
levels as an ECO on the routed databases, so that a later logic fix can be
made in metal alone (the spare cell note "Spare cells"). The stage takes
free sites clear of the M2 wiring, ties every spare input, and routes only
the new tie nets, on M2 and M3. No cell of release 1.3 moves, and no
start net is routed again. The figures below come from the stage's last
runs (`make spare`, run record "Release 1.4") with the repository at the
commit that carries this README, on release 1.3's databases as `make leak`
makes them.

- Spares: the engine 682 in 44 groups (1.26% of its logic cells) with 88
  tie cells, the top 2,745 in 178 groups (9.41%) with 356 tie cells. Each
  group holds inverters and buffers of two strengths, NAND2, NOR2,
  AOI21/OAI21/AOI22, XOR2/XNOR2, AO22 and a scan flop, with a clock gate in
  every second group; the list is a hand-off view.
- Distance from a logic cell to the nearest group: the engine at most
  19.8 um (95th percentile 13.5); the top at most 33.6 um (23.0).
- Both spare configurations give SIGNOFF PASS, plain and `--release`
  (engine 29 and 30 checks, top 30 and 31), with nothing moved, removed
  or resized and M4 and up unchanged at both levels.
- Timing: engine setup at SS +30.39 ps (+30.49 in release 1.3), hold +27.73
  and +7.10 ps at SS and FF; top setup +13.78 ps (as in release 1.3), hold +26.91 ps at SS (shift mode, 0.002 ps under release 1.3) and +10.14 ps at FF (+10.09); flat timing of the chip +12.15
  ps setup at SS (+12.21), hold +7.23 and +6.07 ps.
- Idle power, frozen, in every state: the chip 10.67% of full load at SS
  and 6.58% at TT, the engine 8.30% and 3.98%; the spares add about 21 uW
  of leakage to the chip.
- Open (run record "Release 1.4"):
  - 2,221 of the top's logic cells (7.6%) in two spots of the band have no
    group within 20 um (up to 33.6 um), and 9 of its groups hold no flop:
    there the free sites lie under the M2 wiring of the lanes. `make
    check-spares` fails the top on this.
  - Setup falls 0.10 ps in the engine and 0.06 ps in flat timing, and the
    top's worst hold at SS (shift mode) 0.002 ps, from small couplings of
    tie wires to the worst paths' nets and clock nets. One placement was
    tried; others that keep groups clear of those wires were not run.
  - Idle share and full-load power rise by the spares' leakage (engine
    8.29% to 8.30% at SS, chip 10.65–10.66% to 10.67%).
  - The top's clock insertion, 857.8 ps mean at SS against the 550 ps aim
    of the clock plan (not a sign-off limit; the specification, section
    Clocks, resets and modes).
  - The recovery stage of release 1.3 does not restart when only a guard
    (a make variable) changes (design review R5-10). The spare stage does.
  - The four-state reset check (`make check-reset-x`, run record "Four-state
    reset with accesses") fails the top: a four-state simulation of the
    block never completes an APB access unless the two toggles of the
    crossing are set equal after reset. The request toggle
    `ebino_fcg.u_apb_slave.request_toggle` has no reset (so that an APB
    reset alone neither replays nor loses an access, design review DR-1) and
    the acknowledge toggle `ebino_fcg.u_core_regs.acknowledge_toggle` never
    leaves the unknown value with it. None of the 10 APB accesses of each of
    the check's three top runs is answered; with both toggles set equal in
    reset, the measure that the integration notes (section "Resets") give a
    chip's simulation, all 10 are. Silicon and two-state simulation are not
    affected. The row `check_reset_x:apb_access_after_reset` of
    `signoff/pending` lists it.

Release 1.3's sign-off records stand (SIGNOFF PASS on both recovery
configurations, plain and `--release`, run record "Release 1.3"). Its stage
script is unchanged, and its sign-off was not run again for release 1.4.

## Releases

Release 1.4 (run record "Release 1.4") adds spare cells for a later fix in
metal alone: the stage `flow/common/spare_cells.tcl` with
`flow/common/spare_finish.tcl` on each level's release 1.3 final database,
the plan `scripts/spare_plan.py`, the check and hand-off list
`scripts/check_spares.py` (`make check-spares`), and the spare
configurations (`signoff/fcg_engine_spare.toml`,
`signoff/ebino_fcg_spare.toml`) with their frozen tables and goals (the
spare cell note "Spare cells"). `make spare` makes it from release 1.3's
databases and runs its sign-off and own checks. `make handoff` writes its
views with each level's spare list.

Release 1.3 (commit 5c4513e, run record "Release 1.3") adds the leakage recovery: the
stage `flow/common/leak_recover.tcl` on each level's release 1.2 final
database, the recovery configurations (`signoff/fcg_engine_leakage.toml`,
`signoff/ebino_fcg_leakage.toml`) with their frozen tables and goals, and
`scripts/power_classes.py` (`make power-classes`), power by threshold class.
`make leak` makes it from release 1.2's databases and runs its sign-off and
own checks.

Release 1.2 (commit c22bbed, run record "Release 1.2") adds the idle
gating ECO: the patch `eco/idle_gate.patch`, the ECO stage of each level on
its released routed database (`flow/common/eco_idle.tcl`), which routes
only the nets that the edit touches, the ECO configurations with their
frozen tables and goals, the ECO benches (`tb/eco/`), the gate-hold proof
(`make check-gate-hold`) and two more frozen states of the idle-power check
(a stall held from before the freeze and a stall released in the freeze).
`rtl/` and the release flow are those of release 1.1, so `make` still
rebuilds release 1.1's databases, and `make eco` makes release 1.2 from
them.

Release 1.1 (commit d654582, run record "Release 1.1") adds to release 1.0 a top bench that
judges every held output in every cycle, the idle-power check of every
frozen state, and a corrected account of M7 over the engines in the
specification (run record "M7 over the engines"). Its RTL, flow scripts and
settings are those of release 1.0. The views for chip integration come from
`make handoff` ("Ebino-FCG integration").

Release 1.0 (commit 002e32f, run record "Release 1.0") is the design of the
clean `make signoff` above. Its top was SIGNOFF OPEN on the mutant check
(25 of 30), and its top's release run failed on that item.

To rebuild: `make signoff` (which ends with `make eco`, then `make leak`, then `make spare`), then `make handoff`, which writes release 1.4's views.

## Targets and results

Release 1.4's figures come from the sign-off command on the spare
configurations (plain and `--release` runs of both levels) and from the own
checks on the spare databases (results in `build/checks/spare/`), with the
repository at the commit that carries this README (the stage's scripts of
commit 2f10714; run record "Release 1.4"). Release 1.3's come from the
sign-off command on the recovery configurations and the own checks on the
recovered databases (`build/checks/leak/`), at commit 5c4513e. Release 1.2's figures come from the sign-off command on the ECO
configurations (`build/signoff/fcg_engine_eco`, `build/signoff/ebino_fcg_eco`)
and from the own checks on the ECO databases (`make eco`, results in
`build/checks/idle/`), run with the repository at commits 4d04d8f to 29c6b74. Release
1.1's come from the sign-off command on the main configurations and the own
checks on release 1.1's databases, at commit 137d510 (run record "Release
1.1"). Bench figures come from the sign-off command's function checks.

| target | limit | release 1.1 | release 1.2 | release 1.3 | release 1.4 | state |
|---|---|---|---|---|---|---|
| core clock, setup | 909 ps at SS | engine +30.6 ps; top +14.0 ps; flat timing of the top with its engines +12.2 ps | engine +30.5 ps; top +13.8 ps; flat +12.2 ps | engine +30.5 ps; top +13.8 ps; flat +12.2 ps (each as in release 1.2 to 0.01 ps) | engine +30.39 ps (0.10 under release 1.3); top +13.78 ps; flat +12.15 ps (0.06 under) | met; the 0.1 ps losses against release 1.3 open |
| hold | met at SS and FF | engine +27.6 ps at SS, +6.5 ps at FF; top +27.8 ps, +9.6 ps; flat +7.1 ps, +6.0 ps | engine +27.6 ps, +7.0 ps; top +27.8 ps, +10.1 ps; flat +7.2 ps, +6.1 ps | engine +27.6 ps, +7.0 ps; top +27.8 ps, +10.1 ps; flat +7.2 ps, +6.1 ps (each as in release 1.2) | engine +27.73 ps at SS, +7.10 ps at FF; top +26.91 ps (shift mode, 0.002 under release 1.3) and +10.14 ps; flat +7.23 ps, +6.07 ps | met |
| idle power | at most 15% of full load, in every frozen state | chip 14.53% at SS and 7.09% at TT with no stall or an epoch pending; 58.48% and 54.23% with every lane stalled, 20.02% and 12.98% with one | chip 14.53% to 14.55% at SS and 7.10% at TT in every state: no stall, epoch pending, every lane or one lane stalled, stall from before the freeze (every lane or one), stall released in the freeze; engine alone 12.56% to 12.58% at SS, 4.58% at TT | chip 10.65% to 10.66% at SS, 6.58% at TT in every state; engine 8.29%, 3.98% (aim 12.5%) | chip 10.67% at SS, 6.58% at TT in every state; engine 8.30%, 3.98% | met |
| throughput at ratio 8 | 1,000 permille | 1,000 (both benches, which fail below it) | 1,000 (release and ECO benches) | 1,000 (both recovery sign-offs) | 1,000 (both spare sign-offs) | met in simulation |
| missed slots | 0 | 0 | 0 (every run of every bench) | 0 (both recovery sign-offs) | 0 (both spare sign-offs) | met in simulation |
| latency, update slot to pins | at most 14 cycles | 9 with no stall, 11 at most | 9 with no stall, 11 at most | 11 at most (top's sign-off goal) | 11 at most (top's sign-off goal) | met in simulation |
| top size, synthesized logic cells | at most 30,000, the sign-off ceiling (the `cells` setting of 20,000 in `signoff/ebino_fcg.limits.toml` times the sign-off size ratio of 1.5); the specification's estimate is 10,000 (section Area and power budget) | 21,494 (buffers and ties aside) | 21,502 (buffers and ties aside; 22,739 cells in all) | unchanged | unchanged (the spares are added after synthesis) | under the ceiling; about twice the estimate |
| engine size, synthesized logic cells | at most 78,000, the sign-off ceiling (the `cells` setting of 52,000 in `signoff/fcg_engine.limits.toml` times 1.5); the specification's estimate is 26,000 (section Area and power budget) | 54,045 at P = 6 (the first synthesis; the specification, section Sizing) | not counted again | not counted again | not counted again (the spares are added after synthesis) | under the ceiling; about twice the estimate |
| chip size, synthesized logic cells | about 218,000 (the requirements' estimate, not a limit) | 453,854: eight engines of 54,045 and the top's 21,494 | not counted again | not counted again | not counted again | about twice the estimate |
| mutants | 85% (26 of 30) | top 26 of 30 (survivors 0, 3, 7 and 15: design review, section Known weaknesses of the top bench); engine 30 | top 26 (the same four survivors), control 17 of 20 (the same three as release 1.1, numbered 102, 105 and 109 in this draw) of 30; engine 29 of 30 (survivor 16, the new ``stages_busy`` term stuck at 1, which only keeps the gate open: design review R4-8), control 18 of 20 | unchanged RTL: top 26 of 30, control 17 of 20; engine 29 of 30, control 18 of 20 (recovery sign-offs) | unchanged RTL: top 26 of 30, control 17 of 20; engine 29 of 30, control 18 of 20 (spare sign-offs) | met |
| withdrawn 256x128 macro | absent | absent | absent from the patched synthesis, both ECO netlists and both ECO GDS | absent from both recovered netlists and GDS | absent from both netlists and GDS | met |
| SLVT share | at most 25% | engine 24.0% of 55,185 cells; top 24.1% of 29,844 | engine 24.0% of 55,192; top 24.1% of 29,852 | engine 8.0%; top 8.4% | engine 7.9%; top 7.6% | met |
| static IR drop | 0.8% engine, 2.2% top | engine 0.53% VDD, 0.63% VSS; top 1.71% VDD, 1.64% VSS | engine 0.63%; top 1.71% | engine 0.63%; top 1.70% | engine 0.63%; top 1.70% | met |
| DRC and LVS | clean | 0 violations and LVS pass at both levels | 0 violations and LVS pass at both levels | 0 violations and LVS pass at both levels | 0 violations and LVS pass at both levels | met |
| port register skew | 5% of the period (45.5 ps) | engine 31.4 ps; top 21.9 ps | engine 31.4 ps; top 21.9 ps | engine 31.4 ps; top 21.9 ps | engine 31.3 ps; top 21.9 ps | met |
| clock pin slew | 60 ps at TT | engine 22.7 ps; top 53.6 ps | engine 22.7 ps; top 53.6 ps | engine 22.7 ps; top 53.6 ps | engine 22.8 ps; top 53.6 ps | met |
| top clock tree | registers at about 550 ps at SS | mean 857.7 ps, skew 104.7 ps | mean 857.7 ps, skew 104.7 ps | skew 104.7 ps, tree unchanged | mean 857.8 ps, skew 104.7 ps | delay at roots met, insertion open |
| equivalence | final netlist equals synthesis and RTL | both levels | both ECO netlists equal the patched RTL's synthesis and the patched RTL | both recovered netlists equal the patched RTL's synthesis | both netlists equal the patched RTL's synthesis (spares are new cells on no path) | met |
| coverage | 90% of lines and branches | engine 99.3%, 98.8%; top 98.6%, 98.2% | engine 99.3%, 98.8%; top 98.6%, 98.2% | unchanged | unchanged | met |
| ECO footprint | ECO goals | none | engine 7 cells added, 0 moved, 23 nets routed again; top 8, 0, 25 | engine 15,654 swaps, top 7,010; nothing added, moved or routed again | engine 770 cells added (682 spares, 88 ties), 0 moved, 88 new tie nets; top 3,101, 0, 356 | met |
| scan shift, 35 chains | every chain shifts | engine 4 chains; top all 35 | engine 4 chains (1,944 core_clk cycles), with the ready copy as a copy of `ready_flag`; top all 35 chains (2,352 core_clk and 489 pclk cycles) | engine 4 chains; top all 35 | engine 4 chains; top all 35 (spare flops on no chain) | met |
| four-state reset (Icarus) | no control output unknown after reset | passed with idle inputs, the check's only case then | passed with idle inputs | passed with idle inputs | engine passes with a config write and read, a run and a second reset; top: control outputs known, but 0 of 10 APB accesses answered in each of three runs (resets together, core first, APB first), 10 of 10 with the crossing's toggles set equal in reset | engine met; top open |
| spare cells | about 1% of logic cells or more; a group within 20 um of every logic cell | none | none | none | engine 682 (1.26%), at most 19.8 um; top 2,745 (9.41%), at most 33.6 um, 2,221 cells beyond 20 um | engine met; top open |
| engine die | from synthesis at 54% | 148.5 um square, core 146.34 um | unchanged | unchanged | unchanged | as planned |
| top die | from the engine | 677.8 x 341.3 um | unchanged | unchanged | unchanged | as planned |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.1's) |
| `eco/` | the RTL patch of the functional ECO of release 1.2 |
| `models/` | simulation models of the two macros that ship none |
| `tb/` | the engine and top testbenches, and in `tb/eco/` those of the ECO |
| `model/` | the bit-accurate reference model, which writes `tests/cases/` |
| `tests/` | golden cases, bad inputs for our own checks, unit tests |
| `flow/` | ORFS settings, constraints by mode and the Tcl hooks of each level |
| `scripts/` | platform copy and the project's own checks |
| `signoff/` | sign-off configuration of each level, with the locked limits |
| `doc/` | specification, interface, design review, layout pictures |
| `runs/` | run table and run records |

## Tools

The build needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD and its `sta`, KLayout, Verilator, Icarus Verilog,
Python 3 with NumPy, and the machine's
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off.

## Use

The test command, which CI runs:

    $ make ci

It runs the function checks of both levels (bench, coverage, mutants), the
lock, design, bench and coverage checks of both ECO configurations on the
patched RTL (which runs the ECO benches), the engine through placement with
its holding checks (constraints, macros, supplies, floorplan and scan
targets), and the early sign-off of both levels on the placed engine and the
top's netlist. The ECO configurations' layout checks are left to `make eco`. The
recovery configurations judge the same RTL as the ECO configurations, so
CI runs none of their checks: all of them are left to `make leak`. The
spare configurations judge the same RTL again, and their checks are left to
`make spare`.
It took 15 minutes on a clean clone of commit 3cb4275 with an empty HOME,
while a sign-off run of the top shared the machine (11 minutes for release
1.1's, without the ECO configurations).

`make signoff` builds both levels from the sources to GDS, with the ECO stage
of each on the routed database (`flow/common/eco.tcl`: SLVT recovery, then
threshold swaps for setup and for hold, which need no routing, then, with
`ECO_ROUTE = 1` and only where the swaps leave a miss, port buffers,
repeaters (at the top, at a channel's mouth on nets that pass an engine row,
and halfway along nets whose extracted slew passes the repair's threshold;
`flow/common/channel_repeaters.tcl`), slew repair, setup sizing and hold
buffers, after which every net is routed again from its guide; the top
takes two rounds), runs
the sign-off command on each level and then the project's own checks:
`check-final` (no 256x128 in the final netlists and GDS), `check-slvt`,
`check-flat-timing` (the top with its eight engines in `sta`, both levels'
netlists and SPEF, SS and FF, both modes), `check-clock-figures` (insertion,
skew, port register skew and clock pin slew), `check-idle-power` (the engine
alone and the whole chip), `check-reset-x` (four-state simulation of each
level's RTL from an unknown state: no control output unknown after its
reset, and then every access answered within the specification's bound
with the right data: at the engine a config write and read, a run and a
second reset with a read after it; at the top three runs, the resets
together, the core's first and the APB's first, each with ten APB
accesses, a run to gains on every lane and a reset of each side alone in
it, and a fourth run with the crossing's toggles set equal in reset; the
top's three runs fail),
`check-scan-shift` (the engine's 4 chains, then all 35 of the top with its
engines) and `check-scan-inputs` (every scan input reaches only scan
inputs of flops enabled by `scan_en`, which proves the functional false
path from `scan_in`). From an empty build folder it took about 8 hours on
the machine that made release 1.0 (the engine about 2 hours on 8 threads,
the top about 4.5 hours on 12, its two ECO rounds with their full detailed
routes 2.5 hours of that, then sign-off and the own checks about an hour).
These times hold for that machine only: a slower machine of the same kind
took 3.5 hours for the engine alone. Each stage keeps its database, so a
stopped run goes on from the last stage it finished.

`make signoff` then runs `make eco`, the functional ECO of release 1.2:
it applies `eco/idle_gate.patch` to a copy of the RTL (`build/eco/rtl`),
synthesizes that copy with the release's synthesis script as the
equivalence reference, runs the ECO stage of the engine on its released
routed database, writes the engine's views, runs the ECO stage of the top on
its released routed database with those views, runs the sign-off command on
`signoff/fcg_engine_eco.toml` and `signoff/ebino_fcg_eco.toml`, and then the
own checks on the ECO databases (the same list with `check-gate-hold`, each
with `FINAL_VARIANT=idle` and its results in `build/checks/idle/`). Each ECO
stage (`flow/common/eco_idle.tcl`) routes only the nets that the edit
touches (the ECO note "Idle gating ECO"). On the machine that made release
1.2 the engine's stage took about 10 minutes and the top's about 20, each
with two runs of the stage, and their sign-off runs 17 and 35 minutes.

`make signoff` ends with `make leak`, the leakage recovery of release 1.3:
a run of release 1.2's sign-off parasitics check alone on each level, the
recovery stage of the engine and then, on the recovered engine's views, of
the top (on the machine that made release 1.3, 11 and 14 minutes on 8 threads, the engine's views among them), the
sign-off command on both recovery configurations and the own checks with
`FINAL_VARIANT=leak` (results in `build/checks/leak/`), `make
power-classes` among them.

`make signoff` ends with `make spare`, the spare cells of release 1.4: a
run of release 1.3's sign-off parasitics check alone on each level, the
spare stage of the engine (two sessions, about 20 minutes on 8 threads,
then its final report and GDS) and, on the engine's views, of the top
(about 27 minutes on 8 threads with its report and GDS), the sign-off command on
both spare configurations and the own checks with `FINAL_VARIANT=spare`
(results in `build/checks/spare/`), `make check-spares` among them, which
fails the top (section Targets and results).

`make handoff` then writes the views that chip integration receives (GDS,
LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF,
the SDC of each mode and the spare list) for both levels into `build/handoff/`, and checks
them ("Ebino-FCG integration"). `make test-checks` shows each own check
failing on a bad input (run record "Negative tests of the checks"), and
`make model-check` runs the reference model's checks (schedule, rate, flow control and golden
cases). Stages restart when the content of
their scripts and settings changes (`flow/common/restart_stages.sh`).

Known gaps of the own checks: `check-reset-x` simulates the RTL only, where
an `if` on an unknown value takes its else branch, so it can miss an unknown
that a gate netlist shows (the RTL holds `pready` low where, by reading the
logic, a netlist makes it unknown), and no gate netlist is simulated from an unknown state; flat timing in shift mode leaves `scan_en`
free, because OpenSTA passes no clock edge through an ICG whose test enable
is held at 1; the scan shift simulation gives every register a 10 ps
clock-to-output delay and no other delay, so it checks chain order and
length but not hold, and it shifts the two clocks' chains one clock at a time; the chip's idle share adds the engine's
own run (its bench and window) to the top's, with the engines as black boxes
in the top's power analysis, and a stalled engine takes the figure of the
engine's own run of the same state; `check-scan-shift` accepts a scan flop
off the chains only as a copy of a chain flop (the ECO engine's ready copy),
with the same clock, data, scan input and scan enable, and counts the spare
flops of release 1.4 (named `spare_gNNN_*`) apart, as the scan input, clock
and flat timing checks do; the spare check measures the distance to a
group's centre, and gives the distance to each type's nearest spare without
judging it. The ECO stage routes
the touched nets against obstructions in place of the held nets' wiring, and
the router does not see every spacing rule against those: the stage checks
the areas of the routed nets afterwards and routes again where it finds a
fault, and sign-off's routing and DRC checks judge the whole layout. `check-scan-shift` takes about 20 minutes for
the top.
