Integration notes
=================

Lullaby-SPA is handed to chip integration as one hard block, ``lullaby_top``,
with the four PEs already placed inside it. This page lists what the
integrator needs beyond the port list in :doc:`interface`.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - ``lullaby_top``
     - ``lullaby_pe``
   * - Layout
     - GDS with the PE, ADC and SRAM cells merged
     - GDS
   * - Abstract
     - LEF
     - LEF
   * - Timing
     - Liberty at the slow, typical and fast corners
     - Liberty at the slow, typical and fast corners
   * - Netlist
     - Verilog of the routed design
     - Verilog of the routed design
   * - Parasitics
     - SPEF at the slow and fast corners
     - SPEF at the slow and fast corners
   * - Constraints
     - SDC for ``func`` and ``shift``
     - SDC for ``func`` and ``shift``

The ADC views (LEF, GDS, CDL, Liberty and the behavioural model) are in
``views/adc_4ch12``. They were written from the figures of the requirements
and stand in for the mixed-signal team's own views until those exist.

Supplies
--------

``VDD`` and ``VSS`` come in on the top's TopMetal2 stripes. ``AVDD`` and
``AVSS`` are the ADC's own 1.2 V supply (3 mA). Their pins sit on the north
edge above the ADC and must be fed from the package on their own pins,
never joined to ``VDD`` or ``VSS`` on the die. The block's own static drop is
held to 1% on each supply, so the chip's grid may spend the other 1% of the
2% budget.

Clocks and resets
-----------------

Only ``clk`` enters. The host's AXI master must run on ``axi_aclk``, the
forwarded 58.8 MHz clock, because the AXI port is timed against it. Assert
both ``rst_n`` and ``axi_aresetn`` at power-up. Each can later be asserted
alone, with the results given in :doc:`spec`.

Sensor interface
----------------

``sensor_sync`` marks each ADC sample edge and ``sensor_line`` the edge before
pixel 0 of a line. The sensor must present pixels 4g to 4g + 3 on
``adc_vin[3:0]`` before the sample edge of group g, counting g from the edge
after ``sensor_line``.

Keep-out
--------

The ADC has a 40 um keep-out on its west and south sides that holds no cell
and no wire other than the ADC's own nets. The only supply wires in it are the
``VDD`` and ``VSS`` stripes on TopMetal2 that cross its west arm at the ADC's
height to feed the ADC's own supply pins. The chip's routing above the block
must respect the keep-out on every layer, TopMetal2 included.
