Top, seventh pass
=================

The sixth pass (r3) left hold at FF (-21.6 ps on 58 endpoints, the worst
into the registers of the split core-register clock gate), setup and signal
slew on the lane outputs, and a routed ECO that had not run since it was
given the dont-use list. This pass runs that ECO on r3, finds why it and the
tree's balance misjudged the routed database, and builds the tree stage
again with the fixes (r4). RTL, synthesis, placement and the engine's views
are those of the fifth and sixth passes. Runs used 8 or 12 threads; two
ran side by side at times.

Split-tree nets in the extraction
---------------------------------

r3's routed database still held nets named like their buffers
(``clkleaf_1_u_core_regs__2451_``), and its extraction wrote them so. On
reading it back, every node of those 13 nets was taken for a pin of the
buffer of the same name and dropped::

    [WARNING STA-1652] .../base/6_final.spef line 926378, pin clkleaf_1_u_core_regs__2451_:46 not found.

The ECO stage reads this extraction, so it timed the split gate's
registers without their tree's wire, which is where the hold misses were.
The sign-off command extracts on its own and was not affected. The nets
were renamed (``flow/common/leaf_net_names.tcl``) in a copy of r3's routed
database (rn) and extracted again: the flow's timer then read the same
hold as sign-off, -21.6 ps at FF. Databases made since 8775db2 name these
nets apart.

Why the split gate's registers come late at FF
----------------------------------------------

The clock path to the split gate's registers on r3 after routing, at FF::

    clk_delay_107/Y (BUFx2)           449.9
    clk_feed_123/Y (BUFx4)            470.3   41.6 fF, 63.7 ps slew
    u_core_regs/_4449_/GCLK (ICGx1)   556.3
    clkleaf_1_.../Y (BUFx12f)         573.5   56.4 fF
    clkleaf_2_.../Y (BUFx12f)         659.2
    ...
    result_rdata[5]/CLK               687.0   (band registers: 543)

The path holds two long plain wires, the feed from the branch's delay chain
to the gate and the split tree's root net, and wire delay hardly changes
between corners while a buffer's halves. The gate balance in
``clock_trunk.tcl`` set the gate on target at slow only, with placement
parasitics, so at FF its registers came 140 ps after the band's. For r4:

- the feed is a ``BUFx12f`` and its net and the split tree's node nets get
  a double-width, double-spacing rule;
- a gate's miss is the mean of its misses at slow and at fast, the fast one
  counted in slow chain steps (at fast a chain buffer gives 0.56 of its
  slow delay), against the mean of the band's free branches at each corner.

Routed ECO and the parasitics of new nets
-----------------------------------------

