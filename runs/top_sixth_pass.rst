Top, sixth pass
===============

The fifth pass left four classes open at the top: setup and signal slew on
the lane outputs, the clock slew of 30 registers behind one clock gate of
the core register block, hold on three endpoints from ``seq_freeze``, and an
ECO whose route did not converge. This pass takes each at its cause. RTL,
synthesis, placement and the engine's views are those of the fifth pass
(r2); the tree stage and everything after it ran again (r3), on 12 threads.

Wide clock leaves
-----------------

The tree builder builds an H-tree for each net in its list: it splits the
sinks' region alternately across its width and its height, and stops once
a sub-region holds few enough sinks for one buffer (CTS-0032, "Max number
of sinks is 15"). The 41 registers behind ``u_core_regs/_4449_`` lie along
225 um of the band and only 11 um of its height, so the second split cut
the height and the leaves stayed 112 um wide::

    [INFO CTS-0023]  Original sink region: [(93700, 168080), (397051, 182660)].
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
    [INFO CTS-0098] Clock net "u_core_regs\/_2451_"
    [INFO CTS-0101]  Average sink wire length 160.98 um

The builder's long-wire repair then put one buffer (``wire11895``) in the
middle of a 150 um leaf, and sign-off read 190.9 ps of clock slew at TT on
30 of these registers. The builder's options for cluster size and diameter
did not change this: with ``-sink_clustering_size 20
-sink_clustering_max_diameter 40`` it still clustered by buffer capacitance
and the net's average sink wire stayed 160.98 um (trial on r2's placement).

``flow/common/leaf_split.tcl`` runs after the builder and before the trunk.
A clock gate whose registers lie more than 60 um from it loses the
builder's buffers and dummy loads below it; its registers, ordered by x, go
into groups at most 40 um wide and of at most 12 registers, each behind a
``BUFx6f`` leaf buffer at its centre, on a binary tree of ``BUFx12f`` node
buffers that starts beside the gate. Three earlier forms failed on r2's
tree database, each tried with placement parasitics and with a global route
of that database. That database already holds the trunk, so the trials also
split the net that feeds the gate from its branch chain, which the flow
does not (the split runs before the trunk is built):

==========================================  ==============  ==============  ===========================
form                                        worst clock     answered        effect
                                            pin slew, SS    registers, SS
==========================================  ==============  ==============  ===========================
builder's tree (r2), placement              170.5 ps        821 to 916 ps
builder's tree (r2), global route           243.8 ps        944 to 1,070
leaf buffers on the driver's net            57.6 ps         (r3, first)     registers 370 ps late at
                                                                            global route, -91.4 ps
spine from the driver outward               57.6 ps         1,127 to 1,206  236 ps of spread
binary tree from the gate                   59.5 ps         1,126 to 1,144  the clock gate drives the
                                                                            tree's wire: 220 ps late
binary tree from a root beside the gate     59.4 ps         872 to 891
  the same, global route                    63.8 ps         979 to 1,028
==========================================  ==============  ==============  ===========================

The first full tree stage with the split (r3, first try) also split two nets
that feed clock gates; the gate balance then left the gates from -70.1 to
+18.9 ps of the target with 18 feeds, against -8.4 to +9.6 ps and one feed
without them. Only nets that clock registers directly are split now. In r3
the split took down one gate's tree and built 13 buffers for it; the tree
stage's repair ended at +1.2 ps setup and +14.9 ps hold, as r2's did.

Lane outputs off M2 and M3
--------------------------

The global router never routes over an engine, even a lone net on an
otherwise empty die (a trial that routed only three lane outputs took the
channel beside the column). Along the channel it picks the lowest layer
with room: on r2 one lane output ran 91 um on M3 and 56 um on M2, whose
resistance (36 and 46 ohm/um) is about twice that of M5 and M4, and came out
of detailed route with 555 ps of slew::

    - net14111 ( output180 A ) ( wire14115 Y ) + USE SIGNAL
      + ROUTED M4 ( 340620 206364 ) ( 340857 * )
      NEW M3 ( 341037 206397 ) ( * 297495 )
      NEW M2 ( 284769 334989 ) ( 340209 * )

``flow/ebino_fcg/grt_layers.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) takes M3 out of
the channels beside the engines (and the east strip and the 10 um of the
west strip next to column 0) and leaves a tenth of M2 in the north and
south strips. Keeping a fifth of both layers there was not enough: the
router still used more M3 on the lane outputs than without it. Trials on
r2's tree database, global route with design repair only:

