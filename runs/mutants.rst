mutants: surviving mutants with the 16-entry register file
==========================================================

The register file went from 24 to 16 entries, which changes the mutants
that the sign-off command draws in the PE. We ran the bench, coverage and
mutants of both levels on that RTL (runs hb-pe-1 and hb-top-2) and then again
after the bench changes below (runs hb-pe-2 and hb-top-3). Run hb-top-1 is
not used, because the working tree held an unrelated change to the top's RTL
while it ran. The top's draw is the same in hb-top-2 and hb-top-3 apart from
the numbering.

.. list-table:: Caught mutants (bars: 26 of 30 over all modules, 14 of 20 in control logic)
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - lullaby_pe
     - all modules
     - 28 of 30 (hb-pe-1)
     - 29 of 30 (hb-pe-2)
   * - lullaby_pe
     - control logic
     - 18 of 20 (hb-pe-1)
     - 19 of 20 (hb-pe-2)
   * - lullaby_top
     - all modules
     - 29 of 30 (hb-top-2)
     - 29 of 30 (hb-top-3)
   * - lullaby_top
     - control logic
     - 20 of 20 (hb-top-2)
     - 20 of 20 (hb-top-3)

.. list-table:: Survivors
   :header-rows: 1
   :widths: 8 38 14 20 20

   * - Level
     - Mutant (number in the run)
     - Before
     - After
     - With the PE reset bench (hb2-pe-2)
   * - PE
     - ``rtl/pe/pe_sequencer.sv:145``: the value after
       ``loop_active[k] <= 1'b0;`` stuck at 1 in
       ``end else if (fetch && !jump) begin`` (29)
     - survived
     - caught by ``test=datapath``
     - caught by ``test=datapath``
   * - PE
     - ``rtl/pe/pe_dmem.sv:79``: ``u_crossbar.stall`` stuck at 0 as the
       condition of the ``write_stage`` shift (110)
     - survived
     - caught by ``test=datapath``
     - caught by ``test=datapath``
   * - PE
     - ``rtl/pe/pe_cfg.sv:140``: ``u_cfg.sts_rvalid`` is never reset (21)
     - survived
     - survives, equivalent at the top's ports (below)
     - caught by ``pe_test_mode_tb`` at the PE's own ``sts_rvalid`` (below)
   * - PE
     - ``rtl/pe/pe_queue.sv:32``: ``u_xq.arrived`` is never reset (108)
     - survived
     - survives, equivalent (below)
     - survives, not reached by ``pe_test_mode_tb`` (below)
   * - top
     - ``rtl/top/prog_broadcast.sv:119``: bit 24 of
       ``return_merged | return_data[k]`` stuck at 0 (20, then 21)
     - survived
     - survives, not reached (below)
     - not run (top)

The PE's run after the changes ends with:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 162 s
           note: survivor 21 (all): rtl/pe/pe_cfg.sv:140: u_cfg.sts_rvalid is never reset
           note: survivor 108 (control): rtl/pe/pe_queue.sv:32: u_xq.arrived is never reset

Loop state after START
----------------------

Mutant 29 sets ``loop_active[1]`` at every fetch but a jump's, so after a
START the outer loop is on with the end address it had before (word 0 after
reset) and a count of 0. No program of the bench came back to that word without a LOOP1
of its own. The datapath case now ends with a program that runs after the
bench's test-mode core reset and closes its loop with a jump to word 0
(``RECALL`` in ``tests/gen_cases.py``). The mutant repeats word 0 on the way
back, and the results stop:

.. code-block:: text

   ERROR cycle 49515 (420875.4 ns) datapath: 4 results of 64 after 8000 cycles

Stores in a stall
-----------------

Mutant 110 lets the write flags of data SRAM 1 move on while the pipeline
stalls, so that a store in flight lands one instruction early on another
word or is lost. The only program that stored into data SRAM 1 wrote
``y * 0.0`` there, which hides most of that. ``RECALL`` stores ``x + y`` of
every pixel and reads it back three pixels later into the pushed word. It
spends three instructions on a pixel that comes every four cycles, so every
PE stalls on nearly every pop with earlier stores in flight, and
``res_ready`` is random meanwhile:

.. code-block:: text

   ERROR cycle 41652 (354039.9 ns) datapath: result 8 (line 0 pixel 8): c0cc6058, expected c00053fc

Resets that only a test-mode pulse reaches
------------------------------------------

Without its reset, ``u_cfg.sts_rvalid`` and ``u_xq.arrived`` each load their
input at every ``clk`` edge. In reset that input is 0, because
``sts_rvalid`` loads a read request, which needs ``request_valid``, and
``arrived`` loads a link valid register of the west neighbour or the X feeder,
and the same ``rst_core_n`` clears all of these. The mutant therefore differs
only from the moment reset is asserted to the next ``clk`` edge. In
functional mode the synchronizer keeps the core in reset over at least one
edge, so the difference is gone before anything leaves reset. Only in test
mode, where ``rst_n`` bypasses the synchronizer, can a pulse between two
edges let it through:

* ``sts_rvalid``: a read answer that the pulse meets stays on the pin until
  the next edge, enters the top's read return register and reaches
  ``top_regs`` two edges after the pulse. The same pulse cleared the top's
  wait for a PE read, and no new request can get there before the third edge,
  since the bridge holds its first request until the core-in-reset flag has
  cleared at an ``axi_phase`` edge. The top drops the word. The difference
  shows only on the PE's own ``sts_rvalid`` pin, which no bench of the project
  observes, so the mutant is equivalent at the top's ports, where the PE is
  placed and tested.
