Run 12: a stronger bench after release 1.1
==========================================

The second draw of mutants in run 11 left eight survivors in logic of release 1.0. Commit 1f16fe4 adds two checks
to the top-level bench in the release 1.1 patch, and changes neither the RTL nor the layout:

- the workload, ``c1`` and ``codd`` runs measure the steady-state row rate from the first quotient of one batch to
  that of a later one, against max(2C, 12) cycles within 2% (doc/interface.rst, Throughput and backpressure);
- every core reset checks that ``s_axis_row_tready``, ``s_axis_pq_tready`` and ``m_axis_q_tvalid`` are 0 within
  0.1 ns of ``rst_n`` falling, and the ``resets`` run adds one reset while the handshakes are open
  (doc/interface.rst, Clocks and resets).

Both checks were seen to fail on the mutant that they answer: the landing stall term held at 1 gave 23.988 cycles
a row at C = 7 against 14, and the port reset synchronizer without reset left all three handshakes at 1.

Results
-------

- ``signoff run signoff/hornsea_dqc_eco.toml --record`` on the layout of run 10 (unchanged, final DEF
  063dc197de53...): ``SIGNOFF PASS hornsea_dqc_eco: 30 passed``, with the
  figures of run 10 unchanged and the bench's ten runs passing on the RTL and in gate simulation of both netlists (12/signoff_console.txt).
- ``--only mutants --seed 2``: 24 of 30 caught over all modules, still under the bar of 26, and 20 of 20 in
  control logic (18 of 20 in run 11); the two new checks catch the combiner's landing stall term and the port
  reset synchronizer's reset (12/mutants_seed2.txt).
- ``.ci/run`` from a clean clone of 1f16fe4 with an empty HOME: all nine steps passed in 11.6 minutes (12/ci.txt).

The six survivors of the second draw and why five of them are not faults at the ports are in doc/plan.rst,
section Verification. The sixth, a carry bit of the inverse multiplier's estimate tree, has no test yet.

Release 1.1 stays commit 8ea6ff6. Its layout and RTL are those of this run; its bench is the one before these two
checks.
