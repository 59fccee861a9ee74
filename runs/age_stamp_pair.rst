Age stamp of two allocations decided back to back
=================================================

The interface specification's Victim choice said that the new way records the allocation counter's value before the step, which reads as if every allocation of a slice records its own stamp. In the RTL the new way's stamp is the allocation counter register as the check stage sees it (``new_line_entry`` in ``qsf_slice_decide``), registered with the decision at edge 7, and the register steps when an allocation leaves the decision register (``execute && decision_age_step`` in ``qsf_slice_pipeline``), which is the same edge. An allocation decided in the cycle after another therefore records that one's stamp. One counter wrap later such a way can tie with a way that the old text makes one step older, and the lowest way wins the tie.

What was run
------------

A one-off probe, not kept as a test: a case file written by a scratch script through the reference model's case classes (``Suite``, ``Case``, ``enable``, ``line``), played by the testbench binary of the third pass's top sign-off run (RTL of afcbaf5, ``+test=directed +cases=FILE +period_ns=0.769``). All requests are shared reads to slice 3 on an enabled block with no host held:

1. host 1 to set 20 (counter 0 to 1);
2. host 6 to set 87 and host 5 to set 261 in one step, one cycle apart (line 073188002417 takes way 0 of set 261);
3. fourteen reads to sets 21 to 34, one a step (counter to 17);
4. seven reads to set 261, one a step, host 6 first and then hosts 8 to 13 (ways 1 to 7, stamps 1 to 7);
5. host 6 to a new line of set 261, which needs a victim with the counter at 8.

The reference model counts every allocation, so it stamps way 0 with 2, and expects the BISnpInv to way 1's sharer, host 6. A second file, the same but with the two reads of item 2 in separate steps, is the control.

Results
-------

The traced lines of item 2 were sent at cycles 419 and 420 and taken by the memory port at 429 and 430, ten cycles each, so they were decided in consecutive cycles. The victim choice then went to way 0::

    together: BENCH FAIL cycle 1962: BISnp against the model (not expected):  BISnpInv to host 5 line 073188002417
              BENCH FAIL cycle 9944: case victim: step 25 incomplete after 8000 cycles
              run directed: 93286 checks, 2 failures, 10249 cycles, 25 memory transfers, 1 BISnps, 2 responses
    apart:    run directed: 14508 checks, 0 failures, 2387 cycles, 25 memory transfers, 1 BISnps, 2 responses
              BENCH PASS

The second failure follows from the first: the step waits for the BISnp answer that the model expected from host 6. With the reads apart, block and model agree on host 6, so the difference is the stamp of the back-to-back pair alone.

What followed
-------------

Victim choice now states that the new way records the counter as its decision is registered (edge 7), which does not yet count an allocation that leaves the decision register at that edge, so an allocation decided directly after another records the same stamp. The block's behaviour is unchanged: the requirements leave the victim policy to the design, and coherence, progress and throughput do not depend on which of two tied ways goes.

The comment at the reference model's victim choice now says that the model counts every allocation and does not catch such a tie. The model's code is unchanged and ``make model-cases`` writes the same case files. The committed case files pass on the block, so none of them reaches a choice that such a tie changes. No model change, new test or layout run was made; the model's difference is listed among the open items in the README.
