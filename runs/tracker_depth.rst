Tracker depth from counted cells
================================

``TRACKER_DEPTH`` is the one sizing parameter, 48 planned and 16 to 64 accepted, to be set so that four placed slices and the spine come nearest 265,000 cells. We synthesized the slice at three depths with the RTL at 5f8be52 (``make slice-synth slice-count``, the depth changed in a scratch copy of the package for 16 and 32), and counted the placed cells of the placement of both levels in ``make ci`` at 48.

.. list-table::
   :header-rows: 1

   * - Depth
     - Slice at synthesis
     - Tracker
     - Pipeline
     - Retry queue
   * - 16
     - 31,092
     - 3,493
     - 6,717
     - 3,325
   * - 32
     - 40,666
     - 6,892
     - 8,667
     - 4,135
   * - 48
     - 51,825
     - 10,699
     - 10,740
     - 4,882

Each entry costs about 650 cells at synthesis across tracker, decision and retry logic, close to the plan's 690. Placement adds scan flops, repair buffers, taps and end caps. We count the placed standard cells without the taps and end caps, since those are physical cells that the plan's size table does not hold.

.. list-table::
   :header-rows: 1

   * - Level at depth 48
     - Placed cells
     - Taps and end caps
   * - ``qsf_slice``
     - 59,217
     - 6,129
   * - ``qsf_top`` spine
     - 28,892
     - 4,705
   * - Block, four slices and the spine
     - 265,760
     - 29,221

At 48 the block has 265,760 placed cells, 0.3% over the plan. A step of one entry moves the block by about 3,200 placed cells, so 47 would be 1% under and 48 stays the nearest. ``TRACKER_DEPTH`` stays 48. Counted with taps, the block would hold 295,000 cells and the nearest depth would be 39; we note this because the specification does not say how physical cells count.

The RTL has changed since 5f8be52 only in retry-list and pipeline fixes, and the count is taken again at every synthesis (``build/qsf_slice/cells_by_unit.txt``).
