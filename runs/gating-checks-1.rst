gating-checks-1: checks of the release 1.2 clock gates
======================================================

Release 1.2 gates every register group of both levels on the strobe that
loads it (02401fa) and adds twelve assertions that guard the new holds. We
made each of them fail once on a wrong RTL copy, added an assertion on the
clock of each new gate whose enable is formed in its own module, and counted
the cases of the clock gating review in the locked bench.

Seeded faults
-------------

``make gating-faults`` copies ``rtl/`` under ``build/gating_faults``, makes
one wrong edit per copy, runs the bench run that reaches it and passes only
when the run fails on the expected assertion. The same runs must pass on an
untouched copy first. A run that does not build, ends without the assertion
or times out (120 s) fails the target. The first draft failed it 14 of 18,
because four edits were never reached (below), which is how the target was
seen to fail. The final table took 20 s with ``SIM_THREADS=4``.

.. code-block:: text

   gating faults: 24 of 24 checks pass

.. list-table::
   :header-rows: 1

   * - Assertion
     - Wrong edit
     - Run
   * - ``u_cfg.request_read_when_valid``
     - ``read_request`` without ``request_valid``
     - ``axi``
   * - ``u_dmem.output_held_between_reads``
     - data SRAM ``A_REN`` on every access, so a write passes through
     - ``datapath``
   * - ``u_issue.ir_read_when_valid``
     - ``jump`` without ``valid_i``
     - ``pe_gating_tb``
   * - ``u_issue.stage_bits_with_valid``
     - ``add_stage`` shifts in ``ir[60]`` without ``issue``
     - ``axi``
   * - ``u_xq.arrived_data_when_valid``
     - ``accepted`` without ``arrived``
     - ``datapath``
   * - ``u_sequencer.pc_i_read_when_valid``
     - ``loop0_load`` without ``valid_i``
     - ``pe_gating_tb``
   * - ``u_capture.group_data_follows_slice``
     - group gate on ``take``
     - ``datapath``
   * - ``u_broadcast.read_data_zero_when_idle``
     - read gate without ``read_valid``
     - ``axi``
   * - ``u_broadcast.return_data_when_valid``
     - return gate on ``return_valid``, a cycle late
     - ``axi``
   * - ``u_result.arrived_data_when_valid``
     - ``push`` without ``arrived``
     - ``datapath``
   * - ``u_staging.output0_held_between_reads``
     - staging 0 read on ``send``, zeros included
     - ``overrun``
   * - ``u_staging.output1_held_between_reads``
     - staging 1 read on any host request
     - ``config_write``

No run of the locked bench leaves a compute, ``JUMP`` or ``LOOP`` in the
instruction register with ``valid_i`` low and the pipeline free, so
``ir_read_when_valid`` and ``pc_i_read_when_valid`` never fired there, with
``jump``, ``compute``, ``loop0_load`` or ``loop1_load`` decoded without
``valid_i``. Both fire in the PE's new bench, whose programs put a ``JUMP``
and a ``LOOP0`` after ``HALT``. ``stage_bits_with_valid`` did not fire with
``compute`` in place of ``issue``, because that shift only runs without a
stall, where the two are equal; dropping the term fires it.

Gate clock assertions
---------------------

