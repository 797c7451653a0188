R45 Three-engine grade of release 3.6 with the lock
===================================================

Run R45 is the three-engine grade of commit 7aca3b9 from a clean clone, with
build linked to an empty folder and the project's lock beside the clone. Its
flow ran first (``make NUM_ENGINES=3 build/flow_e3/6_final.gds picture views``,
4 min 15 s) beside the start of run R44, and ``make signoff NUM_ENGINES=3``
followed after R44 had ended and took 23 min 31 s, with a largest process of
11.4 GB.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   OPEN  goals        1 of 3 items passed, 0 s
   SIGNOFF OPEN itd-e3 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own: 0 of 9 checks failed
   views: 0 checks of the views failed

As in run R42, on 0041e96, the goals that stay open are the grade's two
throughput goals (signoff/pending), and every other check passed; the lock,
which R42 could not compare, passed. The figures equal R42's: setup at SS / TT
/ FF +54.9 / +337.8 / +439.5 ps, hold +16.8 / +20.6 / +10.4 ps, power at TT
85.62 mW, standard-cell area 11,663 um2, 66,039 cells from synthesis by the
sign-off's count, mutants 90.0% and 95.0%, spare reach 20.84 um and share
1.52%, det_clk skew at SS 50.0 ps, hold margins at FF 14.2 / 67.5 / 18.1 ps.
``--record`` left runs/signoff.csv unchanged.

The extra runs at three engines passed 7 of 7, six on the top-level testbench
and one on the testbench for longer runs:

.. code-block:: text

   resyncs_in_detection pass     0.5 s
   sectors_after_full_queue pass     1.1 s
   resync_pairs_in_detection pass     0.5 s
   command_det_reset    pass     0.1 s
   command_reset_edges_e3 pass     2.3 s
   command_window       pass     5.6 s
   sector_after_full_token_memory pass     1.9 s

Release bars
------------

On R45's build, after R44's bars had ended, ``signoff run signoff/itd.toml -D
grade=e3 -D tag=-e3 --release --out build/signoff/release_e3`` took 26 min
26 s, with ``.ci/run`` (run R46) beside its first 12 minutes:

.. code-block:: text

   FAIL  goals        1 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL itd-e3 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The goals that fail are the two pending throughput goals, which a release bar
does not take as pending; every other check passed, the lock among them.
