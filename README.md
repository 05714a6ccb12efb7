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

The design is not signed off. Both levels have been taken from RTL to GDS
and the sign-off command has run in full on each. The engine is routed clean
and meets setup, LVS, DRC, equivalence, gate-level simulation, power,
coverage and mutants; it misses 0.6 ps of hold on one scan input, the port
buffers on its four scan outputs, port register skew, static IR drop and the
register match against the RTL. The top is routed clean and passes DRC and
LVS, but its timing, slew, port skew and IR drop are open. Its first full run
had a fault in two lane registers that the flow's scan reorder made; the
flow is fixed, and on the second run the sign-off command's equivalence and
gate-level checks pass (all checks but DRC, RTL match and the function
checks were run again). Every miss stands in `signoff/pending` with its
figure. The RTL is frozen at commit 53b6c77.

## Targets and results

Engine figures come from the sign-off command on the engine after its ECO
(`runs/engine_eco.rst`, flow of commit e1becb9). Top figures come from the
sign-off command on the top's second run, with the fixed scan reorder of
commit 073323c (`runs/top_route.rst`); DRC and the RTL match come from the
first run, whose layout differs only in the scan tail, and flat timing from
`make check-flat-timing` on the first run's databases. Bench figures come from
the sign-off command's function checks at both levels.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup | 909 ps at SS | engine +18.8 ps; top -366 ps at SS on 714 of 8,338 endpoints (41.7 ns in all), flat -366.2 ps | engine met, top open |
| hold | met at SS and FF | engine -0.6 ps at SS on 1 endpoint; top -15.1 ps at FF on 25; flat -7.3 ps at FF | open |
| throughput at ratio 8 | 1,000 permille | 1,000 (both benches) | met in simulation |
| missed slots | 0 | 0 (every run of both benches) | met in simulation |
| latency, update slot to pins | at most 14 cycles | 9 with no stall, 11 at most | met in simulation |
| withdrawn 256x128 macro | absent | absent from the platform copy, both final netlists and both GDS | met |
| SLVT share | at most 25% | engine 24.0% of 58,051 cells, top 18.9% of 42,908 | met |
| idle power | at most 15% of full load | engine 13.2% at SS, 5.0% at TT (gate-level activity, routed netlist with SPEF); top not measured | engine met |
| static IR drop | 0.8% engine, 2.2% top | engine 0.96% VDD, 0.97% VSS; top 7.9% VDD, 8.6% VSS | open |
| DRC and LVS | clean | routing, DRC and LVS pass at both levels (ASAP7 has no device-level LVS deck: sign-off traces metal and vias to the cells' pins) | met |
| port register skew | 5% of the period | engine 54.5 ps, top 77.2 ps at SS (limit 45.5) | open |
| equivalence | final netlist equals synthesis and RTL | both levels equal synthesis (the top on its second run); RTL match fails on register names at both levels | open |
| coverage | 90% of lines and branches | engine 99.3% lines, 98.8% branches; top passes | met |
| power at full load | none set | engine 71.4 mW, top 589 mW with its engines (sign-off workload at 909 ps, macros included) | measured |
| engine die | from synthesis at 54% | 150.12 um square, core 147.96 um | as planned |
| top die | from the engine | 684.3 x 344.5 um | as planned |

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
on the placed engine and the top's netlist. It takes about 14 minutes.

`make signoff` builds both levels from the sources to GDS, with the ECO stage
of each (SLVT recovery on the routed database, `flow/common/eco.tcl`), runs
the sign-off command on each level and then the project's own checks:
`check-final` (no 256x128 in the final netlists and GDS), `check-slvt`,
`check-flat-timing` (the top with its eight engines in `sta`, both levels'
netlists and SPEF, SS and FF, both modes), `check-clock-figures` (insertion,
skew, port register skew and clock pin slew), `check-idle-power`,
`check-reset-x` (four-state reset of both levels) and `check-scan-shift`. It
takes several hours. `make test-checks` shows each own check failing on a bad
input, and `make model-check` runs the reference model's checks (schedule,
rate, flow control and golden cases). Stages restart when the content of
their scripts and settings changes (`flow/common/restart_stages.sh`).

Known gaps of the own checks: the scan shift check covers the engine's four
chains, not the top's three; the idle power check runs on the engine, and the
top's own logic is not measured; flat timing in shift mode leaves `scan_en`
free, because OpenSTA passes no clock edge through an ICG whose test enable
is held at 1.
