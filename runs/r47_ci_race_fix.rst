R47 CI with the testbench for longer runs made before the lanes
===============================================================

Run R47 is ``.ci/run`` on a clean clone of commit 9e0a850, with HOME set to an
empty folder and the project's lock beside the clone, as CI has it.

Why it was run
--------------

CI failed on 6962a8b after 219 s, on a race and not on a check. The function
lane and the extra-runs lane are two sub-makes, and both made
build/tb/itd_long_tb.sv at the same time; the rule wrote a fixed temporary file
and renamed it, so one rename took the other's file away::

   make[2]: *** Deleting file 'build/tb/itd_long_tb.sv'
   mv: cannot stat 'build/tb/itd_long_tb.sv.new': No such file or directory
   make[2]: *** [Makefile:27: build/tb/itd_long_tb.sv] Error 1
   time: function                          1 s  exit 2
   time: extra-runs                       31 s  exit 2

Runs R46 and the local run on 6962a8b had passed, since there one lane made
the file before the other asked for it. 9e0a850 makes the file in ``ci``
before the lanes start, and the rule's temporary file now carries the shell's
process number. Ten rounds of six makes started at once from an empty folder
each left the file equal to the patch's output, with no error.

Result
------

The run passed in 6 min 7 s (365 s by the step table):

.. code-block:: text

   make: extra runs at e4 on build/tb/itd_long_tb.sv: sector_after_full_token_memory
   sector_after_full_token_memory pass     2.8 s
   make: extra runs at e3 on build/tb/itd_long_tb.sv: sector_after_full_token_memory
   sector_after_full_token_memory pass     2.4 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 2 s
   time: ci                              365 s

The lock check passed in the early sign-off and in the function lane. The
three bad inputs of the command port runs and the data check's three bad
inputs were caught. The longest steps were the function lane (301 s), the
parser mutants (297 s) and the extra runs at both grades (196 s).
