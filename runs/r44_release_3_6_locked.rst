R44 Release 3.6 with the lock
=============================

Run R44 is ``make signoff`` on a clean clone of commit 7aca3b9, with build
linked to an empty folder, in a place where the sign-off finds the project's
lock beside the clone, so that its lock check runs. 7aca3b9 holds the RTL,
constraints and flow of 0041e96 (run R41); it changes only the testbench
files, one case, the sign-off settings of the extra benches and the targets
that run them.

Why it was run
--------------

Runs R41 to R43 ran on clones with no lock beside them, where the sign-off
reports the lock check as not applicable. CI, which runs where the lock is
found, failed on it at ae354c6, since release 3.6 had changed two locked files,
the top-level testbench and the index of expected files::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 2 of 91 locked files are missing or changed: tests/cases/expected/index.txt, tests/tb/itd_tb.sv

7aca3b9 puts both back to their locked content and moves the steps that
sector_after_full_token_memory needs into a second testbench, written by make
from the locked one and tests/tb/itd_long_tb.patch (Tautog-ITD verification
plan, section The testbench for longer runs).

Result
------

The make call took 68 min 31 s, with at most 25.8 GB of the machine in use.
The three-engine grade's flow (run R45) ran beside its first 5 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   SIGNOFF PASS itd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   eco: build/flow/6_final.def sha256 1d4a92fc2b54b902fac647993e8bf10523bdfca1d78b4e7e5bb7bacaa2d20758, planned base 1d4a92fc2b54b902fac647993e8bf10523bdfca1d78b4e7e5bb7bacaa2d20758
   rerouted: 91 nets rerouted or new
   SIGNOFF PASS itd_metal_eco: 30 passed; not applicable: antenna, levels, faults, record
   own: 0 of 9 checks failed
   views: 0 checks of the views failed
   make: 0 of the fix's own checks, views check and function checks failed

The base's final DEF has the checksum of runs R40 and R41, so the layout is
R41's. The figures of both sign-offs equal R41's to the last digit that
report.json gives: setup at SS / TT / FF +51.4 / +334.4 / +436.5 ps, hold on
the fix +21.0 / +19.0 / +13.0 ps, power at TT 93.57 mW on the fix, static IR
drop 0.78% on VDD, standard-cell area 14,625 um2, mutants 93.3% and 95.0%, 91
nets rerouted. ``--record`` wrote runs/signoff.csv again and it is unchanged,
and the make call left the picture doc/layout.png and the committed views as
they were (the views check compared all 13).

The extra runs at four engines, now on two testbenches:

.. code-block:: text

   make: extra runs at e4 on tests/tb/itd_tb.sv: resyncs_in_detection sectors_after_full_queue resync_pairs_in_detection command_det_reset command_reset_edges command_window
   6 passed, 0 failed
   make: extra runs at e4 on build/tb/itd_long_tb.sv: sector_after_full_token_memory
   sector_after_full_token_memory pass     2.1 s
   1 passed, 0 failed

The own checks on the fix give R41's figures (det_clk skew at SS 29.7 ps,
insertion 305.8 ps, hold margins at FF 14.2 / 72.6 / 18.1 ps, spare reach
20.55 um, 33 spares used), and on the base det_clk skew 29.6 ps and insertion
305.7 ps. The patched copy's bench passed 16 of 16, the locked bench on the
patched RTL failed config_midstream alone, as it must, and the data check
found the regenerated data different from the base's by the port's rule alone.

Release bars
------------

On R44's build, one after the other, ``signoff run signoff/itd_metal_eco.toml
--release --out build/signoff/release_metal_eco`` took 29 min 20 s and
``signoff run signoff/itd.toml --release --out build/signoff/release`` 28 min
54 s, each with a largest process of about 20 GB:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS itd_metal_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS itd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each passes one check more than on R41's build, the lock.

What was not run again
----------------------

The crossing table, the mutant survivors in scratch copies and the DRC draws
with seeds 11 and 12 were run on R41's build and not on this one; the layout
is the same.
