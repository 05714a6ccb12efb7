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

![Placed top level](doc/ebino_fcg_placed.png)

The design is not signed off. Both levels are placed. The engine has also
been taken through clock tree, routing and GDS (`make final-engine`), with
three routing errors left, and the top has not. The sign-off command has been
run only for its function, lock and early checks.

## Targets and results

Placement figures come from commit 442d0db (the runs in `runs/placement.rst`),
and the engine's tree and routing figures from the runs in
`runs/clock_tree_engine.rst` and `runs/route_engine.rst`.
Bench figures come from `make ci-function` at commit 4363a57, which runs the
sign-off command's function checks (`--only lock,design,bench,coverage,mutants`)
at both levels: all pass.

| target | limit | measured | state |
|---|---|---|---|
| core clock | 909 ps at SS | engine routed: setup +11.0 ps at SS after extraction (flow's timer); top placed: -44 ps on one scan output | engine met in the flow, top open |
| throughput at ratio 8 | 1,000 permille | 1,000 (both benches) | met in simulation |
| missed slots | 0 | 0 (every run of both benches) | met in simulation |
| latency, update slot to pins | at most 14 cycles | 9 with no stall, 11 at most | met in simulation |
| withdrawn 256x128 macro | absent | absent from the platform copy and both netlists | met |
| engine cells (planned) | 52,000, 1.5 times allowed | 54,045 at synthesis | within the allowance |
| top cells (planned) | 20,000, 1.5 times allowed | 24,311 at synthesis | within the allowance |
| setup and hold in both modes, SS and FF | met | engine, functional mode, flow's timer: setup +11.0 / +370 ps, hold +23.8 / +4.4 ps at SS / FF; shift mode and sign-off timing not run | open |
| SLVT share | at most 25% | engine 31.9% placed, top 30.1% at synthesis (`make check-slvt`) | missed, listed in `signoff/pending` |
| idle power | at most 15% of full load | not measured | open |
| static IR drop | 0.8% engine, 2.2% top | not run | open |
| DRC and LVS | clean | engine detailed route: 3 M4 spacing errors where frame macros abut (row gap added in the floorplan since, not yet routed); sign-off DRC and LVS not run | open |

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
`read_slang`, OpenROAD, Verilator, Python 3 with NumPy, and the machine's
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off.

## Use

The test command, which CI runs:

    $ make ci

It runs the function checks of both levels (bench, coverage, mutants), the
engine through placement with its holding checks (constraints, macros,
supplies, floorplan and scan targets), and the early sign-off of both levels.
Other targets: `make place-top` (both levels through placement),
`make final-engine` (the engine through clock tree, routing and GDS),
`make test-checks` (each own check failing on its bad input) and
`make model-check` (schedule, rate, flow control and golden cases).
