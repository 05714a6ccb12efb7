Engine, second pass
===================

The engine's first sign-off run left five misses: hold on ``scan_in[0]``,
the bare ``scan_out`` ports, port register skew, IR drop and the register
match against the RTL. We changed the flow for each and ran the engine again
from synthesis (``make eco-engine``, 6 threads), then once more from the
floorplan for the scan output buffers.

Changes
-------

* Register names. The sign-off command's RTL match failed on 376 registers,
  with 456 RTL registers and 869 netlist registers unpaired. The RTL's
  unpacked arrays arrive in Yosys as memories. The coarse passes folded their
  output registers into read ports (``request_seed[p] <= seed[p]``), which
  ``memory_map`` then rebuilt as 825 flops on private wires, and widened their
  words (``loaded`` from 6 x 2 to 4 x 4, ``shadow_ratio`` from 6 to 8 words).
  ``flow/common/synth.tcl`` now runs ``proc``, ``memory_collect`` and
  ``memory_map`` right after the hierarchy is read, so every word keeps its
  array's name. The synthesized engine is 3% smaller (52,252 cells against
  54,045), and the flow derives the outline from it: 146.34 um of core and a
  148.5 um die, against 147.96 um and 150.12 um before.
* IR drop. Most of the drop was in the M1 and M2 rails between M5 straps, so
  the M5 straps now run every 2.7 um instead of 5.4 um.
* Port skew. The tree trim removed only the whole delay buffers that the
  registers' excess over the mean arrival covered at every corner, and the
  ungated branch's six port registers came out of routing 54 ps late. The
  trim now removes the nearest whole number, so a group may end half a
  buffer ahead of the mean, which the hold repair after it covers.
* Hold on the scan inputs. ``scan_in[0]`` into a butterfly register came out
  of routing 0.6 ps short at SS. In the flow only (``SCAN_PORTS_FREE``), the
  scan inputs' minimum input delay is 25 ps lower, so repair leaves that
  margin. The sign-off command reads the SDC without it.
* Port buffers. ORFS buffers the ports before the scan stitch, while the
  scan outputs still hang on their RTL ties, so the last flop of each chain
  drove its pin and its own logic together. ``SKIP_BUFFER_REMOVAL`` alone did
  not help. The stitch now puts a ``BUFx4_ASAP7_75t_L`` at each scan output
  pin (``SCAN_OUT_BUFFER``, engine only).

Results
-------

The first run, with every change above but the scan output buffers, routed
clean and passed every sign-off check but the port buffers. The run
with the buffers restarted from the floorplan; its detailed route was killed
once by the kernel for memory while two other runs shared the machine, and
finished clean when started again from global route. Both are read with the
sign-off command, and the second is the engine's hand-off, made with the
flow of commit 449e96b.

===================================  ===============  ===============  ===============
figure (sign-off command)            first pass       second pass      with buffers
===================================  ===============  ===============  ===============
setup, SS                            +18.8 ps         +6.8 ps          +10.3 ps
hold, SS / FF                        -0.6 / +1.5 ps   +15.1 / +6.1 ps  +5.4 / +6.8 ps
port register skew, SS (max 45.5)    54.5 ps          34.0 ps          31.0 ps
IR drop VDD / VSS (max 0.8%)         0.96 / 0.97%     0.43 / 0.54%     0.53 / 0.63%
RTL match, registers                 376 differ       6,249 proved     6,249 proved
scan output port buffers             missing          missing          present
die                                  150.12 um        148.5 um         148.5 um
power at the sign-off workload       71.4 mW          70.9 mW          70.9 mW
===================================  ===============  ===============  ===============

The worst setup path of the last run is ``ready_flag`` into the enable of a
clock gate in ``u_update``, and the worst hold at SS is still ``scan_in[0]``
into a butterfly register's SI, now with 5.4 ps to spare. DRC, LVS,
equivalence with synthesis, gate-level simulation (22 runs), coverage and
mutants pass on every run. The flow's own timing after the ECO reads hold
-21.6 ps at SS, because it applies the 25 ps scan-input margin; the sign-off
command does not.

Not checked here
----------------

The engine's IR check feeds the M6 pins as ideal sources. The top's grid
delivers to those pins with its own drop, which the top's run records.
