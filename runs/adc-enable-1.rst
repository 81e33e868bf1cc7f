adc-enable-1: the ADC enable run on release 1.0 and release 1.1
================================================================

Release 1.1 holds a copy of ``ADC_EN`` over the ``adc_clk`` edge, so that a
write reaches the ADC's ``EN`` pin at the same edge in simulation and in the
layout. The new bench run ``adc_enable`` checks that rule from the ports. It
writes ``CTRL`` so that the core takes each write in a chosen divider count,
found from ``sensor_sync`` and its own AXI timing, and it sets and clears
``ADC_EN`` in every count that a write can have. The samples on both sides of
each change come from the model's table (``bench_adc_enable_edges.mem``, from
``tests/gen_cases.py``), and every stored sample is held to its result, which
the pass-on program makes the pixel's own word, or +0.0 with the ADC disabled.

We ran it twice with the stream running (``STREAM_EN`` held at 1) and with it
stopped. With the stream stopped, the write that changes ``ADC_EN`` also sets
``STREAM_EN``, because nothing is stored otherwise. Its ``sensor_line`` edge
then falls on the edge at which ``EN`` changes in every count, so the first
stored sample is always the first one with the new level.

Release 1.0
-----------

``make adc-enable-v1-0`` builds the release 1.0 RTL with only the assertion
that the register read by the ``adc_clk`` register never changes on an
``adc_clk`` edge, adds the release 1.1 bench, and runs ``adc_enable`` in the
simulator. Every write in count 7 trips the assertion, four in all. With the
stream running, the set and the clear in count 7 both reach the pin one sample
early, at edge n instead of n+16:

.. code-block:: text

   ERROR: build/eco1/check_v1_0/rtl/top/adc_capture.sv:19: [ProcAssertFail] concurrent assertion failed
          Time: 9031250  Scope: lullaby_tb.dut.u_capture.enable_stable_at_adc_edge
   ERROR cycle 1915 (16275.4 ns) adc_enable: first enabled sample after the write in cycle 1061 (count 7): the sample of cycle 1077, expected 1093
   ERROR cycle 1915 (16275.4 ns) adc_enable: last enabled sample after the write in cycle 1141 (count 7): the sample of cycle 1141, expected 1157
   adc_enable: 8299 cycles, 556 results checked, 10 errors
   BENCH FAIL
   adc-enable-v1-0: the release 1.0 RTL fails the adc_enable run as it should

The other eight errors are the four results of each of those two samples.
The stopped-stream writes in count 7 pass there too, since the one sample
that differs, at n+16, is the one that only raises ``sensor_line``.

Release 1.1
-----------

``make eco1-tree``, then the sign-off configuration of release 1.1 with
``--only lock,design,bench,coverage -j 4``: lock, design, bench (12 runs, all
BENCH PASS) and coverage pass, lines 99.797% (984 of 986) and branches
99.749% (398 of 399), the same two lines and one branch of
``axi_lite_slave.sv`` left as in release 1.0. The runs took 1.85 s together
in Verilator, ``adc_enable`` 0.14 s of it. The two ``stalls`` seeds now share
one run, with the same cycle count as the two runs had (6,981 and 7,009).
``signoff/lullaby_top.toml --only design,bench`` on the release 1.0 tree
passes as before.

.. list-table:: Before and after
   :header-rows: 1

   * - Sources
     - Assertion
     - First enabled sample, set in count 7
     - Last enabled sample, clear in count 7
     - Other counts
     - Run
   * - release 1.0 with the assertion
     - failed 4 times
     - cycle 1077, one sample early
     - cycle 1141, one sample early
     - as the model
     - BENCH FAIL, 10 errors
   * - release 1.1
     - not in the sources
     - cycle 1093
     - cycle 1157
     - as the model
     - BENCH PASS, 0 errors

.. list-table:: Samples checked with the stream running (cycle of the sample's ``sensor_sync``, and its pixels)
   :header-rows: 1

   * - Count
     - ``EN`` changes
     - Set: last disabled, first enabled
     - Clear: last enabled, first disabled
   * - 1
     - n+6
     - 677 (8 to 11), 693 (12 to 15)
     - 741 (24 to 27), 757 (28 to 31)
   * - 3
     - n+4
     - 805 (40 to 43), 821 (44 to 47)
     - 869 (56 to 59), 885 (60 to 63)
   * - 5
     - n+2
     - 933 (72 to 75), 949 (76 to 79)
     - 997 (88 to 91), 1013 (92 to 95)
   * - 7
     - n+16
     - 1077 (108 to 111), 1093 (112 to 115)
     - 1157 (128 to 131), 1173 (132 to 135)
   * - 9
     - n+14
     - 1237 (148 to 151), 1253 (152 to 155)
     - 1317 (168 to 171), 1333 (172 to 175)
   * - 11
     - n+12
     - 1397 (188 to 191), 1413 (192 to 195)
     - 1477 (208 to 211), 1493 (212 to 215)
   * - 13
     - n+10
     - 1557 (228 to 231), 1573 (232 to 235)
     - 1637 (248 to 251), 1653 (252 to 255)
   * - 15
     - n+8
     - 1701 (264 to 267), 1717 (268 to 271)
     - 1765 (280 to 283), 1781 (284 to 287)

With the stream stopped, each of the same 16 writes shows the new level from
pixel 0, the sample n+k+16, and its sample at n+k is not stored.

Not checked
-----------

A write's cycle n is the second core cycle of an ``axi_aclk`` period, and
``sensor_sync`` always falls in such a cycle, so n has an odd count and the
eight even rows of the table in the interface specification (ADC enable)
never occur. The bench checks this on every write and lists the even counts
as unreachable. Among them is count 6, the only row in which release 1.1's
rule (m >= n + 2) differs from what release 1.0's layout did (m >= n + 1), so
the two agree on every write a host can make. With the stream stopped, the
sample at the change edge is never stored, so those checks catch a late change
but not an early one. The run was seen to fail on a bad table as well: the
model with changes allowed at edge n gave a table under which the release 1.1
RTL failed in count 7. Gate-level runs and mutants were not run on release
1.1.
