Ebino-FCG integration
=====================

Ebino-FCG is placed in the chip as one hard macro, ``ebino_fcg``, built in
ASAP7 on M1 to M9. It holds eight ``fcg_engine`` partitions in two rows of
four, with the band between the rows carrying the port registers, the lanes
and the clock trunk, and a strip along the west edge for the APB slave and
the timebase inputs. The function, registers and port behaviour are given in
the interface (:doc:`interface`).

Views
-----

``make handoff`` writes the views of both levels from their final databases,
those of release 1.4's spare cells (the spare cell note "Spare cells"), into ``build/handoff/ebino_fcg/`` and ``build/handoff/fcg_engine/``. The
engine's views are needed only for a flat analysis. Corners are named as in
the flow: ``slow`` is SS (0.63 V, 100 C), ``typ`` is TT (0.7 V, 25 C) and
``fast`` is FF (0.77 V, 0 C).

=====================================  ==================================================
file                                   contents
=====================================  ==================================================
``ebino_fcg.gds``                      layout with the engines merged
``ebino_fcg.lef``                      abstract: outline, pins, obstruction on M1 to M9
``ebino_fcg_{slow,typ,fast}.lib``      timing model, one corner each
``ebino_fcg.v``                        netlist without supply pins, taps and fillers
``ebino_fcg_power.v``                  netlist with ``VDD`` and ``VSS``, every instance
``ebino_fcg.spef``                     extracted parasitics
``ebino_fcg_{func,shift}.sdc``         constraints of each mode, for this netlist
``ebino_fcg_spares.tsv``               every spare cell: group, type, place, ties
=====================================  ==================================================

Note the following about the views:

* The kit has one RCX rule set (typical wires), so there is one SPEF, and it
  serves every corner.
* The GDS references the memory macros (``fakeram_256x64``,
  ``fakeregfile_128x64``, ``fakeram7_128x64``) but does not define them. The
  chip's merge must supply their layouts.
* The Liberty models are written with ``write_timing_model``, one corner per
  session, from the flow's final SDC with ``set_driving_cell`` taken out.
  With several corners loaded, every view would get the slow clock-to-output,
  and the clock port's driver would be counted into every arc.
* The engine's Liberty views (``fcg_engine_{slow,typ,fast}.lib``) are the
  files that the top was built and signed off on, written by ``make
  views-engine`` (part of ``make signoff``) at SS, TT and FF, one corner per
  session, from the routed engine's final SDC (the flow's constraints as its
  ECO wrote them) with ``set_driving_cell`` taken out. The kit models
  its memory macros at one typical corner only, and the engine's SDC derates
  their cell delays by 10% (0.90 early, 1.10 late) at every corner, so every
  arc that passes a macro is an estimate at SS and FF.
* The LEF has no antenna data. Nets that the chip routes to the pins must be
  checked for antennas in the merged GDS.
* The SDCs are the mode SDCs of ``flow/ebino_fcg/`` read on the final netlist
  with extracted wires at SS, TT and FF, and written back. Their port delays
  name the register nearest the mean clock arrival at all three corners.

Outline and pins
----------------

The die is 677.808 x 341.28 um. Signal pins are 0.024 x 0.384 um shapes at
the die edge, and their exact places are in the LEF.

======  =====  ==========================  ==================================================
edge    layer  place                       pins, in order
======  =====  ==========================  ==================================================
west    M4     y = 69.3 to 272.0 um        ``pwdata``, ``paddr``, ``pstrb``, ``pprot``,
                                           ``psel``, ``penable``, ``pwrite``, ``presetn``,
                                           ``pclk``, ``core_clk``, ``core_rst_n``,
                                           ``seq_start``, ``seq_freeze``, ``seq_epoch``,
                                           ``pready``, ``pslverr``, ``prdata``, from the
                                           bottom
north   M5     x = 35.1 to 653.3 um        lane L over one half of engine column L/2, lane 0
                                           in the west: ``gain_data[32L+31:32L]``,
                                           ``gain_pid[6L+5:6L]``, ``gain_valid[L]``,
                                           ``gain_ready[L]``
south   M5     x = 5.8 to 28.5 um          ``scan_en``, ``scan_mode``, ``scan_in[34:32]``,
                                           ``scan_out[34:32]``
south   M5     x = 38.6 to 649.8 um        engine e below its own half column:
                                           ``scan_in[4e+3:4e]``, ``scan_out[4e+3:4e]``
all     M9     straps over the die         ``VDD``, ``VSS``
======  =====  ==========================  ==================================================

Clocks
------

