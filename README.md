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
locked outline; flow of commit 449e96b). The top is not signed off. Its
latest layout (eighth pass, eco_rt4) is the sixth pass's placement and tree
(r3: each lane in a region under its pins, one H-tree with delay chains at
its branch roots, 69 clock gates, the wide leaves behind one core-register
gate split into a binary tree, the lane outputs' long wires off M2 and M3 in
the channels) after three routed ECO rounds: the seventh pass's, with the
ECO of commit ccf4ed4, and two with the ECO of commit 06995c6, which reads
the SDC again on the extracted routing (its port reference register had come
12 ps late), repairs setup to a 45 ps margin, buffers `scan_en` for flat
timing's hold and, in the last round, puts repeaters at the channels' mouths
(run record "Top, eighth pass"). The sign-off command's checks on it, all
but DRC and the function checks (`build/so_rt4_nodrc`, not recorded), leave
two items open: setup misses by up to 8.4 ps at SS on 7 registers of lane 5
behind `gain_ready[5]`, whose net crosses engine 5 with two loads, and one
pin is over the slew limit (381.5 ps, on the core reset's distribution along
the band). Every lane output now meets setup (seventh pass: 26 of 381 missed
by up to 36.2 ps), hold passes at every corner (+9.5 ps) and the clock checks
pass. The last full sign-off run on record (`runs/signoff.csv`) is the
seventh pass's, SIGNOFF OPEN with 26 checks passing; DRC has not been run on
the eighth pass's database. The mutant check stays open on its 'tool:' row
(25 of 30 again with sign-off 1.6d this pass). Every miss is listed in
`signoff/pending`.

The eighth pass also built the tree stage again on r4's placement with the
split tree's nodes at the midpoint of their halves (r5, flow of commit
befa95d): tree paths from the split root to its leaves of 151.0 to 167.4 um
(r4: 151.0 to 225.3 um), and at global route -3.4 ps of setup with 471 hold
buffers (r4: -44.7 ps, 523). Its detailed route was stopped unfinished to
free the machine, so r5 has no routed figures.

The top's figures come from runs by hand of the flow (tree and routing of
commits 209ba91 to 958b385, ECO of commits ccf4ed4 and 06995c6) on the
signed-off engine's views. A clean `make signoff` from an empty build has
not been run to its end. The engine's ECO with the scripts of commits
ccf4ed4 to befa95d crashes at its first threshold swap (found and fixed in
`vt_flip` at commit 06995c6; with the fix it ran through its repairs and was
stopped in detailed route); the engine that the current flow builds has not been
signed off again, and the top has not been built on its views.

## Targets and results

Engine figures come from the sign-off command on the engine built with the
flow of commit 449e96b (run record "Engine, second pass"), run again at commit
6e24f7a. Top figures come from the sign-off command on the eighth pass
(eco_rt4: all checks but DRC and the function checks, `build/so_rt4_nodrc`,
run at commit 06995c6, not recorded) and from the project's own checks on
the same databases (`make check-*`, run by hand); DRC is from the seventh
pass's recorded run (`build/signoff_rt2rec`, `runs/signoff.csv`), and the
mutant figure from the sign-off command's mutant check run again this pass.
Bench figures come from the sign-off command's function checks at both
levels.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup | 909 ps at SS | engine +10.3 ps; top -8.4 ps at SS on 7 registers of lane 5 behind `gain_ready[5]` (17.1 ps in all), every lane output met (eighth pass; flat timing -8.4 ps on 9 endpoints, the same registers; seventh pass: 26 of 381 lane outputs missed by up to 36.2 ps) | engine met, top open |
| hold | met at SS and FF | engine +5.4 ps at SS, +6.8 ps at FF; top +9.5 ps, met at every corner in both modes; flat timing +5.3 ps at worst, met in both modes (eighth pass; its scan-enable hold miss of the seventh pass is mended) | met |
| throughput at ratio 8 | 1,000 permille | 1,000 (both benches, which now fail below it) | met in simulation |
| missed slots | 0 | 0 (every run of both benches) | met in simulation |
| latency, update slot to pins | at most 14 cycles | 9 with no stall, 11 at most | met in simulation |
| top size, synthesized logic cells | at most 30,000 (20,000 planned) | 21,494 (buffers and ties aside; 22,731 cells in all) | met |
| top mutants | 85% (26 of 30) | 25 of 30 with the default seed (sign-off command 1.6d, run again this pass with the same result), 28 of 30 with seed 2; the two survivors on `band_flush` need engine behaviour that the mutant proof cannot see, and the other three change no pin under a legal APB master (`signoff/pending`, 'tool:' row) | open |
| withdrawn 256x128 macro | absent | absent from the platform copy, both final netlists and both GDS | met |
| SLVT share | at most 25% | engine 24.0% of 55,200 cells, top 24.1% of 29,056 cells (eighth pass) | met |
| idle power | at most 15% of full load | chip (8 engines and the top's own cells) 14.48% at SS, 7.07% at TT (eighth pass); engine alone 12.56% at SS, 4.57% at TT; the top's own cells idle at 28.5% of their full load at SS | met |
| static IR drop | 0.8% engine, 2.2% top | engine 0.53% VDD, 0.63% VSS; top 1.71% at worst (eighth pass; seventh pass 1.71% VDD, 1.64% VSS) | met |
| DRC and LVS | clean | DRC and LVS pass at both levels (ASAP7 has no device-level LVS deck: sign-off traces metal and vias to the cells' pins); the top's LVS passes on the eighth pass, its DRC was last run on the seventh pass | met on the seventh pass; eighth pass DRC not run |
| port register skew | 5% of the period (45.5 ps) | engine 31.0 ps; top passes | met |
| clock pin slew | 60 ps at TT | engine 24.3 ps; top passes at every corner (fifth pass: 190.9 ps on 30 registers) | met |
| signal slew | 320 ps | engine met; top 1 pin over at SS, 381.5 ps on the core reset's distribution along the band (eighth pass; seventh pass: 2 pins) | engine met, top open |
| top clock tree | registers at about 550 ps at SS, delay at branch roots | registers 851 to 935 ps at SS (mean 864 ps, skew 84.6 ps), engine registers 801 to 912 ps (eighth pass); 10 trunk buffers, delay chains at the branch roots, 13 buffers of the leaf split | delay at roots met, insertion open |
| equivalence | final netlist equals synthesis and RTL | both levels prove equal to synthesis and to the RTL | met |
| coverage | 90% of lines and branches | engine 99.3% lines, 98.8% branches; top 98.6% lines, 98.2% branches | met |
| scan shift, 35 chains | every chain shifts | engine: 4 chains shift with the stitching log of a clean build whose global placement is byte for byte the engine's (the engine's own log was cut short); top: all 35 chains shift with their stitched lengths (seventh pass); the simulation's registers now have a 10 ps clock-to-output delay, without which the top's chains 32 and 33 read short by a clock race (run record "Top, seventh pass") | met |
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
`ECO_ROUTE = 1` and only where the swaps leave a miss, port buffers, slew
repair, setup sizing and hold buffers, after which every net is routed
again from its guide), runs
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
