Engine routing with the row gap, and its ECO
===========================================

We routed the engine again from the placement with the 0.54 um gap between
the frame macros of a column (``make final-engine``, 8 threads), and then ran
the ECO stage (``make eco-engine``), which writes the variant ``eco`` from
the routed database: SLVT recovery, output port buffers and hold repair, with
the changed nets routed again.

Routing
-------

The tree stage gave +4.7 ps of setup at SS and +14.7 ps of hold at FF with
placement parasitics. Global route ended without overflow (18% of the tracks,
M2 33% and M3 33%), and its repair inserted 6 buffers for setup and 292 hold
buffers. Detailed route took 46 minutes at a peak of 19.5 GB and came down to
no violation at the seventh iteration::

    [INFO DRT-0199]   Number of violations = 9856.
    [INFO DRT-0199]   Number of violations = 858.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The three M4 spacing errors of the run without the gap are gone. Wire length
is 241,149 um. The final report reads setup +18.8 ps at SS and hold -6.5 ps
at FF on two endpoints, but it reads one SPEF for both corners.

ECO
---

The ECO stage reads the final report's SPEF once for each corner, which
gives +1.4 ps of hold at SS and +1.5 ps at FF on the same database.

* SLVT recovery (``vt_recover.tcl``) swaps SLVT cells to their LVT twin by
  setup slack, most slack first, in batches, and swaps back any cell that
  leaves a path below 20 ps. It took 27 s::

      vt recover: SLVT 31.1% -> 24.0% of 58051 cells, setup slow 18.8 -> 18.8 ps, hold fast 1.5 -> 1.5 ps

* The first sign-off run on this database failed two items that need
  routing: the four ``scan_out`` ports were driven by their chains' last
  flops with no buffer (the repair after the tree had taken the port
  buffers out), and ``scan_in[0]`` missed hold at SS by 0.6 ps into a
  butterfly register. We added a routed part to the stage (``ECO_ROUTE =
  1``): it buffers every bare output port, repairs hold to a margin of 4 ps
  with the placed cells locked, and routes the changed nets again::

      eco: 4 output ports buffered
      [INFO RSZ-0032] Inserted 2 hold buffers.
      eco timing, after hold repair, slow: setup 18.8 ps, TNS 0.0 ps, hold 23.5 ps
      eco timing, after hold repair, fast: setup 394.0 ps, TNS 0.0 ps, hold 5.1 ps
      eco: 12 nets to route again
      [INFO DRT-0199]   Number of violations = 607.
      [INFO DRT-0199]   Number of violations = 597.

  Detailed route started from 607 violations (M1 and M2 spacing, 14 shorts)
  for 12 changed nets, and took eight minutes an iteration without coming
  down, so we stopped it. The cause is not found. The stage runs without the
  routed part (``ECO_ROUTE = 0``), and both items stay open.

* An earlier version extracted parasitics in the session that wrote the
  database, which drops the router's patches: sign-off then found seven M2
  shapes of the database missing from the GDS. The stage now reads the
  final report's SPEF instead.

Not checked here
----------------

The flow's own drop analysis in the final report reads 3.1% on VDD and 3.6%
on VSS, against the engine's budget of 0.8%. It feeds the grid from a
default source and is not the sign-off figure, which feeds the M6 pins.
