RTL freeze
==========

The RTL is frozen at commit 406d9d4, the last commit that changed ``rtl/``. From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit message.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis, buffers and ties aside
     - 47,419 (``COALESCE_ENTRIES`` = 9)
   * - flops, clock gates, macros
     - 11,362, 181, 18
   * - cell area at synthesis
     - 7,000 um2 (7,931 um2 with every flop at its scan twin's area)
   * - macro area
     - 5,056 um2
   * - core for 56% after layout at 1.6:1
     - 125.7 x 203.0 um (die 126.8 x 204.1 um)

The core comes from the scan cell area grown by 12% for repair, hold buffers and the clock tree, plus
220 um2 of taps and the macros, over 56%. The routed design of the first sign-off run is 54.9% full on this
core, so the 12% allowance was close to what layout added.

At freeze the bench's twelve runs pass on the RTL and on the synthesized and routed netlists from three
random starts and from all ones, coverage is above 90% of lines and branches, and the mutant check catches
30 of 30 mutants over all modules and 18 of 20 in control logic.
