Leakage recovery (release 1.3)
==============================

Release 1.3 is release 1.2's layout with cells of both levels swapped to a
twin of higher threshold, as an ECO on the routed databases. Nothing else
changes: no cell is added, removed or moved, and no wire is touched. The
aim is margin under the idle power limit. Frozen, release 1.2's chip idles
at 14.53% to 14.55% of its full-load standard-cell power at SS, against the
specification's 15%, and we want 12.5% or less for the chip and for the
engine alone.

Why leakage
-----------

At SS (100 C) most of the idle power is leakage. We measured release 1.2's
power by threshold class with ``scripts/power_classes.py``, on the idle
check's own netlists, extractions and activity (SAIF of the full-load and
idle workloads):

.. table:: Release 1.2, standard-cell power at SS, idle workload (mW)

   ==========  ===========  ===========  ===========  =====================
   level       SLVT leak    LVT leak     RVT leak     all cells, idle
   ==========  ===========  ===========  ===========  =====================
   engine      1.055        0.388        0.044        2.003
   top         0.696        0.258        0.028        5.060
   ==========  ===========  ===========  ===========  =====================

Leakage is 1.487 of the engine's 2.003 mW and 61% of the chip's idle
standard-cell power. SLVT cells are a quarter of the cells and carry 71% of
the leakage at both levels. In the SS libraries an SLVT cell leaks about
three times its LVT twin and LVT about fifteen times RVT (per cell on
average, engine: 79.7, 25.1 and 1.65 nW). The release flow's threshold
recovery stops once SLVT is under 25% of the cells, and every flop is LVT.

A swap trades leakage for delay. The ASAP7 twins share one LEF view and
differ only in their implant layers (RVTN/RVTP, LVTN/LVTP, SLVTN/SLVTP), so
the wiring and its extraction stay valid and only the GDS is written again.

Method
------

``flow/common/leak_recover.tcl`` runs on each level's release 1.2 final
database, the engine first and then the top on the recovered engine's
views (``make leak``).

- The level is timed as the flow times it (its flow SDC with the scan
  controls free, which also holds the shift paths, at SS and FF) on the
  extraction that release 1.2's sign-off makes, read from a run of the
  sign-off's parasitics check alone.
- Candidates are every standard cell with a twin of higher threshold,
  except the clock tree's own cells (buffers, inverters, clock gates and
  the tree builder's dummy loads, which the frozen clock tree keeps), in the
  engine the cells between a port and its first or last register and those
  registers, and at the top the same cells between an engine's pins and the
  top's registers. Flops and the APB domain are candidates.
- Candidates are ordered by their leakage at SS and swapped in batches,
  each timed once. A cell goes back if a path through it or through the
  drivers of its inputs ends under the setup guard, or if its hold slack
  falls under the hold guard (unless it was already there). If the level's
  worst setup (SS) or hold (SS, FF) slack falls below the start's, or a
  slew or capacitance violation appears, the batch's kept cells are split in
  halves until the culprits are found and go back.
- Every candidate first tries RVT. Those sent back try again in batches a
  quarter the size, and SLVT cells that RVT does not fit then try LVT twice
  the same way.

Guards
------

- Setup: the level's release 1.2 worst setup slack at SS with about 5 ps
  added, 35 ps in the engine (30.5 ps) and 19 ps at the top (13.8 ps). A
  path through a swapped cell then stays above every path that no swap
  touched, so the worst slack stays where it was. The 5 ps cover the
  stage's timing against sign-off's (equal to 0.01 ps at the engine's
  start), the port reference that sign-off takes again from the mean clock
  arrival, which flops of other thresholds move by their clock pin load, and
  the few ps by which flat timing differs from a level alone.
- Hold: 10 ps. A swap slows data, which helps hold, but a flop's new clock
  pin load moves the clock arrival of its leaf's other flops, and a flop's
  hold requirement differs between thresholds. The guard keeps every
  swapped cell clear of the worst hold (6.2 ps at FF in the engine as the
  stage times it) by more than flat timing's 4 to 6 ps.
- The engine's port paths keep their cells, so the views that the top and
  flat timing read keep their arcs at the engine's edge.

Result
------

The figures come from the stage's last run on each level, with the script of
the commit that carries this note (the engine on 8 threads in 13 minutes,
the top on 12 in 7), and from the own checks on the results. The run record
"Release 1.3" has the failed tries.

