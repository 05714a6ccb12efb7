Ebino-FCG specification
=======================

Ebino-FCG generates the complex fading gains of the channel emulator. Eight
identical engine partitions (``fcg_engine``, instances ``u_engine_0`` to
``u_engine_7``) each run ``PROCESSES`` fading processes by the block
inverse-FFT method, six each at the chosen size, so 48 processes in all. The top (``ebino_fcg``) holds the APB4 slave, the
timebase and the output crossbar. The core clock ``core_clk`` runs at
1.1 GHz (909 ps) at SS, 0.63 V, 100 C in ASAP7, and the APB clock ``pclk``
at 100 MHz, asynchronous to it.

The frame memory sits on ``fakeram_256x64`` macros, one per process, so six
per engine and nine macros per engine with the working store and the
spectral table (72 in all). The 256x128 macro of the earlier plan is withdrawn
and must not appear anywhere in the build.

This document is the specification. Ports and registers are listed in
:doc:`interface`, and the review findings in :doc:`design_review`.

Conventions
-----------

We number core cycles by the rising edge that starts them. A signal "in
cycle n" is the value that the flops sample at the end of cycle n. A pulse is
a signal that is high for exactly one cycle. Signed numbers are two's
complement, ``>>>`` is an arithmetic shift right (floor division by a power of
two) and ``sat16`` clips to [-32768, 32767]. A complex value is written as its
I and Q parts, and every operation below acts on both parts alike.

Sizing
------

``PROCESSES`` (P below) is a parameter of ``fcg_pkg`` with a legal range of
6 to 8. It sets the number of processes, frame-memory macros and process
registers in each engine, and the refresh interval of a process, which is P
cycles. It is chosen after the first synthesis as the value whose engine cell
count comes nearest to 26,000.

=============================  ===========  ===========
engine cells at synthesis      P = 8        P = 6
=============================  ===========  ===========
update unit and frame store    23,776       20,507
frame producer                 26,938       26,830
of which the IFFT butterfly    15,083       16,182
config block with divider      7,337        6,030
engine total                   58,735       54,045
=============================  ===========  ===========

Neither size comes near the estimate, because every process register needs a
hold multiplexer (ASAP7 has no enable flop) and the butterfly's four 23 x 16
multipliers are built as carry-save trees of simple gates. Two processes cost
about 4,700 cells, so the choice is P = 6 (see the run record of the first
synthesis).
The rest of this document is written for P = 6 where a figure depends on
it. The design and its tests are written for any P from 6 to 8.

Engine data flow
----------------

The data path of an engine is a straight line: Gaussian source, spectral
shaper, IFFT working store, butterfly, frame memory, crossfade and
interpolator, output register. The frame producer (source, shaper, IFFT and
frame writer) makes one 256-sample frame at a time for whichever process has
asked for one. The update unit (interpolator and its process state) issues
one process update per running, unstalled cycle and reads the frame memory in
fixed read phases.

Gaussian source
~~~~~~~~~~~~~~~

Each process owns a 64-bit xorshift state ``x``. One step is::

    x = x ^ (x << 13)
    x = x ^ (x >> 7)
    x = x ^ (x << 17)        (all on 64 bits)

The frame producer steps the state once per bin, 256 times per frame, and
forms the Gaussian pair from the new state as a sum of four 8-bit uniforms::

    gI = x[7:0] + x[15:8] + x[23:16] + x[31:24] - 510
    gQ = x[39:32] + x[47:40] + x[55:48] + x[63:56] - 510

so that gI and gQ lie in [-510, 510] (11-bit signed). The state left after
bin 255 is saved and is the start state of the process's next frame. A frame
whose request carries the reseed flag starts from the 64-bit seed instead. A
seed of zero gives a constant state, so it is of no use.

Spectral shaper
~~~~~~~~~~~~~~~

The spectral table has 128 words of 64 bits. Word k holds the square-root
Doppler weight of bins k and 256-k for the four profiles, profile q in bits
[16q+15:16q], as unsigned fractions of 2^16. Bin 128 has weight zero. For bin
b of a frame with amplitude ``a`` (16-bit unsigned) and profile ``q``::

    k = b            for b < 128
    k = 256 - b      for b > 128
    w = table[k][16q+15:16q]         (w = 0 for b = 128)
    s = (w * a) >> 16                (16-bit unsigned)
    XI = (gI * s + 8) >>> 4
    XQ = (gQ * s + 8) >>> 4

XI and XQ fit in 23 bits signed, since 510 * 65535 / 16 < 2^21. Bins are
formed in natural order b = 0 to 255, one per cycle, and bin b is written to
working-store address ``bitrev8(b)``.

IFFT
~~~~

