R31 Continuous integration with the fix's checks
================================================

Run R31 is ``.ci/run`` on a clean clone of commit b533ce5 with an empty HOME, on
an otherwise idle machine, before the release build of run R30 began. The
later commits change only run records and documents. ``make ci`` now has a
seventh kind of step, ``metal-eco``, which runs the fix's function on the
patched copy: the sign-off's design and bench checks of
signoff/itd_metal_eco.toml (14 and 18 items), the data comparison with its
three bad inputs, the patched output_stage bench and its failing run on release
3.2's RTL, and every run of the copied testbench.

The run passed in 11 min 20 s (``make ci`` 675 s), within the 20-minute aim.
The step table at the end of the log:

.. code-block:: text

   time: units/sample_buffer             340 s
   time: function                        466 s
   time: bad-inputs                      139 s
   time: early                           341 s
   time: metal-eco                       236 s
   time: parser-mutants                  674 s
   time: ci                              675 s

The new step runs in a slot of its own beside the others and ends long before
the parser mutants, which still set the length of the run. The metal-eco step's
own lines::

   make: units, output_stage: all passed
   make: units, bad input release 3.2's RTL: caught, 62068 errors
   make: 0 of the fix's 4 function steps failed

Not run in CI: the fix's layout stages, its coverage and mutants (they run in
make signoff), the locked bench on the patched RTL and the copy's model tests.
