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
nothing to compare. Both levels came out as in the scratch build of pe-11
and top_signoff_6, to the last digit of the clock reports and the cell
counts (8,068 cells in the routed top). The top signed off at +0.837 ns of
setup and +0.083 ns of hold, with 75.6 mW and 0.22% of drop. The project's
clock report read other clock arrivals at the top than it had in the scratch
build, because it now took sign-off's extraction of the top where it had
extracted the layout itself.

This run predates the flat check without credit for shared clock buffers,
the fast window of 0.28 to 0.7 ns, the hand-off in ``make signoff`` and the
bench's ``reset_width`` run.
