R39 CI of release 3.5
=====================

Run R39 is ``.ci/run`` on a clean clone of commit 46d7ab6, whose code, flow and
tests are those of d2373fc (the commits between change documents and run
records only), with HOME set to an empty folder. It ran beside the release bars
of run R37's build and passed in 10 min 27 s.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 544 s
   parser_mutants: 39 caught, 0 survived, 5 equivalent of 44; naive patches failing the bench: 2 of 2
   make: 0 of the fix's 4 function steps failed
   time: ci                              625 s

The function lane's mutant draw left survivors 26, 29 and 97, the changes that
the unit benches catch (Tautog-ITD verification plan, section Mutants and
coverage). The extra runs took 178 s at both grades, the unit benches 38 s
(token_memory) to 206 s (sample_buffer), and the early sign-off of the placed
design 332 s.
