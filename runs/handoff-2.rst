handoff-2: sign-off's parasitics in the hand-off, read back in sta
==================================================================

The same hand-off of pe-10 and top_signoff_5 as handoff-1, with two changes
that take away both known causes of that run. The SPEF of each level and
corner is now sign-off's own extraction, copied from the level's sign-off run,
and the port arrivals behind the stand-alone SDC are measured on it. The
read-back runs in OpenROAD's sta, the timer that sign-off runs, because the
router's timer was seen to give the clock mux 22 ps more.

Every figure now lies within 0.4 ps of sign-off's, so the table of known
causes is empty:

.. code-block:: text

   level        mode   corner check   sign-off read-back     diff  verdict
   lullaby_pe   func   slow   setup     1.1414    1.1414     +0.0  match
   lullaby_pe   func   fast   hold      0.0845    0.0845     +0.0  match
   lullaby_pe   shift  slow   setup    22.3643   22.3640     -0.3  match
   lullaby_top  func   slow   setup     0.8834    0.8834     +0.0  match
   lullaby_top  func   typ    hold      0.1318    0.1318     +0.0  match
   lullaby_top  shift  typ    setup     3.6475    3.6478     +0.4  match
   lullaby_top  shift  fast   hold      0.0045    0.0044     -0.1  match

   24 passed, 0 failed

The PE's timing views, which the top reads, are still written from the
router's extraction, which carries about a fifth of sign-off's resistance.
Flat timing reads sign-off's parasitics of both levels, so it is the check on
what the views leave out.