The transform is a 256-point decimation-in-time radix-2 inverse FFT, in place,
with one butterfly a cycle and 46-bit complex words (23-bit I and Q). Stage s
(1 to 8) pairs addresses ``i`` and ``i + h`` with ``h = 2^(s-1)`` for every
``i`` whose bit s-1 is clear, with twiddle index ``k = (i mod h) * (128 / h)``.
The twiddle ROM holds, for k = 0 to 127::

    C[k] = floor(16384 * cos(2 pi k / 256) + 0.5)
    S[k] = floor(16384 * sin(2 pi k / 256) + 0.5)

as 16-bit signed values. The butterfly on operands A (address i) and B
(address i + h) is::

    TI = (BI * C[k] - BQ * S[k] + 8192) >>> 14
    TQ = (BI * S[k] + BQ * C[k] + 8192) >>> 14
    A' = (A + T + 1) >>> 1
    B' = (A - T + 1) >>> 1

Every stage halves the result, so no stage can leave 23 bits: the largest
bin magnitude is below 2^21 * sqrt(2), and a halving stage never raises the
largest magnitude by more than the rounding. The reference model checks the
range on every butterfly it computes. The order of butterflies inside a stage
is free, because each stage reads only what the previous stage wrote.

The working store is two ``fakeregfile_128x64`` banks. Address ``i`` lives
in bank ``parity(i)`` (XOR of its eight bits) at row ``i[7:1]``, in bits
[45:0] of the word (I in [22:0], Q in [45:23]). The two operands of a
butterfly differ in one address bit, so they always sit in different banks,
and one butterfly reads both banks and writes both banks in one cycle. Stages
1 to 7 write back to the store. A stage starts only once the previous stage's
last result is written.

