Design review
=============

The plan was reviewed against the requirements before the RTL was written,
by readers who had taken no part in it. Each finding below was worked as a
concrete case, and the plan was changed where it failed. A second reading of
the plan gave the rows marked R2, and a reading of the top's H-tree and
clock gates, before their first run, the rows marked R3, and a reading of
the idle gating ECO of release 1.2, before its patch was written, the rows
marked R4, and a reading of the leakage recovery of release 1.3, after its
stage's first run on the engine and before any release run, the rows marked
R5. Rows R5-11 to R5-13 came from no reading: the recovered top's
sign-off and flat timing showed them. A reading of the spare cells of
release 1.4, made during the stage's first engine runs and before any top
or release run, gave the rows marked R6. Rows R6-12 to R6-15 came from no
reading: the stage's runs and sign-off showed them. The last column names the run that
covers the row. Engine bench runs are written ``engine:NAME`` and top bench runs
``top:NAME``, the runs of the ECO benches ``eco-engine:NAME`` and
``eco-top:NAME``, and the model's checks are those of ``model/fcg_model.py check``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - An APB write toggles its request and ``core_rst_n`` asserts before the
       core samples it. The APB side answers PSLVERR, yet after reset the core
       sees the toggle differ from its copy and performs the write. With
       ``presetn`` alone the same replay writes zero to engine 0 word 0.
     - high
     - The core copies the synchronized request into its acknowledge while in
       reset, the request toggle is never reset, and the APB side starts a
       transfer only when both toggles agree.
     - ``top:resets`` (each reset swept over every cycle of a crossing, then an
       access in the first cycle after it)
   * - DR-2
     - An idle, frozen engine has its root clock gate closed. A core reset then
       gives the gated flops no edge and they leave reset with old state. At
       power-up a random idle state can keep the gate shut and ``out_valid``
       unknown.
     - high
     - The engine's reset holds the gate enable on.
     - ``engine:gated`` (reset while frozen and gated), ``make check-reset-x``
       (four-state reset of both levels in Icarus)
   * - DR-3
     - After reset the gate is closed, so ``ctl_start`` reaches only the
       ungated input register, the engine never primes and no gain appears.
       An epoch during freeze is lost the same way.
     - high
     - Start, epoch and config requests are held as flags on the ungated
       branch until the gated logic takes them, and these flags and priming
       hold the gate open.
     - ``engine:gated`` (start from a gated idle engine), ``engine:epoch``
       (epoch while frozen)
   * - DR-4
     - A freeze closes the gate with gains in U+1 to U+5. The band register
       then captures the frozen output every cycle, the lane repeats it, and
       the held gains leave after the freeze with a latency of the freeze
       length plus 9.
     - high
     - The gate stays open while any valid gain is in the pipeline or output
       register, and the band register captures only transfers.
     - ``engine:gated`` and ``top:freeze`` (freeze at every pipeline offset, no
       duplicate, latency within bound)
   * - DR-5
     - One process at ratio 128 and seven at ratio 8, aligned. The writer
       starts the slow process's next frame early and waits inside it, which
       blocks the IFFT until the ratio-8 processes miss their deadline.
     - high
     - A frame becomes eligible only after effective sample 32 of the current
       frame has been fetched, and an eligible frame never waits inside the
       IFFT. Round-robin service bounds every wait by P frames. T = 1,400 is a
       hard budget (the aligned schedule breaks at 1,536).
     - model: schedule for aligned, staggered and mixed ratios.
       ``engine:mixed`` and ``engine:workload`` (missed slots 0)
   * - DR-6
     - Ready falls for six cycles during pipeline fill while the lane is idle.
       A registered ready holds the engine, and the first gain reaches the
       pins with a counted latency of 15.
     - high
     - The stall sent back is the skid head valid with ready low, so an
       engine holds only when a gain is waiting. The bound is 11.
     - model: lane flow control. ``top:stalls`` (ready bursts during fill,
       random ready)
   * - DR-7
     - An epoch commits new ratios while a shared divider computes steps one
       process at a time, so a process runs on its old step for tens of
       updates, and a 28-bit step is 0.39% off at R = 1,044,525.
     - medium
     - The divider runs when the ratio is written, and ``cfg_ack`` waits for
       it. Step and phase carry 48 fraction bits.
     - ``engine:epoch`` (epoch right after a ratio write), ``engine:config``
       (step read-back), model: rate error
   * - DR-8
     - The first frame after start is crossfaded with a slot that nobody has
       written, so gains are wrong for 2,048 cycles and a second start with
       the same seeds does not repeat the first.
     - medium
     - A first-frame flag set by start gives frame 0 full weight at its seam.
     - ``engine:restart`` (two starts, same seeds, golden from the first gain)
   * - DR-9
     - A lane stalled alone for 10 cycles makes its engine lag by 10 updates,
       so an epoch arriving everywhere in one cycle commits at different
       update counts.
     - medium
     - Each engine commits at one update count that the top chooses and
       sends with the epoch.
     - ``top:epoch`` (solo-lane stall, then epoch)
   * - DR-10
     - Bumps fed as one point each read 2.5% to 2.8% of drop at the top,
       over its 2.2% share. A centred 2 x 4 frame group leaves no room for the
       working-store banks.
     - medium
     - Engine 0.8% and top 2.2%. Each bump is given as source points under its
       16 um pad. The frame group sits on the far edge with the IFFT column
       beside it and the interpolator strip on the pin edge.
     - Engine placement and its layout picture. Sign-off IR of the engine,
       fed at its M6 pins: 0.53% on VDD and 0.63% on VSS. Sign-off IR of the
       top with the bump points that ``scripts/bump_sources.tcl`` writes
       into ``signoff/ebino_fcg.bumps.toml``, the engines at 70.9 mW each:
       1.79% on VDD and 1.64% on VSS (run records "The top's power grid" and
       "Top, third pass").
   * - DR-11
     - The skid buffer shifts every entry down by one on a pop, so
       ``gain_ready`` reaches the enables of all 228 entry flops of its lane
       through about five levels of fanout. On the routed top it misses
       setup at SS on 247 of 283 endpoints.
     - high
     - The skid is a six-entry circular buffer. Each entry is written only
       by a push at the write pointer, and ``gain_ready`` moves only the read
       pointer, the occupancy, the output select and the stall register.
     - ``top:stalls``, ``top:crossbar``, and ``tests/units/lane`` (old and
       new lane side by side under random ready, valid, flush and map). The
       setup result waits for the next routed top (run record "Top, third
       pass").
   * - R2-1
     - An epoch lands in the middle of a frame load, so the frame mixes old
       and new amplitude and profile, and a stall shifts the load against the
       update count. The same settings then give different gains.
     - high
     - Amplitude, profile and reseed are latched into the frame request at
       the update that makes the frame eligible, which depends on the update
       count alone.
     - ``engine:epoch``, ``top:epoch`` (golden by update index)
   * - R2-2
     - With only one-bit run and epoch signals, the only shared count is
       running cycles, so an epoch commits later and later as common stalls
       accumulate.
     - high
     - The top counts each engine's issued updates and commits at the
       largest count plus 32, sent to each engine with the epoch.
     - ``top:epoch`` (commit count read back after stalls)
   * - R2-3
     - A shadow write held for a pending epoch hangs APB while the engine is
       frozen or its lane never drains, and a later acknowledge can complete
       the wrong access after an APB reset.
     - high
     - A shadow write to an engine with an epoch pending is rejected at once
       with PSLVERR. Every access completes in bounded time.
     - ``engine:epoch``, ``top:epoch``, ``top:resets``
   * - R2-4
     - A start with a new map while a lane is stalled sends gains of the old
       run through the new map, or loses them in a full skid buffer.
     - medium
     - Start discards every gain not yet in a skid buffer and applies the new
       map to the new run only. Gains already in a skid buffer leave first.
     - ``top:restart``
   * - R2-5
     - A second start can run on the previous start's ``ctl_primed`` and
       issue updates from half-written frames.
     - high
     - Start drops ``ctl_run``, and the timebase ignores each engine's
       ``ctl_primed`` until it has seen it low after the start.
     - ``top:restart``, ``engine:restart``
   * - R3-1
     - The top's tree keeps toggling when the chip is frozen. The third pass
       had about 1,800 padding buffers at its leaves, all above any gate, so
       the top idles at a large share of its full load.
     - high
     - No leaf padding. A delay chain at the root of each branch, about ten
       buffers, and clock gates from the register enables behind it.
     - ``make check-idle-power`` on the routed fifth pass: the chip idles at
       14.46% at SS and 7.07% at TT, the top's own cells at 28.7% of their
       full load (66% on the third pass); 122 delay buffers in the branch
       chains (run record "Top, fifth pass").
   * - R3-2
     - An epoch still pending when ``seq_freeze`` rises, or a stalled lane
       during a freeze, keeps every engine's root gate open, so the frozen
       chip idles near its full-load clock power.
     - medium
     - Not changed in release 1.1, whose RTL is that of release 1.0. The
       stalled case needs a change of the engine's gate enable, which will
       follow as an ECO.
     - ``make check-idle-power`` measures both cases on release 1.0's
       databases (run record "Release 1.1"). A stalled lane keeps the root
       gate of the engine that feeds it open, because the held ``out_valid``
       and ``pipeline_busy`` are in the gate's enable. The engine then idles
       at 61.91% of full load at SS, and the chip at 58.48% with every lane
       stalled and 20.02% with one. This misses the 15% target and stands in
       ``signoff/pending``. An epoch pending through a freeze keeps no gate
       open, since ``epoch_pending`` is not in the enable and the epoch flag
       lasts one cycle (chip 14.53% at SS, as with no epoch).
   * - R3-3
     - Port registers in column 0 and column 3 differ over about 550 ps of
       clock path, so 5% derate on each side alone gives about 55 ps of skew
       against the 45.5 ps limit.
     - medium
     - The branches are matched to one target within half a delay buffer,
       and the sign-off command's port skew is the figure that decides.
     - Sign-off ``clocks`` (port skew) on the routed fifth pass: passes.
   * - R3-4
     - The delay chains are cells only and shrink more from SS to FF than
       the engine's tree, so a top matched at SS leads the engines at FF and
       misses hold into the engines' inputs.
     - medium
     - Chains of LVT buffers, like the engine's tree, matched at SS. Hold
       repair covers the lead that remains at FF (about 20 ps at the tree
       stage).
     - Sign-off hold at FF and ``make check-flat-timing`` at FF on the routed
       fifth and sixth passes: no miss into the engines' inputs. The sixth
       pass misses hold by 21.6 ps at FF on 58 endpoints inside the top, the
       worst into the registers of one core-register clock gate whose tree the leaf
       split rebuilt (run record "Top, sixth pass"). The same cause reached
       that gate: its feed and split tree are mostly wire, balanced at SS
       only, and its registers came 140 ps after the band's at FF. The
       seventh pass balances gates on both corners and puts those nets on a
       wide rule (routed hold TNS at FF -726.5 ps to -151.2 ps before the
       ECO), and the routed ECO's hold buffers close the rest: sign-off hold
       passes at every corner on the sixth pass's placement with the routed
       ECO (run record "Top, seventh pass").
   * - R3-5
     - The plan does not say what the top's port budgets count from.
     - medium
     - They count from the mean clock arrival of the top's registers
       (``at_mean_arrival`` in the SDC), as the engine's do.
     - Integration notes (clock pin and insertion at each corner)
   * - R3-6
     - A clock gate made from a write enable alone would block the
       synchronous reset of the map shadow and the issue copies.
     - medium
     - Synthesis gates only registers whose enable holds their value. A
       register whose synchronous reset overrides its enable keeps the
       enable in logic and gets no gate.
     - ``top:resets`` and the sign-off gate-level simulation
   * - R3-7
     - Scan links that cross from one branch to another see hundreds of ps
       of non-common clock path, and a direct hop misses hold at FF.
     - low
     - The flow repairs hold with the scan controls free, so the shift paths
       get hold buffers.
     - Sign-off hold in ``shift`` at FF and ``make check-flat-timing`` on the
       fifth pass: no scan link misses (the three misses are the functional
       ones above). ``make check-scan-shift`` did not run on it (run record
       "Top, fifth pass").
   * - R3-8
     - Trunk stages of about 170 um leave little of the 60 ps clock slew
       budget at TT.
     - low
     - Trunk cells are BUFx16f, the wires double width and spacing. The
       limit applies at register clock pins, which sit behind the branch
       trees.
     - Sign-off ``clocks`` on the fifth pass: the trunk is not the cause of
       the miss; 30 registers of the core register block read up to
       190.9 ps at TT on 112 um wide leaves of the tree builder. On the sixth
       pass, with those leaves split (``flow/common/leaf_split.tcl``), the
       clocks check passes at every corner (run record "Top, sixth pass").
   * - R4-1
     - ``out_ready`` returns while a frozen engine's gate is shut by the new
       term. A gain could be lost, repeated or late.
     - high
     - None needed. ``ready_flag`` rises one cycle after ``out_ready`` and
       opens the gate in that cycle, whose edge is the one that moved the
       stages in release 1.1. The top takes the gain standing in that cycle.
     - ``eco-engine:drain``, ``eco-engine:wake``, ``eco-top:wake`` (every
       gain against the model and the latency bound)
   * - R4-2
     - A start, a freeze release, an epoch, a configuration access, the core
       reset or the APB reset arrives while the gate is shut by the new term.
     - high
     - None needed. Each has a term of its own (``start_flag``,
       ``run_flag``, ``epoch_flag``, ``request_flag``, ``config_busy``,
       ``rst``), and start and reset override ``ready`` when they clear the
       stage valids. ``ready_flag`` has no reset but enters the enable only
       with valids that are low from the reset on.
     - ``eco-engine:start``, ``:release``, ``:epoch``, ``:config``,
       ``:reset`` and ``eco-top:core_reset``, ``:apb_reset``; ``make
       check-reset-x`` on the patched RTL
   * - R4-3
     - Scan shift or capture with the gate shut.
     - medium
     - None needed. ``scan_en`` still forces the gate through its test
       enable, and in capture the enable comes from scan registers. The new
       gates lie in no chain, and the ready copy shares ``ready_flag``'s
       clock, data, scan input and scan enable, so it loads what
       ``ready_flag`` loads in every mode and the chains keep their length.
     - ``make check-scan-shift`` on the ECO databases (all 35 chains), which
       accepts a scan flop off the chains only as such a copy
   * - R4-4
     - The planned layout hangs six gates on ``ready_flag``'s QN, an SDFHx1
       30 to 40 um from the stage registers, whose other path into a stage
       clock gate has 40.3 ps of setup slack at SS.
     - high
     - Ready comes from a copy of ``ready_flag`` beside it, an SDFHx4 on the
       same clock, data, scan input and scan enable, whose QN feeds only
       the new gates. A branch of ready's buffer tree missed setup at the
       root gate by 40.5 ps, and an SDFHx1 copy by 32.4 ps once routed
       (run record "Release 1.2").
     - Sign-off timing of the ECO engine, both modes, every corner
   * - R4-5
     - A gated register that moves in a cycle the new enable shuts is read
       later: the read phase ring, the read address pipeline, fill and store
       data. At resumption the phase differs from release 1.1's.
     - medium
     - None needed. Each is read only behind a valid flag that is low then,
       and release 1.1 stops the same registers whenever its gate shuts in a
       freeze without a stall. Fetches take at most about 2P + 5 cycles of
       the 48 between wraps, so a shifted phase misses no slot.
     - ``make check-gate-hold`` (no register joins the set that can move in a
       shut cycle); every bench's missed-slot count (0)
   * - R4-6
     - ``ready`` toggles 1-0-1, falls for one cycle, falls before the freeze,
       or rises again during the freeze.
     - medium
     - None needed. In each case the gated edges and the top's takes fall in
       the same cycles as in release 1.1.
     - ``eco-engine:wake`` and ``eco-top:wake`` (random toggling in the
       wake-up cycles), ``eco-engine:stall_before``, ``eco-engine:drain``;
       idle-power states ``stall_early`` and ``stall_released``
   * - R4-7
     - Another term (``fetching``, ``request``, ``producer_busy``,
       ``priming``, ``config_busy``) stays high in a freeze with a stall and
       keeps the gate open.
     - medium
     - None needed. Each clears by itself once its work is done.
     - ``make check-idle-power`` on the ECO databases: every stalled state
       idles at the no-stall figure
   * - R4-8
     - A mutant that drops the new ``ready`` factor only opens the gate more,
       so no functional bench can catch it.
     - low
     - Kept as a known weakness of the benches. The idle-power check fails
       on it, since the gate then stays open whenever ``ready_flag`` is high.
     - Mutant 16 of the ECO engine's draw survives the benches
       (``stages_busy`` stuck at 1). ``make test-checks`` synthesizes the
       patched engine with that change (``tests/cases/idle_gate_stages_stuck.patch``),
       and the idle-power check fails on it at TT: 23.00% frozen with no
       stall, against 4.65% for the patched engine's own synthesis netlist
   * - R5-1
     - The engine's registers at its ports are candidates, so their clock to
       output, setup and hold move the arcs of the engine's views, and the
       top would take whatever the top then loses as its new floor.
     - medium
     - The walk from the ports keeps the first and last register as well as
       the cells between them and the ports.
     - Stage log (port cells by class), the views' port arcs against release
       1.2's, sign-off of the recovered top and ``make check-flat-timing``
   * - R5-2
     - The tree builder's dummy loads (``clkload*``, no output connected)
       count as data cells. A swap lowers their input capacitance and shifts
       the tree's balance.
     - medium
     - Every cell but a register that a clock net drives is a tree cell and
       keeps its threshold.
     - ``leak_swaps.txt`` holds no ``clkload`` cell; sign-off ``frozen``
       (``clock_tree``) and ``clocks``
   * - R5-3
     - The stage times the flow SDC, not sign-off's shift mode. At the top
       the APB paths get 5 ns in shift mode against 10 ns in the flow, so
       the setup guard says nothing there.
     - low
     - None needed. The worst shift path at SS had 438 ps in release 1.2
       and its data path is about 190 ps long.
     - Sign-off ``slack`` in ``shift`` at SS of both levels
   * - R5-4
     - The RVT FF Liberty file carries input-independent XOR2, XNOR2 and
       HAxp5 arcs that OpenSTA drops when SS is read first in the same
       session, so sign-off's FF-only timing can read up to 5 ps less hold
       through such a cell than the stage does.
     - medium
     - The hold guard is 15 ps (7 ps of release 1.2's worst FF hold, 5 ps
       for these arcs and a few ps for flat timing).
     - Sign-off ``slack`` at FF of both levels and ``make check-flat-timing``
   * - R5-5
     - Each cell is judged with its whole batch swapped, and later reverts
       speed paths up again, so a kept cell's hold can end under the guard.
     - low
     - A final pass judges every swapped cell on the final timing and sends
       back those that miss, three times at most.
     - Stage log ("final check")
   * - R5-6
     - The split by halves calls itself forever on an empty list when a
       revert does not restore the figures to within 0.001 ps.
     - low
     - An empty list returns at once.
     - Stage log
   * - R5-7
     - Implant layers alternate more often along a row.
     - low
     - None needed. The sign-off deck's only threshold rule is that LVT,
       SLVT and SRAM implants do not overlap (VT.AUX.2). The cells draw their
       implant exactly to their outline, so abutting cells only touch, and
       RVT has no layer.
     - Sign-off ``drc`` of both levels
   * - R5-8
     - ``[frozen]`` reads a swap as a resize and compares only routing and
       via layers, so it says nothing of the implants. A fixed cap on
       ``cells_resized`` is loose.
     - low
     - ``cells_resized`` is capped at the stage's own swap count, and the
       implants are judged by the DRC and LVS decks and the GDS check.
     - Sign-off ``frozen`` and ``goals``
   * - R5-9
     - The top's cells between the band registers and the engine pins are
       timed against the engine's views, so the top's side can take more
       than its 30% of the period.
     - low
     - Flat timing judges the whole path.
     - ``make check-flat-timing``
   * - R5-10
     - The stage does not rerun when a guard or the SDC changes.
     - low
     - The stage's result restarts on a change of the script or the level's
       SDC. The guards are make variables, so a change needs ``rm`` of the
       result.
     - None
   * - R5-11
     - A flop's clock pin is a load of the clock tree, and its capacitance
       falls with a higher threshold, so swapped flops move every clock
       arrival on their leaf. The port budgets count from the register
       nearest the mean arrival, and a shift of 0.06 ps in the mean made
       the top's sign-off take a register whose late arrival was 2.5 ps
       later: the top's worst setup path (``seq_start``, no cell of it
       swapped) lost 2.6 ps, and flat timing's launch into the crossbar
       came 0.05 ps earlier.
     - high
     - Registers keep their threshold at both levels, so every clock
       arrival and every port budget's reference stays release 1.2's.
     - Sign-off ``slack`` of both levels and ``make check-flat-timing``
       against release 1.2's figures (run record "Release 1.3")
   * - R5-12
     - Between an engine's last register and its output the walk kept the
       drivers only. A swapped side load on those nets lowers their
       capacitance and speeds the path up at FF.
     - medium
     - Every load of a net on a path to an output stays as it is.
     - Stage log (side loads), the views against release 1.2's and flat
       hold at FF
   * - R5-13
     - The top kept only its paths to and from the engines, not those to
       and from the chip's pins, whose budgets the stage times with one
       reference for both corners (11.18 ps on ``seq_start`` where sign-off
       reads 13.8).
     - medium
     - The top keeps its port paths as the engine does.
     - Sign-off ``slack`` of the top
   * - R6-1
     - A free site under existing M2 wiring took a spare. SDFHx1, ICGx1,
       XOR2x1 and XNOR2x1 draw M2, so 69 engine spares in 35 of 42 groups
       overlapped M2 wires of 134 held nets. ``spare_g000_sdff``'s SE pin
       lay on ``net3910``'s M2 wire, and the router stopped at 65
       violations, 30 of them M2 shorts.
     - high
     - The plan takes no site under a signal M2 shape of the start's
       wiring, for every spare. This also keeps M2 free over the spares'
       pins for the ties and for a later metal change.
     - Stage log (the plan's count of sites clear of M2), the router's
       violation count, sign-off ``drc`` and ``routing`` of both levels
   * - R6-2
     - With the global router kept off M4 and up by capacity alone, the
       detailed router still put 70 um of tie wiring on M4, 7 on M5 and 1
       on M6. The frozen tables keep M4 and up.
     - high
     - The detailed router is bounded to M2 and M3 by
       ``set_routing_layers`` once the guides are made, and the stage fails
       on any tie shape above M3 or V2.
     - Stage log (tie shapes by layer), sign-off ``frozen``
   * - R6-3
     - Groups spread up to 60 um wide in the first plan. The distance to a
       group's mean centre then says little of the distance to a spare.
       With a clock gate in every second group, logic cells lie up to
       45.8 um from the nearest one.
     - medium
     - A group's cells take sites within 6 um of its point in x and y,
       and every cell within 10 um of the group's centre, which the check
       also fails. The check gives the distance to the nearest spare of
       each type, clock gates apart.
     - ``make check-spares``
   * - R6-4
     - The spare check passed a layout with a spare on a logic cell, a tie
       cell 40 um from its group, a scan enable tied to the other value than
       the plan's, and a logic cell 20.6 um from the nearest spare.
     - medium
     - The check now fails overlaps, group cells far from their centre,
       ties that differ from the stage's plan, and tie nets without wiring.
       A second bad input (``tests/cases/spares_overlap.def``) is among the
       negative tests.
     - ``make test-checks`` (check_spares, check_spares overlap)
   * - R6-5
     - Tie wires can run beside wires of the worst paths and of clock
       nets. Before routing, 55 of 84 engine tie nets had clock M2/M3 wiring
       within 0.5 um of their pins' box, and 54 had a setup-critical net
       there. The stage times its new nets from placement, so its own
       figures cannot show coupling.
     - medium
     - No spare within 1 um of a cell on a path within 5 ps of the worst
       setup slack. The extracted effect is judged by sign-off and flat
       timing against release 1.3's figures.
     - Sign-off ``slack`` and ``clocks`` of both levels, ``make
       check-flat-timing``, ``make check-clock-figures``
   * - R6-6
     - At the top, 96 cells of planned band groups overlapped M2 wires of
       174 nets.
     - high
     - As R6-1.
     - As R6-1
   * - R6-7
     - The project's scan shift, scan input and clock checks count every
       scan flop, every scan enable and every register. The spare flops are
       on no chain, have SE tied, and have no clock.
     - medium
     - Each check counts cells named ``spare_*`` apart and prints their
       number. The spares' ties are judged by ``make check-spares``.
     - ``make check-scan-shift``, ``check-scan-inputs``,
       ``check-clock-figures`` on the spare databases
   * - R6-8
     - The top's configuration allowed no added cell, and the engine's
       goal was the first plan's count.
     - high
     - The goals are the counts of the last runs' plans.
     - Sign-off ``goals``
   * - R6-9
     - A spare flop used later adds a sink to a frozen clock net.
     - low
     - The spare cell note says what is cut and connected and which frozen
       items change.
     - None (no change is made here)
   * - R6-10
     - The spares add leakage to the idle power, about 18.6 uW at SS at the
       chip by Liberty arithmetic.
     - low
     - The ties take the least-leakage vector, and the gates are RVT.
     - ``make check-idle-power`` and sign-off ``ir`` on the spare databases
   * - R6-11
     - The ASAP7 LEFs carry no antenna rules, so the tie nets cannot be
       judged for antennas by the flow's own check.
     - low
     - Tie nets are short, on M2 and M3, and driven by a tie cell.
     - Sign-off ``antenna`` of both levels (not applicable: the kit has no
       antenna rules)
   * - R6-12
     - A net without wiring is not held, and the router gave the pin of
       ``scan_mode``, an unused input of the engine, a wire. That is a
       start net routed again.
     - medium
     - Nets without wiring are held for the time of the routing too.
     - Stage log ("0 start nets with new wiring"), sign-off ``frozen``
   * - R6-13
     - The detailed router kept 35 GB after routing the engine's tie nets,
       and the spacing check's own session was killed for memory.
     - medium
     - The check, the fill and the figures run in a second session
       (``flow/common/spare_finish.tcl``).
     - Stage logs of both levels
   * - R6-14
     - In two spots of the top's band no place within 20 um has enough
       free sites clear of M2 wiring for a group, and 2,221 logic cells
       have no group within 20 um. Nine other groups hold no flop.
     - medium
     - None in this release. The plan says where and why, and the check
       fails the top. A trial that put gates without M2 of their own under
       M2 wiring there covered all but 35 cells (at most 20.06 um), but its
       tie nets did not route: 85 violations were left, and the router was
       killed for memory (run record "Release 1.4").
     - ``make check-spares`` (fails on the top)
   * - R6-15
     - The tie wires add small couplings to the nets and clock nets of the
       worst setup paths. The engine loses 0.10 ps and flat timing 0.06
       ps, although no spare lies within 1 um of a cell on those paths.
     - low
     - None in this release (one placement tried). Keeping groups clear of
       the worst paths' wires and of the clock trunk is the next step.
     - Sign-off ``slack`` of the engine, ``make check-flat-timing``

Known weaknesses of the top bench
---------------------------------

The sign-off mutant check of the top (sign-off 1.6d, default seed) catches 26
of 30 mutants. The four survivors are mutants that no legal input sequence
brings to a pin. We looked for each by running top bench runs with the mutant
switched on and comparing them with the same runs of the unchanged design, pin
by pin in every cycle, through a hash of ``prdata``, ``pready`` and
``pslverr`` per ``pclk`` cycle and of all lane outputs per core cycle. No pair
below differed unless stated. The numbers and lines are those of the check's
mutant list.

* Mutant 0, ``fcg_core_regs.sv`` line 100: ``acknowledge_toggle`` stuck at 0
  in the copy condition of the command registers. The core then also copies
  the request registers in idle cycles in which the synchronized request
  toggle is high. Those registers change only together with the toggle, and
  the toggle reaches the copy condition two core cycles later, so the last
  copy before the decode holds the new request in both designs. Only a skew
  between the request data and the toggle could show the mutant, which a
  zero-delay simulation does not have. We ran the eleven bench runs at
  ``pclk`` periods of 2.6, 4.3, 7, 10, 13 and 17.4 ns, and ten more seeds of
  ``top:apb`` (back-to-back accesses, each right after the acknowledge of the
  one before) and six of ``top:resets``. Of these 82 pairs, 81 ran to the
  end (``top:resets`` at 17.4 ns hit its watchdog).
* Mutant 3, ``fcg_timebase.sv`` line 229: reset value of ``ctl_run`` bit 0
  inverted. Engine 0 sees ``ctl_run`` high during the core reset and in the
  first cycle after it. The engine clears its run flag on ``rst_n`` itself,
  and ``rst_n`` rises on the same edge on which the timebase leaves reset, so
  the flag is high for one cycle while the engine is not primed (priming
  needs a start and over 1,000 cycles). No update is issued, and a config read
  of the engine's STATUS reaches the engine several cycles later. We ran the
  eleven runs, ``top:resets`` with core resets of 40.9, 45.5 and 60 ns at
  seeds 6, 21, 22 and 23, ``top:resets``, ``top:restart``, ``top:crossbar``
  and ``top:stalls`` at seeds 20 to 25 (the seed draws the order in which
  ``core_rst_n`` and ``presetn`` rise), 47 pairs, and ``core_rst_n`` pulses
  of 0.5, 1.3 and 40 ns in the middle of ``top:workload``, 12 pairs.
* Mutant 7, ``fcg_crossbar.sv`` line 39: reset value of ``band_flush``
  inverted in engine 0's band. The band then drops a transfer in the first
  cycle after its reset copy falls. The engine's ``rst_n`` rises on the same
  edge and its registered reset lasts one cycle longer, so ``out_valid`` is
  low in that cycle. Only a core reset that reaches the band for a single core
  cycle, far below the 44-cycle minimum, shows the mutant. In two of the 12
  ``core_rst_n`` pulses above (0.5 and 1.3 ns) the unchanged design let one
  gain of the old run out of lane 0 and the mutant did not. The legal runs
  are those of mutant 3.
* Mutant 15, ``fcg_crossbar.sv`` line 39: ``band_flush`` of engine 6 stuck
  at 0. After a start the lane's own flush drops every transfer from two
  cycles before ``ctl_start`` up to the fifth cycle after it, and the band
  flush alone covers the sixth and seventh cycles after ``ctl_start``. The
  engine keeps ``out_valid`` low from the second to the eighth cycle after
  ``ctl_start``, which the engine bench checks. The runs are those of mutant
  3, and ``top:restart`` among them starts with a full skid, twice in a row
  and in the middle of priming. Mutant 8 of seed 3 (``!band_flush[e]`` stuck
  at 1 in ``band_valid``) is the same case.

The control draw of the check (seed 1 draws the same mutants as the default
seed) and the draws of seeds 2 and 3 leave the survivors below, named by seed
and draw. Each was compared in the same way with the mutant list of its seed.
``pclk`` periods other than 10 ns lie outside the interface and only widen
the search. ``top:resets`` at 2.6 ns fails in both designs with the same
errors.

* Seed 3, mutant 2, ``fcg_timebase.sv`` line 90: the next value of
  ``started`` inverted outside reset. ``started`` then toggles in every cycle
  and is low in the cycle after a start, so ``primed_seen_low`` takes in a
  low ``ctl_primed`` only in every other cycle, and already before the first
  start. An engine keeps ``ctl_primed`` low from its core reset until a start
  has primed it, and after a start for over 1,000 cycles, so both designs see
  the low and ``all_primed`` agrees in every cycle. Only an engine whose
  ``ctl_primed`` falls for a single cycle could show the mutant. We ran the
  eleven runs, ``top:restart`` at seeds 20 to 33 (a second start during
  priming), ``top:stalls``, ``top:freeze`` and ``top:resets`` at six seeds
  each and ``top:crossbar`` at seeds 20 and 21, 45 pairs.
* Seed 2, control mutant 90, ``fcg_core_regs.sv`` line 242: ``state ==
  DECODE`` stuck at 1, so ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
  follow the command registers in every cycle. The command registers change
  only in the idle cycle before a decode, or in a core reset, which answers
  the access with an error and never decodes it. ``cfg_req`` is high only in
  the cycle after a decode, when both designs carry the same command on the
  config bus, and the engine loads the bus only with ``cfg_req``. We ran the
  eleven runs, ``top:apb`` at seeds 20 to 43, ``top:resets`` at seeds 20 to
  31 and the eleven runs at ``pclk`` periods of 2.6, 7 and 13 ns, 80 pairs.
* Seed 1, control mutant 103, ``fcg_core_regs.sv`` line 201: the case match
  of ``DECODE`` inverted for ``answered``. The ``ENGINE`` arm keeps its
  priority, so ``answered`` is cleared in the idle and respond cycles instead
  of the decode cycle and holds through the decode. Every access passes an
  idle cycle right before its decode, and ``answered`` is read only in the
  engine state, so it is zero there in both designs under any inputs. We ran
  the eleven runs, ``top:apb`` at seeds 20 to 43 and ``top:epochs``
  (broadcast writes against a held engine) at seeds 20 to 31, 47 pairs.
* Seed 1, control mutant 110, ``fcg_core_regs.sv`` line 100: the copy
  condition of ``command_word`` inverted, so the register loads in every
  cycle except the copy cycle. As for mutant 0, the request word changes
  together with the toggle, which reaches the copy condition two core cycles
  later, so the register already holds the new word in the skipped cycle. The
  request word then holds until the next launch, which waits for the
  acknowledge. Only a skew between the request data and the toggle could show
  the mutant. The runs are those of seed 2, control mutant 90, 80 pairs.
* Seed 1, control mutant 106, ``fcg_apb_slave.sv`` line 105: ``launch``
  stuck at 1 as the load condition of ``request_word``, which then follows
  ``paddr`` in every ``pclk`` cycle. APB4 holds ``paddr`` from the setup
  cycle until ``pready``, and ``pready`` needs the acknowledge, which the core
  gives only after it has copied the command. A ``presetn`` during the access
  lets ``paddr`` change, but the core copies the command within three core
  cycles (2.7 ns) of the launch, before the next ``pclk`` edge 10 ns later.
  The runs are those of seed 2, control mutant 90, 80 pairs.
* Seed 2, mutant 4, ``fcg_apb_slave.sv`` line 105: ``launch`` inverted as the
  load condition of ``request_wdata``. The register then loads in every
  ``pclk`` cycle except the launch, and at the launch it holds the value of
  the setup cycle, which APB4 requires to equal that of the access. After the
  launch the case is that of seed 1, control mutant 106. The write data of a
  read is used neither by the core nor by the engines. The runs are those of
  seed 2, control mutant 90, 80 pairs.
* Seed 3, control mutant 94, ``fcg_apb_slave.sv`` line 105: the same change
  for ``request_region``, with the same reasoning. The runs are those of seed
  2, control mutant 90, 80 pairs. In ``top:resets`` at seed 28 the designs
  differ in ``pclk`` cycles 15 to 19. The mutant answers PSLVERR in cycle 15,
  and the unchanged design answers OKAY with ``prdata`` 0xFFFFFFFF in cycle
  16. This lies in the random inputs that the run applies before its first
  ``presetn``, which do not follow APB4 and come before the outputs are
  defined. From the first ``presetn`` on the pins agree.

Seed 3's control mutant 106 (``fcg_timebase.sv`` line 128, the reset term
of the engines' count copies stuck at 0, which leaves engine 2's copy through
a core reset) was shown at a pin by a legal sequence: a run of over 2^15
updates, a core reset, and an epoch before any start. The epoch then reached
engine 2 alone, and the other engines' STATUS showed no epoch pending where
the interface requires every engine to accept it. The bench run
``top:reset_epoch`` checks that sequence, and the mutant check with seed 3
now catches the mutant there.
