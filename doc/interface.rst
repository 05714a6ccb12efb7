Ebino-FCG interface
===================

This note gives what is seen at the ports and registers of ``ebino_fcg`` and
of the engine partition ``fcg_engine``. Cycle and number conventions are those
of :doc:`plan`. P is ``PROCESSES``.

Top ports
---------

Lane L uses bits [32L+31:32L] of ``gain_data``, [6L+5:6L] of ``gain_pid``
and bit L of ``gain_valid`` and ``gain_ready``.

==================  ====  =====  =====  =========================================
port                dir   width  edge   use
==================  ====  =====  =====  =========================================
``core_clk``        in    1      west   core clock, 909 ps
``core_rst_n``      in    1      west   core reset, low active, asynchronous
``pclk``            in    1      west   APB clock, 10 ns
``presetn``         in    1      west   APB reset, low active, asynchronous
``paddr``           in    16     west   APB byte address
``psel``            in    1      west   APB select
``penable``         in    1      west   APB enable
``pwrite``          in    1      west   APB write
``pwdata``          in    32     west   APB write data
``pstrb``           in    4      west   APB write strobes
``pprot``           in    3      west   APB protection, ignored
``prdata``          out   32     west   APB read data
``pready``          out   1      west   APB ready
``pslverr``         out   1      west   APB error
``seq_start``       in    1      west   start, on its rising edge
``seq_freeze``      in    1      west   freeze, a level
``seq_epoch``       in    1      west   epoch, on its rising edge
``gain_data``       out   256    north  gain per lane, I in [15:0], Q in [31:16]
``gain_pid``        out   48     north  process ID per lane, {engine, process}
``gain_valid``      out   8      north  gain valid per lane
``gain_ready``      in    8      north  lane ready
``scan_en``         in    1      south  scan shift enable
``scan_mode``       in    1      south  scan test mode
``scan_in``         in    35     south  chain inputs
``scan_out``        out   35     south  chain outputs
==================  ====  =====  =====  =========================================

The ``seq_*`` inputs are synchronous to ``core_clk``. A lane transfers a gain
in every cycle in which its ``gain_valid`` and ``gain_ready`` are both high.
``gain_data`` and ``gain_pid`` hold while ``gain_valid`` is high and
``gain_ready`` low. ``gain_valid`` is low while the core is in reset, from
the fourth ``core_clk`` edge after the one that first samples ``core_rst_n``
low. The ``seq_*`` inputs are ignored while the core is in reset: they are
first sampled at the fourth ``core_clk`` edge after the one that first
samples ``core_rst_n`` high, and a ``seq_start`` or ``seq_epoch`` that is
high at that edge acts as a rising edge, so a level held high across the
release starts a run or gives an epoch.
``scan_en`` and ``scan_mode`` are low in functional mode.

Scan shifts at a 5 ns period on each clock. The chains are:

=================  ==========  ===========================================
chain              clock       path
=================  ==========  ===========================================
0 to 31            core_clk    ``scan_in[4e+k]`` through chain k of engine
                               e to ``scan_out[4e+k]``
32, 33             core_clk    the top's own ``core_clk`` registers
34                 pclk        the top's ``pclk`` registers
=================  ==========  ===========================================

Lane output
-----------

After a start, lane L carries the gains of engine ``map[L]``, where ``map`` is
the value of the MAP register at the start. The process ID is
``{map[L], p}`` with p the process index. The gains of one engine come in
update order, which is round-robin over its processes from process 0, and
the k-th gain of process p is its k-th update (from k = 0) as defined in
:doc:`plan`. Every gain of a run leaves exactly once, in order.

At a start, gains that are already in a lane's skid buffer leave normally
before the new run's first gain. Every other gain of the earlier run is
discarded. With ``seq_start`` first high in cycle n and the lane not stalled
in cycles n - 16 to n - 1, the gains of update slots up to n - 5 leave and
those of later slots are discarded. In general, the gain of slot U leaves
when its engine is not held in at least five of the cycles U + 1 to n.

``gain_data`` and ``gain_pid`` come straight from the six-entry skid buffer
of the lane, whose entries have no reset. Their value in the cycles without a
transfer is:

