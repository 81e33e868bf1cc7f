handoff-3: antenna diodes in the hand-off netlist
=================================================

The hand-off of ``lullaby_top`` and ``lullaby_top_eco2`` in run eco2-2 read
back func/slow setup 5.7 ps under sign-off's (0.4843 against 0.4900 ns and
0.4764 against 0.4821 ns), over the 5 ps tolerance. Every other figure
matched within 1.5 ps. The worst path runs from the core reset synchronizer
to ``u_pe1/rst_n``, and the two reports part only at the PE's pins:

.. code-block:: text

                                  sign-off   read-back
   clkbuf_leaf_1_clk/X (buf_1)     0.1622     0.1573
   load_slew1931/X (buf_2)         0.3089     0.3065
   library setup time (u_pe1)      1.1144     1.1177
   slack                           0.4900     0.4843

The timer's log held the cause: 4,378 warnings that the SPEF names
``antenna_u_pe1_clk``, ``antenna_u_pe1_rst_n`` and the other diodes, and the
netlist has none of them. The netlist handed off was a copy of the flow's
own ``6_final.v``, which leaves out the 674 ``sg13g2_antennanp`` cells of the
top along with the fillers. Each diode loads its net, so without them the
clock leaf to ``u_pe1/clk`` ran 4.9 ps early and the capture edge came
sooner. Sign-off reads the database, where the diodes are.

The fix writes every level's timing netlist from the final database with
only the spacer cells (fillers and decaps) removed
(``flow/common/write_timing_netlist.tcl``). Read back again on the same
layouts and parasitics (build b8, commit 0357c3b):

.. code-block:: text

   level                mode   corner check   sign-off read-back     diff  verdict
   lullaby_top          func   slow   setup     0.4900    0.4900     +0.0  match
   lullaby_top          func   fast   hold      0.0684    0.0684     +0.0  match
   lullaby_top_eco2     func   slow   setup     0.4821    0.4821     +0.0  match
   lullaby_top_2x2_eco2 func   fast   hold      0.0782    0.0781     -0.0  match

   lullaby_pe and lullaby_top 24 passed, 0 failed
   lullaby_top_eco2 12 passed, lullaby_top_2x2_eco2 12 passed, 0 failed

The views check stays at 1,932 arcs with none failed at each top, and 2,712
at the PE. The fast hold figure of ``lullaby_top``, 1.5 ps off before, now
matches too. The PE's netlist gains its one diode and the compact outline's
745, whose absence had stayed inside the tolerance.