===================================  ===============  ===============
global route of r2's tree            without          with the layers
===================================  ===============  ===============
setup before repair                  -274.4 ps        -304.3 ps
setup TNS before repair              -19.93 ns        -12.15 ns
after design repair                  -129.2 ps        -112.7 ps
setup TNS after design repair        -4.46 ns         -2.50 ns
overflow                             0                0
===================================  ===============  ===============

In the flow, global route with its repair gave:

===================================  ===============  ===============  ===============
figure                               r2               r3b (layers, no  r3 (layers and
                                                      leaf split)      leaf split)
===================================  ===============  ===============  ===============
setup after repair                   -31.9 ps         -21.3 ps         -26.3 ps
setup TNS after repair               -531 ps          -24.4 ps         -26.3 ps
failing endpoints                    (lane outputs)   2                1
hold buffers at global route         364              408              279
overflow                             0                0                0
===================================  ===============  ===============  ===============

r3b ran the same stages with the leaf split switched off
(``CLOCK_LEAF_REACH=100000``), to tell the two changes apart; it was not
routed.

ECO that routes every net again
-------------------------------

The ECO's routed part had routed only the nets that its edits changed, and
the router then lost access points on the scan-enable pins of untouched
flops (DRT-1231), one new pin on each attempt; with all scan-enable nets
routed as well, it had not converged after four iterations. It now runs
only where the threshold steps leave something to mend (a bare output port,
a setup miss, hold under the margin, a slew or capacitance over its limit),
repairs slew and capacitance first, and takes every signal net's wire off,
so that the router routes the whole level from its guides, the changed nets
from the incremental global route. The top's ECO repairs hold to 10 ps
(sign-off read the fifth pass 3.3 ps worse than the flow).

On the engine of a clean build of the current flow, whose routed database
missed hold by 24 ps at SS on its first scan input, the ECO's threshold
steps left the hold miss; hold repair added its buffers and the router took
all 55,342 nets again in 39 minutes on 8 threads, with no violation left.
The flow's final report then read setup +30.6 ps and hold -0.4 ps on one
endpoint; the sign-off command on that build (run outside the project's
folder, so without the locked limits' comparison) passed every check but
the record of figures, with setup +30.6 ps and hold +6.5 ps. The record
check fails because ``runs/signoff.csv`` holds the signed-off engine's
figures (setup +10.3 ps).

Routing and the ECO
-------------------

r3's detailed route ended with no violations after 60 minutes on 12
threads (11,732, 1,709, 1,241, 35, 7, 7, 0 by iteration). With extracted
parasitics the flow read setup -68.5 ps at SS (TNS -2.29 ns, lane outputs)
and hold -27.4 ps (19 endpoints, registers of the core register block and
their scan links).

The ECO's threshold steps took setup to -16.5 ps (TNS -88.7 ps, 406 cells
one threshold down) and left hold at -27.4 ps; the routed part was then
needed (15 slew violations, setup and hold misses). Its first run (results
kept as ``eco_r1``) repaired slew with 150 buffers and hold to the 10 ps
margin and read +1.3 ps setup and +10.2 ps hold at FF on its own estimate;
every net was routed again in 52 minutes with no violations left. Extracted,
it read setup -204.7 ps (TNS -14.06 ns)::

    1   22.22  523.64  236.77 1535.26 ^ wire14729/Y (HB1xp67_ASAP7_75t_R)
                530.14   34.69 1569.95 ^ output282/A (BUFx2_ASAP7_75t_L)
                                -204.66   slack (VIOLATED)

The ECO had set no dont-use list, so repair took the platform's delay cells
as repeaters (181 HB1xp67 and HB4xp67 in the netlist), and the new nets had
no extracted wire, so the ECO's own timer saw them as bare pins. The ECO
now sets the flow's dont-use list. Parasitics from global route after each
edit were tried for the second: the incremental route of the 150 unplaced
repair buffers ran maze routing for over 25 minutes, and with them
legalized first it stopped with congestion (GRT-0116, after the setup
repair had read +8.1 ps). That gap is open, and the routed ECO has not
been run with the dont-use list.

The sign-off run below therefore reads the ECO without its routed part
(``ECO_ROUTE = 0``, results ``eco_vt``), the threshold steps only. Its
database had 13 leaf nets named like their buffers (``clkleaf_*``), which
stopped sign-off's netlist read; ``flow/common/leaf_net_names.tcl`` renamed
them before the final report, and the tree script now names its nets apart.

