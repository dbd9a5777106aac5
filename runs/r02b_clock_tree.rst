=================================
r02b: clock tree and macro clocks
=================================

1. Runs
=======

The placed database of the working tree over aaa9aff (9,620 registers) was
taken through ``make cts``, which builds the tree in flow/clock.tcl and then runs the clock
measurement (scripts/clock_skew.tcl) at SS and FF on placement estimates. The
tree is rooted in a BUFx12f at the ``clk`` pin on the south edge, uses LVT
buffers from BUFx4f to BUFx12f, and is estimated on M5 (about 19 ohm/um,
against the platform's 51 ohm/um for clock wires). It is built with a 30 ps
skew bound and a non-default rule on its root nets only. The 90 clock gates
of the RTL stay where placement put them, and the tree balances their
branches against the free ones.

The six depth macros' ``rclk`` and ``wclk`` leave the clock net before the
tree is built, so that the tree builder gives them no tree of their own. They
join the register tree afterwards, as described in section 2.

2. Macro clock pins
===================

Three ways of joining the macros to the register tree were tried, one after
the other, on the placed database of 80489c8 (10,570 registers). The table
below gives the macros' latency against the mean latency of the registers
at SS.

.. list-table:: Macro clock latency against the register mean, SS
   :header-rows: 1

   * - Macro clock source
     - Offset (ps)
     - Register skew (ps)
   * - Nearest leaf buffer, any branch
     - -127 (``rclk`` at 121 ps, registers at 248 ps)
     - \-
   * - Own BUFx6f from the parent of the nearest ungated leaf
     - +30 to +37
     - 17.7
   * - Own BUFx6f two levels above the nearest ungated leaf
     - +0.3 to +7.5
     - 26.6

The first try took the nearest leaf buffer whatever fed it. For two macros
that was a leaf behind a clock gate of the merge window or of the
farthest-depth registers, which would have gated the macro clock, and the
report showed ``u_depth_ram_row0_col1.u_regfile/rclk`` at 121 ps against
248 ps at the registers, a hold skew of 128 ps. Leaves are now taken only
where the way up to the port passes buffers alone.

Hanging both clock pins (50 fF) on a leaf would have slowed that leaf's
registers, so each macro gets a BUFx6f of its own beside its clock pins. Fed
from the leaf's parent, that buffer into 50 fF left the macros 30 to 37 ps
behind the registers, which costs the D1 read path setup and the macro
inputs hold. Fed from two levels above the leaf, the macros lie within 8 ps
of the mean at SS and 5 ps at FF, and register skew rises by 9 ps because the
shared net carries three macro buffers.

3. Results
==========

The measurement of the committed tree is given below.

.. code-block:: text

   [INFO CTS-0901]  Latency 216.8 - 230.4 ps, skew 13.7 ps, largest slew at a register 39.7 ps
   clock_skew: corner group             sinks   min_ps  mean_ps   max_ps  skew_ps
   clock_skew: ss     registers          9620    209.2    215.1    231.2     22.0
   clock_skew: ss     port_registers      528    210.5    219.2    229.7     19.2
   clock_skew: ss     port registers lie within 14.6 ps of the mean
   clock_skew: ff     registers          9620    118.5    125.0    139.9     21.4
   clock_skew: ff     port registers lie within 13.3 ps of the mean
   clock_skew: pass

The macros' clock pins lie 0.2 to 15.1 ps after the register mean at SS and
-1.0 to +8.9 ps at FF. With the tree in place and the constraints read again,
so that port budgets count from the registers' mean arrival, the worst setup
slack at SS is -63.6 ps (total -1.24 ns) and the worst hold slack at FF is
-68.6 ps (total -12.4 ns), both before timing repair.

The measurement fails on a register skew over 60 ps, a port register more
than 30 ps from the mean, or a macro clock pin more than 40 ps from it. With
``SKEW_LIMIT=1`` (``make fault-clock``) it stops as it should:

.. code-block:: text

   clock_skew: FAULT ss: register skew 22.0 ps over 1 ps
   clock_skew: FAULT ff: register skew 21.4 ps over 1 ps

4. Not checked
==============

Latencies are from placement estimates. The macros' timing rests on their
typical-only view, so the macro figures are estimates. The clock gates'
enable paths were read once (worst 32.9 ps of slack at SS before repair) and
are not tracked separately.