Every new gate whose enable is an expression of its own module now has an
assertion, clocked by the gated clock, that ``scan_en`` or the enable written
out from its terms holds (for example ``@(posedge control_clk) scan_en ||
start || (!stall && (compute || write_stage[0] != '0 || ...))`` in
``pe_dmem``). There are 25 such assertions (some inside a generate loop per counter, SRAM, stage or FIFO entry) in ``pe_cfg``, ``pe_dmem``,
``pe_issue``, ``pe_sequencer``, ``axi_bridge``, ``prog_broadcast``,
``result_out``, ``staging`` and ``top_regs``. The adder and multiplier stage
gates take ``advance`` as an input, so ``pe_issue``, which forms it, checks
``advance[k] |-> valid_stage[k] && !stall``. All thirteen bench runs, the PE
smoke, test-mode and gating benches and the top smoke bench pass. Seven
enables stuck at 1 are in the fault table and each fires its assertion
(``u_dmem.control_clock_with_work``, ``u_issue.ir_clock_with_fetch``,
``advance_with_valid``, ``u_cfg.read_clock_with_read``,
``u_regs.target_clock_with_answer``, ``u_result.output_clock_with_word``,
``u_staging.word1_clock_after_read``).

These gates have no such check, because their enable is a single input or
flop, so an assertion could only restate the net that drives the gate:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
   * - ``u_cfg.u_request_gate``
     - ``cfg_valid`` (input)
   * - ``u_crossbar.g_side[*].u_operand_gate``
     - ``issue`` (input, ``compute & ~stall`` in ``lullaby_pe``)
   * - ``u_xq``, ``u_yq`` ``u_arrived_gate``
     - ``in_valid`` (input)
   * - ``u_add``, ``u_mul`` ``g_stage[*].u_stage_gate``
     - ``advance[k]`` (input, checked in ``pe_issue``)
   * - ``u_capture.u_slice_gate``, ``u_group_gate``
     - ``take``, ``slice_valid`` (flops)
   * - ``u_bridge.u_pending_gate``, ``u_response_gate``
     - ``issue``, ``target_done`` (inputs)
   * - ``u_broadcast.u_broadcast_gate``, ``g_tap[*]``, ``g_return[*]``
     - ``request_valid``, ``broadcast_valid[k]``, ``sts_rvalid[k]``
   * - ``u_result.u_arrived_gate``
     - ``x_valid`` (input)
   * - ``u_staging.u_link_gate``, ``u_word0_gate``
     - ``send_second``, ``send_first`` (flops)

Note that sign-off's mutant check simulates the RTL as Yosys reads it, without
assertions (``mutated.v`` holds none), so these checks do not change its
verdicts. They act in the project's own simulations and in sign-off's bench.

Review cases
------------

``make gating-probe`` binds counters into ``pe_issue`` and ``staging`` and
runs all twelve runs of the locked bench (sums over the four PEs and both
data SRAMs):

.. list-table::
   :header-rows: 1

   * - Case
     - Locked bench
     - ``pe_gating_tb``
   * - Back-to-back reads of one data SRAM, no stall
     - 6,026 (``datapath``, ``stalls``, ``workload``)
     - 40
   * - The same across an empty-queue pop stall
     - 0
     - 22
   * - The same across a configuration write stall
     - 10 (``datapath``)
     - 24
   * - ``LOOP`` in a ``JUMP`` delay slot
     - 0
     - 2
   * - Host read of staging 1 after a feeder read
     - 0
     - not tested
   * - Feeder read after a host read of staging 1
     - 0
     - not tested

The PE bench ``pe_gating_tb`` (``tests/pe/README.rst``) checks its results
against the instruction rules of the interface specification and joins the
PE's sign-off as an extra bench. No top-level test of a host read next to a
feeder read was written, so that case stays unchecked.

Mutants
-------

.. code-block:: text

   signoff run signoff/lullaby_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/top_mutants
   PASS  mutants      2 of 2 items passed, 79 s
   signoff run signoff/lullaby_pe.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/pe_mutants
   PASS  mutants      2 of 2 items passed, 102 s

Both levels noted that survivors were not tried for equivalence, because
the prover can't model the design. The top kept 5 of 50, the PE 7 of 50
before the gating bench joined it. With the bench joined (``--out
build/signoff/pe_mutants_2``) the PE kept 6, since 105 was caught but 29
still passed from sign-off's two-state random starts. The stale ``LOOP0``
sent D's program into never-written program words, which our four-state run
saw as X and a two-state start as random words that pushed nothing that was
checked. D now also checks that its first program pushes nothing and counts
one add, and word 12 after the squashed pair pushes 2.0, so the mutant fails
from any start (three Verilator seeds: ``D: 1 xout words, expected none``).
The third run (``--out build/signoff/pe_mutants_3``) kept 5 of 50:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 127 s
   note: all: 90.0% by the design's own bench alone, which is what binds at a release
   note: control: 75.0% by the design's own bench alone, which is what binds at a release

An extra bench does not count at a release, so the figures that bind stay
those of the top's bench (27 of 30 and 15 of 20 at the PE, against bars of
26 and 14).

.. list-table::
   :header-rows: 1

   * - Level
     - Caught of 50
     - Survivors
   * - top
     - 45
     - 12, 17, 18, 22, 97
   * - PE, before the gating bench
     - 43
     - 18, 29, 91, 96, 105, 106, 109
   * - PE, with it
     - 45
     - 18, 91, 96, 106, 109

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Outcome
   * - top 12
     - ``u_pe0.u_issue.issue`` stuck at 1 in ``issue & ir[43]``
     - a multiply after ``HALT`` rewrites the last destination; part D of
       ``pe_gating_tb`` catches it at the PE, the top's bench does not
   * - top 17
     - ``u_broadcast.cfg_write`` without reset
     - no effect, the PE reads it only with ``cfg_valid``
   * - top 18
     - constant ``5'd31`` in ``u_pe1.u_crossbar``
     - PE 1's programs in the top's bench never use code 31 or 23
   * - top 22
     - ``u_convert.pixel_fraction`` without reset
     - not a gating change, left
   * - top 97
     - ``u_broadcast.read_valid`` without reset
     - loads every edge, equal from the first edge on
   * - PE 18
     - ``fp_mul`` carry-save bit 11 stuck at 0
     - needs operands that no run gives, left
   * - PE 29
     - ``valid_i`` stuck at 1 in ``loop0_load``
     - caught by ``pe_gating_tb`` (C and D) after the second change
   * - PE 91
     - ``if (holding_write)`` stuck at 1
     - no effect, the gate has the same enable
   * - PE 96
     - constant in the start branch of ``u_yout.no_credit``
     - not a gating change, left
   * - PE 105
     - ``write_request`` inverted in ``dmem_write[1]``
     - caught by ``pe_gating_tb`` (A)
   * - PE 106
     - ``u_dmem.pointer`` without reset
     - START clears it before any use
   * - PE 109
     - ``u_xq.arrived`` without reset
     - known from release 1.1

The new bench caught 12, 29 and 105 in the simulator with assertions off
(``D r5: word 0 is 3f000000, expected 40000000``, ``D: running falls``,
``A: yout word 2 is 00000000``).

Not done
--------

No top-level directed test of a host read of staging 1 next to a feeder read.
Top survivors 12 and 18 stay at the top, because the top's sign-off counts
only its own bench. A configuration read of a data SRAM address is checked
for SRAM 1 only. No gate-level run was made.