.. table:: Swaps by class

   ==========  ========  ========  ========  ========  ==================
   level       SLVT>RVT  SLVT>LVT  LVT>RVT   total     SLVT share
   ==========  ========  ========  ========  ========  ==================
   engine      6,717     2,171     11,299    20,187    24.0% to 7.9%
   top         4,790     814       5,584     11,188    24.1% to 5.3%
   ==========  ========  ========  ========  ========  ==================

.. table:: Swaps by unit of the engine (cells of the unit in brackets)

   ==================  ========  ========  ========
   unit                SLVT>RVT  SLVT>LVT  LVT>RVT
   ==================  ========  ========  ========
   engine, own cells   16        1         64 (3,008)
   u_config            1,031     70        1,582 (5,942)
   u_frame_store       0         0         458 (1,388)
   u_producer          3,853     1,867     4,579 (26,862)
   u_update            1,817     233       4,616 (17,991)
   top, all units     4,790     814       5,584 (29,852)
   ==================  ========  ========  ========

Power comes from the idle check's own runs on the recovered databases
(``make check-idle-power FINAL_VARIANT=leak``) and, by class, from
``make power-classes``. Leakage is that of the standard cells.

.. table:: Power before and after, mW (release 1.2 to release 1.3)

   ========  ======  ==================  ==================  ===================
   level     corner  leakage, idle       idle, all cells     full load, all cells
   ========  ======  ==================  ==================  ===================
   engine    SS      1.487 to 0.631      2.003 to 1.147      15.929 to 14.738
   engine    TT      0.216 to 0.083      0.826 to 0.693      18.045 to 17.622
   top       SS      0.982 to 0.404      5.060 to 4.434      17.623 to 16.510
   top       TT      0.141 to 0.051      5.097 to 4.981      20.587 to 19.988
   chip      SS                          21.084 to 13.610    145.055 to 134.414
   chip      TT                          11.705 to 10.525    164.947 to 160.964
   ========  ======  ==================  ==================  ===================

.. table:: Idle share of full load, every frozen state

   ========  ======================  ======================
   level     release 1.2             release 1.3
   ========  ======================  ======================
   engine    12.56% to 12.58% at SS  7.78% to 7.79% at SS
             4.58% at TT             3.94% at TT
   chip      14.53% to 14.55% at SS  10.12% to 10.13% at SS
             7.10% at TT             6.54% at TT
   ========  ======================  ======================

The engine's idle power at SS is now half clock tree (0.629 mW, kept),
and the top's is mostly its flops and clock tree, which run in every frozen
state (1.43 and 2.72 mW): leakage is 0.40 mW of it.

What limited the recovery:

- Cells on paths within the guard: in the engine 71 candidates started
  within the setup guard, and 4,255 SLVT cells fit neither twin; at the top
  1,380. Of the SLVT cells left, 3,846 of the engine's 4,356 are in the
  producer, and most of the top's in the timebase and the crossbar.
- The clock tree keeps its 1,218 cells in the engine (27 SLVT) and 931 at
  the top (63 SLVT), the engine's port paths their 895 cells, and the top's
  paths to and from the engines 1,552 (111 SLVT).
- Flops went to RVT wherever their paths allowed (1,606 of the engine's
  6,175 flops stay LVT). A flop's clock pin load moves its leaf's arrival,
  so each batch was judged on the level's worst slacks as well.

Timing
------

.. table:: Sign-off and flat timing, release 1.2 to release 1.3 (ps)

   ==============  ===========  ===========  ===========
   figure          engine       top          flat timing
   ==============  ===========  ===========  ===========
   setup SS        30.5 / 30.5  13.8 / 11.2  12.2 / 11.2
   hold SS         27.6 / 34.0  27.8 / 29.8  7.2 / 7.2
   hold FF         7.0 / 9.2    10.1 / 10.1  6.1 / 6.0
   ==============  ===========  ===========  ===========

The engine holds or gains every figure. The top's worst setup path at SS,
from the chip input ``seq_start`` to ``u_timebase/start_west``, fell by
2.6 ps, and flat timing's worst setup by 1.0 ps and its FF hold by 0.1 ps.
Every figure stays positive, but the recovery's aim of holding release
1.2's figures is missed there. The stage did not see it: with the
recovered engine's views its own session read that path at 11.18 ps
before any top swap, against sign-off's 13.8 ps on release 1.2, because it
takes one port reference for both corners where sign-off takes one for
each, and it held its own start figure. A stage that floors each level at sign-off's release 1.2 figures,
and keeps the top's own port paths, is the next step.
