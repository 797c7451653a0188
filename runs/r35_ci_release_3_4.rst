R35 CI of release 3.4
=====================

Run R35 is ``.ci/run`` on a clean clone of commit 580028e with an empty HOME.
Run R34's sign-off ran beside it, so the machine was not idle. It passed in
6 min 7 s:

.. code-block:: text

   time: function-e3                      37 s
   time: extra-runs                      126 s
   time: units/output_stage               39 s
   time: units/ingest                     37 s
   time: early                           190 s
   time: function                        349 s
   time: parser-mutants                  358 s
   time: metal-eco                       108 s
   time: ci                              364 s

The new lanes are function-e3 (the three-engine grade's design and bench
checks) and extra-runs (the five extra runs of each grade with
tests/run_bench.sh). The parser mutants still set the length of the run.

A first attempt was started with a cleared environment and stopped, and its
clone was removed while its sign-off processes still ran. The second attempt,
in a new clone at the same path, failed its two function lanes in 2 and 3 s,
because those processes emptied the same sign-off folder. Neither attempt
counts, and R35, in a clone at another path, is the third.

``.ci/run`` on a clean clone of b32618e, the head after the release records,
with an empty HOME and nothing else running, passed in 4 min 54 s (its ci
step 293 s).
