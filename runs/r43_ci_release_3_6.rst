R43 CI of release 3.6
=====================

Run R43 is ``.ci/run`` on a clean clone of commit 96afabe, with HOME set to an
empty folder. 96afabe holds the code and flow of the release commit 0041e96
and the tests of this release, the token_memory bench's kept_slot mode among
them; the commits after it change documents and run records only. It ran
beside the first minutes of runs R41 and R42 and passed in 8 min 30 s.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 403 s
   parser_mutants: 39 caught, 0 survived, 5 equivalent of 44; naive patches failing the bench: 2 of 2
   sector_after_full_token_memory pass     3.9 s
   sector_after_full_token_memory pass     2.7 s
   token_memory: all passed
   time: ci                              508 s

The two lines of sector_after_full_token_memory are the extra runs at four and
at three engines. The function lane's mutant draw left survivors 26, 29 and 97,
the changes that the unit benches catch (Tautog-ITD verification plan, section
Mutants and coverage). The longest steps were the parser mutants (426 s) and
the function lane (405 s); the extra runs took 175 s at both grades.
