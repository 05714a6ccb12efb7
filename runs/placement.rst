Placement at both levels
========================

The engine and the top were placed with ``make place-top``, which runs the
engine through placement, writes its views from the placed database (one
corner a session, without a driving cell) and places the top on them. Timing
is read at SS from the detailed-placement report, with ideal clocks.

Synthesis script. The first engine placement at P = 8, with the flow's
default ABC script, missed the clock by 66 ps with 58.7 ns of TNS::

    detailed place report_wns
    wns max -66.37
    detailed place report_tns
    tns max -58720.53

Most failing paths ran through the butterfly's adder trees and the update
unit's process multiplexers. ABC's area script maps for delay first
(``ABC_AREA = 1``), and with it the engine placed with positive slack and the
top missed by 29 ps on one band path into a lane register::

    Startpoint: u_crossbar/lanes[2].u_lane/entry_gain[5][9]$_DFFE_PP_
    Endpoint: u_crossbar/lanes[2].u_lane/entry_gain[4][4]$_DFFE_PP_
    wns max -28.94

Legalization took about 60 ps from the top's band paths, so setup repair at
placement runs with a 60 ps margin. The top's routability-driven placement is
off, because with only M7 free over the engines it read two thirds of the
tiles as overflowed. The engine's frame-macro channels carry a 50% partial
blockage during global placement, removed before legalization.

Process count. With ``PROCESSES`` = 6 (see the first synthesis) the engine
is smaller and both levels were placed again.

=================  ===============  ===============  ==================  ==================
figure             engine, P = 8    engine, P = 6    top, P = 8          top, P = 6
=================  ===============  ===============  ==================  ==================
worst slack, SS    +75.3 ps         +88.1 ps         -28.9 ps            -43.9 ps
TNS, SS            0                0                -28.9 ps            -43.9 ps
core               160.38 um sq.    147.96 um sq.    729.65 x 365.04 um  679.97 x 340.20 um
die                162.54 um sq.    150.12 um sq.    733.97 x 369.36 um  684.29 x 344.52 um
utilization        56.0%            56%              80.8%               80%
=================  ===============  ===============  ==================  ==================

At P = 6 the top's one failing endpoint is a scan output::

    Startpoint: u_crossbar/band_gain[202]$_DFF_P_
    Endpoint: scan_out[32] (output port clocked by core_clk)
    450.92  149.28  655.18 v scan_out[32] (out)

Chain 32 ends on a band register in the middle of the die, and its last
wire runs 170 um to the south pin with a 10 fF load against the 270 ps
functional budget that ``scan_out`` now has. The chain stitcher should end
each top chain on the flop nearest its pin. This is left for the clock tree
and routing pass.

A trial global route of the P = 8 placement showed no overflow at either level
(16.6% and 8.3% of the tracks used). Not checked at placement: hold, clock
slew and port skew, which need the clock tree.
