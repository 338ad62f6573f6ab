Runs
====

One row for each run that decided something. Slack is setup at SS with 5% OCV and 30 ps uncertainty, in
ps; hold is the worst of SS and FF. Area is cells, taps and macros in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - trial placement
     - 406d9d4
     - detailed placement, ideal clocks
     - +88.0
     - 0
     - not timed
     - not routed
     - not routed
     - 13,515
     - Trial placement
   * - first route
     - before 1e96923
     - detailed route, does not close
     - +19.9 (global route)
     - 0
     - +4.8 (global route)
     - 0
     - 3,436
     - 14,010
     - Clock tree and first route
   * - routed, M5 kept off the macro pin columns
     - 1e96923
     - detailed route, fill, extracted
     - +41.3
     - 0
     - +5.4
     - 0
     - 0
     - 14,008
     - Clock tree and first route
   * - first sign-off
     - 1e96923
     - GDS, sign-off in full
     - +56.0
     - 0
     - +5.0
     - 0
     - 0
     - 14,008
     - First sign-off run
   * - ports buffered, grid strengthened
     - before 49eb7f9
     - detailed route, fill, extracted
     - +24.8
     - 0
     - +2.6
     - 0
     - 0
     - 13,960
     - Port buffers and a stronger grid
   * - second sign-off
     - 49eb7f9
     - GDS, sign-off in full
     - +37.5
     - 0
     - +3.6
     - 0
     - 0
     - 13,960
     - Port buffers and a stronger grid
   * - outline for 56%, run A
     - before 19cf122
     - detailed route, fill, extracted
     - +29.3
     - 0
     - +3.3
     - 0
     - 0
     - 13,946
     - Outline for 56%
   * - outline for 56%, run C (hold margin, ECO stage repair)
     - 19cf122
     - GDS, sign-off in full
     - +34.3
     - 0
     - +8.7
     - 0
     - 0
     - 14,047
     - Outline for 56%
   * - revision B by ECO
     - 0b1c7c2
     - ECO, detailed route, GDS, sign-off in full
     - +24.3
     - 0
     - +8.7
     - 0
     - 0
     - 14,047
     - Revision B by ECO
   * - release 1.0, both configurations with --release
     - c52809c
     - sign-off in full with the release bars
     - +34.3 (base), +24.3 (revision B)
     - 0
     - +8.7
     - 0
     - 0
     - 14,047
     - Revision B by ECO
