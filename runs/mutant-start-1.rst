mutant-start-1: a restart with data SRAM writes in flight
=========================================================

The release run v1.4-1 left three mutants in PE logic alive at every top
level. Two had been analysed in run gating-checks-1. The third was new to
the record: in ``pe_dmem``, ``start`` stuck at 0 as the condition that
clears ``write_stage``, so the write flags of instructions in flight survive
a start. The specification says that a start while running restarts the PE
and that no old word survives it (``doc/interface.rst``, the PE's start and
halt), so a write that was in E1 to E4 at the start must not reach the data
SRAMs.

The PE bench ``pe_gating_tb`` has a new case E, written from that rule. The
data SRAMs are first filled with marker words that no add or multiply of the
case can give. The first program writes both SRAMs at offsets 0 and 2 to 5,
then pops the empty X queue, which freezes the pipeline with the writes to 2
to 5 in E1 to E4. While it is stalled, a read-back program is loaded and a
start restarts the PE. Only address 0 may then hold a result; every other
address must keep its marker, and the counters must read 8 adds and 8
multiplies.

.. code-block:: text

   RTL (make pe-gating)                  180 passed, 0 failed   BENCH PASS
   scratch pe_dmem.sv, else if (1'b0)    172 passed, 8 failed   BENCH FAIL
     FAIL 758: E data SRAM 0: word 2 is xxxxxxxx, expected 42cc0000
     ... words 2 to 5 of both SRAMs
   same scratch copy, bench before E     144 passed, 0 failed   BENCH PASS

Exactly the four writes in flight in each SRAM landed after the restart, and
nothing else failed. The four-state simulator gives them as X, since the
restart also drops their operands. The case adds 236 cycles to the bench.

The third survivor, the crossbar's constant ``5'd31`` (``PlusHalf``) with
its bit 3 inverted, was put in a scratch copy of ``pe_crossbar.sv`` too.
The bench already catches it in cases B and C, whose programs take +0.5 as
an operand, where the top's programs never do:

.. code-block:: text

   scratch pe_crossbar.sv, 5'd23         165 passed, 15 failed  BENCH FAIL
     FAIL 307: B xout: word 1 is 3f800000, expected 3fc00000

The case restarts a stalled pipeline only, so a start that arrives while the
pipeline moves is not tested. The sign-off command counts the design's own
bench alone at a release, so its mutant figure at the top is unchanged (the
bars are met), and the mutant still survives there.
