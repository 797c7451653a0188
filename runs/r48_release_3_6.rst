R48 Release 3.6 at 9e0a850
==========================

Run R48 is ``make signoff`` on a clean clone of commit 9e0a850, with build
linked to an empty folder and the project's lock beside the clone. 9e0a850
differs from 7aca3b9 (run R44) only in the Makefile's rule for the testbench
for longer runs and in ``ci`` making that file before its lanes (run R47). The
Makefile is among every stage's inputs, so the whole flow ran again from
synthesis.

Why it was run
--------------

CI failed on 6962a8b, which holds 7aca3b9's code, on a race between two lanes
that both made build/tb/itd_long_tb.sv (run R47's record). The release is
therefore built from the commit that mends it, and the figures of R44 are not
taken on trust for it.

Result
------

The make call took 68 min 24 s. The three-engine grade's flow (run R49) ran
beside its first 4 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   SIGNOFF PASS itd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   eco: build/flow/6_final.def sha256 1d4a92fc2b54b902fac647993e8bf10523bdfca1d78b4e7e5bb7bacaa2d20758, planned base 1d4a92fc2b54b902fac647993e8bf10523bdfca1d78b4e7e5bb7bacaa2d20758
   rerouted: 91 nets rerouted or new
   figures: ... synth_cells=83363 ... cell_area_um2=14625 ... power_mw=93.57 period_ns=1 setup_slack_ns=0.051392 hold_slack_ns=0.01295 ...
   SIGNOFF PASS itd_metal_eco: 30 passed; not applicable: antenna, levels, faults, record
   own: 0 of 9 checks failed
   views: 0 checks of the views failed
   make: 0 of the fix's own checks, views check and function checks failed

The base's final DEF has the checksum of runs R40, R41 and R44, so the layout
is theirs, and the fix's figures equal R44's: setup slack 51.4 ps, hold slack
13.0 ps, 93.57 mW at TT, 14,625 um2 of standard cells, 91 nets rerouted. The
own checks on the fix give det_clk skew at SS 29.7 ps, insertion 305.8 ps and
spare reach 20.55 um, as in R44. ``--record`` wrote runs/signoff.csv again and
it is unchanged; the picture doc/layout.png and the committed views were left
as they were (``git status`` of the clone was clean after the run).

The extra runs at four engines passed 7 of 7, six on the top-level testbench
and sector_after_full_token_memory (2.4 s) on the testbench for longer runs.
The patched copy's bench passed 16 of 16, and the locked bench on the patched
RTL failed config_midstream alone, on its -16 beats, as it must.

Release bars
------------

On R48's build, one after the other, ``signoff run signoff/itd_metal_eco.toml
--release --out build/signoff/release_metal_eco`` took 47 min 19 s (beside
run R49's sign-off) and ``signoff run signoff/itd.toml --release --out
build/signoff/release`` 31 min 11 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 3 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS itd_metal_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS itd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not run again
----------------------

The crossing table, the mutant survivors in scratch copies and the DRC draws
with seeds 11 and 12 were run on R41's build and not on this one; the layout
is the same.
