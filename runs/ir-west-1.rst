ir-west-1: the top's drop with the stripes over the ADC fed from the west alone
===============================================================================

Sign-off of release-1 fed every ``VDD`` and ``VSS`` stripe of the top at both
die edges but one. The east feeds of five of them (``VSS`` at y = 1531.34,
1631.34 and 1731.34 um, ``VDD`` at 1581.34 and 1681.34 um) lie at
x = 3924 um, between the ADC's east edge and the die edge, in the ADC
keep-out's east band, where the chip makes no connection. Those stripes also
feed the top's logic west of the ADC, so the figure of release-1 rested on
feeds that the chip can't give.

We took the five east feeds out of the power sources of both top
configurations, so that the six stripes from y = 1481.34 um up are fed from
the west alone, and ran the drop check alone on the release layout
(``signoff run signoff/lullaby_top.toml --only ir``, the layout of rebuild-1,
which is release-1's).

.. code-block:: text

   PASS  ir           4 of 4 items passed, 101 s
           note: static, with ideal supplies: AVDD at the 1 points of power.sources; AVSS at the 1 points
           of power.sources; VDD at the 31 points of power.sources; VSS at the 33 points of power.sources

.. list-table:: Static drop of the top (share of 1.2 V, limit 1%)
   :header-rows: 1

   * - Net
     - release-1, both ends
     - ir-west-1, west alone
     - Worst place, ir-west-1
   * - ``VDD``
     - 0.218% (2.61 mV)
     - 0.266% (3.20 mV)
     - over the ADC, (3729.68, 1618.10) um
   * - ``VSS``
     - 0.204% (2.45 mV)
     - 0.206% (2.47 mV)
     - PE 1, (1489.88, 576.43) um
   * - ``AVDD``
     - 0.086%
     - 0.086%
     - ADC
   * - ``AVSS``
     - 0.090%
     - 0.090%
     - ADC

The worst ``VDD`` point moved from PE 1 to the east end of the stripes over
the ADC, now their far end. It stays far inside the top's share, so the grid
was not changed. The drop of release 1.1's layout is given by its own run.
