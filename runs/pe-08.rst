pe-08: PE signed off
====================

The last build moved each SRAM clock buffer from the SRAM's pin to the tree
cell that feeds it (pe-05). The bench had meanwhile gained ten runs, which
caught 28 of the 30 mutants drawn over all modules, so the pending row of
pe-07 no longer applied and was removed. The whole run, with ``--record``,
passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 93 s
   PASS  clocks       10 of 10 items passed, 245 s
   PASS  ir           2 of 2 items passed, 344 s
   PASS  mutants      2 of 2 items passed, 417 s
   PASS  lvs          11 of 11 items passed, 440 s
   PASS  drc          3 of 3 items passed, 1014 s
   SIGNOFF PASS lullaby_pe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off slack, extracted wires with 5% derates (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - slow 1.08 V 125 C
     - +1.045
     - +0.167
   * - func
     - typ 1.20 V 25 C
     - +2.238
     - +0.131
   * - func
     - fast 1.32 V -40 C
     - +2.765
     - +0.097
   * - shift
     - slow
     - +22.240
     - +0.167
   * - shift
     - typ
     - +22.849
     - +0.131
   * - shift
     - fast
     - +23.194
     - +0.097

TNS is 0 everywhere. Recovery and removal on ``rst_n``, clock gating and
pulse width are within the same slack check.

.. list-table:: Other sign-off figures, with pe-07 for comparison
   :header-rows: 1

   * - Figure
     - pe-07
     - pe-08
   * - Clock latency, slow (ns)
     - 1.889
     - 1.885
   * - Clock skew / port skew (ns)
     - 0.147 / 0.073
     - 0.134 / 0.062
   * - Clock slew at the registers, typical (ps)
     - 57.9
     - 57.9
   * - Static IR drop on VDD
     - 0.12%
     - 0.12% (1.45 mV)
   * - Power on the workload (mW)
     - 15.3
     - 15.3
   * - DRC markers, router violations, LVS
     - 0, 0, passed
     - 0, 0, passed
   * - Cell area (um2), utilization
     - 340,013, 53.1%
     - 339,659, 53.0%

The ECO found no setup, hold, slew or capacitance miss on the extracted
wires. It padded 36 endpoints that met hold by less than the router's
allowance for coupling, with 14 buffers and 13 resized cells, and routed 54
nets again:

.. code-block:: text

   ECO before the repairs
   worst slack max 0.938
   worst slack min 0.065
   ECO after the repairs, on the wires of the start
   worst slack min 0.094

A second build from the floorplan with only comments and the grouping of the
make stamps changed gave the same DEF, netlist and GDS, byte for byte and
shape for shape, so the run stands for the committed scripts.

Not checked: the density rules (sign-off runs them only on request), the
inside of the SRAMs, which DRC and LVS treat as black boxes, and the IR drop
with the top's real feed. Sign-off fed VDD and VSS over all 13 TopMetal1 pin
shapes of each, where the top's TopMetal2 stripes will cross only some of
them.
