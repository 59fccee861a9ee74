Req and RwD heads of one line
=============================

A slice stamps every header on arrival and, each cycle, issues the older of its Req and RwD queue heads (``rwd_older`` in the slice pipeline compares the two 5-bit stamps). A slice receives one header a cycle, so two heads never carry the same stamp. When the Req and RwD FIFO heads of the spine go to one slice in the same cycle, the spine's dispatch sends the RwD header first, and it is then the older one in the slice. The specification's ordering section used to say that RwD goes first for a same-cycle arrival at the slice, which cannot happen, and it now states the older-first rule and why either order is safe for one line.

The new bench run ``test=order`` plays ``tests/cases/order.hex``, which the reference model writes (``make model-cases``). Each case stalls the memory port of one slice, sends twelve uncached reads that fill the port, the skid FIFO and the pipeline, and then a Req and an RwD header of one line 30 cycles apart (or as a same-cycle pair), so that both wait at the slice's input. The port then opens. The model decides the held headers by a new rule (``issue_order``, older head first) and expects the BISnps, the memory headers of the held group in port order, and, in a second step, an exclusive read whose snoops show the directory state that the pair left. There are 14 meetings: a shared read against a write-back both ways in all four slices, the same as a same-cycle pair in all four, an uncached read against an uncached write both ways in two slices each, and an exclusive read against an uncached write both ways.

Commands and results, RTL at bcf75f5 on 73c04de::

    make model-cases                      # order.hex: 43 cases, 715 records; other case files unchanged
    make bench # 12 runs pass, order among them
    run order: 13169 checks, 0 failures, 5796 cycles, 227 memory transfers, 19 BISnps, 1 responses

That the headers really meet was checked once in a scratch copy of the testbench (not kept, because the bench must not reach inside the design), which printed the two heads whenever both were valid for one line at a slice's issue. All 14 meetings were seen, and the older head was taken in each, for example::

    MEET cycle 524 slice 0 line 14b858001050: Req stamp 13, RwD stamp 14, taken Req
    MEET cycle 922 slice 1 line 058d30007851: Req stamp 14, RwD stamp 13, taken RwD
    MEET cycle 2030 slice 0 line 2a7e6801b084: Req stamp 30, RwD stamp 29, taken RwD

The case fails on a wrong order. With the model's rule inverted in a scratch copy (younger head first), the first meeting failed at once, because the write-back then goes ahead of the twelve fillers::

    BENCH FAIL cycle 519: memory header against the model (out of order, ahead of RwD write-back line 14b858001050 host 1 ...): Req uncached read line 208aa0001854 host 14

To see each meeting fail on its own, a second scratch model swapped only the two headers under test, in one meeting at a time. All 14 case files failed at that meeting. The shared-read cases failed on a BISnpData to host 1 that the model did not expect or that never came, the same-cycle pairs on a BISnpInv to host 1 that never came, and the uncached and exclusive cases on the port order, for example::

    BENCH FAIL cycle 540: BISnp against the model (not expected): BISnpData to host 1 line 14b858001050
    BENCH FAIL cycle 3406: memory header against the model (out of order, ahead of RwD uncached write line 27ef600350b9 host 6 ...): Req uncached read line 27ef600350b9 host 7

The sign-off command's design, bench and coverage checks at the top passed with the new run in the list (``signoff run signoff/qsf_top.toml --only design,bench,coverage -j 2``, run in our own build folder)::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 224 s
    PASS  coverage     3 of 3 items passed, 301 s
    bench/runs pass 12 runs (at most 12)
    run/test=order pass BENCH PASS

Coverage stayed at 99.686% of lines and 99.275% of branches, so the case adds no line or branch that the other runs missed. Its value is the checked order. The run also passes in the four-state simulator (``make bench-4state`` with ``BENCH_RUNS=order``). The slice level's sign-off bench was not run.

Not covered: the twelve fillers rest on the present depths of the port, skid FIFO and pipeline. If those grow, the pair may no longer meet, and the case would still pass without testing the rule. Only the scratch monitor shows the meeting. A head that is held back by the set interlock, an overflow turn or a waiting replay, which lets the younger head go, is not part of this case.
