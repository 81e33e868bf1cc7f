pe-06: overflow at global route
===============================

The first build with the balanced tree left three gcell edges over their
adjusted capacity after global routing, by one track each, in the middle of
the band near (375, 648) um, among repair buffers. The router's own lines are
kept with the tool notes in ``tools/``.

Detailed routing cleared them without a violation, but we judge the layout at
global route. The capacity cuts of 65% on Metal2 and 50% on Metal3 are set at
the floorplan, where the placer reads them too, so a change of the shared
setting there had no effect on a saved placement. The PE now sets the two
layers again just before global routing (``flow/pe/pre_grt.tcl``). Each
setting below was routed from the same clock tree.

.. list-table:: Global route from the same tree
   :header-rows: 1

   * - Metal2 / Metal3 cut
     - Overflow
     - Extra rounds
     - Setup WNS (ns)
   * - 0.65 / 0.50 (floorplan)
     - 3
     - 6
     - +1.047
   * - 0.60 / 0.45
     - 0
     - 5
     - +1.046
   * - 0.55 / 0.40
     - 0
     - 5
     - +1.020
   * - 0.50 / 0.40
     - 0
     - 2
     - +1.046

We took 0.60 and 0.45, the smallest change that routes with no overflow. The
full build with it routed in detail with 0 violations.
