flat-5: flat timing at the typical corner, with slew, capacitance and fanout
===========================================================================

The flat run of release-1 timed the slow and fast corners only, and read no
electrical limit. ``make flat-timing`` now adds the typical corner (1.20 V,
25 C, sign-off's typical extraction of each level) and, in every session,
Liberty's slew, capacitance and fanout limits with each PE copy's own wires
loaded, which the top's sign-off reads only through the PE's abstract. The
layouts are those of rebuild-1, which are release-1's.

.. code-block:: text

   Flat timing (ns), and violations of Liberty's slew, capacitance and fanout limits
   mode   corner  setup WNS  setup TNS  failing   hold WNS   hold TNS  failing  electrical
   func   slow        0.825      0.000        0      0.208      0.000        0           0
   func   typ         2.571      0.000        0      0.131      0.000        0           0
   func   fast        3.326      0.000        0      0.083      0.000        0           0
   shift  slow        2.670      0.000        0      0.208      0.000        0           0
   shift  typ         3.129      0.000        0      0.131      0.000        0           0
   shift  fast        3.366      0.000        0      0.088      0.000        0           0

   axi_aclk in shift mode, no credit for shared clock buffers (ns)
   corner  mean clk arrival  hold slack
   slow               2.487       0.458
   typ                1.583       0.222
   fast               1.077       0.097

   27 passed, 0 failed

The slow and fast rows are release-1's. The typical corner sits between
them, as sign-off's typical figures of each level do (PE +2.228 / +0.141 ns,
top +2.596 / +0.131 ns). The clock report, which keeps to the slow and fast
corners where the ``axi_aclk`` window is specified, passed again (9 of 9).

The electrical check was seen to fail on a bad input: the functional
constraints with a slew limit of 0.3 ns and a fanout limit of 4 added gave
44,982 violations at the slow corner, the first a 1.665 ns slew inside each
PE copy (a ``sg13g2_nand4_1`` with four loads, under Liberty's 2.507 ns),
and the run failed.

The same session setup, at the fast corner in functional mode, gave the hold
check from ``u_regs.adc_enable`` (on ``clk``) to ``u_capture.adc_en`` (on
``adc_clk``) against the same edge: +0.243 ns, with ``adc_clk`` at the
register 1.066 ns after the core edge and the data there at 1.223 ns. The
layout therefore takes the enable's old value at the ``adc_clk`` edge that
falls in the core cycle of a write, where simulation takes the new one (see
the README, known weaknesses).
