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
  except:

  - the clock tree's own cells (buffers, inverters, clock gates and the
    tree builder's dummy loads), which the frozen clock tree keeps;
  - the registers (flops and lockup latches), whose clock pins are loads of
    the tree (section Guards);
  - at both levels, the cells between a port and its first or last
    register, and every other load of a net between a last register and
    an output;
  - at the top, the same cells between an engine's pins and the top's
    registers.

  The APB domain is a candidate.
- Candidates are ordered by their leakage at SS and swapped in batches,
  each timed once. A cell goes back if a path through it or through the
  drivers of its inputs ends under the setup guard, or if its hold slack
  falls under the hold guard (unless it was already there). If the level's
  worst setup (SS) or hold (SS, FF) slack falls below the start's, or a
  slew or capacitance violation appears, the batch's kept cells are split in
  halves until the culprits are found and go back.
- Every candidate first tries RVT. Those sent back try again in batches a
  quarter the size, and SLVT cells that RVT does not fit then try LVT twice
  the same way. A last pass judges every swapped cell again on the final
  timing.

Guards
------

- Setup: the level's release 1.2 worst setup slack at SS with about 5 ps
  added, 35 ps in the engine (30.5 ps) and 19 ps at the top (13.8 ps). A
  path through a swapped cell then stays above every path that no swap
  touched, so the worst slack stays where it was. The 5 ps cover the
  stage's timing against sign-off's (equal to 0.01 ps at the engine's
  start) and the few ps by which flat timing differs from a level alone.
- Hold: 15 ps: release 1.2's worst FF hold (7.0 ps), 5 ps for the XOR2,
  XNOR2 and HAxp5 arcs of the RVT FF library that OpenSTA drops when SS is
  read first (design review R5-4), and a few ps for flat timing.
- Port paths and registers. The level above (and flat timing) times an
  engine's port paths on the engine's views, and sign-off times every port
  path against a budget that counts from the register whose clock arrives
  nearest the mean arrival. A higher threshold lowers a cell's input
  capacitance (INVx1 at FF: 0.741 fF SLVT, 0.713 LVT, 0.684 RVT; SDFHx1's
  clock pin at SS 0.476, 0.462 and 0.448), so a swapped flop makes its
  leaf's clock come earlier, and a swapped side load speeds the path it
  hangs on. In the stage's runs before its last, which swapped flops, the top's clock
  arrivals came up to 0.2 ps earlier and their mean 0.06 ps earlier, and
  sign-off then took a reference register whose late arrival was 2.5 ps
  later: the top's worst setup path, from the chip input ``seq_start``,
  lost 2.6 ps with none of its cells swapped (design review R5-11). With
  the registers, the port paths and their side loads kept, every clock
  arrival and every budget's reference is release 1.2's, and the engine's
  views are byte for byte release 1.2's.

Result
------

The figures come from the stage's last run on each level, with the
script of the commit that carries this note (8 threads; the stage's own
steps took 519 s on the engine and 446 s on the top), and from the own checks on the results. The
run record "Release 1.3" has the earlier runs.

.. table:: Swaps by class

   ==========  ========  ========  ========  ========  ==================
   level       SLVT>RVT  SLVT>LVT  LVT>RVT   total     SLVT share
   ==========  ========  ========  ========  ========  ==================
   engine      6,882     1,936     6,836     15,654    24.0% to 8.0%
   top         4,182     482       2,346     7,010     24.1% to 8.4%
   ==========  ========  ========  ========  ========  ==================

.. table:: Swaps by unit (cells of the unit in brackets), counted from
   ``leak_swaps.txt`` and the final DEF

   =====================  ========  ========  ================
   unit                   SLVT>RVT  SLVT>LVT  LVT>RVT
   =====================  ========  ========  ================
   engine, own cells      13        1         66 (3,008)
   engine u_config        1,080     62        681 (5,942)
   engine u_frame_store   0         0         386 (1,388)
   engine u_producer      3,938     1,658     3,696 (26,862)
   engine u_update        1,851     215       2,007 (17,991)
   top, own cells         23        0         44 (5,295)
   top u_core_regs        536       6         360 (3,284)
   top u_crossbar         1,084     37        1,277 (9,266)
   top u_timebase         2,534     439       650 (11,696)
   top u_apb_slave        4         0         13 (303)
   top synchronizers      1         0         2 (8)
   =====================  ========  ========  ================

