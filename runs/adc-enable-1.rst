adc-enable-1: the ADC enable run on release 1.0 and release 1.1
================================================================

Release 1.1 holds a copy of ``ADC_EN`` over the ``adc_clk`` edge, so that a
write reaches the ADC's ``EN`` pin at the same edge in simulation and in the
layout. The new bench run ``adc_enable`` checks that rule from the ports. It
times its ``CTRL`` writes so that the core takes each one in a chosen divider
count, which it reads from ``sensor_sync``, and it sets and clears
``ADC_EN`` in every count that a write can have. The edges of each change
come from the model's table (``bench_adc_enable_edges.mem``, written by
``tests/gen_cases.py``), and how two writes that reach the same edge combine
is coded in the bench as the model has it: the later one wins. Every stored
sample is held to its result, which the pass-on program makes the pixel's
own word, or +0.0 with the ADC disabled.

The run has three parts. With the stream running (``STREAM_EN`` held at 1)
it sets and clears ``ADC_EN`` one write at a time, then writes a set and a
clear in consecutive AXI transfers, 12 cycles apart. With the stream stopped
it writes ``ADC_EN`` either in the write before the one that sets
``STREAM_EN``, as a host starts the stream, or in that same write. Nothing is
stored while the stream is stopped, so there the checks are on the first
stored sample, which must have the new level.

Release 1.0
-----------

``make adc-enable-v1-0`` builds the release 1.0 RTL with only the assertion
that the register read by the ``adc_clk`` register never changes on an
``adc_clk`` edge, adds the release 1.1 bench and runs ``adc_enable`` in the
simulator. The eight writes taken in a cycle with count 7 trip the
assertion, and the four of them with the stream running reach the pin one
sample early, at n + 1 instead of n + 17:

.. code-block:: text

   ERROR: build/eco1/check_v1_0/rtl/top/adc_capture.sv:19: [ProcAssertFail] concurrent assertion failed
          Time: 9031250  Scope: lullaby_tb.dut.u_capture.enable_stable_at_adc_edge
   ERROR cycle 2603 (22123.4 ns) adc_enable: first enabled sample after the write in cycle 1061 (count 7): the sample at edge 1078, expected 1094
   ERROR cycle 2603 (22123.4 ns) adc_enable: last enabled sample after the write in cycle 1141 (count 7): the sample at edge 1142, expected 1158
   ERROR cycle 2603 (22123.4 ns) adc_enable: set and clear in cycles 2069 and 2081: the sample at edge 2086 is enabled, expected disabled
   ERROR cycle 2603 (22123.4 ns) adc_enable: set and clear in cycles 2233 and 2245: the sample at edge 2262 is disabled, expected enabled
   adc_enable: 16955 cycles, 1368 results checked, 20 errors
   BENCH FAIL
   adc-enable-v1-0: the release 1.0 RTL fails the adc_enable run as it should

The other 16 errors are the four results of each of those four samples. The
stopped-stream writes in count 7 pass there, since the one sample that
differs is taken before the stream stores anything.

Release 1.1
-----------

``make eco1-tree``, then the release 1.1 sign-off configuration with
``--only lock,design,bench,coverage -j 4`` (60 s): lock, design, bench
(12 runs, all BENCH PASS) and coverage pass, with lines at 99.797% (984 of
986) and branches at 99.749% (398 of 399), the same two lines and one branch
of ``axi_lite_slave.sv`` as in release 1.0. The runs took 2.29 s together in
Verilator, ``adc_enable`` 0.21 s of it (16,955 cycles, 1,368 results). The two
``stalls`` seeds now share one run, with the same 13,990 cycles that the two
runs had between them. ``signoff/lullaby_top.toml --only design,bench`` on the
release 1.0 tree passes as before.

.. list-table:: Before and after
   :header-rows: 1

   * - Sources
     - Assertion
     - Count 7, set
     - Count 7, clear
     - Set and clear, 12 cycles apart
     - Run
   * - release 1.0 with the assertion
     - failed 8 times
     - first enabled sample 1078, one early
     - last enabled sample 1142, one early
     - wrong in counts 7 and 11
     - BENCH FAIL, 20 errors
   * - release 1.1
     - not in the sources
     - 1094
     - 1158
     - as the model in all 8 counts
     - BENCH PASS

.. list-table:: Samples checked with the stream running, by the adc_clk edge that takes them (pixels in brackets)
   :header-rows: 1

   * - Count
     - ``EN`` at
     - Set: last disabled, first enabled
     - Clear: last enabled, first disabled
     - Set and clear: enabled samples
   * - 1
     - n+7
     - 678 (8 to 11), 694 (12 to 15)
     - 742 (24 to 27), 758 (28 to 31)
     - 1846
   * - 3
     - n+5
     - 806 (40 to 43), 822 (44 to 47)
     - 870 (56 to 59), 886 (60 to 63)
     - 1926
   * - 5
     - n+3
     - 934 (72 to 75), 950 (76 to 79)
     - 998 (88 to 91), 1014 (92 to 95)
     - 2006
   * - 7
     - n+17
     - 1078 (108 to 111), 1094 (112 to 115)
     - 1158 (128 to 131), 1174 (132 to 135)
     - none, both at edge 2086
   * - 9
     - n+15
     - 1238 (148 to 151), 1254 (152 to 155)
     - 1318 (168 to 171), 1334 (172 to 175)
     - none, both at edge 2166
   * - 11
     - n+13
     - 1398 (188 to 191), 1414 (192 to 195)
     - 1478 (208 to 211), 1494 (212 to 215)
     - 2262
   * - 13
     - n+11
     - 1558 (228 to 231), 1574 (232 to 235)
     - 1638 (248 to 251), 1654 (252 to 255)
     - 2358
   * - 15
     - n+9
     - 1702 (264 to 267), 1718 (268 to 271)
     - 1766 (280 to 283), 1782 (284 to 287)
     - 2438

With the stream stopped, the sample at the change edge is never stored. When
``ADC_EN`` goes in the write before ``STREAM_EN``, the first stored sample
comes after the first one with the new level in counts 1, 3, 5, 11, 13 and
15, and is that sample in counts 7 and 9. When both go in one write, the
``sensor_line`` edge falls on the edge at which ``EN`` changes, so pixels 0
to 3 are always the first sample with the new level. All 32 of these writes
showed the new level from the first stored sample on.

Not checked
-----------

A write's cycle n is the second core cycle of an ``axi_aclk`` period, and
``sensor_sync`` always falls in such a cycle, so n has an odd count and the
even rows of the table in the interface specification (ADC enable) never
occur. The bench checks the parity on every write and lists the even counts
as unreachable. The even rows include count 6, the one row where
release 1.1's rule differs from release 1.0's layout. With the stream
stopped, those checks catch a late change but not an early one. AXI writes
come 12 cycles apart at best, so the case of a clear four cycles after a set
was checked in the model alone. The run was seen to fail on a bad table too:
the model with ``EN`` following ``CTRL`` of cycle k rather than k - 2 gave a
table under which the release 1.1 RTL failed in count 7 (20 errors). Gate
level runs and mutants were not run on release 1.1.