``core_clk`` (909 ps) and ``pclk`` (10 ns) enter on the west edge at
y = 193.4 um and 191.3 um. They are asynchronous to each other, and every
crossing between them is a toggle into a two-flop synchronizer or a register
held stable while such a toggle travels. The port
budgets below count from the mean clock arrival at Ebino-FCG's own
registers, so the chip should clock the registers that face these ports with
the same insertion delay, or take the difference from the budgets.

``make handoff`` prints the top's figures for each corner in
``build/handoff/logs/ebino_fcg/handoff_func.log``.

========  ======  =====  ========  =======  =====  ==================
clock     corner  mean   earliest  latest   skew   port register skew
========  ======  =====  ========  =======  =====  ==================
core_clk  SS      857.7  835.0     939.6    104.7  21.9
core_clk  TT      678.8  657.2     759.9    102.6  20.9
core_clk  FF      574.5  553.0     657.7    104.7  20.6
pclk      SS      159.4  155.0     163.7    8.7    4.4
pclk      TT      119.0  114.2     123.7    9.5    4.8
pclk      FF      96.3   91.4      101.2    9.8    4.9
========  ======  =====  ========  =======  =====  ==================

The arrivals are in ps from the clock pin, from the hand-off log of release
1.0; the port register skew (the largest offset of a port register from the
mean) comes from that release's sign-off run (limit 45.5 ps for
``core_clk``).

The top's figures count only its own registers, which hold every port. The
engines' registers sit behind their own trees, and the top's tree is built so
that its registers meet the engines' mean arrival (the specification, section
Clocks, resets and modes). The engine's figures below are in ps from its
clock pin. Those at
SS and FF come from ``make check-clock-figures``
(``build/checks/clock_figures/fcg_engine/summary.txt``), those at TT from the
hand-off log, and the port register skew from the engine's sign-off run.

======  ========  =====  ======  =====  ==================
corner  earliest  mean   latest  skew   port register skew
======  ========  =====  ======  =====  ==================
SS      371.0     401.3  432.7   61.7   31.4
TT      273.2     298.6  323.7   50.5   24.4
FF      219.0     241.5  266.6   47.6   20.4
======  ========  =====  ======  =====  ==================

Port budgets
------------

An input budget is the latest arrival at the pin after the mean clock
arrival of the capturing registers. An output budget is the time that the
chip needs after the pin, counted to the next mean clock arrival. Every
minimum is 0, so an input must hold until the mean arrival, and an output
changes no earlier than it. Inputs are assumed to be driven by
``BUFx4_ASAP7_75t_L``. The figures come from ``signoff/ebino_fcg.limits.toml``
and the mode SDCs ``flow/ebino_fcg/func.sdc`` and ``shift.sdc``.

=========  ========  ===  ==========  ==========  =====  =============================================
interface  clock     dir  func (ps)   shift (ps)  load   ports
=========  ========  ===  ==========  ==========  =====  =============================================
lanes      core_clk  out  360         360         10 fF  ``gain_data``, ``gain_pid``, ``gain_valid``
lanes      core_clk  in   360         360                ``gain_ready``
sequencer  core_clk  in   500         500                ``seq_start``, ``seq_freeze``, ``seq_epoch``
APB        pclk      in   4,000       4,000              ``paddr``, ``psel``, ``penable``, ``pwrite``,
                                                         ``pwdata``, ``pstrb``, ``pprot``
APB        pclk      out  4,000       4,000       20 fF  ``prdata``, ``pready``, ``pslverr``
scan       core_clk  in   false path  1,500              ``scan_in[33:0]``
scan       pclk      in   false path  1,500              ``scan_in[34]``
scan       core_clk  out  272.7       1,500       10 fF  ``scan_out[33:0]``
scan       pclk      out  3,000       1,500       10 fF  ``scan_out[34]``
scan                 in   held at 0   held at 1          ``scan_en``, ``scan_mode``
=========  ========  ===  ==========  ==========  =====  =============================================

In functional mode ``scan_in`` reaches only the SI pins of scan flops whose
SE follows ``scan_en`` (``scripts/check_scan_inputs.py``), so it is a false
path there. The resets have no budget. Each is an asynchronous input whose
path to its synchronizer is bounded to one core period.

Resets
------

Both resets are low active and asynchronous at the pins, and each enters a
two-flop synchronizer on its own clock. The lengths come from the
specification (:doc:`plan`), section Clocks, resets and modes.

===============  ========  ===================================================
pin              clock     shortest low pulse
===============  ========  ===================================================
``core_rst_n``   core_clk  40 ns (44 core cycles), with both clocks running
``presetn``      pclk      30 ns (3 pclk cycles)
===============  ========  ===================================================