Power comes from the idle check's own runs on the recovered databases
(``make check-idle-power FINAL_VARIANT=leak``) and, by class, from
``make power-classes``. Leakage is that of the standard cells.

.. table:: Power before and after, mW (release 1.2 to release 1.3)

   ========  ======  ==================  ==================  ===================
   level     corner  leakage, idle       idle, all cells     full load, all cells
   ========  ======  ==================  ==================  ===================
   engine    SS      1.487 to 0.727      2.003 to 1.244      15.929 to 15.001
   engine    TT      0.216 to 0.094      0.826 to 0.705      18.045 to 17.732
   top       SS      0.982 to 0.573      5.060 to 4.651      17.623 to 16.995
   top       TT      0.141 to 0.075      5.097 to 5.032      20.587 to 20.307
   chip      SS                          21.084 to 14.603    145.055 to 137.003
   chip      TT                          11.705 to 10.672    164.947 to 162.163
   ========  ======  ==================  ==================  ===================

.. table:: Idle share of full load, every frozen state

   ========  ======================  ======================
   level     release 1.2             release 1.3
   ========  ======================  ======================
   engine    12.56% to 12.58% at SS  8.29% at SS
             4.58% at TT             3.98% at TT
   chip      14.53% to 14.55% at SS  10.65% to 10.66% at SS
             7.10% at TT             6.58% at TT
   ========  ======================  ======================

The engine's idle power at SS is now half clock tree (kept), and the top's
is mostly its flops and clock tree, which run in every frozen state:
leakage is 0.57 mW of its 4.65 mW.

What limited the recovery:

- Cells on paths within the guard: in the engine 57 candidates started
  within the setup guard, and 4,336 cells fit neither twin; at the top 776.
- The clock tree keeps its 1,218 cells in the engine (27 SLVT) and 931 at
  the top (63 SLVT).
- The registers keep theirs: 6,175 LVT flops in the engine, which leaked
  0.160 mW of the engine's 1.487 mW at SS in release 1.2, and 3,993 at the
  top (0.101 of 0.982 mW). The stage's run before, which swapped flops,
  reached 0.631 mW in the engine and 0.404 mW at the top, at the cost of
  the port budgets' reference (section Guards).
- The port paths keep 798 cells in the engine (4 SLVT, 91 of them side
  loads) and 4,786 at the top (1,667 SLVT, 1,870 side loads), where the
  chip's output lanes and the paths to and from the engines take most.

Timing
------

.. table:: Sign-off and flat timing, release 1.2 to release 1.3 (ps)

   ==============  =============  =============  =============
   figure          engine         top            flat timing
   ==============  =============  =============  =============
   setup SS        30.49 / 30.49  13.78 / 13.78  12.21 / 12.21
   hold SS         27.63 / 27.63  27.78 / 27.78  7.22 / 7.22
   hold FF         7.05 / 7.05    10.09 / 10.09  6.06 / 6.06
   ==============  =============  =============  =============

The figures are sign-off's (``signoff run`` on the recovery
configurations, plain and ``--release``) and those of ``make
check-flat-timing FINAL_VARIANT=leak``, each the worst over both modes.
Every one is release 1.2's to the hundredth of a ps. Below the worst, one
path moved: the top's worst setup in shift mode fell from 438.47 to 438.37
ps at SS (and 606.02 to 605.99 ps at FF), in sign-off and in flat timing,
on the APB path from ``pwrite`` to the clock gate ``u_apb_slave/_444_``. None of
that path's cells was swapped, but cells in the fan-in of its last gate's
other input were, and OpenSTA carries the worst slew at a pin onto every
path through it: the slew at the gate's enable grew from 31.7 to 32.4 ps. The
top's worst setup at SS over both modes (13.78 ps, functional) is held.

Every other figure holds: IR drop 0.63% (engine) and 1.70% (top), port
register skew 31.4 and 21.9 ps at SS, clock pin slew 22.7 and 53.6 ps at
TT, DRC 0 and LVS clean, equivalence with the patched RTL's synthesis, the
benches' latency (11 cycles at most) and throughput (1,000 permille), scan
shift through all chains and reset X (run record "Release 1.3").
