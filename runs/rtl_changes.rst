RTL changes of the first full pass, and RTL freeze
==================================================

The first full pass took the first full-size netlist, until then only
placed, through every stage at both levels. These are the RTL changes made from the trial
netlist's placement runs on, each with the lines of the run or report that
asked for it, in the order they landed. The reasons are quoted from the
commit messages and the run records named.
RTL freeze is declared at the last of them (README, status); after it, an RTL
change needs a reason from a report, a review or a failing test, written in
its commit and in a record here.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - What asked for it
   * - 783983d
     - Slice: directory write stage, issue of the older of the Req and RwD
       heads by arrival stamp, overflow turn by state, faster snoop issue
     - bench run ``test=directed``: the checks ``list_order`` (a later RwD
       header passed queued Req headers) and ``r1_offset_3`` (a header that
       joined the overflow list in the cycle its entry freed waited for
       ever); bench run ``test=workload``: 128 cycles for 96 requests to
       alternating banks, and 93.96 BISnps per thousand cycles
   * - f6a7ac2
     - Retry queue: one pop and one append a cycle share one link read and
       one link write
     - slice synthesis (``slice-third-placement``): the retry queue at 40,462
       of the slice's 97,071 cells in a quick mapping
   * - 8b8089b
     - Slice overflow list: free entries reserved for it while it holds a
       request; the node behind its head read while the head is decided
     - bench run ``test=workload``: an entry freed under load taken again
       14.2 cycles later on average; the protocol model notes (rule 3)
   * - 7c3f2c9
     - Retry queue: the list-empty test of the appended list stays in range
       at every tracker depth
     - the tracker-depth synthesis runs at depths 16 and 32
       (``tracker-depth``)
   * - 2cc99f7
     - Slice priority choices through a log-depth lowest-bit finder; the
       snoop choice registered
     - quick mapping at the SS corner: the snoop choice through the
       to-snoop update at 1,396 ps against the 833 ps period
   * - 16bd2f4
     - Protocol assertions armed only once reset has been seen low, by a
       flag under ``ifndef SYNTHESIS``
     - slice sign-off, gatesim, every one of its 20 runs: ``qsf_spine_dispatch:
       slice 0 returned too many Req credits`` at time 0 (the all-ones start);
       ``make bench-4state``: the window bound assertion in the first cycles
   * - 9e699db
     - The same flag without the ``ifndef SYNTHESIS``: only the assertions
       read it, so synthesis leaves it out, and both levels' synthesized
       netlists are the same, byte for byte, as with the switch
     - slice sign-off, design: ``fail rtl/tool_switches: 8 places where one
       tool reads other code than another, assertions aside``
       (``rtl/slice/qsf_slice_bisnp_out.sv:69`` and seven more)
   * - bcf75f5
     - The flag also disarms while ``scan_en`` is high and arms again after
       four cycles in a row of ``rst_n`` low; the nine modules with
       assertions that had no ``scan_en`` take it as an input that only the
       assertions read. The bench's reset test shifts scan only once the
       block's reset stage has taken ``rst_n`` (a bench change). Both levels'
       synthesized netlists are again the same, byte for byte.
     - slice sign-off, gatesim: ``fail final/test=reset: fails from seed1,
       seed2, seed3, ones: qsf_spine_dispatch: slice 0 returned too many Req
       credits``; top sign-off, gatesim: ``fail final/test=reset: ...
       qsf_slice_window: grant without a request``. A rebuilt copy of the
       sign-off's gate simulation showed the slice netlist's outputs change
       in the cycle after the bench raised ``scan_en``, three cycles before
       the spine's reset stage had taken ``rst_n``

The last two change no gate: the synthesized netlists were compared by md5
with those of the RTL before them, at both levels, and were equal.

RTL freeze
----------

RTL freeze is declared at bcf75f5. The whole sign-off runs of both levels
recorded in ``first-full-pass`` ran on this RTL.
