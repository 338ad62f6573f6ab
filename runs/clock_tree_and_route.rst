Clock tree and first route
==========================

The placed design was taken through the clock tree, global and detailed routing at 1.0 GHz, with setup
repaired at SS and hold at SS and FF in one session. Three runs decided the clock tree and one the router's
access to the macro pins.

Clock tree
----------

The tree was built with the macros' clock pins taken off ``core_clk``, so that the tree builder would not
give them a tree of their own. Each macro was then given a buffer beside its clock pins, fed from the tap of
the register tree whose arrival comes nearest 45 ps ahead of the register mean.

The first tries picked taps by a fixed guess of the buffer's delay and missed by 20 to 68 ps, because a
``BUFx4`` driving the two 25 fF clock pins at SS takes 124 ps with a 200 ps edge. The buffers are now
``BUFx10`` to ``BUFx16f``, and each tap is chosen by the delay that the previous try measured.

Setup repair then moved the latest registers from 337 to 362 ps (mean 328 to 336 ps), and with the macros
placed against the old mean all sinks spread over 83 ps. Two causes were found in the log:

- setup repair changes the tree a little when it may, which ``-skip_last_gasp`` stops;
- the macro buffers load their taps, and three macros on one leaf net put the bank 3 update registers
  22 ps late.

The fix hangs the macros after the first setup repair, evens the tree out once more with the macros on it,
and sizes the macro buffers again for the new mean.

.. list-table::
   :header-rows: 1

   * - run (SS, estimated wires)
     - registers (ps)
     - register mean
     - macros (ps)
     - all sinks
   * - macros hung before repair
     - 319 to 362
     - 336.0
     - 279 to 303
     - 82.9
   * - repair keeps the tree
     - 319 to 361
     - 335.8
     - 279 to 297
     - 82.0
   * - tree evened out after the macros
     - 329 to 356
     - 345.4
     - 296 to 315
     - 59.7

The second pass pulls the macros back towards the registers, so they lead the mean by 31 to 49 ps instead
of 45, and buffer sizes alone could not restore it. The ``cfg_clk`` tree (55 registers) came out at 133 ps
against 328 ps for ``core_clk``. Nine ``BUFx2`` at its root bring it to 339 ps against 328 ps at the 93
crossing ``core_clk`` registers.

Macro pin access
----------------

The first detailed route ended with 3,436 violations after 7 rounds, all in three columns at x = 66.1, 100.2
and 116.6 um:

.. code-block:: text

   Metal Spacing M4  1731    Short M4  779    Lef58EolKeepOut M4  511    Lef58EolKeepOut M5  176

These are the pin edges of the C0, C1 and queue macros, which stand unmirrored with their pins on the
west edge. Their x positions are multiples of 0.432 um, so the 24 nm pin column lies exactly on an M5 track
(0.012 + 0.048k um), and the router reached every pin by a via from M5 stacked in one column. The pins of
the mirrored T0 and T1 macros fall between M5 tracks and were reached along M4 without a fault. An M5
obstruction 60 nm either side of each macro's pin column now leaves all pins to M4, and the route closes
with no violation in 7 rounds.

.. list-table::
   :header-rows: 1

   * - run
     - router violations
     - detailed route (s)
   * - pin columns open to M5
     - 3,436 (does not close)
     - 56
   * - M5 obstruction over the pin columns
     - 0
     - 15

Extraction
----------

The first report after routing showed a ``core_clk`` insertion of 204 ps, with ``cfg_clk`` 92 ps late and
hold failing by 50 ps. After ``extract_parasitics`` the timer sees no wires until they come back through
SPEF (the tools' notes give the message), and our skew script under OpenROAD read the design the same way
at first. With ``write_spef`` and ``read_spef`` the routed insertion is 317 ps (322 ps in OpenROAD) and hold is
met. The sign-off's slack check, on its own extraction, passed all 36 items on this layout.

What was not checked here: the balance of ``cfg_clk`` is judged at SS only, and the macro lead at FF (14 to
34 ps in OpenROAD) was not tuned.
