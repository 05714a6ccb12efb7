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

![Top level after routing, eight engines in two rows around the band](doc/ebino_fcg_routed.png)

Release 1.1 keeps the layout of release 1.0. The figures below come from
the databases of one `make signoff` in a clean clone with an empty build
folder, which built both levels from their sources to GDS and ran its ECO
rounds and everything after them on commit d8526de (run record "Top, tenth
pass: the clean build"), and from the sign-off command and the own checks
run again on those databases with the repository at commit 137d510, whose
top bench and idle-power check are new (run record "Release 1.1").

- The sign-off command passes at both levels. The engine: SIGNOFF PASS (29
  checks), setup +30.6 ps at SS, hold +6.5 ps at FF. The top: SIGNOFF PASS (30 checks),
  setup +14.0 ps at SS, hold +9.6 ps at FF, port register skew 21.9 ps,
  clock pin slew 53.6 ps at TT, IR drop 1.71% VDD and 1.64% VSS, 26 of 30
  mutants caught (bar 26). The `--release`
  runs give SIGNOFF PASS at both levels as well.
- The design is not signed off, because one target that the command does
  not measure is missed. Frozen with a stalled lane (`gain_ready` low), the
  engine behind that lane keeps its root clock gate open, and the chip
  idles at 58.48% of its full-load standard-cell power at SS with every
  lane stalled and 20.02% with one, against 15%. `make check-idle-power`
  fails on it, and it stands in `signoff/pending`. The fix will follow as an
  ECO on the released databases. Frozen with no stall, with or without an
  epoch pending, the chip idles at 14.53% at SS and 7.09% at TT.
- The other own checks pass on both levels: flat timing of the top with its
  eight engines (+12.2 ps setup at SS, +6.0 ps hold at FF), clock figures,
  the four-state reset check, scan shift through all 35 chains, the SLVT
  share (24.0% engine, 24.1% top), the scan-input check and the absence of
  the 256x128 macro.
- Open besides: the top's clock insertion, 857.7 ps mean at SS against the
  550 ps aim of the clock plan (not a sign-off limit; the specification,
  section Clocks, resets and modes).

## Releases

Release 1.1 (commit d654582, run record "Release 1.1") adds to release 1.0 a top bench that
judges every held output in every cycle, the idle-power check of every
frozen state, and a corrected account of M7 over the engines in the
specification (run record "M7 over the engines"). Its RTL, flow scripts and
settings are those of release 1.0. The views for chip integration come from
`make handoff` ("Ebino-FCG integration").

Release 1.0 (commit 002e32f, run record "Release 1.0") is the design of the
clean `make signoff` above. Its top was SIGNOFF OPEN on the mutant check
(25 of 30), and its top's release run failed on that item.

To rebuild: `make signoff`, then `make handoff`.

## Targets and results

Engine and top figures come from the sign-off command on the databases of
the clean `make signoff` above, run at commit 137d510 (`build/signoff/`),
and from the project's own checks on the same databases (`make check-*`).
Bench figures come from the sign-off command's function checks at both
levels.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup | 909 ps at SS | engine +30.6 ps; top +14.0 ps at SS (+23.9 ps at the lane outputs); flat timing of the top with its engines +12.2 ps | met |
| hold | met at SS and FF | engine +27.6 ps at SS, +6.5 ps at FF; top +27.8 ps at SS, +9.6 ps at FF, in both modes; flat timing +7.1 ps at SS, +6.0 ps at FF | met |
| throughput at ratio 8 | 1,000 permille | 1,000 (both benches, which fail below it) | met in simulation |
| missed slots | 0 | 0 (every run of both benches) | met in simulation |
| latency, update slot to pins | at most 14 cycles | 9 with no stall, 11 at most | met in simulation |
| top size, synthesized logic cells | at most 30,000 (20,000 planned) | 21,494 (buffers and ties aside; 22,731 cells in all) | met |
| top mutants | 85% (26 of 30) | 26 of 30 with the default seed (survivors 0, 3, 7 and 15, which no legal bench run brings to a pin: design review, section Known weaknesses of the top bench), 29 with seed 2, 28 with seed 3 | met |
| withdrawn 256x128 macro | absent | absent from the platform copy, both final netlists and both GDS | met |
| SLVT share | at most 25% | engine 24.0% of 55,185 cells; top 24.1% of 29,844 cells | met |
| idle power | at most 15% of full load, in every frozen state | chip (8 engines and the top's own cells) 14.53% at SS and 7.09% at TT with no stall, the same with an epoch pending; 58.48% at SS and 54.23% at TT with every lane stalled, 20.02% at SS and 12.98% at TT with one; engine alone 12.56%, 12.55% and 61.91% at SS | open (stalled lane) |
| static IR drop | 0.8% engine, 2.2% top | engine 0.53% VDD, 0.63% VSS; top 1.71% VDD, 1.64% VSS | met |
| DRC and LVS | clean | DRC (0 violations) and LVS pass at both levels (ASAP7 has no device-level LVS deck: sign-off traces metal and vias to the cells' pins) | met |
| port register skew | 5% of the period (45.5 ps) | engine 31.4 ps; top 21.9 ps at SS | met |
| clock pin slew | 60 ps at TT | engine 22.7 ps; top 53.6 ps | met |
| signal slew | 320 ps | met at every corner at both levels; top worst 268.2 ps | met |
| top clock tree | registers at about 550 ps at SS, delay at branch roots | top registers 835.0 to 939.6 ps at SS (mean 857.7 ps, skew 104.7 ps), engine pins 463.4 to 491.2 ps, engine registers 785.9 to 908.3 ps; in the final netlist 10 trunk buffers, 14 branch-root and feed buffers, 121 delay cells at the branch roots, 114 buffers that the tree builder put below them, 246 dummy loads of the tree builder (`clkload*`) and 69 clock gates (the third pass had about 2,400 padding buffers at the leaves) | delay at roots met, insertion open |
| equivalence | final netlist equals synthesis and RTL | both levels prove equal to synthesis and to the RTL | met |
| coverage | 90% of lines and branches | engine 99.3% lines, 98.8% branches; top 98.6% lines, 98.2% branches | met |
| scan shift, 35 chains | every chain shifts | engine: 4 chains (1,944 core_clk cycles); top: all 35 chains with their stitched lengths (2,352 core_clk and 489 pclk cycles); the simulation's registers have a 10 ps clock-to-output delay, without which the top's chains 32 and 33 read short by a clock race (run record "Top, seventh pass") | met |
| engine die | from synthesis at 54% | 148.5 um square, core 146.34 um | as planned |
| top die | from the engine | 677.8 x 341.3 um | as planned |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two macros that ship none |
| `tb/` | the engine and top testbenches |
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
engine through placement with its holding checks (constraints, macros,
supplies, floorplan and scan targets), and the early sign-off of both levels
on the placed engine and the top's netlist. It took 11 minutes on a clean
clone of commit d654582 with an empty HOME while other runs shared the
machine.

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
alone and the whole chip), `check-reset-x` (four-state reset of both levels),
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

`make handoff` then writes the views that chip integration receives (GDS,
LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF
and the SDC of each mode) for both levels into `build/handoff/`, and checks
them ("Ebino-FCG integration"). `make test-checks` shows each own check
failing on a bad input (run record "Negative tests of the checks"), and
`make model-check` runs the reference model's checks (schedule, rate, flow control and golden
cases). Stages restart when the content of
their scripts and settings changes (`flow/common/restart_stages.sh`).

Known gaps of the own checks: flat timing in shift mode leaves `scan_en`
free, because OpenSTA passes no clock edge through an ICG whose test enable
is held at 1; the scan shift simulation gives every register a 10 ps
clock-to-output delay and no other delay, so it checks chain order and
length but not hold, and it shifts the two clocks' chains one clock at a time; the chip's idle share adds the engine's
own run (its bench and window) to the top's, with the engines as black boxes
in the top's power analysis, and a stalled engine takes the figure of the
engine's own stall run, whose `out_ready` falls in the freeze cycle. `check-scan-shift` takes about 20 minutes for
the top.
