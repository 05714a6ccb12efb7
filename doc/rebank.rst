Frame memory rebank
===================

The frame memory was planned on the 256x128 single-port macro, which the new
memory release withdraws. We moved it onto ``fakeram_256x64``, one macro per
process, and build from a run-time copy of the ASAP7 platform from which the
256x128 files and list entries are removed. A check fails the build on any
instance of the withdrawn macro in the platform copy or a netlist.

Shapes and counts
-----------------

Each process owns two 256-sample slots of 32-bit samples. A 64-bit word holds
samples m and m + 128 of one slot, so a slot is 128 words and one 256x64
macro holds both slots of one process.

==========================  ==============================  ================  ==============
store                       macro                           per engine        in all
==========================  ==============================  ================  ==============
frame memory                ``fakeram_256x64``              6 (one a process)  48
IFFT working store          ``fakeregfile_128x64``          2                 16
spectral table              ``fakeram7_128x64``             1                 8
==========================  ==============================  ================  ==============

The count of six processes per engine comes from the first synthesis (see
the specification's sizing section). The design is written for 6 to 8.

Read and write sharing
----------------------

Macro p is read only in its fixed read phase, one cycle in every P, and the
frame writer uses the other cycles, so no arbiter is needed and a read never
meets a write. The interpolator prefetches its endpoints, so the read and its
8:1 AND-OR mux have their own pipeline stages off the latency path, and no
bank mux is added in front of the interpolator.

Measured latency and throughput
-------------------------------

The figures come from the sign-off command's bench check on the RTL at both
levels (``make ci-function``). Gate-level and post-layout simulation have not
been run.

=====================================  ==========  ============================
figure                                 limit       measured
=====================================  ==========  ============================
throughput at ratio 8, every engine    1,000       1,000 permille
missed slots, every run                0           0
latency, update slot to north pins     14 cycles   9 with no stall, 11 at most
=====================================  ==========  ============================
