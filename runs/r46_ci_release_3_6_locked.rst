R46 CI of release 3.6 with the lock
===================================

Run R46 is ``.ci/run`` on a clean clone of commit 26776c4, with HOME set to an
empty folder and the project's lock beside the clone, as CI has it. 26776c4
holds the code, flow, tests and sign-off settings of the release commit
7aca3b9; the commit after it adds documents and run records. It ran beside
the three-engine grade's release bars (run R45) and passed in 11 min 32 s
(692 s by the step table).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   make: extra runs at e4 on build/tb/itd_long_tb.sv: sector_after_full_token_memory
   sector_after_full_token_memory pass     6.6 s
   make: extra runs at e3 on build/tb/itd_long_tb.sv: sector_after_full_token_memory
   sector_after_full_token_memory pass     3.9 s
   time: ci took 692 s

The lock check passed in the function lane and in the early sign-off, the two
places where CI failed on ae354c6. The three bad inputs of the command port
runs failed their runs, as they must. The longest steps were the parser
mutants (617 s), the function lane (616 s) and the extra runs at both grades
(439 s).
