top_signoff_5: top around the PE of pe-10, from a clean checkout
================================================================

After the PE gained two rows (pe-10) the whole design was built again from a
clean checkout in a fresh build folder, with ``make pe-signoff`` and then
``make top-signoff``, both recorded. The top's scripts found the new PE size
from its abstract and needed no change. Global routing reported 98 tracks over
on 96 gcell edges with no edge short of tracks, and detailed routing finished
with no violation. The whole run passed:

.. code-block:: text

   PASS  levels       1 of 1 items passed
   SIGNOFF PASS lullaby_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Before and after (sign-off)
   :header-rows: 1

   * - Figure
     - top_signoff_4
     - top_signoff_5
   * - Setup, func slow (ns)
     - +0.703
     - +0.883
   * - Hold, func fast (ns)
     - +0.089
     - +0.088
   * - Hold, shift fast (ns)
     - +0.016
     - +0.004
   * - Static drop, VDD / AVDD
     - 0.22% / 0.09%
     - 0.22% / 0.09%
   * - ``axi_aclk`` after mean ``axi_clk`` arrival, slow / fast (ns)
     - 0.192 / 0.077
     - 0.181 / 0.073
   * - Power (mW)
     - 76.9
     - 77.4

The top's worst hold, 4 ps in shift mode at the fast corner, is the forwarded
clock timed as data at the ``axi_aclk`` port. It is thin, and flat timing
misses it (flat-2). The floorplan rules, the keep-out and the forwarded clock
window passed on the routed layout (12 of 12).
