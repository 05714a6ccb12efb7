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

The engine is signed off: the sign-off command passes all of its checks
(SIGNOFF PASS, recorded in `runs/signoff.csv`) on the engine that the
current flow builds from an empty build folder (a clean `make signoff` from
a clone of commit 0acbc40, stopped by hand in the top's detailed route; the
later commits change only steps of the top's ECO): setup +30.6 ps, hold +6.5 ps.
The project's own engine checks pass on it as well (flat timing, SLVT
24.0%, clock figures; run record "Top, ninth pass").

The top is not signed off. Its latest layout (ninth pass, eco_rt6) is the
sixth pass's placement and tree (r3: each lane in a region under its pins,
one H-tree with delay chains at its branch roots, 69 clock gates, the wide
leaves behind one core-register gate split into a binary tree, the lane
outputs' long wires off M2 and M3 in the channels) after five routed ECO
rounds, the last two with the repeater steps of commits 0acbc40 (a repeater
at a channel's mouth on a net that passes an engine row, such as lane 5's
ready input) and 567f97a (a repeater halfway along a net whose extracted
slew passes the repair's threshold). It was built on the views of the
engine of commit 449e96b's flow, not on the engine above.
The sign-off command's full run on it, recorded (`build/signoff_rt6rec`,
commit 567f97a), gives SIGNOFF OPEN: 28 checks pass, DRC and LVS among
them, and the only open item is the mutant check on its 'tool:' row (25 of
30; `signoff/pending`). Setup passes at every corner in both modes (+26.3 ps
at SS; the eighth pass missed by 8.4 ps on 7 registers of lane 5), hold
passes (+8.8 ps at FF), no pin is over the slew limit (eighth pass: one at
381.5 ps), and IR drop is 1.71% on VDD and 1.64% on VSS.

What stands between this and a signed-off chip: the top has to be built
again on the current engine by one clean `make signoff` (the clean run of
this pass routed and signed off the engine, and was stopped in the top's
detailed route to free memory for the sign-off of eco_rt6; its folder holds
every stage up to the top's global route); the mutant check's 'tool:' row;
flat timing of the top with its engines, which misses setup by 0.1 ps on one
endpoint (the configuration's write data into engine 7, whose pin the
band's last buffer reaches with 361 ps of slew; `signoff/pending`); and the
top's clock insertion, about 859 ps at SS against the 550 ps aim.

The top's figures come from runs by hand of the flow (tree and routing of
commits 209ba91 to 958b385, ECO of commits ccf4ed4, 06995c6, 0acbc40 and
567f97a) on the views of the engine of commit 449e96b's flow.

## Targets and results

Engine figures come from the sign-off command on the engine of the clean
build (commit 0acbc40, run record "Top, ninth pass"), recorded in
`runs/signoff.csv`, and from the project's engine checks on it. Top figures
come from the sign-off command's recorded run on the ninth pass
(eco_rt6, `build/signoff_rt6rec`, run at commit 567f97a) and from the
project's own checks on the same databases (`make check-*`, run by hand,
with the engine of commit 449e96b's flow, whose own checks are in run record
"Engine, second pass"). Bench figures come from the sign-off command's
function checks at both levels.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup | 909 ps at SS | engine +30.6 ps; top +26.3 ps at SS (ninth pass; eighth pass -8.4 ps on 7 registers of lane 5); flat timing of the top with its engines -0.1 ps on one endpoint (configuration write data into engine 7) | engine met, top met at sign-off, flat timing open by 0.1 ps |
| hold | met at SS and FF | engine +27.6 ps at SS, +6.5 ps at FF; top +8.8 ps at worst, met at every corner in both modes; flat timing +5.4 ps at worst, met in both modes (ninth pass) | met |
| throughput at ratio 8 | 1,000 permille | 1,000 (both benches, which now fail below it) | met in simulation |
| missed slots | 0 | 0 (every run of both benches) | met in simulation |
| latency, update slot to pins | at most 14 cycles | 9 with no stall, 11 at most | met in simulation |
| top size, synthesized logic cells | at most 30,000 (20,000 planned) | 21,494 (buffers and ties aside; 22,731 cells in all) | met |
| top mutants | 85% (26 of 30) | 25 of 30 with the default seed (sign-off command 1.6d, run again this pass with the same result), 28 of 30 with seed 2; the two survivors on `band_flush` need engine behaviour that the mutant proof cannot see, and the other three change no pin under a legal APB master (`signoff/pending`, 'tool:' row) | open |
| withdrawn 256x128 macro | absent | absent from the platform copy, both final netlists and both GDS | met |
| SLVT share | at most 25% | engine 24.0% of 55,185 cells; top 24.0% of 29,089 cells (ninth pass) | met |
| idle power | at most 15% of full load | chip (8 engines and the top's own cells) 14.48% at SS, 7.06% at TT (ninth pass, with the engine of commit 449e96b's flow); engine alone 12.56% at SS, 4.57% at TT (the same on the clean build's engine); the top's own cells idle at 28.5% of their full load at SS | met |
| static IR drop | 0.8% engine, 2.2% top | engine 0.53% VDD, 0.63% VSS; top 1.71% VDD, 1.64% VSS (ninth pass) | met |
| DRC and LVS | clean | DRC and LVS pass at both levels (engine of the clean build, top of the ninth pass) (ASAP7 has no device-level LVS deck: sign-off traces metal and vias to the cells' pins) | met |
| port register skew | 5% of the period (45.5 ps) | engine 31.4 ps; top 11.2 ps at SS (ninth pass) | met |
| clock pin slew | 60 ps at TT | engine 22.7 ps; top 37.2 ps (ninth pass) | met |
| signal slew | 320 ps | engine and top met at every corner (ninth pass; eighth pass: one pin at 381.5 ps) | met |
| top clock tree | registers at about 550 ps at SS, delay at branch roots | top registers 843.7 to 929.4 ps at SS (mean 858.6 ps, skew 85.7 ps), engine pins 476.4 to 486.9 ps and engine registers 798.5 to 904.0 ps (ninth pass); 10 trunk buffers, delay chains at the branch roots, 13 buffers of the leaf split | delay at roots met, insertion open |
| equivalence | final netlist equals synthesis and RTL | both levels prove equal to synthesis and to the RTL | met |
| coverage | 90% of lines and branches | engine 99.3% lines, 98.8% branches; top 98.6% lines, 98.2% branches | met |
| scan shift, 35 chains | every chain shifts | engine (clean build): 4 chains shift with their stitched lengths; top (ninth pass): all 35 chains shift with their stitched lengths (2,352 core_clk and 489 pclk cycles), with the engine of commit 449e96b's flow, whose stitching log comes from a clean build whose global placement is byte for byte the engine's; the simulation's registers have a 10 ps clock-to-output delay, without which the top's chains 32 and 33 read short by a clock race (run record "Top, seventh pass") | met |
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
is held at 1; the scan shift simulation gives every register a 10 ps
clock-to-output delay and no other delay, so it checks chain order and
length but not hold, and it shifts the two clocks' chains one clock at a time; the chip's idle share adds the engine's
own run (its bench and window) to the top's, with the engines as black boxes
in the top's power analysis. `check-scan-shift` takes about 20 minutes for
the top.
