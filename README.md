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

The engine is signed off: the sign-off command passes all of its checks on
the routed engine (SIGNOFF PASS, run again at commit 6e24f7a against the
locked outline). The top is not signed off. Its last routed and signed-off
layout (flow of commit febef09, RTL before commit 6048d50) is routed clean on
a power grid that meets its share of the drop and passes DRC, LVS,
equivalence, the RTL match and gate-level simulation, but misses setup,
hold, port register skew, clock pin slew and signal slew, and idles at 19.9%
of full load at SS; the sign-off command's verdict on it is SIGNOFF OPEN,
with every miss in `signoff/pending`.

Since then the top has a new lane skid buffer (commit 6048d50), clock gates,
and a new clock structure (one H-tree with delay chains at its branch roots
in place of some 1,800 leaf padding buffers), and its functional constraints
cut the scan inputs with a proved false path. This flow has been run to the
clock tree and into global route only: no layout of it has been routed or
signed off yet, and how the band placement should keep the lanes beside
their pins without congesting the band is open (run record "Top, fourth pass").
A sign-off run of the third pass's layout at this commit would no longer
match the RTL or the functional constraints.

## Targets and results

Engine figures come from the sign-off command on the engine built with the
flow of commit 449e96b (run record "Engine, second pass"), run again at commit
6e24f7a. Top figures come from the sign-off command on the top built from
synthesis with the flow of commit febef09 on those engine views
(run record "Top, third pass"), except where a row names the fourth pass. Own checks
ran on the same databases (`make check-*` commands, run by hand). Bench
figures come from the sign-off command's function checks at both levels.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup | 909 ps at SS | engine +10.3 ps; top -62.2 ps at SS on 283 of 8,338 endpoints (5.9 ns in all), 247 of them from `gain_ready` into the lanes' skid entries; flat -196.0 ps at SS on 305 endpoints (`scan_in[23]` into engine 5's first scan input) | engine met, top open |
| hold | met at SS and FF | engine +5.4 ps at SS, +6.8 ps at FF; top -182.7 ps at SS on 1 endpoint, -197.7 ps at FF on 117 (1.64 ns); flat -197.7 ps at FF on 130 endpoints | engine met, top open |
| throughput at ratio 8 | 1,000 permille | 1,000 (both benches) | met in simulation |
| missed slots | 0 | 0 (every run of both benches) | met in simulation |
| latency, update slot to pins | at most 14 cycles | 9 with no stall, 11 at most | met in simulation |
| top size, synthesized logic cells | at most 30,000 (20,000 planned) | 21,494 on the fourth pass's synthesis (buffers and ties aside; 22,731 cells in all), 29,531 on the third pass | met |
| top mutants | 85% (26 of 30) | 25 of 30 with the default seed, 28 of 30 with seed 2; the two new survivors need engine behaviour that the mutant proof cannot see (`signoff/pending`, 'tool:' row) | open |
| withdrawn 256x128 macro | absent | absent from the platform copy, both final netlists and both GDS | met |
| SLVT share | at most 25% | engine 24.0% of 55,200 cells, top 17.9% of 42,370 cells | met |
| idle power | at most 15% of full load | chip (8 engines and the top's own cells) 19.85% at SS, 12.95% at TT; engine alone 12.56% at SS, 4.57% at TT; the top's own cells idle at 66% of their full load, having no clock gates | open at SS |
| static IR drop | 0.8% engine, 2.2% top | engine 0.53% VDD, 0.63% VSS; top 1.79% VDD, 1.64% VSS, with the engines at their sign-off power of 70.9 mW each | met |
| DRC and LVS | clean | routing, DRC and LVS pass at both levels (ASAP7 has no device-level LVS deck: sign-off traces metal and vias to the cells' pins) | met |
| port register skew | 5% of the period (45.5 ps) | engine 31.0 ps; top 324.4 ps at SS from one lane register, 217 of 1,887 over | engine met, top open |
| clock pin slew | 60 ps at TT | engine 24.3 ps; top 136.9 ps on the six registers behind that buffer | engine met, top open |
| signal slew | 320 ps | engine met; top 6 pins over at SS, worst 761 ps | engine met, top open |
| top clock tree | registers at about 550 ps at SS, delay at branch roots | third pass: about 806 ps, about 1,800 padding buffers at leaves; fourth pass at the tree stage (placement estimate): 759 to 766 ps, 124 delay buffers in 10 branch chains, 69 clock gates within -30 to +13 ps of the engines | open |
| equivalence | final netlist equals synthesis and RTL | both levels prove equal to synthesis and to the RTL (engine 6,249 registers) | met |
| coverage | 90% of lines and branches | engine 99.3% lines, 98.8% branches; top passes | met |
| power at full load | none set | engine 70.9 mW, top 585 mW with its engines (sign-off workload at 909 ps, macros included) | measured |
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
on the placed engine and the top's netlist. It took 28 minutes on a clean
clone of commit a4f9f01 while a top run shared the machine.

`make signoff` builds both levels from the sources to GDS, with the ECO stage
of each (SLVT recovery on the routed database, `flow/common/eco.tcl`), runs
the sign-off command on each level and then the project's own checks:
`check-final` (no 256x128 in the final netlists and GDS), `check-slvt`,
`check-flat-timing` (the top with its eight engines in `sta`, both levels'
netlists and SPEF, SS and FF, both modes), `check-clock-figures` (insertion,
skew, port register skew and clock pin slew), `check-idle-power` (the engine
alone and the whole chip), `check-reset-x` (four-state reset of both levels),
`check-scan-shift` (the engine's 4 chains, then all 35 of the top with its
engines) and `check-scan-inputs` (every scan input reaches only scan
inputs of flops enabled by `scan_en`, which proves the functional false
path from `scan_in`). It takes several hours.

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
is held at 1; the scan shift simulation has no delays and shifts the two
clocks' chains one clock at a time; the chip's idle share adds the engine's
own run (its bench and window) to the top's, with the engines as black boxes
in the top's power analysis. `check-scan-shift` takes about 15 minutes for
the top.
