rc-1: make signoff from a clean checkout of ffb9de1
===================================================

The first run of ``make signoff`` as one command, after the 16-entry register
file, the new PE outline and the delay in front of ``axi_aclk``. It ran in a
fresh clone with an empty build folder and ``SIGNOFF_ARGS=--record``, at the
Makefile's thread counts (8 for the PE, 4 for the top's layout, 8 and 6 for
sign-off), and took 51.5 minutes:

.. code-block:: text

   SIGNOFF PASS lullaby_pe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lullaby_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   reset check: 76 passed, 0 failed
   scan flush: 40 passed, 0 failed
   Flat timing: 12 passed, 0 failed
   clock report: 9 passed, 0 failed
   analog supplies: 4 passed, 0 failed

The clone lay where no locked limits were beside it, so the lock check had
nothing to compare. The PE gave the figures of pe-11 to the last digit. The
top did not give those of top_signoff_6: its synthesis came out 4,811 cells
against 4,818, although only comments of the constraints had changed, and the
layout followed from there (setup +0.837 ns, hold +0.083 ns, 75.6 mW, drop
0.22%). The top's figures in the documents are therefore taken from the
release run, built from the commit that it names.

This run predates the flat check without credit for shared clock buffers,
the fast window of 0.28 to 0.7 ns, the hand-off in ``make signoff`` and the
bench's ``reset_width`` run.
