pe-01 and pe-02: bound on clock skew
=====================================

The first trees were built on the placed PE with the SRAMs still on the clock,
leaves of 8 pins and only the tree builder's bound on skew changed. The
router's own summary lines are kept with the tool notes in ``tools/``. The
bound moves the tree far more than its value suggests. At 0.15 ns the tree
builder kept a shallow tree with 168 ps of skew in its own count. At 0.10 to
0.13 ns it balanced the tree with delay chains, doubling its depth and adding
0.3 to 0.6 ns of latency, with no better slack after repair.

.. list-table:: Placement estimates, slow corner, after the repair that follows the tree
   :header-rows: 1

   * - Bound (ns)
     - Levels
     - Tree cells
     - Latency (ns)
     - Setup WNS (ns)
     - Cell area (um2)
   * - 0.15
     - 7 to 8
     - 512
     - 1.22 to 1.39
     - +1.126
     - 336,818
   * - 0.13
     - 17 to 19
     - 820
     - 1.56 to 1.63
     - +0.971
     - 337,785
   * - 0.12
     - 19 to 23
     - 852
     - 1.97 to 2.06
     - +1.006
     - 336,415
   * - 0.10
     - 19 to 22
     - 759
     - 1.99 to 2.02
     - +1.010
     - 340,512

With 0.15 the SRAMs were clocked by whatever branch the builder chose, 0.07
to 0.13 ns ahead of the mean register arrival, and the SRAM read paths were the
worst in the PE (``u_prog.u_macro`` to ``u_issue.ir[20]``, +1.178 ns before
repair). We kept 0.15 for the next
step and took the SRAMs off the tree (pe-03). A bound of 0.06 gave the same
tree as 0.10. These runs stopped after the clock tree and were not routed.
