HFU runs
========

One row per run that decided something. Slack is setup at the slow corner with placement parasitics, clocks ideal.
Overflow is the global router's total after placement. No run has reached detailed routing, so hold, DRC counts and
routed figures are not available yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - 6e74d21
     - synthesis, ``LANES`` 4 and 2
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 709,431 (``LANES`` = 4)
     - r01_first_synthesis.rst
   * - 02a
     - f3f3c14 with a 50 um stack channel
     - global placement, electrical repair
     - -4.290
     - -2,376
     - not timed
     - 2,236
     - none
     - 755,400 after scan
     - r02_first_placement.rst
   * - 02b
     - f3f3c14
     - global placement, electrical and setup repair
     - -0.830
     - -12.7
     - not timed
     - not recorded
     - none
     - 755,471 after scan
     - r02_first_placement.rst
   * - 02c
     - 592d266
     - global placement, electrical and setup repair
     - -0.118
     - -3.59
     - not timed
     - 373
     - none
     - 755,471 after scan
     - r02_first_placement.rst
