Four-state reset with accesses
==============================

The requirements ask for a short four-state simulation in Icarus in which no
control output is unknown after reset. Up to release 1.4 the check
(``make check-reset-x``) judged both levels with idle inputs only. Its one APB
access at the top came after the verdict and was marked as no part of it, so
the check passed while the first access after reset never completed. This
record gives the runs of the check once its verdict takes accesses after
reset in.

What the check runs
-------------------

``scripts/check_reset_x.py`` compiles each level's RTL with its bench in
``tests/reset_x/`` and runs the bench from an unknown state. Resets are held
for the specification's minimum lengths (section "Clocks, resets and
modes"): ``core_rst_n`` 40 ns, ``presetn`` 30 ns, both clocks at their rated
periods.

* Engine, one run: ``rst_n`` low for 2 cycles, 3,000 idle cycles, a config
  write of AMPLITUDE of process 0 and a read of it, a start with
  ``ctl_run`` high until the first valid gain and 200 cycles more, a second
  reset while running, and a read after it (expects the reset value 0).
  Every config request must be answered within 60 cycles, without error,
  with the right read data.
* Top, three runs: the resets together, the core's first and the APB's
  alone once the core runs, and the APB's first and the core's alone. Each
  then makes five APB accesses (ID read, MAP write and read, a write and a
  read of AMPLITUDE in engine 3), a start until every lane is valid and
  200 cycles more, a core reset alone while running with two reads after
  it (MAP at its reset value, AMPLITUDE at 0), and an APB reset alone with
  three accesses after it (ID read, MAP write and read). An access must be
  answered within the specification's bound, counted from its setup cycle
  to the answer, both included: 24 pclk cycles for the first access after
  an APB reset, 12 for every other; OKAY and the right read data.
* Top, a fourth run: as the first, with the request and acknowledge
  toggles and the two flops of each one's synchronizer forced to 0 while
  both resets are low and released when ``presetn`` rises. This is the
  measure that the integration notes (section "Resets") give a chip's
  simulation.

In every run each control output is judged in every cycle from its
deadline after the first fall of its reset (``gain_valid`` 5 core cycles,
the engines' control outputs 6, ``pready`` and ``pslverr`` 3 pclk cycles at
the top; the engine's 2 cycles), later resets included. A run passes with no
unknown control value, no missed access or request and no run miss; the
check passes only if every run passes.

Runs
----

``make check-reset-x FINAL_VARIANT=spare``, release 1.4's RTL (release
1.1's with the idle-gating patch), and ``scripts/check_reset_x.py`` on
``rtl/`` alone (release 1.1's RTL) gave the same figures, with the
repository at the commit that carries this record:

=====================================================  =======  ===================  ================
run                                                    verdict  accesses answered    unknown control
=====================================================  =======  ===================  ================
engine                                                 PASS     3 of 3 requests      0
top, resets together                                   FAIL     0 of 10              0
top, core reset then APB reset alone                   FAIL     0 of 10              0
top, APB reset then core reset alone                   FAIL     0 of 10              0
top, resets together, toggles set equal in reset       PASS     10 of 10             0
=====================================================  =======  ===================  ================

* The engine's first valid gain came 8,161 cycles after the start, and the
  three requests were answered in 3 cycles each.
* In the three failing runs ``pready`` stays low for each access's 40
  cycles, after which the bench gives the access up, and both toggles are
  still unknown at the end. Every lane was valid 8,168 core cycles after
  the start, so the run itself does not depend on the crossing.
* With the toggles set, every access was answered in 6 pclk cycles, every
  lane was valid 8,170 cycles after the start, MAP read 0xFAC688 and
  AMPLITUDE 0 after the core reset, and both toggles end at 0.
* Each top run takes about 75 s, the whole check about 5 minutes.

The cause is the one that the specification names (section "APB slave and
crossing"): the request toggle has no reset, on purpose (design review
DR-1), and the core side copies it into the acknowledge toggle in reset only
where the two differ, which an unknown value never decides. No other
register of either level kept a control output unknown or blocked an access
or a run in these runs: with the toggles set, the top's run passes whole.

The check was seen to fail on a bad input that only its access verdict
catches: with ``fcg_core_regs.sv`` answering ID 0x4644 in place of 0x4643,
the run with the toggles set failed on both ID reads (``prdata 46440806``).
``make test-checks`` holds this case (run record "Negative tests of the
checks").

The miss stands in ``signoff/pending`` under
``check_reset_x:apb_access_after_reset``, and the README lists it as open.
The design and its layout are unchanged.

Not run or not checked
----------------------

* No gate netlist was simulated from an unknown state. The RTL is more
  optimistic than a netlist: an ``if`` on an unknown value takes its else
  branch, so the RTL holds ``pready`` low where, by reading the logic, a
  netlist makes ``pready``, ``pslverr`` and ``prdata`` unknown.
* The runs reset each side alone only between accesses, not in the middle
  of one. The two-state top bench judges resets during accesses.
* P = 6 only.
* The bad input of ``make test-checks`` for this check (``fcg_config.sv``
  without one reset line) still fails the engine (run record "Negative tests
  of the checks"); the good input now fails the top as well.
