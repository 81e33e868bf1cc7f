Top sign-off: partial runs and the first whole runs
===================================================

The routed top was first judged in parts (``--only logic,timing,layout``),
each part on its own output folder, and then whole. These failures came up
and were mended.

Partial runs
------------

On the PE views of the placed PE, ``electrical`` and ``slack`` failed at the
four PE clock pins:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_pe0/clk 0.7046 ns (at most 0.5952)
   fail pulse_width/func/slow_1p08V_125C: -9.0975 ns (at least 0), u_pe2/clk

That view had no clock tree inside the PE, so its ``clk`` pin carried 1.52 pF
and a minimum pulse width of 12.3 ns. The routed PE's view gives 0.04 pF and
0.59 ns, and both items passed from then on.

On the routed PE's views four more checks failed:

.. code-block:: text

   fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
   fail other/rst_n: rst_n, axi_aresetn: matches no crossing that an earlier entry has not taken
   fail macros: 4 of 1118 macro inputs differ from the synthesised netlist: u_pe0/scan_in[0], ...
   fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready

* Bits 1:0 of both AXI addresses are never decoded, because every access is a
  whole word. They are listed under ``[[allow]]`` with that reason.
* The reset crossing entry for ``shift`` matched nothing, because sign-off
  does not search a mode that only shifts the chains. It was removed.
* The stitch hands each chain from the top's last flop to
  ``u_pe0/scan_in``, which the RTL joins to the ``scan_in`` port. Inside the
  PE that pin feeds only scan data, so ``[[inserted]]`` now holds it at 0
  beside ``scan_en``, and ``equiv`` and ``rtl`` pass.
* Placement repair had taken the buffer off ``res_ready``. The step after the
  clock tree now gives any data input without a port buffer a buffer of its
  own again, kept by dont_touch (``flow/top/post_cts.tcl``).

Whole runs
----------

The first whole run, on the PE signed off at its own level, passed every
check of the top but two:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail lullaby_pe: build/signoff/lullaby_pe/report.json says FAIL, but changed since: rtl/top/chain_checks.sv, rtl/top/staging.sv
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lullaby_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

``levels`` waits for the PE's own run, which failed on its mutants and ran
before the testbench's assertions were added to two top modules. ``record``
needs one run with ``--record``.

The PE was then routed again (insertion delay 1.87 ns slow, up from 1.49),
and the top rebuilt on its views, with the global route capacities of
``flow/top/pre_grt.tcl``. The second whole run started before the PE's own run
had judged that GDS, so LVS stopped at the PE:

.. code-block:: text

   ERROR lvs          12 of 13 items passed, 444 s
           error inside/lullaby_pe: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Its DRC then checked the inside of all four PEs as well, with the extra
rules, and was stopped after 45 minutes at 15 GB. Once the PE's own run had
passed on that GDS, the third whole run, recorded, gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1271 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS lullaby_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Whole runs 1 and 3 (ns)
   :header-rows: 1

   * - Run
     - Setup, func slow
     - Hold, func fast
     - Hold, shift fast
     - IR drop VDD / AVDD
     - DRC, LVS
     - Global route overflow
   * - 1
     - +0.656
     - +0.090
     - +0.022
     - 0.127% / 0.086%, PEs drawing no power
     - 0, 0
     - 2 edges over the cut capacity, with free tracks
   * - 3
     - +0.579
     - +0.074
     - +0.022
     - 0.202% / 0.086%, PEs at 15.3 mW each
     - 0, 0
     - 0

Run 1 read the PEs' power before the PE's own run had written it, so its drop
leaves the PEs out. The worst hold of both runs is the forwarded clock itself
in shift mode, where ``axi_aclk`` carries ``clk`` and is timed as data. The
worst setup path is the same in both runs, from the staging write pointer
into the 32-bit count of zeros owed (``u_staging.zeros_owed[31]``), a new
placement of the same logic.

Not checked here: the keep-out, the forwarded clock window and the PE balance
are the project's own checks (``make top-check-routed`` and the clock tree
report), and both passed on the same layout. Flat timing across both levels
was not run on this layout.
