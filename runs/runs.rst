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