==========================================  ==========  ====================================
case                                        gain_valid  ``gain_data`` and ``gain_pid``
==========================================  ==========  ====================================
stalled (``gain_ready`` low)                1           held
skid empty, six or more transfers since     0           the gain and ID of the sixth most
the last core reset                                     recent transfer of the lane
skid empty, fewer than six transfers since  0           undefined
the last core reset, or none yet
in core reset                               0           undefined
==========================================  ==========  ====================================

Timing seen at the pins, with the engines primed and no late frame:

* ``seq_freeze`` low in cycle n, after being high, gives the first update slot
  of every engine in cycle n + 4. ``seq_freeze`` high in cycle n gives no
  update slot from cycle n + 4 on.
* An engine issues an update in every running cycle except those in which its
  lane was stalled three cycles earlier. A lane is stalled in a cycle in
  which its ``gain_valid`` is high and ``gain_ready`` low.
* A gain with update slot U first stands at the pins in cycle U + 8 when its
  lane is not stalled in cycles U - 2 to U + 7. In general it enters the
  band register in the cycle after the fifth cycle after U in which its
  engine is not held (held in c + 3 for a stall of its lane in c), and
  stands at the pins two cycles later, or once the gains ahead of it in the
  skid buffer have left. Its latency, counted as in :doc:`plan`, is at most
  11 cycles.

APB access
----------

The slave follows APB4. Every access takes at least one wait state
(``pready`` low in the first access cycle). The byte address selects a region
by ``paddr[15:12]`` and a word by ``paddr[11:2]``, and ``paddr[1:0]`` is
ignored.

=============  ==================================================
paddr[15:12]   region
=============  ==================================================
0              top registers
1 to 8         registers of engine 0 to 7 (``cfg_addr`` = ``paddr[11:2]``)
9              broadcast to all engines, writes only
10 to 15       none
=============  ==================================================

An access completes with PSLVERR and has no effect when:

* the address is in no region or names no register, or a write goes to a
  read-only register, or a read goes to the broadcast region;
* a write has ``pstrb`` other than 4'b1111;
* the core is in reset, or was in reset while the access was in progress,
  except that a table write that reached its engine before a core reset may
  have been done;
* the register rejects the value or is a shadow register of an engine whose
  epoch is pending (see below). For a broadcast write the error is the OR of
  the eight engines' errors, and engines without an error take the write.

A read with PSLVERR returns zero data.

``prdata``, ``pready`` and ``pslverr`` are registers on ``pclk`` and have a
defined value in every cycle once ``presetn`` has acted. ``presetn`` passes a
two-flop synchronizer, so a ``presetn`` that is low at rising edge k of
``pclk`` clears the slave at edge k + 2. Before the first such edge the
outputs are undefined. A core reset does not touch them. An answer stands for
exactly one cycle, and ``prdata`` then holds until the next answer.

===========================================  ======  =======  =====================
cycle                                        pready  pslverr  prdata
===========================================  ======  =======  =====================
cleared by ``presetn``, and up to the first  0       0        0
answer after it
answer of a read, OKAY                       1       0        read data
answer of a write, OKAY                      1       0        0
answer with PSLVERR                          1       1        0
any other cycle                              0       0        as in the last answer
===========================================  ======  =======  =====================

Any other cycle includes the idle cycles between accesses, the setup cycle
and the wait states of an access, and the cycles during and after a core
reset.

Top registers
-------------

======  ===============  ====  =========  =============================================
offset  name             type  reset      fields
======  ===============  ====  =========  =============================================
0x000   ID               RO    see text   [31:16] 0x4643, [15:8] 8 engines, [7:0] P
0x004   MAP              RW    0xFAC688   lane L source engine in [3L+2:3L]; a write
                                          that is not a permutation is rejected
0x008   MAP_ACTIVE       RO    0xFAC688   map applied by the last start
0x00C   STATUS           RO    0          [0] running (``ctl_run``), [1] all engines
                                          primed, [2] start in progress, from a
                                          start until every engine has primed,
                                          [3] epoch pending in some engine,
                                          [4] ``seq_freeze``
