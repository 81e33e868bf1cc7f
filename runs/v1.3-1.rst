v1.3-1: make signoff of release 1.3 from a clean checkout
=========================================================

One ``make signoff`` in a clean checkout of 85c13ae beside the locked limits
and testbench, with an empty build folder, at the Makefile's thread counts,
in 62 minutes. It built and signed off release 1.2's ``lullaby_pe`` and
``lullaby_top`` with every check and view as before, then laid out and signed
off the compact outline ``lullaby_top_2x2`` against the same PE views,
measured its power in the same spans as the base, ran the project's checks on
it, wrote its views and hand-off and read them back. The record check
compared every level with ``runs/signoff.csv``.

.. code-block:: text

   PASS  record       16 of 16 items passed (lullaby_pe), 17 of 17 (lullaby_top), 18 of 18 (lullaby_top_2x2)
   PASS  goals        2 of 2 (lullaby_pe), 5 of 5 (lullaby_top), 4 of 4 (lullaby_top_2x2)
   PASS  levels       1 of 1 items passed (each top)
   SIGNOFF PASS lullaby_pe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lullaby_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lullaby_top_2x2: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  goals        window: 2 of 2 (PE, 22.539 mW), 5 of 5 (top, 99.373 mW), 4 of 4 (2x2, 99.225 mW)
   PASS  goals        idle: 1 of 1 (PE, 5.7539 mW), 4 of 4 (top, 30.434 mW), 4 of 4 (2x2, 30.208 mW)
   lullaby_top:      reset 76/0, scan flush 40/0, flat 27/0, clock report 9/0, supplies 4/0,
                     hand-off GDS 5/0, read-back 24/0, views 2712/0 (PE) and 1932/0
   lullaby_top_2x2:  reset 25/0, scan flush 27/0, flat 27/0, clock report 9/0, supplies 6/0,
                     hand-off GDS 5/0, read-back 12/0, views 1932/0
   design as placed: 4 x 17823 + 7925 = 79217 cells
   lullaby_top_2x2 as placed: 4 x 17823 + 8108 = 79400 cells
   exit 0, real 61m54s

Release 1.2 as it was
---------------------

Both DEFs and the top's merged GDS are byte for byte those that sign-off
judged in run v1.2-4, and every figure matched the record:

.. list-table::
   :header-rows: 1

   * - File
     - v1.2-4
     - v1.3-1
   * - ``build/pe/lullaby_pe.def``
     - 6fecab41614f9fa5
     - 6fecab41614f9fa5
   * - ``build/top/lullaby_top.def``
     - efc53350a89dacd5
     - efc53350a89dacd5
   * - ``build/top/lullaby_top.gds``
     - 857b926e873c0c32
     - 857b926e873c0c32
   * - ``build/pe/lullaby_pe.gds``
     - 1de37a266679bc0a
     - dfab5fe462b05d2a

The PE's GDS differs only in the dates of its library and structure headers,
which the stream writes at each run: ``scripts/gds_same.py`` finds every
record the same once those dates are blanked, and it reports a difference for
two different layouts. The flow's shared scripts that changed in this release
(the macro check's ``FLOW_EDGE_MACROS`` and the antenna diodes on a turned
PE's south edge) did not move the base.

The compact outline
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lullaby_top``
     - ``lullaby_top_2x2``
   * - Die
     - 3930 x 1786.4 um, 7,020,552 um2, 2.2 to 1
     - 1969.6 x 2965.76 um, 5,841,360 um2, 1.506 to 1 (goals: at most 6.0 mm2, 1.6)
   * - Setup, func, slow (sign-off)
     - +0.9322 ns
     - +1.0913 ns
   * - Hold, worst (sign-off)
     - +0.0828 ns
     - +0.0883 ns (func, fast)
   * - Flat setup, slow; flat hold, worst
     - +0.535, +0.083 ns
     - +0.952, +0.045 ns (shift, fast)
   * - Static drop
     - 0.225% ``VDD``, 0.086% ``AVDD``
     - 0.156% ``VDD``, 0.131% ``VSS``, 0.033% ``AVDD``, 0.034% ``AVSS``
   * - Power, whole run, window, idle
     - 42.630, 99.373, 30.434 mW
     - 42.385, 99.225, 30.208 mW
   * - Clock tree power, whole run
     - 1.410 mW (330 cells)
     - 1.105 mW (326 cells)
   * - Cells at the top as placed
     - 7,925
     - 8,108
   * - Clock tree buffers above and below the gates
     - 108 and 226
     - 89 and 240
   * - Mutants by the locked bench alone
     - 27 of 30, 20 of 20 in control logic
     - 27 of 30, 20 of 20 in control logic
   * - DRC, LVS
     - 0, clean
     - 0, clean

Flat timing of the compact outline (``make verify-flat-2x2``, with
sign-off's extraction of both levels):

.. code-block:: text

   mode   corner  setup WNS  setup TNS  failing   hold WNS   hold TNS  failing  electrical
   func   slow        0.952      0.000        0      0.193      0.000        0           0
   func   typ         2.908      0.000        0      0.133      0.000        0           0
   func   fast        3.627      0.000        0      0.057      0.000        0           0
   shift  slow        2.724      0.000        0      0.193      0.000        0           0
   shift  typ         3.095      0.000        0      0.113      0.000        0           0
   shift  fast        3.317      0.000        0      0.045      0.000        0           0

The derivative's power differs from the base's by its clock tree, 0.31 mW
less in every span with a trunk along the 1.9 mm strip against the base's
3.9 mm row, and by the repeaters of its longer links, 0.07 mW more in the
whole run and 0.17 mW in the window. Its top has 183 more cells than the
base's: 162 more buffers and inverters on the longer links and 78 more
antenna diodes at the turned PEs, against 50 fewer hold cells and 5 fewer
tree buffers. No logic was added or removed at either top
(``make cell-count-2x2``). The clock report puts the PE registers
within -0.032 to +0.043 ns of the top's ``clk`` registers at slow, and
``axi_aclk`` 0.762 ns after the mean ``axi_clk`` register, inside its window.

After the run
-------------

The stricter antenna reading (``make antenna-strict
SUPPLY_GDS=build/top_2x2/lullaby_top_2x2.gds``) passed its self-test and
found 0 items on 31 rules in the derivative's merged GDS, in 502 s. CI
(``.ci/run`` with an empty home folder, in a clean clone of d3dd50f, which
differs from 85c13ae only in documents and run records) passed in 9 minutes
43 seconds, with the derivative's placement, early sign-off, floorplan check
and 18 of 18 seeded floorplan faults caught.

Not run
-------

Crosstalk and the kit's density rules, at every level, as in release 1.2.
