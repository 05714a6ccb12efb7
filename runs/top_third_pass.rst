Top, third pass
===============

We ran the top twice more on 8 and 6 threads. The first run took the second
pass's placement and tree through routing on the new grid (see the power grid
record) with folded scan chains, on a copy of the previous engine views. The
second ran from synthesis on the routed views of the engine's second pass
(148.5 um), with the fixed fold and the repair margins of commit febef09. The
second is the top's hand-off.

First run on the dense grid
---------------------------

Global route ended without overflow (M7 0.6%), and routing finished clean.
The sign-off command, run on this layout with the timing and layout checks
only, passed DRC, LVS, routing, the grid and equivalence with synthesis. Its
IR figures do not count: that run did not find the engine's own sign-off
record for the engine copy it was given, so it fed the engines with no power
(1.60% VDD from the top's own cells alone). Timing read:

* setup -446.9 ps at SS on ``scan_in[33]``, 1,073 endpoints. The fold put the
  chains' first flops at the east end of the band, because the serpentine's
  first row ran from the east, and the port route still followed the
  buffers that repair had placed toward the old chain start, across the die
  and back.
* hold -6.1 ps at FF on 7 endpoints (lane entries), -1.8 ps at SS.
* slew over 320 ps on 102 pins, worst 802 ps on the same band-to-lane nets.
* port register skew 61.7 ps at SS.

The fold now starts its first row from the west, and cuts each scan port's
route back to the buffer at the pin (34 buffers removed on the second run).
Repair keeps a 25% slew margin.

Second run
----------

The second run synthesized the top again on the engine views of 148.5 um, so
the die is 677.8 x 341.3 um. After the tree and its repair, setup read
-1.8 ps at SS with placement parasitics (-89.4 ps on the second pass), and
the fold left both ends of every chain at the west end of the band. The leaf
padding came out wider than before: registers from 709.6 to 861.0 ps at SS
after five rounds, against 741.0 to 772.0 ps on the second pass.

Global route ended without overflow (M7 0.7%, 10.9% of all tracks) and took
67 minutes. Its repair brought setup to +0.1 ps with global-route parasitics,
but the hold repair that followed inserted nothing and ended at -278.4 ps
(25.0 ns in all), on the lane entries::

    final |  62 | 352 | 105 |  2 |  6 | +0.0% |    0.123 | -20475.9 | 0.0 | 0 | ...lanes[4]...entry_pid[1]
    [INFO RSZ-0046] Found 1369 endpoints with hold violations.
    final |  79 |   0 |   0 | +0.2% | -278.351 | -24987.027 | u_crossbar/lanes[7].u_lane/entry_pid[0][9]$_DFFE_PP_/D

Detailed route took 55 minutes and ended with no violation. The sign-off
command then read, on the routed top after its ECO stage:

=========================  =============================  =============================
figure                     second pass                    this run
=========================  =============================  =============================
setup, SS                  -365.8 ps, 714 endpoints,      -62.2 ps, 283 endpoints,
                           41.7 ns                        5.9 ns
hold, FF                   -15.1 ps, 25 endpoints         -197.7 ps, 117 endpoints
hold, SS                   met                            -182.7 ps, 1 endpoint
IR drop VDD / VSS          7.9 / 8.6%                     1.79 / 1.64%
signal slew over 320 ps    64 pins, worst 785 ps          6 pins, worst 761 ps
port register skew, SS     77.2 ps                        324.4 ps
clock pin slew, TT         met                            136.9 ps (limit 60)
=========================  =============================  =============================

Setup misses now come from ``gain_ready`` into the skid entries (247 of
283), the core reset into the lanes' valid flags (14), the band registers
into the lane registers (11), and scan inputs to the engines' scan pins (4).
The hold misses are the lane entries, fed by ``gain_ready`` and by each
other, and one register, lane 7's ``entry_pid[0][9]``, whose clock comes
through a BUFx6f that repair put on a long wire of its leaf net: it sees the
clock at 1,130 ps at SS against a mean of 806 ps, which also gives the port
skew, the clock pin slew and the worst signal slew. IR drop is met with the
engines at their sign-off power of 70.9 mW each.

Own checks on this run: flat timing of the top with its engines reads setup
-196.0 ps at SS on 305 endpoints (``scan_in[23]`` into engine 5's first SI,
through a 266 ps wire at the top and the hold buffers that the engine's
scan-input margin put behind its pin) and hold -197.7 ps at FF on 130; all 35
chains shift with their stitched lengths; SLVT is 17.9% of 42,370 cells; the
chip idles at 19.85% of full-load standard-cell power at SS and 12.95% at TT.

Timing at the top
-----------------

The remaining setup and hold misses sit on the lane inputs and come from
the clock's length, not from the logic alone. We read them on the second
pass with the flow's timer and placement parasitics:

* The top's registers see the clock about 840 ps after the pin at SS and
  580 ps at FF, because they are matched to the engines' registers: the
  trunk to the engine pins (about 420 ps at SS) plus the engine's own
  insertion (368 ps). The latest leaves, at the north ends of the lanes, set
  the padding target of every other leaf (about 2,400 BUFx2 in chains).
* Port budgets count from the mean arrival through a reference pin, and the
  timer gives no reconvergence credit between that pin and the capturing
  register, so 5% derate on each side costs about 80 ps on every port path
  at SS.
* ``gain_ready`` fans out to the enables of the 228 skid entries of its lane
  through about five levels. Hold at FF against the late lane leaves asks
  for 100 ps or more of delay on that path, which repair puts ahead of the
  fanout, and the same buffers cost about 300 ps at SS.

The way forward is a shorter tree: a faster trunk on the upper layers and a
lane branch that reaches the north edge sooner, so that less padding is
needed everywhere, and a ready path with less depth in the lane.

Not checked here
----------------

The first run was not measured with the own checks, and its IR figures do
not count (above). The hold repair at global route that gave up on the
second run was not investigated further.