No order is required, and either reset may be applied alone. A core reset
clears the core logic and every engine, but the spectral tables keep their
contents. The engines then wait for a rising ``seq_start``. APB accesses to
core registers during a core reset complete at once with PSLVERR and have no
effect. An APB reset alone leaves the gains running, and an access that it
cuts off may or may not take effect. At power-up we hold both resets low for
the longer time with both clocks running, and release them in any order.

A four-state simulation of the block never completes an APB access unless
the two toggles of the APB crossing are set equal after reset. The request
toggle ``ebino_fcg.u_apb_slave.request_toggle`` has no reset, so that an APB
reset alone neither replays nor loses an access, and the acknowledge toggle
``ebino_fcg.u_core_regs.acknowledge_toggle`` takes its value in a core reset
only where the two differ, which an unknown value never decides. Both stay
unknown, and every access waits for ever: in the RTL ``pready`` stays low,
and in a gate netlist, where an unknown select gives an unknown output,
``pready``, ``pslverr`` and ``prdata`` go unknown at the first access (by
reading the logic; the project simulates the RTL only). Silicon and
two-state simulation start from real values and are not affected. In a chip
simulation, force both toggles and the two flops of each one's synchronizer
(``ebino_fcg.u_apb_slave.u_acknowledge_sync`` and
``ebino_fcg.u_core_regs.u_request_sync``) to one value while both resets are
low, and release them no later than the first reset rises. ``make
check-reset-x`` runs this measure on the RTL, where every access, a run and
a reset of each side after it are answered; it was not run on a gate
netlist. Without it the check fails, and this is an open item of the block.

Registers
---------

The APB4 slave decodes ``paddr[15:12]`` into the top's registers (0), the
eight engines (1 to 8) and a broadcast write to all engines (9). The map,
the error cases and the register fields are given in the interface
(:doc:`interface`), sections APB access, Top registers and Engine registers.

Power
-----

``VDD`` and ``VSS`` are the only supplies. Each is a set of 106 M9 straps,
1.8 um wide at a 6.25 um pitch across the die, with each ``VSS`` strap
3.125 um east of a ``VDD`` strap. The chip connects them through bumps on M9.
At the sign-off workload (909 ps, TT) each engine draws 70.9 mW, and the
top of release 1.0 draws 576.2 mW in all, which is about 823 mA on each rail
at 0.7 V.

The bump pattern below is the one that the IR analysis used
(``signoff/ebino_fcg.bumps.toml``, written from the routed top by
``make bump-sources``). Bumps are 16 um pads at a 50 um pitch per rail, in
die coordinates from the lower left corner, so the array moves with the
macro's placement. The grid's M9 pitch divides the bump pitch, so every bump
of a rail lands on a strap of its own net (the specification, section
Floorplan).

=====  =====  ================  ===========================
rail   bumps  array             first pad centre (um)
=====  =====  ================  ===========================
VDD    98     14 x 7            (16.885, 27.151)
VSS    78     13 x 6            (45.010, 52.151)
=====  =====  ================  ===========================

The specification allows 3% of static drop on each rail from bump to cell.
It is shared as 0.8% in the engine and 2.2% in the top's grid over the
engines (the specification, section IR-drop budget). Both analyses feed the
rails as ideal supplies, the top at four points on the M9 strap under each
pad, so the whole 3% lies between the bump and the cell. The chip's grid and
package must therefore hold every bump of the pattern at the nominal 0.7 V. Any drop ahead
of the bumps comes on top of the 3% and needs a budget of its own, and a bump
left out of the pattern raises the drop inside.

=====================  ======  ==========================================
share                  limit   drop on VDD and VSS
=====================  ======  ==========================================
engine                 0.8%    0.53% (3.7 mV) and 0.63% (4.4 mV)
top over the engines   2.2%    1.71% (12.0 mV) and 1.64% (11.5 mV)
=====================  ======  ==========================================

Scan
----

There are 35 chains on ``scan_in[34:0]`` and ``scan_out[34:0]``, each within
one clock domain, and none ends on a synchronizer's first stage. Shift runs
with ``scan_en`` and ``scan_mode`` high and both clocks at 5 ns. Every scan
flop is an ``SDFHx1``, which has only QN, so a chain with an odd number of
flops returns its input inverted. The order of the flops along a chain is the
one in the netlist, traced from ``scan_in`` through the SI pins, and no scan
DEF is written. Chain 4e + k is chain k of engine e (e = 0 to 7), as in the
chain table of the interface (:doc:`interface`, section Top ports).

