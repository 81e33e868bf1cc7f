pe-05: balanced branches
========================

With a bound of 0.15 ns the tree builder planned skew on purpose, and the
adder's branch came out late. The adder's 181 registers, behind their own
clock gate, sat 0.15 ns after the rest of the PE at the slow corner:

.. code-block:: text

     u_add_gate.u_cell                            gate 0.980  registers  181  from 1.597 to 1.609
     registers         2905 pins  min 1.404  mean 1.452  max 1.609  spread 0.205

The plan asks for the gated branches to be balanced, so the tree is now built
with no skew on purpose, a setting of the router's own that is described with
the tool notes in ``tools/``. That costs about 0.45 ns of latency, because the
builder evens out the branches behind the gates with more levels, and 0.11 ns
of setup slack after the tree.

The first balanced builds still showed the adder's branch 0.08 ns late. The
cause was our own SRAM clock buffer: it was placed at the SRAM's pin, and for
``u_dmem1`` the best tap was the tree net that also drives the adder's clock
gate, 428 um away. The long branch slowed that net and the whole branch behind
the gate. The buffer now sits beside the tree cell that drives its tap, so the
tree gains only a few microns of wire and the buffer drives the long wire to
the SRAM.

.. list-table:: Placement estimates, mid-way between early and late arrival
   :header-rows: 1

   * - Figure
     - Bound 0.15
     - No skew on purpose, buffer at the pin
     - No skew on purpose, buffer at the tap
   * - Mean latency, slow (ns)
     - 1.452
     - 1.910
     - 1.903
   * - Spread over all registers, slow / fast (ns)
     - 0.205 / 0.099
     - 0.140 / 0.065
     - 0.071 / 0.048
   * - Gated branch means, slow (ns)
     - 1.415 to 1.602
     - 1.875 to 1.995
     - 1.872 to 1.925
   * - SRAM leads, slow (ns)
     - 0.16 to 0.29
     - 0.20 to 0.44
     - 0.29 to 0.36
   * - Setup WNS after the tree (ns)
     - +1.133
     - +1.019
     - +0.998
