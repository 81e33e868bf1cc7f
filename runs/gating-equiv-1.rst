gating-equiv-1: release 1.2 clock gates read as load enables, against release 1.1
=================================================================================

Release 1.2 puts most register groups of both levels behind their own clock
gate. We proved each level of release 1.2 against release 1.1 (commit 640b672)
with every gate read as a load enable, so that a register which only moved
behind a gate shows no difference, and only the registers that now hold
where release 1.1 loaded do.

Method
------

``scripts/gating_equiv.py`` elaborates both releases of a level in Yosys
(``read_slang``), with the kit cells, SRAMs, the ADC and, at the top, the PE
as black boxes. On each flat netlist it then follows every register's clock
pin back through ``sg13g2_slgcp_1`` (the cell inside ``clock_gate``),
``sg13g2_mux2_2`` and ``sg13g2_buf_4`` to its root. A register behind gates
is moved to that root and loads on the AND of ``GATE | SCE`` of every gate
on the way. Release 1.1's own gates go through the same step, so both sides
are read alike.

The inputs held at 0 are ``scan_en`` at both levels and ``test_mode`` at the
top, where it selects the clocks of ``axi_clk`` and ``adc_clk`` and bypasses
the reset synchronizers. The PE does not read ``test_mode``, so it is left
free there.

Each register bit then becomes a cut point. Its output is an input shared by
both designs under its name, and its next state (enable included), its
asynchronous load and its load value become outputs. The same holds for the
pins of the black boxes. Yosys (``equiv_make``, ``opt_merge``,
``equiv_simple``) proves every output of the same name equal, one bit at a
time. Register bits are named after the variable that each register's driver
assigns. ``tests/cases/gating_equiv_names.txt`` maps the names that changed:

.. list-table::
   :header-rows: 1

   * - Release 1.1
     - Release 1.2
   * - ``u_cfg.cycles[7:0]``, ``[31:8]``
     - ``u_cfg.g_counter[0].low``, ``.high``
   * - ``u_cfg.adds``, ``u_cfg.muls``
     - ``g_counter[1]``, ``g_counter[2]``, split in the same way
   * - ``u_result.entries``, entry k (bits 32(7-k)+31 to 32(7-k))
     - ``u_result.g_entry[k].entry``

The registers that differ must match ``tests/cases/gating_equiv_lullaby_pe.txt``
and ``gating_equiv_lullaby_top.txt`` exactly, each line with its reason. A
clock root that differs, a port or pin of one design alone, an error or a
time-out also fails the target.

Command and result
------------------

``make gating-equiv`` on 02401fa's RTL (2 threads) exits 0 in 1 min 40 s::

  lullaby_pe: 2919 points compared, 2649 reference and 2651 candidate register bits, 99 s
  lullaby_pe: PASS, 68 registers differ, as expected
  lullaby_top: 2127 points compared, 1477 reference and 1477 candidate register bits, 12 s
  lullaby_top: PASS, 9 registers differ, as expected

``make gating-equiv GATING_SEQUENTIAL=1`` adds the proofs of the outputs
alone, 300 s a level, and took 11 min 41 s::

  lullaby_pe: sequential proof of the outputs undecided (stopped at frame 4 after 300 s) in 300 s
  lullaby_top: sequential proof of the outputs undecided (stopped at frame 56 after 300 s) in 300 s

An undecided sequential proof now fails that target. The run above came
just before this rule and exited 0.

.. list-table:: Registers that differ
   :header-rows: 1

   * - Level
     - Registers
     - Planned as
   * - lullaby_pe
     - ``u_add`` and ``u_mul`` s1 to s4 (28 and 22 registers),
       ``u_crossbar.operand``, ``u_issue.ir``, ``add_subtract``,
       ``add_dst_stage``, ``mul_dst_stage``, ``push_x_mul_stage``,
       ``push_y_mul_stage``, ``u_sequencer.pc_f2``, ``pc_i``,
       ``u_dmem.address_stage``, ``write_mul_stage``, ``held``,
       ``u_xq.arrived_data``, ``u_yq.arrived_data``,
       ``u_cfg.request_write``, ``request_addr``, ``request_data``
     - new hold
   * - lullaby_pe
     - ``u_dmem.read_done``
     - a new register with no counterpart, so its next state is not compared
   * - lullaby_top
     - ``u_broadcast.cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``return_data``, ``u_result.arrived_data``,
       ``u_staging.stage0_word``, ``stage1_word``
     - new hold
   * - lullaby_top
     - ``u_broadcast.read_data``
     - exact
   * - lullaby_top
     - ``u_capture.group_data``
     - sequentially equal

Every other register, pin and output of both levels is proved equal, the
``u_issue`` and ``u_dmem`` control bits, the ``u_sequencer`` state, the
split counters, ``u_staging`` (``x_data`` and ``y_data`` on ``send_second``
alone) and the result FIFO among them.

Two registers differ that the plan does not list as new holds. Release 1.2
holds ``u_broadcast.read_data`` while neither ``return_valid`` nor
``read_valid`` is set, where release 1.1 loads the merge, which is 0 then. The
two agree only while ``read_data`` is 0 whenever ``read_valid`` is low, which
the assertion ``read_data_zero_when_idle`` states and this proof does not
use. The same holds for ``u_capture.group_data``, which agrees only while it
equals ``slice_data`` with ``slice_valid`` low (``group_data_follows_slice``).
Both are in the expected list of the top with that reason. Neither is exact
in the sense of the plan's rule 2.

A bad input
-----------

In a scratch copy of the RTL, the enable of ``u_staging.u_index_gate`` was
changed from ``stream_clear | send`` to ``send``. The top then failed::

  differs  u_staging.y_index                            next state  (UNEXPECTED)
  lullaby_top: FAIL, the registers that differ are not the expected list

and the script exited 1 (13 s).

Equivalence checker
-------------------

We tried the team's equivalence checker first, with the reference of release
1.1 and that of release 1.2 from synthesis's reference writer, registers
paired by name and library clock gates taken as enables. It refused the
release 1.2 reference as a candidate (word-level cells, "parameters on an
instance"). Lowered to Yosys gate cells, the candidate was read, but none of
its registers paired with the reference's generated names (3,397 without a
partner), and the checker stopped at its first difference, a program SRAM
data pin in frame 4. It gives no list of registers, so it was not used here.

What is left open
-----------------

The sequential proofs of the outputs alone (both levels whole, gates as
enables, black boxes cut, all registers starting at 0 in both designs, PDR in
ABC) stopped undecided at their bound, so they show nothing. At the PE the
SRAM outputs are free inputs in every cycle, which does not model that an
SRAM keeps its output while it is not read, so ``held`` could make a real
trace there if the proof went deeper.

The proof reads an x of the RTL as 0 in both designs (``equiv_simple``
without ``-undef``). With ``-undef`` the solver also lets the shared state be
x, which made exact registers such as ``u_staging.dropping`` fail through
x-pessimism of the added enable.

``u_dmem.read_done`` has no reference, so only its effect on ``held`` is
seen, and ``held`` differs anyway.