0x010   EPOCHS           RO    0          epochs accepted, 32 bits
0x014   EPOCHS_DROPPED   RO    0          epochs dropped, 32 bits
0x018   STARTS           RO    0          starts seen, 32 bits
======  ===============  ====  =========  =============================================

The reset map 0xFAC688 is the identity (lane L from engine L). Writes
ignore bits outside a field, which read as zero.

Engine registers
----------------

Word addresses on ``cfg_addr``. Process p (p < P) has the block at 8p.

============  ===========  ====  =======  ================================================
word          name         type  reset    fields
============  ===========  ====  =======  ================================================
8p + 0        RATIO        SH    8        [20:0] R, 8 to 1,048,576, others rejected
8p + 1        AMPLITUDE    SH    0        [15:0] path amplitude, unsigned
8p + 2        PROFILE      SH    0        [1:0] spectral profile
8p + 3        SEED_LO      SH    0        seed [31:0]
8p + 4        SEED_HI      SH    0        seed [63:32]
8p + 5        STEP_LO      RO    0        shadow step [31:0]
8p + 6        STEP_HI      RO    0x2000   [13:0] shadow step [45:32]
0x100 + 2k    TABLE_LO     RW    none     table word k [31:0] (profiles 0 and 1)
0x101 + 2k    TABLE_HI     RW    none     table word k [63:32] (profiles 2 and 3)
0x200         STATUS       RO    0        [0] primed, [1] running, [2] epoch pending,
                                          [3] frame producer busy
0x201         UPDATES      RO    0        [15:0] update count since start
0x202         LATE         RO    0        missed slots since reset, 32 bits
0x203         EPOCHS       RO    0        [15:0] epochs committed since reset
============  ===========  ====  =======  ================================================

SH is a shadow register: it reads back its shadow value and takes effect at
the next start or epoch. The reset step is that of ratio 8 (2^45). Writes
ignore bits outside a field, which read as zero. RATIO rejects any written
word outside 8 to 1,048,576. A write to TABLE_LO is held in a staging
register and is written to the table, with its upper half, by the next write
to TABLE_HI. The staging register has no reset. Software writes the two halves
of one word in turn, because a TABLE_HI write takes whatever low half was
staged last. A read of either
half reads the table. Process blocks at p >= P and every other word are
unmapped.

Engine ports
------------

All engine pins are on the edge that faces the band.

================  ====  =====  ==================================================
port              dir   width  use
================  ====  =====  ==================================================
``core_clk``      in    1      clock
``rst_n``         in    1      synchronous reset, low active
``ctl_start``     in    1      start pulse
``ctl_run``       in    1      run level
``ctl_epoch``     in    1      epoch pulse, with ``ctl_target``
``ctl_target``    in    16     update count at which the epoch commits
``ctl_primed``    out   1      first frames of all processes ready
``ctl_issue``     out   1      one pulse per issued update
``cfg_req``       in    1      config request pulse
``cfg_write``     in    1      write (1) or read (0)
``cfg_addr``      in    10     word address
``cfg_wdata``     in    32     write data
``cfg_ack``       out   1      response pulse
``cfg_error``     out   1      the request was rejected, valid with ``cfg_ack``
``cfg_rdata``     out   32     read data, valid with ``cfg_ack``
``out_gain``      out   32     gain, I in [15:0], Q in [31:16]
``out_proc``      out   3      process index of the gain
``out_valid``     out   1      gain valid
``out_ready``     in    1      not stalled
``scan_en``       in    1      scan shift enable
``scan_mode``     in    1      scan test mode
``scan_in``       in    4      chain inputs
``scan_out``      out   4      chain outputs
================  ====  =====  ==================================================

Every input is registered inside the engine before use, on the ungated
branch, and every output comes from a register. In particular:

* The engine samples ``ctl_start``, ``ctl_run``, ``ctl_epoch`` and
  ``out_ready`` into input registers. With ``ctl_run`` high in cycle n, after
  being low, the engine issues its first update in cycle n + 1 (when primed
  and not held). With ``ctl_run`` low in cycle n it issues none in cycle n + 1.
