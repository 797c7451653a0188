R06 Trial whole sign-offs during closure
========================================

Run R06 is two whole sign-offs, ``signoff run signoff/itd.toml``, on working
builds while the closure fixes went in, to see each fix at sign-off before the
clean run R07. Their build folders and logs were not kept; the figures below
were read off the summaries of the two runs when they ended.

.. list-table::
   :header-rows: 1

   * - Trial
     - Source
     - Verdict
     - Figures
   * - 1
     - c8dabf0: the hold repair on extracted routes and the 20 ps pad on the
       east outputs, RTL of the freeze (a4e3b43)
     - every check passed but the record check, which failed because the
       recorded figures had changed, as expected; goals open
     - setup at SS +59.1 ps, hold at FF +11.8 ps (R05: +3.3 ps), 95.78 mW
   * - 2
     - the RTL of b8353bd (det reset through a fab_clk register, cmd_ready
       from its copy, the window split by long division) on the back end of
       c8dabf0, before every input port got its buffer at the pin
     - 27 checks passed; rebuilt failed because the committed hand-off
       views were those of the old layout, record failed as in trial 1, goals
       open
     - 71,440 synthesized cells, 11,770 um2 of cells, setup at SS +62.1 ps,
       94.91 mW

Trial 1 showed that the second hold repair on extracted routes closes the FF
hold of the sample memories' write-data inputs at sign-off. Trial 2 showed the
RTL changes of the closure at sign-off. Neither is a clean run: both reused
stages of earlier builds.
