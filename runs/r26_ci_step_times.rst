R26 Continuous integration step by step
=======================================

Run R26 times every step of ``make ci``. Each run is ``.ci/run`` on a clean
clone with an empty HOME, on an otherwise idle machine, with each log line
stamped as it arrived. The runs were made one after the other:

* commit 80a808b, release 3.0's last, before the step timer existed (the step
  times come from the stamped lines of its ``make:`` messages);
* commit 2f5dc4b, the head after the step timer was added, before any change
  to the steps;
* commit b3c7123, release 3.2, with the steps side by side, started after the release builds of runs R27 and R28 had ended.

Where the time goes
-------------------

.. list-table:: Step times on an idle machine (seconds)
   :header-rows: 1

   * - Step
     - 80a808b
     - 2f5dc4b
     - b3c7123
   * - Function sign-off (lock, design, bench, coverage, mutants)
     - 367
     - 372
     - 489
   * - Reference model tests
     - 28
     - 22
     - 27
   * - Unit benches, the sum of the nine
     - 544
     - 510
     - 1,043 (side by side)
   * - of which sample_buffer
     - 222
     - 221
     - 363
   * - Parser mutants, four at a time
     - 399
     - 403
     - 677
   * - Bad inputs of the command port runs
     - 108
     - 84
     - 145
   * - Synthesis to the spare stage and the placement checks
     - 73
     - 74
     - 121
   * - Placed netlist, synthesis without gates, equivalence
     - 81
     - 88
     - 175
   * - Early sign-off
     - 267
     - 261
     - 363
   * - **Whole run**
     - **1,873**
     - **1,819**
     - **684**

The two serial runs differ by less than a minute, and the head differs from
80a808b only by the spare stage (4 s) and its checks. The same commit 80a808b
passed in 11 min 36 s in release 3.0's own run, and takes 31 min 13 s here.
The extra 19 minutes are therefore not in the repository. The same commit
takes 2.7 times as long on this machine as in release 3.0's run, and the step
times of the two serial runs here agree within a few seconds, so the time is
spread over every step. Release 3.0's run kept no step times, so the share of
each step then is not known.

The serial steps kept one core busy for most of the run (the unit benches build
one simulator model at a time, the function sign-off's mutants and the early
sign-off run on a few), while the machine has fifteen.

Fix
---

The steps depend on nothing but the flow's own order, so ``make ci`` now runs
them side by side in six slots, the longest first: the flow with its checks,
equivalence and early sign-off in order in one slot, the function sign-off, the
parser's mutants, each unit bench, the bad inputs and the model tests. Every
check stays, with its limits. Each step's log is printed whole when it ends,
and the log closes with the table of step times.

Result
------

``.ci/run`` on the clean clone of b3c7123 passed (exit 0) in 11 min 24 s, within
the 20-minute aim. The table at the end of its log:

.. code-block:: text

   time: function                        489 s
   time: early                           363 s
   time: parser-mutants                  677 s
   time: ci                              677 s
   exit 0 after 684 s

Each step took longer side by side than alone (the function sign-off 489 s
against 372 s, the sample buffer benches 363 s against 221 s), because the
slots share the machine. The parser's mutants, four at a time, are now the
longest step and hold the run's length. A functional trial of the same
Makefile on a clean clone beside two trial layouts (run R25) passed in 12 min
34 s; its times are not used.
