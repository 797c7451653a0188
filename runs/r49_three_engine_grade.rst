R49 Three-engine grade of release 3.6 at 9e0a850
================================================

Run R49 is the three-engine grade of commit 9e0a850 from the clean clone of
run R48, with build linked to an empty folder and the project's lock beside
the clone. Its flow ran first (``make NUM_ENGINES=3 build/flow_e3/6_final.gds
picture views``, 3 min 43 s) beside the start of run R48, and ``make signoff
NUM_ENGINES=3`` followed after R48 had ended and took 41 min 17 s, beside R48's
release bars.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   OPEN  goals        1 of 3 items passed, 0 s
   SIGNOFF OPEN itd-e3 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own: 0 of 9 checks failed
   views: 0 checks of the views failed

As in runs R42 and R45, the goals that stay open are the grade's two
throughput goals (signoff/pending), 24,704 cycles per sector against 21,000
and 1 of 4 sectors dropped at line rate against 0, and every other check
passed, the lock among them. The figures equal R45's: setup slack 54.9 ps,
hold slack 10.4 ps, power at TT 85.62 mW, standard-cell area 11,663 um2, 66,039
cells from synthesis by the sign-off's count, spare reach 20.84 um and share
1.52%, det_clk skew at SS 50.0 ps, hold margins at FF 14.2 / 67.5 / 18.1 ps.
``--record`` left runs/signoff.csv unchanged, and the clone's ``git status``
was clean after the run.

The extra runs at three engines passed 7 of 7, six on the top-level testbench
and sector_after_full_token_memory (2.4 s) on the testbench for longer runs.

Release bars
------------

On R49's build, after R48's bars had ended, ``signoff run signoff/itd.toml -D
grade=e3 -D tag=-e3 --release --out build/signoff/release_e3`` took 23 min
52 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  goals        1 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL itd-e3 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The goals that fail are the two pending throughput goals, which a release bar
does not take as pending; every other check passed, the lock among them.