* ``arrived``: the queue takes the word that arrived before the pulse, and
  holds one word too many. A PE is not running after a reset and pops nothing
  until START, which empties both queues first. The entry itself is written,
  but the head of an empty queue is undefined. The mutant is equivalent even
  at the PE's own ports.

To back this, a scratch copy of the bench swept a test-mode pulse over 25
positions around a PE read while the stream ran, on the mutated netlist of
hb-pe-1. With mutant 21 on, ``sts_rvalid`` stayed high after the pulse at two
of the positions, and every check still passed, as it did for mutant 108.
The sweep is not one of the bench's runs.

Bit 24 of a PE read
-------------------

A PE read carries bit 24 only from a counter at 2^24 or more, that is
``PE_CYCLES`` after 16,777,216 running cycles (142.6 ms). The bench runs
57,000 to 78,000 cycles a second here (the datapath run in hb-top-2 and
hb-top-3), so one such run would take four to five minutes, against
40 s for all runs together and the much shorter limit that the sign-off
command sets for each run with a mutant. No counter can be preset. This
survivor stays open.

The bench now has twelve runs at both levels, with ``test=reset_width`` (457
cycles, 0.008 s) added for the reset widths of the specification. All runs
together took 1.89 s in hb-top-3 and 2.04 s in hb-pe-2. Coverage is
unchanged: 979 of 981 lines and 395 of 396 branches at the top, all 413 lines
and 160 branches in the PE. Mutants 21 and 108 still count as survivors to
the sign-off command, which does not take the argument above. Gate-level
simulation of the new run and of the new part of the datapath run was not
done.

The PE's own pins in test mode
------------------------------

Mutant 21 differs only on the PE's own ``sts_rvalid`` pin, so we added a
bench at that level, ``pe_test_mode_tb`` in ``tests/pe``, as an extra bench of the
PE's sign-off. It holds ``test_mode`` at 1 and ``scan_en`` at 0 and pulses
``rst_n`` between two edges or over one or two of them: around a status read,
around an X and a Y word, and into a running PE. After each pulse it checks
that the control outputs are low, that no read is answered unless it was
registered after the pulse, and that the PE runs normally after a start. Its
cases and rules are in ``tests/pe/README.rst``. The sign-off command runs an
extra bench for coverage and mutants only.

Runs hb2-pe-1 and hb2-pe-2 took lock, design, bench, coverage and mutants of
the PE, with four threads. Run hb2-pe-1 failed to build the bench for coverage
and mutants. With line
coverage and split functions, Verilator lost the locals of the bench's fork
blocks and of its wait statements:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 50 s
           error run: make exited with 2: Vbench___024root__1.cpp:1826:13: error: ‘__Vtrigprevexpr_h629adca4__0’ was not declared in this scope
   ERROR mutants      0 of 1 items passed, 83 s
           error run: make exited with 2: Vbench___024root__0.cpp:3755:79: error: ‘__Vfork_9__sync’ was not declared in this scope

The bench now places each pulse in sequence and waits in loops on the clock,
and run hb2-pe-2 passes with the same draw as hb-pe-2. The bench runs 582
cycles in 3 to 6 ms:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 166 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 108 (control): rtl/pe/pe_queue.sv:32: u_xq.arrived is never reset

.. list-table:: Caught mutants in the PE (bars: 26 of 30 and 14 of 20)
   :header-rows: 1

   * - Draw
     - hb-pe-2
     - hb2-pe-2
   * - all modules
     - 29 of 30
     - 30 of 30
   * - control logic
     - 19 of 20
     - 19 of 20

At a release the sign-off command counts the design's own bench alone, and
there mutant 21 still survives (29 of 30). Both bars are met either way.

Mutant 21 fails at three pulses, the two that fall while the answer is on the
pin and the one that spans the edge at which it is sampled. The answer stays
on the pin until that edge, with ``sts_rdata`` already cleared to 0:

.. code-block:: text

   FAIL cycle 87 (738.65 ns): sts_rvalid or sts_running high in reset
   FAIL cycle 88 (743.75 ns): sts_rvalid 1, expected 0
   FAIL cycle 93 (790.50 ns): answer on the pin, early: 3 answers, expected 2

Mutant 108 survives, because the bench did not reach it. Three pulses fall
while the words are in the PE's input registers, so with the mutant the
queues take them after the pulse. A PE pops nothing until a start, and the
start empties both queues first. The only trace left is the entry written
into a queue that is empty again, and the specification leaves the head of an
empty queue undefined. The argument above stands.

The bench expects a register to clear while ``rst_n`` is low, since the PE's
reset is asynchronous. The specification only says that a reset clears the
PE, not whether it does so at once or at the next edge. No pulse between
edges comes in the cycle after a pop or a queue write, because Verilator
tests ``disable iff`` only at clock edges and the queue's own checks would
fire. The bench was also seen to fail in the four-state simulator on a scratch
copy of ``pe_cfg.sv`` in which ``sts_rvalid`` has no reset (8 failed checks),
and it passes there on the RTL and on the synthesized netlist. The
synthesized netlist was not run under the sign-off command, since gatesim
takes only the design's own bench and was not part of these runs.
