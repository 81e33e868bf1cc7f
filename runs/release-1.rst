release-1: make signoff of febf215, the figures of release 1.0
==============================================================

One ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of febf215
with an empty build folder, at the Makefile's thread counts (8 for the PE's
layout and sign-off, 4 for the top's layout, 6 for the top's sign-off). It
built both levels from their sources to GDS with their ECO stages, ran the
sign-off command on each, then the project's checks, the hand-off and its
read-back, in 35.8 minutes. The checkout lay beside the locked limits, so
the lock check compared them. Recording rewrote ``runs/signoff.csv``, which
is why the hand-off manifest reads ``febf215-dirty``. No other file changed.

.. code-block:: text

   SIGNOFF PASS lullaby_pe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lullaby_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   reset check: 76 passed, 0 failed
   scan flush: 40 passed, 0 failed
   flat timing: 14 passed, 0 failed
   clock report: 9 passed, 0 failed
   analog supplies: 4 passed, 0 failed
   hand-off GDS: 2 passed, 0 failed
   hand-off read-back: 24 passed, 0 failed

Sign-off's figures, with the drop of each supply at the top:

.. code-block:: text

   lullaby_pe:  synth_cells=14487 die_area_um2=1.1211e+06 power_mw=15.161 setup_slack_ns=1.2065 hold_slack_ns=0.093604
   lullaby_top: synth_cells=4811 die_area_um2=7.0206e+06 power_mw=75.559 setup_slack_ns=0.83659 hold_slack_ns=0.083489
   drop/AVDD pass 0.085833 % (at most 1), 1.03 mV at u_adc (3739.68, 1764.1)
   drop/VDD pass 0.21767 % (at most 1), 2.61 mV at u_pe1 (1500.09, 576.481)

The PE's drop is 0.082%. Flat timing of both levels, on sign-off's
parasitics of each:

.. code-block:: text

   mode   corner  setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
   func   slow        0.825      0.000        0      0.208      0.000        0
   func   fast        3.326      0.000        0      0.083      0.000        0
   shift  slow        2.670      0.000        0      0.208      0.000        0
   shift  fast        3.366      0.000        0      0.088      0.000        0

   axi_aclk in shift mode, no credit for shared clock buffers (ns)
   corner  mean clk arrival  hold slack
   slow               2.487       0.458
   fast               1.077       0.097

The clock report put ``axi_aclk`` 0.769 ns (slow) and 0.326 ns (fast) after
the mean ``axi_clk`` register arrival, inside the windows of 0.35 to 1.0 and
0.28 to 0.7 ns, and the PE at 55.98%. The routed levels hold 17,813 cells a
PE and 8,068 at the top, 79,320 in all. The read-back of the hand-off matched
sign-off within 1.7 ps (top, func, fast hold, 0.0835 against 0.0818 ns), and
every other figure within 0.5 ps. The mutants caught were 30 of 30 and 19 of
20 in the PE, with its test-mode bench, and 29 of 30 and 20 of 20 at the top.

Both layouts are those of pe-11 and top_signoff_6 to the last digit. Not
covered here: the typical corner in flat timing, crosstalk, the stricter
antenna deck and metal density.
