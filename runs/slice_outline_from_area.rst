Slice outline from the placed area
==================================

The slice's retry-queue and pipeline changes after f6a7ac2 (log-depth priority choices, registered snoop choice) grew its placed cell area, and ``make ci`` at c316970 stopped in the floorplan check:

.. code-block:: text

   check_floorplan: qsf_slice: utilization 63.43% (8853 of 13956 um2 free)
   check_floorplan: qsf_slice: MISS utilization: utilization 63.43% is not within 1.0 of 62.0%

At 62% the 8,853 um2 of placed standard cells need 14,279 um2 of free area, 323 um2 more than the 167.0 um outline gives. Over 652 rows that is 34 sites of 0.054 um, so the slice became 3,127 sites (168.86 um) wide and the die 7,366 sites (397.76 um), with the spine and the strips unchanged. The macros keep their places against the west edge, so the extra width goes to the logic region between the directory columns and the pins. The bump array did not change.

.. list-table::
   :header-rows: 1

   * - Commit
     - Slice outline
     - Utilization
     - Slice WNS after placement repair
     - Top WNS after placement repair
   * - c316970
     - 167.02 x 176.04 um
     - 63.43%
     - not read (the check stopped the run)
     - not read
   * - 830e166
     - 168.86 x 176.04 um
     - 61.62%
     - 0 ps (-101.6 ps after global placement, before repair)
     - 0 ps

Both runs are ``make ci`` on a clean checkout, four threads. Timing is at the slow corner with an ideal clock and placement estimates, so it is an estimate, and hold was not judged.
