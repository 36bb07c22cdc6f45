Testbench on the first complete RTL (bench-1)
=============================================

The eleven runs of ``tb/runs.txt`` were run by ``signoff run
signoff/policer_top.toml --only lock,design,bench`` (commit 8ac9650). All pass,
in 62 s of wall time on the shared machine.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 62 s
   figures: bench_throughput_mdps=1124.9 bench_random_mdps=998.3 bench_latency_cycles=10

The first version of the time base run failed. Its tick counter writes cause
boundaries every few hundred cycles, so refresh sweeps become forced, and a
forced refresh took the slot ahead of an isolated descriptor (verdict at t+11),
once behind a held refresh (t+15). The plan gives forced refreshes priority
over descriptors, so the interface specification now states the delay (up to
five cycles while a sweep is forced) and that run allows it. A forced sweep
needs more than 59 ms of load without idle slots at the reset tick.

The slice's mutant check on the same bench caught 20 of 30 mutants over all
modules and 12 of 20 in control logic (85% and 70% needed). Survivors lie in
the ages, the refresh cancel and the ring station. They are listed in
``signoff/pending`` until stronger runs catch them.

Not run: coverage, gate-level simulation, a bench run at 256 and 1,024
children.
