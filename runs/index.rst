Runs
====

One row per flow run that decided something. Slack is the worst of the three modes at the slow corner (setup) and
the fast corner (hold), in ns. Area is the core outline. The record of each run gives its commands, the tool's own
lines and what followed from it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - core um
     - record
   * - first placement, one tracker
     - be761fd
     - detailed placement
     - -0.812 (wide)
     - -70.9
     - -0.186
     - not run
     - not run
     - 1,897 x 1,266
     - place_trackers1.rst
   * - placement with setup repair, one tracker
     - 3ab93d0
     - detailed placement
     - -0.016 (wide)
     - -0.018
     - -0.255
     - not run
     - not run
     - 1,897 x 1,266
     - place_trackers1.rst