``eco.tcl`` reads the extraction and repairs on it. A net that a repair
makes or changes has no extracted wire, and with no parasitics source set
the timer took it as bare pins. The routed ECO on rn (eco_rt) read +1.3 ps
of setup after its repairs and -117.1 ps once routed and extracted: hold
repair had put three buffers on ``gain_ready[1]``, and the last,
a ``BUFx2``, drove 20 fF of new wire at 128 ps of slew into lane 1's
occupancy logic. ``est::set_parasitics_src placement`` after the extraction
keeps the extraction on every routed net and estimates each new or changed
net from placement (checked on rn by moving a driver 100 um from its load
and inserting a buffer after it: the buffer's output net read 17.5 fF of
wire, and the moved driver's old net kept its extraction). Placement estimates read ahead of the
extraction instead stop ``repair_design`` with EST-0104.

Results
-------

The routed ECO on rn with the parasitics source set (eco_rt2, 8 threads)
read +1.3 ps of setup and +10.2 ps of hold at FF after its repairs, and
routed clean in seven iterations (11,854, 1,722, 1,337, 48, 9, 9 and 0 violations).
The flow's final report then read -24.2 ps of setup (10 endpoints) and
+1.0 ps of hold. The sign-off command on it (``build/signoff_rt2rec``,
recorded)::

    OPEN  slack        28 of 30 items passed
        fail setup/func/SS: -0.002557 ns, u_core_regs/engine_ack[2] to u_core_regs/target[6]; 1 of 8572 endpoints
        fail output_setup/func/SS: -0.036219 ns, lanes[0].u_lane/read_pointer[4] to gain_data[8]; 26 of 381 endpoints miss, by 0.2316 ns in all
    PASS  clocks       16 of 16 items passed

==============================  ======================  =======================  ======================
figure                          sixth pass, threshold   seventh pass, routed     r4, routed, before
                                ECO (r3, recorded)      ECO (eco_rt2, recorded)  ECO (flow's timer)
==============================  ======================  =======================  ======================
setup, SS                       -23.4 ps, 30 lane       -36.2 ps, 26 lane        -62.6 ps, TNS
                                outputs, 0.24 ns        outputs, 0.23 ns, and    -1.91 ns
                                                        -2.6 ps on one path
hold, FF                        -21.6 ps, 58            +2.1 ps, met             -17.7 ps, TNS
                                endpoints, 0.71 ns                               -151.2 ps (r3:
                                                                                 -726.5 ps)
signal slew over 320 ps         15 pins, 559 ps         2 pins, 383 ps           not judged
clock pins, port skew           pass                    pass                     not judged
IR drop, VDD / VSS              1.71 / 1.64%            1.71 / 1.64%             not judged
DRC, LVS                        pass, pass              pass, pass               not judged
==============================  ======================  =======================  ======================

The lane outputs are the ECO's blind spot: their wires leave the band
through the channels beside the engines, and a repair that resizes a driver
or adds a repeater on such a net times it from placement, whose estimate
runs straight over the engine. The worst (``gain_data[8]``) passes a
``BUFx3`` repeater with 89 ps of slew and a ``BUFx2`` port buffer with
214 ps at its input. The ECO's own timer read +1.3 ps there, the routed
extraction -24.2 ps and sign-off -36.2 ps.

The project's own checks on eco_rt2: flat timing -36.2 ps setup at SS in
``func`` (27 endpoints) and -2.9 ps hold at FF in ``shift`` on four
scan-enable pins of the split gate's registers, where the flat shift mode
leaves ``scan_en`` free and sign-off holds it by case analysis (fail); clock
figures pass (top registers 857.5 to 944.3 ps at SS, mean 871.6 ps, skew
86.8 ps; engine pins 486.1 to 503.1 ps); idle power 14.44% at SS and 7.07%
at TT (pass); ``check-final``, ``check-slvt`` (top 22.4% of 28,989 cells) and
``check-scan-inputs`` pass; ``check-scan-shift`` passes: the engine's 4 chains and all 35 of the top
shift with their stitched lengths.

r4 (the tree stage again on r3's placement, flow of commit ccf4ed4) placed
the gate against 785.5 ps at SS and 507.3 ps at FF. Its global route
inserted 523 hold buffers (r3: 279) and read -44.7 ps of setup on the lane
outputs (r3: -26.3 ps). After routing the split gate's path at FF reads::

    clk_feed_123/Y (BUFx12f)          466.9   31.1 fF
    u_core_regs/_4449_/GCLK           545.4
    clkleaf_1_.../Y                   562.1   47.8 fF
    clkleaf_7_.../Y  (x 313 um)       601.7
    clkleaf_8_.../Y  (x 213 um)       667.9
    clkleaf_9_.../Y  (x 188 um)       684.5   answered[0]

The split tree places each node at the centre of its half's registers, so
the path from the root at x = 245 um runs east to 313 um and back west
to 188 um, 193 um of wire for a leaf 58 um away. r4's routed ECO was killed
by the kernel for memory while three other runs shared the machine (exit
137 in detailed route). A second run on 8 threads repeated the first's
repairs (setup +0.7 ps at SS and hold +6.9 ps at FF after them, 29,301 nets
to route) and was stopped in its third routing iteration (12,184, 1,718,
then about 970 violations), unfinished.

Scan shift check
----------------

``scripts/check_scan_shift.py`` simulates the final netlist in Icarus
Verilog with the kit's cell models, which have no delays. A flop whose
clock passes more buffers than the flop ahead of it in its chain saw its
edge some simulation steps later, after the flop ahead had taken its new
value, so the bit moved two places in one cycle. The top's own chains 32
and 33 read 3 and 5 cycles short on r3 for this reason, at the links into
the split gate's registers. The check now gives every register and latch
output of the models a 10 ps clock-to-output delay, with the clock still
reaching every flop in zero time. On r3 with its threshold ECO all 35 chains
shift with their stitched lengths (1,952 cycles for chains 32 and 33; the run
took 20 minutes). The cut-link cases still fail as expected: engine chain 1
("FAIL chain 1: scan_out never follows scan_in") and top chain 33. Hold
timing stays the sign-off command's to judge.

Mutants
-------

The sign-off command's mutant check (1.6d) on the top was run again: 25 of
30 with the default seed (bar 26), 28 of 30 with seed 2. The survivors are
0, 3, 7, 15 and 25. Extra bench runs (seeds 20 to 39 of ``resets``, ``apb``
and ``restart``, 240 runs, each with and without mutants 0, 3 and 25) gave
the same gain outputs and APB answers as the unmutated design; the reasons
are in ``signoff/pending``. No test was added, and the row stays a 'tool:'
row.

Open
----

- Setup on 26 lane outputs (-36.2 ps) and one core-register path
  (-2.6 ps), and 2 slew pins. The ECO's repairs need either a setup
  margin that covers the channel detour or parasitics from global route for
  the nets they touch; the lane outputs themselves need a route over the
  north engines or a stronger first driver.
- The split tree's node placement (east and back west); nodes at the
  midpoint of their children.
- r4 with its ECO and sign-off; insertion at about 872 ps against the
  550 ps aim; a clean ``make signoff``; the engine's views from the current
  flow.
- Flat timing's four scan-enable hold misses in ``shift``.
