Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding was worked as
a concrete case. A second reading of the plan and the requirements added the
R2 cases. A review of three later changes, given the same way (the 16-entry
register file with its new PE outline, the delay in front of ``axi_aclk`` and
the size table), added the R3 cases. The ADC enable change of release 1.1 was
reviewed the same way, by one reviewer given only the specification and the
change, and added the R4 cases. The clock gating of release 1.2 was reviewed
in the same way before its RTL was written, and added the R5 cases. The
compact outline of release 1.3 was reviewed in the same way before its
floorplan was drawn, and added the CO cases. The spare clusters and the
metal-only ECO of release 1.4 were reviewed in the same way before the base
layouts were laid out again, and added the SP cases. The long-line derivative
of release 1.5 was reviewed in the same way before its RTL was written, and
added the LL cases. The review of release 1.4's signed-off results added the
RF-13 to RF-16 cases. The plan and this specification were changed for every
finding below unless the fix column says otherwise, and each one is covered
by the testbench run, assertion or flow check named in the last column.
Where that run has not been made yet, the column names the run that is to
record it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - PE 3's Y link had no receiver, so with one broadcast program PE 3
       stalled for good at pixel 9 and staging 0 overflowed 17.4 us later.
     - high
     - The top registers PE 3's ``yout_valid`` and returns it as
       ``yout_credit``. The result FIFO has eight entries, one a credit.
     - Bench runs ``workload`` (one broadcast program, several full lines)
       and ``overrun`` (``res_ready`` low for more than eight words).
   * - DR-2
     - The reset synchronizers were on the scan chains, so shifting 0101
       cleared every core register in mid-shift.
     - high
     - With ``test_mode`` = 1 each synchronizer passes its pin straight
       through, and the shift SDC holds both reset pins inactive.
     - Scan shift simulation of every chain at both levels and flat.
   * - DR-3
     - The gate enable register and the ADC divider had no workable reset: a
       core reset stopped or sped up ``axi_clk``.
     - high
     - A third reset, asserted only while both resets are low and released
       by its own synchronizer on ``clk``, drives them.
     - Bench run ``core_reset`` checks the ``axi_aclk`` period through the
       reset; the four-state reset simulation.
   * - DR-4
     - Requests were lost or answered stale across a reset of one domain.
     - high
     - Reset flags cross in two registers each way, the AXI side answers
       every request caught by a core reset with SLVERR, both bridge halves
       clear on either reset, and nothing is accepted until the bridge is
       idle.
     - Bench runs ``core_reset`` and ``axi_reset``, each with traffic in
       flight and an access in the first cycle after the reset ends.
   * - DR-5
     - Staging 0 filled before start, and every dropped sample shifted the
       pairing of X with the calibration line.
     - high
     - The writer runs only while ``STREAM_EN`` is set, starts at pixel 0
       and resets its pointers on every start. Dropped samples are replaced
       by zeros (R2-5), which keeps the pairing.
     - Bench run ``overrun`` against the reference model, which applies
       the same rule.
   * - DR-6
     - A stall that froze the link registers let a neighbour take a word
       twice or get two credits for one pop.
     - medium
     - The stall holds F1 to W and the SRAM enables only. Link registers
       load ``push & ~stall`` and ``pop & ~stall`` every cycle.
     - Assertions at every PE boundary and inside the queues, with random
       ``res_ready`` stalls (runs ``stalls``) and configuration writes to
       running PEs (run ``config_write``).
   * - DR-7
     - Start on a bus with a slice at each tap reached PE 3 five or six
       cycles after the write, and could overtake the last program write.
     - high
     - Writes and start share one ordered path of three registers, with a
       star from the broadcast register to each PE's tap.
     - Assertion that start reaches all four PEs in the same cycle, three
       cycles after the register write; bench run ``restart`` rewrites
       instruction 0 and starts at once.
   * - DR-8
     - The 2:1 and 16:1 crossings were timed but not matched in rate, so a
       request could be taken twice and a response missed.
     - medium
     - ``clock_gen`` gives ``clk`` the gate's phase and the divider count.
       The core takes each request and each ADC group once.
     - Every bench run checks one response a request, and every sample
       against the model.
   * - DR-9
     - A 900 um PE left 115.5 um beside the program SRAM for the north pins.
     - high
     - The PE width is derived from the SRAM, the halos and a pin gap
       counted from the north pins.
     - Floorplan script's pin and gap report; the CI floorplan check.
   * - R2-1
     - An asynchronous AXI reset could clear a waiting request's address
       bits before its valid bit, so the running core wrote a wrong
       instruction.
     - high
     - Each synchronizer asserts as well as releases on its own clock edge,
       so a domain clears at one edge. Only both resets low clear
       asynchronously.
     - Bench run ``axi_reset`` with traffic in flight; the reset paths are
       timed as recovery and removal at both corners.
   * - R2-2
     - Nothing at the ports marked the start of a line or the sample phase,
       so the sensor's pixel 137 could be stored as pixel 0.
     - high
     - ``sensor_sync`` marks each sample edge and ``sensor_line`` the edge
       before pixel 0 of a line.
     - The bench's sensor model starts its lines only on ``sensor_line``.
   * - R2-3
     - The AXI budgets counted from our registers, while the host times
       against the ``axi_aclk`` pin.
     - medium
     - The ``axi_aclk`` output is balanced against the ``axi_clk``
       registers, and the difference is measured at both corners.
     - The top's clock report fails the flow when the ``axi_aclk`` pin
       leaves its window after the mean ``axi_clk`` register arrival (0.35 to
       1.0 ns slow, 0.28 to 0.7 ns fast; 0.769 and 0.326 ns in
       top_signoff_6), and the ``s_axi_`` ports are also timed against
       ``axi_aclk`` itself.
   * - R2-4
     - A restart after a halt left old words in the queues and shifted every
       later line.
     - high
     - Start clears every queue, link register, pipeline and feeder and
       restores all credits, in the same cycle at all four PEs and the top.
     - Bench run ``restart`` halts in mid-line and starts again.
   * - R2-5
     - With 512-pixel lines a backlog of one word dropped a whole line.
     - high
     - Pixels are stored while there is room. A pixel that finds the buffer
       full is counted and replaced by +0.0, and later pixels are dropped
       until the backlog of words and zeros has been sent.
     - Bench run ``overrun``: 382 dropped samples equal ``OVERRUN`` and every
       later word matches the model.
   * - R2-6
     - A calibration write could meet the Y feeder's read of the same word.
     - medium
     - The write waits one cycle, so the feeder reads the old word.
     - Assertion in ``staging`` that a write never meets a feeder read of
       the same word; bench run ``config_write`` sweeps calibration writes
       across the feeder's reads.
   * - R3-1
     - The flat run gave the ``axi_aclk`` shift hold check 82 ps of credit
       at slow for the clock buffers that the forwarded clock shares with
       the reference register, which sign-off gives a clock used as data.
     - medium
     - The flat run reports that check without the credit and fails on a
       miss: +0.474 ns at slow and +0.097 ns at fast.
     - ``make flat-timing``; runs top_signoff_6 and release-1.
   * - R3-2
     - The floor of the ``axi_aclk`` window came from the 24-entry design and
       left the flat check about 36 ps at fast, and nothing at all without
       the credit of R3-1.
     - medium
     - The floor is derived again from the flat check without credit, 50 ps
       clear: 0.35 ns at slow and 0.28 ns at fast.
     - Clock tree report at both corners, after the tree and on the final
       layout (FLW-0971 stops the flow).
   * - R3-3
     - The window's ceiling of 1.0 ns would leave the ``s_axi_`` outputs
       about 0.59 ns short of hold for the host at fast, where the flow pads
       them with about one delay cell each today.
     - low
     - The fast ceiling is 0.7 ns, one more delay cell on each output.
     - Sign-off's output hold at the ``s_axi_`` ports, func, fast.
   * - R3-4
     - The outline estimate said 316.9 rows where its own figures give 315.4,
       and 316 rows would put the PE at 56.15%. No check held the PE to the
       55.5% floor that the outline aims at.
     - low
     - The derivation gives 315.4 rows and the reason for 317. The clock
       report fails the PE under 55.5% as well as over 56%.
     - ``make clock-report`` (seen to fail with the floor raised).
   * - R3-5
     - A planned size equal to the measured one can never show a miss.
     - low
     - The size table shows the estimates beside the plan.
     - ``make cell-count`` in ``make signoff``.
   * - R3-6
     - Run records, the pending list, the README and parts of the floorplan
       document still gave the figures of the 24-entry design and of the
       earlier window.
     - low
     - Records for every run that decided something, and the documents'
       figures taken from the release run.
     - runs/ and the README's target table.
   * - R4-1
     - ``CTRL`` changes only at ``axi_aclk`` edges, which end the cycles with
       odd divider counts, so after a reset of both pins a write never has
       d = 6, the one phase where the new rule moves ``EN`` against release
       1.0's layout. The held copy's count test then never acts, and its
       mutants can't be seen at the ports in that phase.
     - medium
     - The specification states the phase of the writes, that release 1.1
       keeps the silicon's timing of ``EN`` for them, and that the even rows
       occur only after shift mode without a reset of both pins. The count
       test stays, so that the rule holds in every phase.
     - Bench run ``adc_enable`` in the eight odd counts. The even counts
       are held to the rule by the model's tests alone.
   * - R4-2
     - The ADC enable section counted "edge n" as the edge that ends cycle n,
       where the page's convention starts cycle n at edge n, so its table
       read one cycle short under that convention.
     - low
     - The section is written in the page's convention, with the rule given
       once and the ``CTRL`` row pointing to it.
     - Bench run ``adc_enable`` against the model.
   * - R4-3
     - Two writes less than 16 cycles apart can map to the same ``adc_clk``
       edge, and the rule did not say which one wins (a set in cycle n with
       d = 1 and a clear four cycles later never raise ``EN``).
     - low
     - The rule is stated as a state: from an ``adc_clk`` edge k, ``EN``
       equals ``ADC_EN`` as ``CTRL`` held it in cycle k - 2.
     - Bench run ``adc_enable`` (a set and a clear in consecutive AXI
       transfers, 12 cycles apart) and the model's tests (four cycles).
   * - R4-4
     - After shift mode without a reset of both pins, one write that sets
       ``STREAM_EN`` and ``ADC_EN`` together with d = 6 has group 0 sampled
       with ``EN`` low, where release 1.0 sampled it enabled.
     - low
     - The specification states the case. The integration notes ask for a
       reset of both pins after test mode, and otherwise for ``ADC_EN`` in
       an earlier write than ``STREAM_EN``.
     - Bench runs ``workload`` and ``adc_enable`` (the host sequence).
   * - R4-5
     - The new assertion's ``disable iff (!rst_n)`` gives a lint warning
       (SYNCASYNCNET) with every warning turned on.
     - low
     - No change. The chain assertions use the same form, and sign-off's
       simulator stops on no warning.
     - Bench runs (the assertion is active in every run).
   * - R5-1
     - Two reads of one data SRAM in back-to-back instructions: at the edge
       where ``D0`` takes the first word, the second read also sets the
       flag that opens its gate. If the clear won, ``D0`` would keep the
       first word and the instruction three cycles after the second read
       would use it.
     - medium
     - The set wins. The flag's assertion checks the premise that a macro's
       output holds between reads.
     - The locked bench (6,026 back-to-back reads with no stall between, 10
       across a configuration write, counted by ``make gating-probe``), the
       PE bench ``pe_gating_tb`` (reads across a pop stall) and the gating
       equivalence proof's expected list. With the clear winning, in a copy
       of the RTL, ``pe_gating_tb`` failed 34 checks and the ``workload`` run
       2,080 results.
   * - R5-2
     - The change listed the staging link data as exact with ``send_second``
       alone, where rule 3 asks for ``stream_clear`` in every gate of a
       register that a clear changes.
     - medium
     - No change. In release 1.1 ``stream_clear`` clears only the link
       valid bits, and the data registers keep their word, so
       ``send_second`` covers every change.
     - The gating equivalence proof (exact).
   * - R5-3
     - A proof register by register would also fail on exact rows: the
       capture slice copy, the read-return data and the PE's pipeline
       control bits, whose first enable looked at the valid bits only.
     - medium
     - The control bits' gate opens on any of its 25 bits. The capture copy,
       the read data and the new read flags are on the expected list, each
       with an assertion of the invariant that makes it equal.
     - The gating equivalence proof and assertions
       ``group_data_follows_slice``, ``read_data_zero_when_idle`` and
       ``stage_bits_with_valid`` in every bench run.
   * - R5-4
     - The gate cell was described as ORing ``SCE`` after its latch. The
       kit latches ``GATE | SCE``, so ``scan_en`` acts from the first
       rising edge after a low phase.
     - low
     - The Clocks and Power sections describe the cell as the kit has it.
       ``scan_en`` is constant in both sign-off modes, and shift starts a
       cycle after it rises.
     - The scan flush simulation of both levels.
   * - R5-5
     - ``xin_valid``, ``yin_valid`` and ``cfg_valid`` of the PE, and PE 3's
       ``xout_valid`` and each ``sts_rvalid`` at the top, now also end at a
       gate's enable, earlier than at a register by the tree below the gate.
     - low
     - The PE ports section states the paths. Sign-off times them as clock
       gating checks at both corners, and flat timing across the levels.
     - Sign-off's slack and clocks groups, and flat timing.
   * - R5-6
     - The claim that every SRAM access is used missed the fetches and
       reads that a START or HALT discards in flight.
     - low
     - The Memories section names those exceptions.
     - None needed (text).
   * - R5-7
     - The specification still said the stall drives one gate a unit, the
       table of gated clocks had no rows for the new top gates or the gate
       on ``axi_clk``, and the AXI tree's balance did not mention it.
     - low
     - The PE, Clocks and ADC enable sections are updated.
     - None needed (text).
   * - CO-1
     - ``u_pe1``'s 84 north pins (x = 1,815 to 1,934 um) lie under the ADC
       column. With a 470 um strip the column (440 um with its keep-out)
       left a 30 um gap, about 106 tracks at the router's capacity, for the
       158 wires that pass below it, besides the 74 above.
     - high
     - The strip is sized from the wire counts: 60 um below the column and
       30 um above, 530 um in all, a die of 1,969.6 x 2,965.76 um (5.84 mm2,
       1.51 to 1). The counts are 156 below (84 north-pin nets and 72 turn
       wires, since a PE side has 72 link pins) and 72 above.
     - Global route of the first floorplan with no overflow, its tightest
       region in the gap below the column at 82% of what detailed routing
       can fill, and ``scripts/cut_wires.py`` counting 155 nets below and
       67 to 72 above in the guides and the routed wires of the final
       layout (runs layout-2x2-1 and v1.3-1, :doc:`floorplan`, Compact
       outline).
   * - CO-2
     - The limits bounded only the die area, so a single row with the ADC
       and staging SRAMs beside it (about 4,710 x 1,227 um, 5.78 mm2 at 3.8
       to 1) passed every goal yet was longer than the block the SoC cannot
       take.
     - medium
     - A goal bounds the longer side at 1.6 times the shorter.
     - Sign-off's goals check at ``lullaby_top_2x2`` (1.506 to 1) and the
       floorplan check's outline rule, seen to fail on a copy of the DEF
       stretched to 1.65 to 1 (``make floorplan-check-faults``).
   * - CO-3
     - A keep-out on the ADC's west, north and south sides only, with the
       macro 10 um in from the die edge, left a lane in line with the east
       channel that about 30 of the turn wires could take, and the base's
       floorplan check read only the keep-out's arms.
     - medium
     - The ADC sits flush with the east die edge, the ring's arms run on to
       the edge, and every signal layer is obstructed there but for the
       ADC's own pin openings. The floorplan check reads the whole ring.
     - The floorplan check on the placed and routed DEF, seen to fail on a
       lane of 10 um east of the ADC, a ring arm stopping short of the edge
       and a foreign wire in an arm (``make floorplan-check-faults``), and
       the supply trace and LVS with ``AVDD`` and ``AVSS`` apart.
   * - SP-1
     - Spare flops with their clock pins on a tie cell would be 30 to 60
       unclocked register pins, which the timer's constraint check reports at
       every level with spares. An ECO flop hung on a full ungated leaf of 8
       sinks would break the tree's fanout limit and change the tree that the
       ECO must keep.
     - high
     - The spare flops are registers of the base layout, with their clock
       pins on the ungated ``clk`` net before the tree is built and their
       reset pins on the core's synchronized reset. Only ``D`` is tied, and
       the ECO touches no clock or reset net.
     - Sign-off's constraint and electrical checks at both base levels, CI's
       early sign-off of both placed tops, and the ``[frozen]`` table with
       ``clock_tree`` kept at both ECO levels (run eco2-2).
   * - SP-2
     - With the set term "the FIFO holds 8 words", a receiver ready one cycle
       in five holds the count at 7, because the credit loop keeps one word or
       credit in flight. PE 3 stalls, ``OVERRUN`` counts and the bit stays 0.
     - high
     - ``RES_HELD`` is set in any core cycle with ``res_valid`` high and
       ``res_ready`` low, which every hold-off raises.
     - ECO bench case ``res_held_trickle`` (ready one cycle in five) beside
       ``res_held_low``.
   * - SP-3
     - A ``START`` clears the stream path in cycle n+3 while a word may still
       be held off, so a set and the clear meet in one cycle, and the RTL and
       a bench written from the specification could pick different winners.
     - medium
     - The clear wins, and the specification gives the next value as
       ``~clear & (held | (res_valid & ~res_ready))``.
     - ECO bench case ``res_held_start``.
   * - SP-4
     - A fallback that left the ECO register off the chains would miss full
       scan, and the scan flush, which walks only the existing chains, would
       still pass.
     - medium
     - No fallback. The spare flops are on the chains in the base layout, so
       the ECO changes only a flop's ``D`` and ``Q`` loads and no chain.
     - The scan flush at the base and ECO levels, counting the spare flops
       (27 of 27 checks at each ECO level, run eco2-2).
   * - SP-5
     - A ``nets_rerouted`` bound of the ECO's own nets (about 15) fails as soon
       as the router rips up nets next to the new pins or a hold fix with a
       spare delay cell is added.
     - medium
     - The bound comes from the ECO's own plan, written after its incremental
       global route and before detailed routing: every net that gains or
       loses a pin, with the new nets and the tie nets.
     - Sign-off's ``nets_rerouted`` goal at both ECO levels, 39 at
       ``lullaby_top_eco2`` and 16 at ``lullaby_top_2x2_eco2`` (run eco2-2).
   * - LL-1
     - The plan added the 120,925 um2 of extra macro area straight to the PE,
       about 1.25 mm2 (973 x 1,285 um). Utilization counts cells and macros
       over the core. The base PE holds 617,188 um2 at 55.98%, so the
       derivative holds about 738,100 um2 and needs a core of at least
       1,318,100 um2. The planned PE would run at 60.0%, and its 1.32 mm2
       ceiling could not be met at 56%.
     - high
     - The PE is derived as cells plus macros over 0.56 plus the base's
       margins, at least 1.338 mm2 and about 1,001 x 1,336 um, in a die of
       about 4,217 x 1,917 um (8.08 mm2). The locked ceilings are 1.38 mm2
       and 8.4 mm2.
     - The floorplan check's utilization at ``lullaby_pe_1k`` and sign-off's
       die goals at both derivative levels, in runs pe_1k-1
       and top_1k-1.
   * - LL-2
     - The plan said that a line is stored only if staging SRAM 0 has room
       for all L words at its first pixel. The buffer keeps 512 words, so at
       L = 1024 (the reset value) there is never room. Every line would be
       dropped, and the sustained case would report 6,144 overrun samples and
       no results.
     - high
     - The derivative keeps the writer's per-pixel rule as built. A pixel
       that finds the buffer full is not stored, counts in ``OVERRUN`` and is
       replaced by +0.0, and later pixels are dropped until the backlog of
       words and zeros has been sent. The specification states the rule for
       lines longer than the buffer, with an example at L = 1024.
     - The derivative's testbench (``tests/long_lines``): a backlog at
       L = 1024 left by ``res_ready`` held low and then released, with later
       pixels stored and aligned with their calibration words and the dropped
       ones counted, and the sustained workload over six lines of 1,024
       pixels with no overrun. In run top_1k-1.
   * - LL-3
     - The read budget took 0.1 ns of register setup and the one-port access
       time for ``u_stage1``. The read registers are scan flops with about
       0.33 ns of setup at slow, and ``u_stage1`` is the two-port macro at
       7.41 to 7.71 ns. With no lead the slack is -0.01 ns at the PE's data
       SRAMs and -0.18 ns at ``u_stage1``, and the top's way of finding a
       clock tap gave leads of 0.08 to 0.40 ns against a 0.25 ns aim.
     - medium
     - Leads of at least 0.41 ns (PE) and 0.58 ns (``u_stage1``) are planned
       from each macro's own Liberty, from a tap nearer the root with a sized
       delay, and the flow stops when a lead after the tree is short. The
       top's fallback is a two-cycle ``u_stage1`` read with a testbench
       assertion. A later PE read changes the specification, the model and
       the workload, and is taken only with a run that shows the need.
     - The worst SRAM read and write paths of both derivative levels after
       the tree and at sign-off, and the flow's lead check seen to stop once,
       in runs pe_1k-1 and top_1k-1.
   * - LL-4
     - A cluster has 23 tied inputs (14 low, 9 high), so one TIELO and one
       TIEHI of 8 pins each cannot hold the kit's fanout limit.
     - low
     - Two TIELO and two TIEHI per cluster, 17 cells. The cluster table, the
       floorplan check's count, the cell counts and ECO 2's tie nets follow.
     - The floorplan check's count of tie cells and of the pins on each at
       every top, in runs rf13-1 and top_1k-1. Sign-off's
       electrical check passed with 14 pins on a tie cell in release 1.4, so
       it does not cover this case.
   * - LL-5
     - A grid that must bring any point of the free area within 200 um of a
       cluster cannot cover the areas where clusters may not stand. At
       ``lullaby_top`` the 61.68 um east margin beside PE 3's link pins is at
       least 562 um from an allowed site, and at the compact outline the band
       beside the ADC column reaches 360 um past the last one. A register that
       timing-driven placement puts there stops the flow.
     - low
     - The grid covers the area where clusters may stand. Registers are kept
       out of the excluded areas that lie beyond reach by the floorplan, and
       the floorplan check holds both.
     - The floorplan check on every placed top, with a seeded register in
       such an area seen to fail, in runs rf13-1 and top_1k-1.
   * - RF-13
     - Both base tops of release 1.4 were placed for wirelength alone, because
       the spare planner did not converge with timing-driven trials. Setup at
       slow fell from +0.932 to +0.490 ns at ``lullaby_top`` and from +1.091
       to +0.663 ns at ``lullaby_top_2x2`` (run v1.4-1).
     - medium
     - Every top is placed timing-driven again. The clusters stand on a
       staggered grid over the area where a cluster may stand, found by
       query from the floorplan, so that their sites do not depend on where
       the registers land (LL-5).
     - In run rf13-1, which compares setup with releases 1.3
       and 1.4 and names the worst paths.
   * - RF-14
     - Each spare tie cell drives 9 to 14 pins, against the kit's fanout
       limit of 8.
     - low
     - Two TIELO and two TIEHI per cluster (LL-4).
     - As LL-4, in runs rf13-1 and top_1k-1.
   * - RF-15
     - The README's opening table of targets gave release 1.2's figures (run
       v1.2-4), while the released tops were release 1.4's (``lullaby_top``
       at +0.490 ns, not +0.932 ns).
     - low
     - The opening table carries the current release's figures for every
       level, and older tables stay under their releases.
     - The README's opening table against ``runs/signoff.csv`` of the release
       run, to be recorded in run v1.5-1.
   * - RF-16
     - The worst setup path of ``lullaby_top`` in run v1.4-1 (func, slow,
       +0.490 ns) is the core reset's release from
       ``u_clock_gen.u_reset_core.stage_second`` to ``u_pe1/rst_n``. It is
       launched from a leaf at 2.28 ns and passes the test-mode mux and 24
       slew-repair buffers (five of them ``buf_1``) in 4.5 ns, against the PE
       pin's clock at 0.68 ns and 1.11 ns of the PE's setup. The next paths
       are the staging logic (+0.678 ns) and the ``u_stage0`` reads
       (+0.70 ns, the macro's clock 0.03 ns ahead of the read registers),
       which the two-port 1024-word macro, about 0.9 ns slower, would turn
       negative without a planned lead.
     - medium
     - The core reset is distributed by a buffered tree sized for timing from
       a synchronizer placed for its loads, a layout change that leaves the
       synthesized netlist as it is, so that it is not the worst path of any
       top. ``u_stage1`` of the derivative gets its planned lead (LL-3), and
       ``u_stage0`` gets one where it binds.
     - The worst paths of every top, in runs rf13-1 and
       top_1k-1.