Results
-------

The sign-off command (``build/signoff_r3rec``, with ``--record``) on r3 with
the threshold ECO, and the project's own checks on the same databases:

====================  ==========================  ========================================
check                 fifth pass (r2)             sixth pass (r3)
====================  ==========================  ========================================
setup, SS             -39.8 ps, 85 of 381 lane    -23.4 ps, 30 of 381 lane outputs, 0.24
                      outputs, 0.79 ns            ns
hold, FF              -5.9 ps, 3 endpoints        -21.6 ps, 58 endpoints, 0.71 ns, the
                      (``seq_freeze``)            worst into the core register block's
                                                  gated registers; TT -0.8 ps on 4
hold, SS              +6.7 ps                     met
clock pin slew, TT    190.9 ps on 30 registers    passes (clocks: 16 of 16)
signal slew, SS       15 pins, worst 555 ps       15 pins, worst 559 ps (``output174/A``),
                                                  one scan input at 382 ps
IR drop               1.71% VDD, 1.64% VSS        1.71% VDD, 1.64% VSS
DRC, LVS              pass                        pass, pass
mutants               25 of 30 ('tool:' row)      25 of 30 ('tool:' row), tried again
verdict               SIGNOFF OPEN                SIGNOFF OPEN: 26 checks pass,
                                                  mutants, slack and electrical open
====================  ==========================  ========================================

Own checks (``make check-*`` on build/ebino_fcg, the r3 databases):

* ``check-flat-timing``: setup -23.4 ps at SS in ``func`` (30 endpoints,
  0.24 ns), hold -21.6 ps at FF in ``func`` (58 endpoints) and ``shift``
  (62 endpoints); the engine alone passes (+10.3 ps setup, +5.4 ps hold).
* ``check-clock-figures`` (SS): the top's ``core_clk`` registers at 855 to
  940 ps, mean 871 ps, skew 84.9 ps (fifth pass: 831 to 959 ps, mean 853,
  127.5); the engines' clock pins at 491 to 499 ps, their registers at 813
  to 916 ps.
* ``check-idle-power``: the chip idles at 14.46% of full load at SS (20.86
  of 144.31 mW) and 7.08% at TT; the top's own cells at 28.7% of theirs.
* ``check-scan-shift``: the engine's 4 chains shift (1,944 cycles) with the
  stitching log of the clean build (same global placement, sha1
  6214ad11f1f2). At the top, the 32 chains through the engines and the
  ``pclk`` chain shift; the top's own ``core_clk`` chains 32 and 33 shift in
  1,949 and 1,947 cycles, not 1,952, so the check fails. The simulation has
  no delays, so a scan link into a register whose clock passes more buffers
  can race, and sign-off's hold misses at FF include scan links into the
  split gate's registers (``answer_error[0]`` to ``result_rdata[10]/SI``).
  Which of the two shortens these chains was not found.
* ``check-final``, ``check-slvt`` (top 22.7%, engine 24.0%),
  ``check-scan-inputs`` pass.

The hold misses come from the split. The worst one at FF::

    2   56.4292    0.0146    0.0172    0.5735 ^ clkleaf_1_u_core_regs__2451_/Y (BUFx12f_ASAP7_75t_L)
    2    6.9698    0.0122    0.0856    0.6592 ^ clkleaf_2_u_core_regs__2451_/Y (BUFx12f_ASAP7_75t_L)
                   0.0130    0.0015    0.6875 ^ u_core_regs/result_rdata[10]$_DFFE_PP_/CLK
                                      -0.0216   slack (VIOLATED)

The root buffer beside the gate drives the two wires to the halves' nodes,
56 fF routed, and the next node takes 86 ps at FF, so the gate's registers
see the clock at 687 ps at FF while the ungated register that feeds them
sees it at 545 ps. The tree stage balanced the gate's registers with
placement parasitics, which take every clock wire as M5. The routed ECO's
hold buffers would mend the misses; without it they stay. A root with a
node per half close to it, or the gate balance judged at global route,
would be the next step.

Not checked here
----------------

The routed ECO with the dont-use list was not run. r3b (no leaf split) was
not routed, so the split's effect on hold after routing is inferred from
the paths above, not measured against a routed twin. A clean ``make
signoff`` was not run: the top stands on the signed-off engine's views
(flow of 449e96b), while a clean build makes the engine with the current
flow (which passes sign-off on its own, above, but whose views the top has
not been built on).
