handoff-1: stand-alone hand-off and its read-back
=================================================

The hand-off of the layouts signed off in pe-10 and top_signoff_5, rebuilt
with stand-alone constraints, LVS netlists and a manifest, then read back by
``make handoff-check``. The layouts themselves were not touched.

Until now the hand-off SDC sourced sign-off's Tcl procedures for the mean clock
arrival, so no other timer could read it. The new SDC writes each arrival as
a number. We first measured the arrivals on sign-off's own parasitics, and the
read-back on the hand-off files then missed sign-off's hold by up to 91 ps at
the top in shift mode, because the hand-off parasitics put the registers at
another arrival than the numbers assumed. Measured on the parasitics that are
handed off, the constraints agree with the files they travel with, and the
differences shrink to what the parasitics and the timer add:

.. list-table:: Read-back less sign-off (ps), arrivals measured on each set of parasitics
   :header-rows: 1

   * - Level, mode, corner, check
     - Sign-off's parasitics
     - Hand-off parasitics
   * - ``lullaby_pe`` func slow hold
     - +23.0
     - -0.6
   * - ``lullaby_pe`` shift fast setup
     - +27.0
     - -6.3
   * - ``lullaby_top`` func typ setup
     - -95.6
     - -8.2
   * - ``lullaby_top`` shift fast hold
     - -91.4
     - -7.9

The read-back that stands, from ``build/handoff/readback.txt`` (slow and fast
shown, typical alike):

.. code-block:: text

   level        mode   corner check   sign-off read-back     diff  verdict
   lullaby_pe   func   slow   setup     1.1414    1.0403   -101.0  known: router extraction
   lullaby_pe   func   slow   hold      0.1793    0.1787     -0.6  match
   lullaby_pe   func   fast   setup     2.8147    2.8272    +12.5  known: router extraction
   lullaby_pe   func   fast   hold      0.0845    0.0883     +3.8  match
   lullaby_pe   shift  slow   setup    22.3643   22.3469    -17.5  known: router extraction
   lullaby_pe   shift  slow   hold      0.1793    0.1787     -0.6  match
   lullaby_pe   shift  fast   setup    23.2236   23.2173     -6.3  known: router extraction
   lullaby_pe   shift  fast   hold      0.0845    0.0884     +3.9  match
   lullaby_top  func   slow   setup     0.8834    0.8900     +6.6  known: router extraction
   lullaby_top  func   slow   hold      0.2103    0.2146     +4.3  match
   lullaby_top  func   fast   setup     3.4652    3.4719     +6.7  known: router extraction
   lullaby_top  func   fast   hold      0.0877    0.0883     +0.6  match
   lullaby_top  shift  slow   setup     3.5892    3.5647    -24.5  known: router timer, clock mux
   lullaby_top  shift  slow   hold      0.1132    0.0967    -16.4  known: router timer, clock mux
   lullaby_top  shift  fast   setup     3.6931    3.6837     -9.4  known: router timer, clock mux
   lullaby_top  shift  fast   hold      0.0045   -0.0034     -7.9  known: router timer, clock mux

   note: lullaby_top shift fast hold slack is negative in the read-back (-0.0034 ns)
   24 passed, 0 failed

Two causes remain, and we checked each by taking the other away. With
sign-off's parasitics and arrivals, OpenROAD's sta met all 24 sign-off
figures within 0.4 ps, so the conversion of the constraints adds nothing. With
the hand-off files, sta met the six shift rows of the top within 1.3 ps, while
the router's timer gives the clock mux ``u_clock_gen.u_axi_clk_mux``, which
passes ``clk`` to the ``axi_aclk`` output as data in shift mode, 0.2641 ns
against sign-off's 0.2418 ns at slow. The rest comes from the router's
extraction, whose nets carry about 2% more capacitance than sign-off's and
about a fifth of its resistance. Both
causes stand in ``scripts/handoff_known_causes.csv`` with bounds of about 5 ps
around these figures.

The check was seen to fail on bad inputs. An output ``-min`` delay of the
top's shift fast SDC changed by 20 ps gave ``hold slack 0.0166 ns against
sign-off's 0.0045 ns (+12.1 ps), no known cause``, and a PE clock period of
8.45 ns gave -151.0 ps on func slow setup. A top GDS with the PE's Metal2
shapes cleared gave ``lullaby_pe lacks 99541 of its shapes``, and one with
the PE cell emptied failed the same way.

The GDS check found the PE (4 placements, 218 cells) and the ADC (1
placement) merged in full. It also notes that 106 of the PE's cells, the kit's
cells and vias among them, hold each shape twice in the top's GDS, because the
merge joins the PE GDS's own copies with the top's under the same names. The
shapes are identical, so DRC and LVS are unaffected, but the file is larger
than it needs to be. This was not changed here.

The top's routed netlist has no antenna diodes (672 in the layout), and the
LVS netlist has them. With sign-off's parasitics the read-back gave the same
figures with either netlist.
