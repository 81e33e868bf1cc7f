random-2: gated registers that kept their random value through reset
====================================================================

CI on f2092a4 failed ``make bench-random`` with seed 1022766267: the
``core_reset`` run passed its own checks (684 results, 0 errors) but the RTL
assertion ``group_data_follows_slice`` fired ten times just after the core
reset was released.

.. code-block:: text

   ERROR: rtl/top/adc_capture.sv:102: [ProcAssertFail] concurrent assertion failed
          Time: 114750  Scope: lullaby_tb.dut.u_capture.group_data_follows_slice

Cause
-----

From a random start the reset synchronizers' flops start from random values
too. When the core synchronizer starts at 0, the synchronized core reset is
low from time 0 and never falls, so a register's ``negedge rst_n`` event never
comes. A register on a free clock is cleared anyway at its first clock edge
with the reset low, through the ``if (!rst_n)`` branch. A register behind a
gate whose enable is low during reset sees no clock edge, so in simulation it
kept its random value through the reset, while silicon clears it at the
reset's level. ``u_capture``'s slice and copy registers are such a pair, and
their assertion caught the difference; the staging pointers and the PE's
counters, pipeline control bits and loop registers were the same case.

On release 1.2's RTL before the fix, seeds 77 and 88 of 11, 22, ... 88 failed
the same way, as did CI's seed.

Fix
---

Every gate of a register with an asynchronous reset has the register's reset
in its enable (``| ~rst_n``, at the bridge ``rst_axi_n`` or ``rst_core_n``),
so the gate clocks the register while its reset is asserted, as the ungated
registers always were (ca8f4d0). The gate-clock assertions accept those
pulses. Registers without a reset are unchanged. In silicon the change costs
clock pulses during reset only.

After
-----

``make bench-random`` passed from seeds 11 to 88 in steps of 11, 1037 to 3296
(24 more), 1296 and 1022766267: 33 seeds. The twelve bench runs on the RTL,
``make gating-faults`` (24 of 24, with its edits renewed to the new enables)
and ``make gating-equiv`` (PE 68 and top 9 registers as listed) passed, and run
v1.2-3 laid both levels out again from this RTL.