Stage 8 pairs samples m and m + 128 with twiddle index m, which is exactly one
frame-memory word. Its results go straight to the frame memory as::

    word[m][15:0]  = sat16((A'I + 4) >>> 3)       sample m, I
    word[m][31:16] = sat16((A'Q + 4) >>> 3)       sample m, Q
    word[m][47:32] = sat16((B'I + 4) >>> 3)       sample m + 128, I
    word[m][63:48] = sat16((B'Q + 4) >>> 3)       sample m + 128, Q

Frame memory
~~~~~~~~~~~~

Process p owns macro p, a ``fakeram_256x64``. Frame f of a process goes to
slot ``f mod 2`` at addresses ``{slot, m}`` for words m = 0 to 127, so the
macro holds the current frame and the one before it. A counter ``phase``
behind the root clock gate counts 0 to P-1 and restarts, from reset, and
stops while the gate is shut. Macro p can be read only in
cycles with ``phase == p`` (its read phase), and the frame writer writes it only
in the other P-1 cycles, so reads and writes never meet on one macro. The read
data passes a one-hot AND-OR mux at the centre of the macro group into one read
register.

Frame writer and schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

The update unit raises a frame request for a process when that process's next
frame becomes eligible (see below). The request carries the slot, the
amplitude, the profile and, when set, the reseed flag and seed, all latched at
that moment and held for the whole frame. The frame producer serves pending
requests one at a time in round-robin order from the last process it served.
It loads 256 bins, runs stages 1 to 7, runs stage 8 into the frame memory and
then reports the frame done for that process. An eligible frame never waits
inside the IFFT, so the producer goes idle between frames.

A frame takes at most T = 1,400 cycles from the start of its load to its last
frame-memory write: 256 load cycles, 7 stages of 128 butterflies each with up
to 10 cycles of drain, and stage 8 at 128 butterflies with one write lost in
every P cycles to the read phase (154 cycles at P = 6), which is 1,376 cycles.
The remaining 24 cycles are margin for the table port, which costs one cycle
per access during a load (below). The frame producer measures 1,352 to 1,372
cycles at P = 6 in its unit test.

Deadline. At ratio 8 with P = 6 each effective sample lasts R * P = 48 cycles
and a frame gives 224 new effective samples, so a process needs a new frame
every 10,752 cycles. Frame f + 1 of a process becomes eligible at the wrap that
starts the prefetch of effective sample 224f + 32, which is 30 effective
samples into frame f (1,440 cycles). It must be complete by the wrap that
starts the prefetch of effective sample 224(f + 1), which is 222 effective
samples into frame f (10,656 cycles). The window is 9,216 cycles, or 192R
cycles per process for any P. With every process aligned, the last request
waits for P - 1 frames ahead of it and then its own, 6 * 1,400 = 8,400
cycles, so it completes 816 cycles before its deadline (820 in the model's
cycle simulation). The window falls below the work at T = 192R = 1,536 for
every P, so T is a hard budget.
Round-robin service bounds every wait by P frames whatever the mix of ratios,
and a higher ratio only widens the window.

A late frame does not corrupt a gain. The update unit holds the whole
engine's update slot while the process at the slot must wrap and its next
endpoint is not yet fetched. Such a cycle is a missed slot. It is counted in
the engine's LATE register and shows as a gap in the lane.

Crossfade and effective samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let F_f[n] be sample n of frame f. Consecutive frames overlap by 32 samples.
The effective sample sequence of a process is, for frame f and j = 0 to 223::

    E[224 f + j] = F_f[j]                                    f = 0 or j >= 32
    E[224 f + j] = c + (((F_f[j] - c) * (2 j + 1) + 32) >>> 6)   otherwise
                   with c = F_(f-1)[224 + j]

where f counts frames since the last start. The first frame after a start
has no predecessor and takes full weight over its first 32 samples.

Interpolator
~~~~~~~~~~~~

Each process keeps a 48-bit phase fraction ``phi``, a 46-bit step and three
32-bit endpoint registers x0, x1 and x2. A start sets ``phi = 0`` and
x0, x1, x2 = E[0], E[1], E[2], fetched while the engine primes. Each update of
the process computes::

    sum = phi + step                 (49 bits)
    phi = sum[47:0]
    if sum[48]:                      wrap
        x0 = x1, x1 = x2, and start the prefetch of the next effective sample
        into x2
    fr  = phi[47:32]
    gain = sat16(x0 + (((x1 - x0) * fr + 32768) >>> 16))

using the updated phase and endpoints. The gain is 32 bits with I in [15:0]
and Q in [31:16]. After the wrap in which x0 becomes E[e], the prefetch fetches
E[e + 2]. A prefetch needs one frame-memory read, or two at the seam (j < 32 in
a frame after the first), each in the process's read phase, and it completes
well inside the 48 cycles to the next wrap at ratio 8.

Frame eligibility is tied to the update index. Frame f + 1 becomes eligible in
the update whose wrap starts the prefetch of E[224f + 32]. At that update the
process latches its active amplitude and profile and its reseed flag (and
seed) into the frame request, so each frame uses one set of settings chosen by
update count alone. The first frame after a start is requested at the start
with the settings that the start applies, and with the reseed flag.

Ratio and step
~~~~~~~~~~~~~~

The ratio R (8 to 2^20) is the number of updates per effective sample. The
step is ``floor(2^48 / R)``. A shared sequential divider in the config block
computes it when the ratio register is written, and the write is acknowledged
only when both the ratio and its step are in the shadow registers. The rate is
exact for powers of two and within R / 2^48 (below 3.8e-9) otherwise. At
R = 1,044,525 the step is 269,476,534 and the relative rate error is
1.2e-10 (computed by the reference model).

Update issue and process order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a start, the engine's updates are numbered n = 0, 1, 2 ... and update n
serves process ``n mod P``. An update is issued in every cycle in which
``ctl_run`` has been seen high, the lane's stall has not been seen and no
missed slot holds the slot. The engine keeps the low 16 bits of n as its update
count, and raises ``ctl_issue`` for each update it issues.

The update pipeline, with U the update slot:

======  ==============================================================
cycle   stage
======  ==============================================================
U       update slot: process index, state read
U+1     phase add, wrap, endpoint select, difference, state write-back
U+2     interpolation multiply, first half
U+3     interpolation multiply, second half
U+4     add, round, saturate
U+5     engine output register (``out_gain``, ``out_proc``, ``out_valid``)
U+6     band register beside the engine (top)
U+7     lane register: band bus and map mux (top)
U+8     skid buffer head, drives the north pins (top)
======  ==============================================================

Settings, shadows and epochs
----------------------------

Ratio (with its step), amplitude, profile and seed of each process are shadow
registers. A start copies every shadow into the active settings. An epoch
copies them at one update count, the same in every engine, and the top picks
that count (see Timebase). An engine whose epoch is pending rejects every
shadow write with an error, so no access ever waits for an epoch. A seed
written since the last start or epoch sets the process's reseed flag when it
is committed, and the flag is latched into that process's next frame request
and stays set until then.
An update with index at or above the commit count uses the new step, and a
frame request latched at or after it uses the new amplitude and profile.

Spectral table writes are not shadowed. A word arrives as two 32-bit halves
and is written on the upper half. The table is single-port, so a config access
takes one shaper cycle. Software changes a profile that no process uses, or
before a start.

Top
---

APB slave and crossing
~~~~~~~~~~~~~~~~~~~~~~

The APB4 slave runs on ``pclk``. Every access crosses to ``core_clk`` by a
request toggle and an acknowledge toggle, each through a two-flop
synchronizer. Address, data and the response are held stable in registers
while the toggles travel, so the data crossing is qualified by the toggles.
The core side decodes the address and either answers from the top's own
registers or drives a registered config bus to one engine, or to all eight
for a broadcast write, and waits for ``cfg_ack``.

The handshake is built to survive a reset of either side alone:

* The core side, while in reset, copies its synchronized view of the request
  toggle into its acknowledge toggle, so it leaves reset with no transfer
  pending and never performs an access that it had not finished.
* The request toggle is not reset. While the APB side sees the core in reset
  (a synchronized status), it answers every access at once with PSLVERR and
  starts no transfer.
* The APB side starts a transfer only when its request toggle equals the
  synchronized acknowledge toggle. After a ``presetn`` alone this waits for any
  access that the core was still performing, which is bounded (below). After
  ``presetn`` alone the first access completes within 24 pclk cycles.

An access answered with PSLVERR therefore never takes effect later, and no
access is replayed. An access cut off by ``presetn`` may or may not have
taken effect, and its answer is lost. In a four-state simulation the unreset
toggles start unknown, so no APB access ever completes there unless the two
toggles are set equal after reset. Silicon and the two-state benches start
from real values. The four-state reset check judges APB accesses after reset
and fails on this, an open item; the integration notes, section Resets, give
the measure for a chip's simulation.

Timebase
~~~~~~~~

``seq_start``, ``seq_freeze`` and ``seq_epoch`` are registered at the west edge
and reach every engine through the same number of registers, so all engines
act in the same cycle. ``seq_start`` and ``seq_epoch`` act on their rising
edge. ``seq_freeze`` is a level.

Start. A start drops ``ctl_run``, cancels a pending epoch, applies the map
shadow to the crossbar, discards every gain not yet in a lane's skid buffer,
and pulses ``ctl_start`` in every engine. An epoch that an engine commits
before the start reaches it (in the update slots that it still issues after
``seq_start`` rises) is counted in the engine's EPOCHS, and the start then
applies the shadows again. A start abandons the frame in production. Gains
already in the skid buffers stay and leave normally, ahead of the new run's
gains. An engine that sees ``ctl_start`` drops ``ctl_primed``, applies its
shadow settings, reseeds and clears its process state and update count, and
primes: it requests frame 0 of every process and fetches E[0] to E[2] of
each. When done it raises ``ctl_primed``. The timebase ignores an engine's
``ctl_primed`` until it has seen it low after the start, then raises
``ctl_run`` in all engines in one cycle once every engine is primed and
``seq_freeze`` is low.

Freeze. While ``seq_freeze`` is high, ``ctl_run`` is low and no update is
issued. Gains already in the pipelines drain as the lanes allow.

Epoch. The top counts each engine's issued updates (``ctl_issue``) in a 48-bit
copy, cleared by start. On an epoch it sets the commit count to the largest
copy plus 32, and sends each engine ``ctl_epoch`` with the low 16 bits of the
count in ``ctl_target``, as soon as that engine's copy is within 2^15 of it.
The engine commits at the update whose count equals ``ctl_target``. A lagging
engine thus commits later in time but at the same update count, and stalls
that all engines share add no delay. An epoch that arrives while an earlier one
is still pending in any engine, or in the same cycle as a start, is dropped and
counted. The margin of 32 covers the cycles needed to find the largest copy
(9) and the round trip of ``ctl_issue`` and ``ctl_epoch`` (6).

Crossbar and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine's stream is registered in the band next to the engine (band
register) and driven along the band. Lane L registers the stream that its
map entry selects in the band below its north-edge pins (lane
register), appends the engine number to the 3-bit process index to form the 6-bit process ID, and
feeds a skid buffer. The map is a permutation written over APB and applied
at start.

The skid buffer is circular. A push writes the entry at the write pointer,
and no entry moves after that. The entry at the read pointer drives
``gain_data`` and ``gain_pid``, and ``gain_valid`` is a register set while
the buffer holds a gain. ``gain_ready`` reaches the read pointer, the
occupancy, the output select and the stall register, but no entry.

A lane is stalled in a cycle in which its ``gain_valid`` is high and its
``gain_ready`` is low. The stall is registered beside the lane, passed back
through the inverse map, registered in the band at the engine's ``out_ready``
pin and registered once more inside the engine, so an engine holds its update slot and its whole pipeline in cycle
c + 3 for a stall of its lane in cycle c. An engine never
holds while its lane is idle, whatever ``gain_ready`` does. In the five cycles
after a stall begins, five gains still reach the skid buffer, so it holds six
entries. Processes advance together in update index, and a lane stalled alone
delays only its own engine.

Latency and throughput
----------------------

The latency of a gain counts the cycles from its update slot U to the first
cycle in which it stands at the north pins, both included, leaving out every
cycle in which its lane is stalled. With no stall it is 9 cycles. A stall of
the lane in the two cycles before U holds the gain in the engine without
showing in its own window, which adds at most 2, so the bound is 11 against
the limit of 14.

The throughput of an engine is the number of gains that its lane delivers per
running, unstalled cycle, in permille. A missed slot is a running, unstalled
cycle in which the lane has no gain because the engine held its slot for a
late frame. At ratio 8 the target is 1,000 permille with no missed slot.

A testbench derives the update slots from the pins alone: with the engines
primed, ``seq_freeze`` low in cycle n gives the first update slot in cycle
n + 4, and ``seq_freeze`` high in cycle n gives no update slot from cycle
n + 4 on. The path is the west-edge register, the timebase's run register,
one distribution register in the band and the engine's input register. Between those, an engine issues one update in every cycle that is
not held by its lane's stall three cycles earlier.

Clocks, resets and modes
------------------------

Clocks. ``core_clk`` enters at the west edge at band height. Each engine has a
root clock gate right after its clock port. Its enable is held on by the
engine's reset, a start or epoch still pending (flags on the ungated branch),
priming, a busy frame producer or read side, a valid gain in the update
pipeline or the output register while the registered ``out_ready`` is high,
``ctl_run``, and a pending config access. It closes only when none of these
holds, so a reset always reaches the gated flops, and gains in flight stop
only while the output is stalled, when nothing behind the gate can move. The
gate opens in the cycle in which the registered ``out_ready`` rises again,
whose edge is the one that moves the stages (release 1.2, the ECO note "Idle
gating ECO"). The gate's test enable is ``scan_en``. The interface
registers for ``ctl_*``, ``cfg_*`` and ``out_ready`` sit on a short ungated
branch.

At the top, one H-tree carries ``core_clk`` from the west pin to a tap
above each engine column, and every clock sink of the top hangs from those
taps. The trunk runs along the band's centre line on M6 with a double-width,
double-spacing rule, because M7 runs north-south in ASAP7 and the band is
the only gap in the engines' M1 to M6. From a root buffer at the pin, two
stages reach the band's centre, one stage reaches the centre of each half
and one stage each column tap, so every tap sees the same five stages and
about 570 um of wire.

Each column tap drives the column's branches:

* The engine branch, one buffer that drives the clock pins of the column's
  two engines, 16 um north and south of the trunk.
* Two band branches over the band segment of that column (the column's
  width by the band's height), one for the clock gates and one for the
  ungated registers. Each has a root buffer above the tap, with a short
  chain of delay buffers ahead of it, and the builder's tree below it.
* Column 0's tap also drives the two branches of the west strip.

The delay chains match the top's registers to the engines' registers: the
target is the engines' mean register arrival (the pin arrival plus the
engine's insertion delay, the mean of its views' shortest and longest clock
paths), and the chains are sized after the tree is built, a few cells per
branch. No leaf gets a chain of its own.

The tree builder splits a net's region alternately across its width and its
height and stops once a sub-region holds few enough sinks for one buffer.
Behind one clock gate of the core register block, 41 registers lie along
225 um of the band and only 11 um of its height, so its leaves came out
112 um wide (161 um of average sink wire) and 30 of them saw 190.9 ps of
clock slew at TT on the fifth pass, against the 60 ps limit. Before the
trunk is built, a clock gate whose registers lie more than 60 um from it
loses the builder's tree, and its registers are split into groups at most
40 um wide and of at most 12 registers, each behind a leaf buffer, on a
binary tree of node buffers that starts beside the gate
(``flow/common/leaf_split.tcl``). Nets that feed clock gates are left as the
builder made them, so that the gates keep their balance against the
branch chains.

A clock gate that comes late is fed from an earlier point of its branch's
chain through a feed buffer beside the chain, so its path holds more wire
than the chains do. Wire delay changes little between corners while a
chain buffer's delay at FF is 0.56 of its delay at SS, so a gate balanced at
SS alone comes late at FF: on the sixth pass the split gate's registers
came 140 ps after the band's at FF and missed hold by 21.6 ps. Each gate is
therefore balanced on the mean of its misses at SS and at FF (the FF miss
counted in SS chain steps), the feeds are ``BUFx12f``, and the feed nets
and the split tree's node nets take the trunk's double-width rule. Each
node of the split tree stands at the midpoint of its two halves' buffers
(a leaf buffer at the centre of its group), so both wires out of a node are
equally long. Nodes at the centre of their half's registers, as first built,
drew paths east and back west: on r4's placement the tree paths from the
split root to its 7 leaves ran 151.0 to 225.3 um, and with the midpoint
151.0 to 167.4 um (tree stage again on the same placement, commit befa95d;
run record "Top, eighth pass").

=========================================  ===================  ===================  ==================
figure at SS                               fourth pass, tree    fifth pass, routed   third pass, routed
=========================================  ===================  ===================  ==================
trunk buffers, pin to column tap           5 stages, 10 cells   5 stages, 10 cells   17 cells
engine pin                                 about 395 ps         459 to 493 ps        409 to 431 ps
engine registers (plus the engine's 368)   759 to 766 ps        781 to 910 ps        about 800 ps
top registers                              -9 to +7 ps of the   831 to 959 ps,       806 ps mean
                                           engines' mean        mean 853 ps
clock gates against the engines            -30 to +13 ps        -9 to +12 ps (tree)  no gates
delay and padding cells of the top's tree  about 125            122, and 260 dummy   about 1,800
                                                                loads (builder's)
=========================================  ===================  ===================  ==================

The fifth-pass figures come from the project's clock-figures script on the
routed top (run record "Top, fifth pass"). The global router put the
trunk on M4 rather than M6, and its stages read 90 to 140 ps each.
The fourth-pass figures are those of the tree stage, with placement
parasitics that take every clock wire as M5 (run record "Top, fourth pass").
Each trunk stage of about 165 um reads about 145 ps there, because M5 has
about 19 ohm/um against 12 on M6 and the trunk's double width halves that
again, so the routed trunk was expected to be faster by about 100 ps at SS.
It was not, because the router chose M4. On the sixth pass, with the same
trunk and chains and the leaf split below, the routed top's registers read
855 to 940 ps at SS (mean 871 ps, 84.9 ps of skew) and the engines' clock
pins 491 to 499 ps (run record "Top, sixth pass"). On the ninth pass (the same placement and
tree after five routed ECO rounds, eco_rt6) they read 843.7 to 929.4 ps (mean
858.6 ps, 85.7 ps of skew) and the engines' clock pins 476.4 to 486.9 ps
(run record "Top, ninth pass"). On the tenth pass, the top built again on
the current engine by a clean ``make signoff`` (commit d8526de), they read
835.0 to 939.6 ps at SS (mean 857.7 ps, 104.7 ps of skew) and the engines'
clock pins 463.4 to 491.2 ps; the port registers' skew is 21.9 ps at SS
(run record "Top, tenth pass: the clean build").
The estimate of a repeated M6 wire gives a floor of about 45 ps per 160 um
stage at SS (half cell, half wire), so the far columns cannot be reached
much sooner from the west pin, and the engine's own insertion delay sets
the rest. An insertion of 550 ps would need the engine's tree about 90 ps
shorter.

The top's registers take clock gates wherever they hold their value while
the chip is frozen: the lane skid entries, the band data registers, the
shadow and config registers and the timebase counters. Synthesis maps each
enable shared by eight registers or more onto an ICG whose test enable is
``scan_en``, as in the engine. All of the top's ``core_clk`` registers sit in
the band and the west strip. The global placer puts each lane's cells in a
region of the band's upper half under the lane's north pins (lane 2c in the
west half of column c, lane 2c + 1 in the east half and the channel after
it), at about 20% utilization. We use no placement blockages at the top,
because the placer counts every blockage's area into each region's fixed
area. The regions are removed after global placement, any register still
outside the band moves into it, and the lane port buffers stay beside their
north pins.

Resets. Both resets are synchronous inside the design, because no ASAP7 scan
flop has an asynchronous reset. ``core_rst_n`` and ``presetn`` are asynchronous
inputs and each passes a two-flop reset synchronizer. The core reset reaches the
engines as ``rst_n``, and the top's core logic, through two more registers.
The second of these is copied once for each lane and once for the band
registers of each engine, so that each copy can be placed beside the flops
it clears. Lanes show ``gain_valid`` low while the core is in reset.

* A core reset alone clears the top's core logic and every engine. The map,
  shadows and active settings return to their reset values, the spectral tables
  keep their contents, and the engines wait for a start. APB accesses to core
  registers while the core is in reset complete at once with PSLVERR and no
  effect. The APB side sees the core reset through a synchronized status.
* An APB reset alone clears the APB side. The core keeps running and the gains
  continue. An access in progress is cut off (see the crossing).
* Minimum lengths. ``core_rst_n`` must stay low for 40 ns (44 core cycles)
  with both clocks running. The APB side must see the core's reset status
  through its two-flop synchronizer, which takes up to 3 pclk cycles (30 ns),
  and the core's request synchronizer must then still be in reset when a
  request toggled just before that arrives (3 core cycles), with the two
  reset synchronizer and two pipeline stages on top. ``presetn`` must stay low
  for 3 pclk cycles (30 ns): two for its synchronizer and one to clear the APB
  side.
* The longest core access is a ratio write, 50 core cycles from ``cfg_req`` to
  ``cfg_ack`` (46 divider cycles and the bus registers). With the two
  synchronizers on each side, an APB access completes in at most 12 pclk
  cycles once the crossing is idle, counted from the setup cycle to the
  answer, both included (11 measured for a ratio write).

Modes. ``func`` clocks ``core_clk`` at 909 ps and ``pclk`` at 10 ns. ``shift``
clocks both at 5 ns with ``scan_en`` high. Chains stay within one clock domain:
four per engine and three at the top (two on ``core_clk``, one on ``pclk``),
35 in all on ``scan_in[34:0]`` and ``scan_out[34:0]``. No chain ends on a
synchronizer's first stage.

Floorplan
---------

Engine
~~~~~~

The engine is a square. Its nine macros take 5,136 um2 (six
``fakeram_256x64`` of 16.72 x 42.0 um, two ``fakeregfile_128x64`` of
8.36 x 33.6 um and one ``fakeram7_128x64`` of 16.72 x 21.6 um). The flow sizes
the core from the synthesized area at a starting utilization of 54% (cells and
macros over the core), rounded up to whole row pairs. The frozen RTL gives
6,400 um2 of cells after the scan swap, so the core is 146.34 um on a side
(148.5 um die). The first synthesis at P = 6 gave 6,626 um2 and a 147.96 um
core; the synthesis now maps the RTL's arrays to flip-flops before the coarse
passes, so that the registers keep their RTL names, and that came out 3%
smaller. The plan had assumed 2,900 um2 of cells and a 132 um core.

* All pins sit on one edge, the pin edge, which faces the band at the top.
* The frame macros form a 2 x 3 group (about 76 x 84 um) flush with the
  edge away from the pins. The first two columns stand MY and R0 so that
  their pin edges face one shared channel, and the third column (MY) faces a
  channel of its own. The channels hold the read mux and the write-data
  fanout.
* The IFFT column (working-store banks and spectral table against the far
  side, with the butterfly, Gaussian source and shaper) stands beside the
  group.
* The pin-side strip of about 60 um holds the interpolator, the output stage
  and the config block, so data flows toward the pin edge.
* Macros are never rotated (R0, MY, MX, R180 only), because the M5 straps
  must cross their M4 supply pins. Macro pin channels leave room for about
  five hold buffers per macro input.
* Signals route on M1 to M6. The grid has M1 and M2 rails, M5 straps every
  2.7 um and M6 straps every 5.4 um, the M5 straps crossing the macros' M4
  supply pins, and the supply pins on M6.

Top
~~~

The top is a 2:1 rectangle with the engines in two rows of four. South-row
engines stand in R0 and north-row engines in MX, so every pin edge faces a
horizontal band between the rows. The band holds the port registers, the
band bus, the lane registers and the skid buffers. The APB slave, the
crossings and the timebase input registers sit in a strip along the west
edge.

======================  ==============================================
dimension               derivation
======================  ==============================================
width, 677.8 um         4 x 148.5 um engines, 3 x 10 um channels, a 30 um
                        west strip, edge strips and margins
height, 341.3 um        2 x 148.5 um engines, a 31.3 um band (whole row
                        pairs) and the margins, which gives W = 1.99 H
======================  ==============================================

The lane outputs were planned to reach the north pins on M7 over the
north-row engines (about 150 um). The engine's abstract obstructs M1 to M6
only, but the global router also removes capacity on the layer above a
block's obstruction, and over the abstract's M6 obstruction, which covers the
whole engine, it removes all of M7. The router finds 0.02 free M7 tracks per
0.57 um gcell over a north engine, against 1.94 in the channels. The M7
straps are not the cause. They cover 60% of M7 over the engines as elsewhere
and leave 470 of the 2,320 M7 tracks over an engine free, and the two lanes
that cross an engine need 78 (run record "M7 over the engines"). So the lane
outputs leave the band through the channels beside their column and run
along the north strip, up to about 230 um, with repeaters from the repair
steps. Left to itself, the router put them on M3 and M2, the layers of
highest resistance (36 and 46 ohm/um against 19 and 20 on M5 and M4); global
route therefore takes M3 out of the channels beside the engines and leaves a
tenth of M2 in the north and south strips
(``flow/ebino_fcg/grt_layers.tcl``), and the long runs there take M5 and M4.
The top routes on M1 to M7. Its grid has M7 straps every 1.8 um joining the
engines' M6 supply pins, and an M8 and M9 mesh of 1.8 um straps every 6 um
and 6.25 um, fed from a bump array at a 50 um pitch per rail with
the VSS bumps 28.125 um east and 25 um north of the VDD bumps. The sizes come
from a drop study in the run record on the top's power grid.

IR-drop budget
~~~~~~~~~~~~~~

The drops of the two levels add, so the 3% per rail of the specification is
shared as 0.8% in the engine and 2.2% at the top. The engine's analysis adds
2.5 mW per ``fakeram_256x64``, 1.6 mW per ``fakeram7_128x64`` and 2.0 mW per
``fakeregfile_128x64``, 20.6 mW per engine at P = 6 and 164.8 mW over the
eight, about 0.7 W/mm2 of macro power over the top's die before the cells.
With its cells an engine draws about 71 mW at the sign-off workload, so the
top's grid carries about 3.2 W/mm2 over the engines. Each bump is given to
sign-off as four source points on the M9 strap under its 16 um pad. The
sign-off analysis feeds an engine at the centre of each of its M6 supply
pins, which is why the top's M7 straps are dense over the engines.

Port environment
~~~~~~~~~~~~~~~~

Top inputs are driven by ``BUFx4_ASAP7_75t_L``. Outputs are loaded with
10 fF on the north lanes and 20 fF on the west edge. The engine's ports are
registered on both sides of its boundary, so its budgets are 270 ps (30% of
the period) on inputs and outputs from the mean clock arrival, with the same
driver and a 5 fF load.

Area and power budget
---------------------

=============================================  ====================
part                                           cells (estimate)
=============================================  ====================
Gaussian source                                2,000
spectral shaper                                2,500
IFFT (butterfly, twiddles, addressing)         9,000
frame writer                                   1,500
crossfade and interpolator with process state  7,500
config, timebase interface, clock gates        3,500
engine                                         26,000
top                                            10,000
=============================================  ====================

The Vt mix is LVT by default, SLVT only on paths that need it and at most 25%
of cells, and RVT where slack allows. Idle power (all processes frozen, clocks
running) must stay within 15% of full-load standard-cell power, measured at SS
and TT on the same netlist. The limit holds for the chip: the eight engines
and the top's own cells together. Each engine is also held to it alone.

Verification
------------

* The bit-accurate reference model (``model/fcg_model.py``) writes the golden
  gain sequences into ``tests/cases/``, and checks the frame schedule, the
  rate error and the lane flow control.
* Two self-checking benches, written from this specification and not from
  the RTL: ``tb/fcg_engine_tb.sv`` for the engine and ``tb/ebino_fcg_tb.sv``
  for the top. Every run prints ``FIGURE throughput_permille`` and
  ``FIGURE missed_slots``, and the top's runs also ``FIGURE latency_cycles``.
* Sign-off is the ``signoff`` command, configured in ``signoff/`` for each
  level.
* The project's own checks cover what the sign-off command does not: the
  256x128 absence check on the platform copy and every netlist, the floorplan
  and scan targets of each placed level (``make check-floorplan-engine``), a
  four-state reset simulation of both levels, with config or APB accesses,
  a run and a reset of each side alone after it (``make check-reset-x``), a scan
  shift through every chain of the final engine and through all 35 chains of
  the final top with its engines (``make check-scan-shift``),
  the SLVT share of cells in the final netlists (``make check-slvt``), flat
  timing of the top with its eight engines from both levels' netlists and
  SPEF at SS and FF in both modes (``make check-flat-timing``), clock
  insertion, skew and clock pin slew (``make check-clock-figures``) and idle
  power against full load from gate-level activity at SS and TT, of the engine
  and of the chip, frozen with no stall, with an epoch pending, with every
  lane or one lane stalled, with the stall held from before the freeze, and
  with a stall released in the freeze (``make check-idle-power``), and a
  proof that the root gate's enable shuts no register that must move
  (``make check-gate-hold``). ``make test-checks`` shows each of them failing on a
  bad input.

RTL freeze
----------

The RTL is frozen at commit 53b6c77. Its last change registers each engine's
config answer beside the engine before the top selects it, because the
answer of an east engine could not cross the die and the selection in one
cycle after the top's clock tree was built. The engine's RTL has not changed
since its first synthesis at P = 6. The engine's outline is derived again by
the flow from each synthesis, so the early memory mapping in synthesis, which
keeps the register names for the sign-off command's RTL match, moved it from
147.96 um to 146.34 um of core, and the top's outline follows from it. Any
later RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

One change came after the freeze, at the top only (commit 6048d50). The
sign-off setup report of the third routed top named ``gain_ready`` into the
shifting skid entries (247 of 283 misses) and the single ``core_reset`` flop
into the lanes (14). The skid became the circular buffer described above,
each lane and each engine's band registers take their own reset copy, and
the band data registers load only with ``out_valid`` so that they can be
gated. The ports behave as before, cycle for cycle.
