Frame memory rebank
===================

The frame memory was planned on the 256x128 single-port macro, which the new
memory release withdraws. We moved it onto ``fakeram_256x64``, one macro per
process, and build from a run-time copy of the ASAP7 platform from which the
256x128 files and list entries are removed. A check fails the build on any
instance of the withdrawn macro in the platform copy, a netlist or a layout.

Shapes and counts
-----------------

Each process owns two 256-sample slots of 32-bit samples. A 64-bit word holds
samples m and m + 128 of one slot, so a slot is 128 words and one 256x64
macro holds both slots of one process. The other two stores of the engine
were never on the withdrawn macro and are listed for the totals.

====================  ========================  ============  ================  ==========  ======
store                 macro                     words x bits  size (um)         per engine  in all
====================  ========================  ============  ================  ==========  ======
frame memory          ``fakeram_256x64``        256 x 64      16.72 x 42.0      6           48
IFFT working store    ``fakeregfile_128x64``    128 x 64      8.36 x 33.6       2           16
spectral table        ``fakeram7_128x64``       128 x 64      16.72 x 21.6      1           8
all stores                                                                      9           72
====================  ========================  ============  ================  ==========  ======

The frame memory holds 98,304 bits per engine (786,432 in all) on
4,213 um2 of macros per engine. With the other stores an engine carries
5,136 um2 of macros, which the sign-off run reports as its macro area, and
the eight engines carry 41,091 um2. The final engine netlist holds exactly
the nine instances above, and the top places eight engines.

The count of six processes per engine comes from the first synthesis (see
the specification's sizing section). The design is written for 6 to 8.

Read and write sharing
----------------------

Macro p is read only in its fixed read phase, one cycle in every P, and the
frame writer uses the other cycles, so no arbiter is needed and a read never
meets a write. The interpolator prefetches its endpoints, so the read and its
8:1 AND-OR mux have their own pipeline stages off the latency path, and no
bank mux is added in front of the interpolator.

Absence check
-------------

``scripts/check_no_256x128.py`` fails on any trace of ``fakeram_256x128``. It
reads a netlist for instances, a GDS or OASIS file for a structure of that
name, a database for instances and library masters, and a folder for file
names and text. It runs at these points:

=========================  =========================================================
target                     files
=========================  =========================================================
``make platform``          the platform copy
``make synth-engine``,     each level's synthesized netlist
``make synth-top``
``make eco-engine``,       each level's final netlist and GDS after its ECO
``make eco-top``
``make check-final``       both final netlists and both GDS, part of ``make signoff``
``make handoff``           every view of both levels
=========================  =========================================================

``make test-checks`` shows it failing on a copy of the engine's netlist with
one 256x64 instance renamed to 256x128. On the final databases of release
1.0 (the clean ``make signoff`` of run record "Top, tenth pass: the clean
build") it finds no 256x128 in either level's netlist or GDS, nor in the
hand-off views written from them (``make handoff``). Note that the GDS of both levels only
references the memory macros, whose layouts the chip supplies, so the GDS
check covers the structure names and not the memories' own layouts.

Measured latency and throughput
-------------------------------

The figures come from the sign-off command's bench check, which runs the
benches on the RTL, in the clean ``make signoff`` of release 1.0 (commit
d8526de; run record "Top, tenth pass: the clean build"), and agree with the
rows of ``runs/signoff.csv``, which the top's ninth pass and the clean
build's engine recorded.

=====================================  ==========  ===========================  ==========
figure                                 limit       measured                     level
=====================================  ==========  ===========================  ==========
throughput at ratio 8, every engine    1,000       1,000 permille               both
missed slots, every run                0           0                            both
latency, update slot to north pins     14 cycles   9 in the workload run,       top
                                                   11 at most over the runs
=====================================  ==========  ===========================  ==========

Both benches fail a run on a missed slot, a throughput below 1,000 permille
at ratio 8, or (the top's) a latency over 14 cycles. In the clean
``make signoff`` the sign-off command's gate-level check ran every top bench
test (workload, stalls, freeze, epoch, apb, resets, restart, epochs,
crossbar, seam) on the synthesized and on the final netlist, without
delays, from three random start states and from all ones, and all passed,
so both bounds hold on the final netlists too; the figures themselves are
read from the RTL runs only.
