random-1: the bench from random register values
================================================

We ran the top's bench in the simulator with every register and memory of
``lullaby_top`` started from random values, first with the release 1.0 bench
and then with the release 1.1 tree, which carries ``eco/random_start.patch``.
The bench around the design stays in four states.

Before
------

With the release 1.0 bench, 38 of 240 runs failed (the twelve runs from
seeds 1 to 20). They came from four seeds: 15, 17 and 18 failed in all twelve
runs, and 19 in ``core_reset`` and ``reset_width``. Forty starts of ``axi``
failed in seeds 15, 17, 18 and 21. No RTL assertion failed. The first error of
every failing run was one of these:

.. code-block:: text

   ERROR cycle 17 (142.4 ns) axi: write response 2 with no write outstanding
   ERROR cycle 19 (159.4 ns) axi: read response 2 data 00000000 with no read outstanding
   ERROR cycle 1067 (9067.4 ns) core_reset: AXI request taken while the core is in reset
   ERROR cycle 4054 (34456.9 ns) reset_width: no AXI response in 4000 cycles to read of 2a010

The first line opened 24 runs, the second 12, and each of the other two one
run. The two AXI response checks of the bench are therefore the checks that
trip from a random start.

Cause
-----

The bench holds ``rst_n`` and ``axi_aresetn`` low from time 0. From a
four-state start the pins go from X to 0, which is a falling edge, and the
asynchronous clear of the three reset synchronizers acts at once. From random
values a pin that starts at 0 has no edge, and the clear waits for a clock
edge. The two synchronizers on ``clk`` clear at the first core edge. The AXI
synchronizer runs on ``axi_clk``, which the clock generator stops while both
resets are low, so it keeps its start value through the whole power-up. Where
its output starts high, the AXI slave and the AXI half of the bridge are never
cleared and keep their random state after the pins rise. A slave that starts
with ``s_axi_bvalid`` or ``s_axi_rvalid`` high answers a request that nobody
made at its first ``axi_clk`` edges (cycles 17 and 19), and the bench's
monitor reports it. In seed 19 ``rst_axi_n`` stayed high for the whole run, the
slave took a request during a core reset, and no request was answered after
that.

The flops of the kit clear on the level of their reset pin, so the layout has
no such fault. It comes from the way the simulator starts.

Fix
---

``eco/random_start.patch`` changes the bench only:

* Both reset pins start high, and the power-up at time 0 pulls them low, so
  the clear sees an edge before the first clock edge from any start.
* The bench's monitors (AXI responses, result stream, sensor and reset
  checks) run from the first reset on. The pins alone no longer say that a
  reset has been applied, since they start high.

The RTL assertions need no change. They are disabled by the synchronized
core reset, which clears in the same time step as the first core edge, so no
attempt before the reset completes.

After
-----

.. list-table::
   :header-rows: 1

   * - Runs
     - Release 1.0 bench
     - Release 1.1 bench
   * - Twelve runs from random seeds 1 to 20
     - 202 of 240 pass
     - 240 of 240
   * - Twelve runs from random seeds 1 to 40
     - not run
     - 480 of 480
   * - Twelve runs from a four-state start
     - 12 of 12
     - 12 of 12, the same output line for line
   * - Sign-off's bench check (Verilator)
     - 15 of 15 (release-1)
     - 15 of 15, with a configuration of the release 1.1 tree in ``build``

``make bench-random`` ran three times, each with a seed of its own drawing,
and passed each time:

.. code-block:: text

   random start seed 1632178131, +test=core_reset: PASS (exit 0, build/verify/random/seed1632178131.log)
   random start seed 1658562356, +test=core_reset: PASS (exit 0, build/verify/random/seed1658562356.log)
   random start seed 410524153, +test=core_reset: PASS (exit 0, build/verify/random/seed410524153.log)

The checks still catch faults
-----------------------------

Three scratch copies of the release 1.1 tree each carry one fault that acts
after the reset, and each ran through ``scripts/bench_random.py``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Seed
     - Result
   * - ``s_axi_bvalid`` left out of the AXI slave's reset
     - 3
     - FAIL, ``write response 0 with no write outstanding`` from cycle 17
   * - the same
     - 1
     - PASS, since the register starts at 0
   * - ``s_axi_rvalid`` left out of the AXI slave's reset
     - 2
     - FAIL, ``read response 0 data 00000000 with no read outstanding``
   * - PE queue's ``empty`` reset to 0
     - 5
     - FAIL on the simulator's exit status, with 64 failures of the
       assertion ``empty_flag``, although the bench printed BENCH PASS

A fourth copy waits 8 cycles with both pins high before the first power-up
of ``core_reset``, and ran from seeds 1 to 20 without the part's RTL
assertions. Without the monitors' new condition the bench reported 30 errors
in cycles 1 to 8, in 9 of the 20 runs (21 result words while no run was open,
8 write responses and 1 read response). With it there were none, and all 20
runs passed. With the RTL assertions kept, such a window trips them
(``empty_flag`` and ``at_most_eight_credits`` among others), because the
synchronized reset that disables them starts at a random value too. That is
why the bench applies the reset before the first clock edge, and not later.

Choice of run
-------------

To choose the run for ``make test`` we made 152 copies of the RTL, each with
one assignment of a reset branch left out (``chain_checks`` aside), and ran
every bench run on each. A copy counts as caught when the run fails.

.. list-table:: Copies caught, of 152
   :header-rows: 1

   * - Run
     - Four-state start
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``axi``
     - 41
     - 27
     - 25
     - 26
   * - ``core_reset``
     - 39
     - 27
     - 25
     - 27
   * - ``datapath``
     - 38
     - 26
     - 27
     - 27
   * - ``reset_width``
     - 34
     - 21
     - 18
     - 20
   * - the other eight
     - 31 to 32
     - 17 to 18
     - not run
     - not run

``core_reset`` is level with ``axi`` and ``datapath``, and it was the only
run that caught, from a random start, the copies without the reset of
``u_reset_*.stage_second``, the bridge's ``core_reset_held`` and
``STREAM_EN``. It applies both resets at power-up and again in mid-traffic,
and the core reset alone twice with requests in flight, in 4,321 cycles.

A four-state start catches more of these copies, because a register that is
never cleared stays X and the bench's checks see it. The random start caught
one that no four-state run did: ``sensor_line`` without its reset. From a
random start it is high in the power-up reset, and the bench reports
``sensor_line without sensor_sync`` in cycle 1. From an X start it is X only
until the first edge after the reset, and the bench's check in reset looks
for a 1.

Not run
-------

* The release 1.1 bench was not run on netlists. Sign-off's gate-level check
  starts netlists from random values too, and passed with the release 1.0
  bench in release-1.
* Coverage and mutants under sign-off were not run on the release 1.1 tree,
  nor the PE's own benches from random values.
* The whole ``make test`` was not run, only its new target.
* The simulator's random start is still marked as a trial in the version
  that ``tools/README.rst`` names.