* The output register advances, and its gain is taken by the top, in every
  cycle whose ``out_ready`` was high in the cycle before. With ``out_ready``
  low in cycle n the engine holds its update slot and whole pipeline, output
  register included, in cycle n + 1.
* ``ctl_issue`` is high in the cycle after each update slot.
* A ``cfg_req`` pulse carries ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` in
  its cycle. The engine answers each with one ``cfg_ack`` pulse, 2 to 60
  cycles later, with ``cfg_error`` and ``cfg_rdata`` in the same cycle. At
  most one request is outstanding. A request while the engine is in reset is
  not allowed.
* ``ctl_primed`` falls in the cycle after ``ctl_start`` is sampled and stays
  low until every process's first frame and its endpoints are ready, which
  takes over 1,000 cycles.
* From the second cycle after ``rst_n`` falls until it rises, ``out_valid``,
  ``cfg_ack``, ``ctl_primed`` and ``ctl_issue`` are low. The engine registers
  ``rst_n`` once before its gated units use it.
* A start empties the update pipeline and the output register, so
  ``out_valid`` is low from the second to the eighth cycle after
  ``ctl_start``, and in the first cycle after ``rst_n`` rises. The top's
  band flush relies on this.

``ctl_target`` and the config bus are loaded into hold registers in the
cycle of ``ctl_epoch`` and ``cfg_req``. Synthesis turns those two loads into
clock gates, so ``ctl_epoch`` and ``cfg_req`` reach the gates' enables
directly as well as their flags. Both paths lie within the input budget.

Requests that meet
------------------

========================================  =====================================================
case                                      outcome
========================================  =====================================================
APB write against an epoch commit         A shadow write that completes on APB before
                                          ``seq_epoch`` rises is part of that epoch. A shadow
                                          write to an engine with its epoch pending is rejected
                                          with PSLVERR and no effect. Otherwise the order is
                                          free. An engine's epoch is pending from its
                                          ``ctl_epoch`` to its commit. An engine more than
                                          2^15 updates short of the commit count gets
                                          ``ctl_epoch`` later, and a shadow write that it takes
                                          before then is part of that epoch.
MAP or shadow write against a start       A write that completes on APB before ``seq_start``
                                          rises is applied by that start. Otherwise the order
                                          is free.
ratio write while the divider runs        Cannot happen: the write is acknowledged only when
                                          the divider is done, and only one access is in
                                          flight.
epoch arrives during a ratio write        The write is rejected with no effect when the
                                          divider finishes, as it would be at the request.
table write against a shaper read         The shaper waits one cycle for the access. A frame
                                          being loaded may see the old or the new word (order
                                          free).
frame write against an interpolator read  Cannot happen: each macro has a fixed read phase and
                                          the writer uses only the other cycles.
start, freeze and epoch in one cycle      Start wins and the epoch is dropped and counted.
                                          Freeze is a level and keeps ``ctl_run`` low after the
                                          start as long as it is high.
second start before the first completes   The second start restarts priming. ``ctl_run`` stays
                                          low until every engine has primed after it.
epoch while an epoch is pending           Dropped and counted in EPOCHS_DROPPED. An epoch
                                          whose ``seq_epoch`` rises before cycle U + 3, where U
                                          is the update slot at which the last engine commits
                                          the earlier epoch, is dropped.
epoch while frozen or before a start      Accepted. It commits at its update count once
                                          updates are issued. A start cancels it.
map written while running                 The shadow changes. The crossbar keeps the active
                                          map until the next start.
broadcast write                           Performed in all engines. The access completes when
                                          all eight have answered.
APB access while the core is in reset     PSLVERR at once, no effect.
access just after a core reset            An access whose setup cycle begins within 3 pclk
                                          cycles after ``core_rst_n`` rises may be answered
                                          with PSLVERR and no effect.
core reset during an APB access           PSLVERR, and the access never takes effect later.
                                          A table write that reached its engine before the
                                          reset may already be in the table, which a core
                                          reset does not clear.
APB reset during an APB access            The access may or may not take effect. Its answer is
                                          lost, and the next access waits until the core has
                                          finished with it.
========================================  =====================================================