==========  ========  ============================  =================================  ========
chain       clock     flops of                      length                             polarity
==========  ========  ============================  =================================  ========
4e, 4e+2    core_clk  chains 0 and 2 of engine e    1,543                              inverted
4e+1, 4e+3  core_clk  chains 1 and 3 of engine e    1,544                              true
32, 33      core_clk  the top                       1,952                              true
34          pclk      the top                       89                                 inverted
==========  ========  ============================  =================================  ========

The engine's chains are those of the signed-off engine. All 35 chains shift
with these lengths and polarities in a simulation of the final netlists of
release 1.0 (``make check-scan-shift``: 2,352 core_clk and 489 pclk cycles;
run record "Top, tenth pass: the clean build").

Modes and sign-off
------------------

========  ========  ==========  =============================
mode      core_clk  pclk        ``scan_en``, ``scan_mode``
========  ========  ==========  =============================
func      909 ps    10 ns       0, 0
shift     5 ns      5 ns        1, 1
========  ========  ==========  =============================

Sign-off is the ``signoff`` command, configured for each level in
``signoff/``. ``make signoff`` builds both levels from the sources to GDS,
runs ``signoff run signoff/fcg_engine.toml`` and
``signoff run signoff/ebino_fcg.toml``, and then the project's own checks.
Only a last line of SIGNOFF PASS counts as signed off. ``make handoff`` then
writes the views from the databases as they stand and checks them: every
file must be present and not empty, the engine's LEF, Liberty and GDS must
have the checksums that the top's sign-off run recorded for them, the
databases and mode SDCs must be those that each level's sign-off run read,
and no view may hold the withdrawn 256x128 memory. The sign-off runs
compared are those of the spare configurations. Each level's spare list is
written by ``scripts/check_spares.py`` from its final DEF. On release 1.4 the
check passed with all 22 views (``check_handoff: PASS, 22 views``), as it
had on release 1.3 with the 20 views of the time.

Spare cells
-----------

Both levels carry groups of spare cells for a later fix in metal alone
(the spare cell note "Spare cells"). ``ebino_fcg_spares.tsv`` and
``fcg_engine_spares.tsv`` list every spare by group, type, place (lower
left corner, um, and orientation) and the value each input is tied to.
Every spare and tie cell is named ``spare_gNNN_<name>``, and its tie nets
``spare_gNNN_lo`` and ``spare_gNNN_hi``. The spares are ``dont_touch`` in the
databases. Their outputs are open, so they load no net of the design. The
spare flops are on no scan chain and their clock pins are tied, so the clock
tree and the chains are those of release 1.3. A flat analysis sees them as
unclocked registers with constant inputs. The chip's own checks should treat
the ``spare_`` names the same way: as registers on no chain, with their
scan enable tied.

=======  ======  ======  ====  ===================================  ==========================
level    groups  spares  ties  nearest group, max / 95th pct (um)   tie wiring (layers, um)
=======  ======  ======  ====  ===================================  ==========================
engine   44      682     88    19.8 / 13.5                          M2, M3; 1,796
top      178     2,745   356   33.6 / 23.0                          M2, M3; 2,866
=======  ======  ======  ====  ===================================  ==========================

At the top, 2,221 logic cells in two spots of the band have no group within
20 um, and 9 of its groups hold no flop (the spare cell note, section
Results). The engine's timing views differ from release 1.3's by 0.1 ps or
less in most arcs, and by up to 1.1 ps at SS on ``scan_in[1]``,
``scan_in[3]``, ``cfg_error`` and ``scan_out[2]``. The cause is coupling
from tie wires onto those ports' paths (``net5694`` +0.24 fF, ``net6201``
+0.15 fF).

Open items
----------

* Release 1.1 idled at 58.48% of its full-load standard-cell power at SS
  when frozen with every lane stalled. Release 1.2's ECO shuts a stalled
  engine's root gate, and the frozen chip idles at 14.53% to 14.55% at SS
  in every frozen state (run record "Release 1.2"), and release 1.3's
  threshold swaps bring that to 10.65% to 10.66% (run record "Release
  1.3"). Their views replace release 1.1's, whose ports, pins and outline
  they keep. In release 1.3 only swapped cells differ, each for its
  threshold twin of the same LEF view, and the engine's timing views are
  byte for byte release 1.2's.
* The top's clock reaches its registers about 858 ps after the pin at SS,
  against the clock plan's aim of about 550 ps. The port budgets above
  count from that arrival, so the chip's registers that face the ports
  need the insertion delay of the table above, or the difference taken from
  the budgets.
* The memory layouts, antenna data at the pins and timing at other RC
  corners are not part of the views.
