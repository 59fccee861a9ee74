Slow host and the window
========================

Each slice asks for one window grant at a time, so a host at its window limit holds back that slice's snoops to every other host. We measured how much one slow host costs the others with a new bench run, ``test=slowhost``, in four settings of host 0. The RTL is at bcf75f5 (frozen), and the testbench and reference model are those of the change that adds the run, on 73c04de.

The run drives the workload's stream of shared reads of fresh lines, whose evictions make one BISnpInv each, but with every host reading lines of every slice (the workload run keeps each host in one slice). Every eighth request is instead, when its probe line is free, an exclusive read of a probe line that another on-time host owns, eight probe lines in one set of each slice. Such a read waits for exactly one BIRsp from an on-time host, so its time from ``host_req_valid`` to the memory transfer is the latency of a blocked request. The other hosts answer in 480 cycles with a limit of 64. Counts are taken over 9,600 cycles after 4,800 cycles of warm-up, and reads are measured when sent in that window. The run drains, reads every window count back as zero and every limit as written, and passes the bench's online checks.

Commands::

    make bench-slowhost
    # one setting by hand
    build/bench/verilator/Vqsf_top_tb +test=slowhost +slow_delay=1920 +slow_limit=8

``SLOWHOST_RUNS`` in the bench make include holds the four settings (name, host 0's answer delay, host 0's limit). Each run wrote ``BENCH PASS`` and its figures, for example from ``slowhost_slow_answers_limit_8.log``::

    [14735] slow host: slice 0 sent 179 BISnps to the other hosts and 11 to host 0 in 9600 cycles
    [14735] slow host: slice 2 sent 155 BISnps to the other hosts and 9 to host 0 in 9600 cycles
    FIGURE other_bisnp_per_kcycle 71.04
    FIGURE slow_bisnp_per_kcycle 4.17
    FIGURE blocked_latency_mean 4695.4
    FIGURE blocked_latency_worst 7540

Rates are BISnps per 1,000 cycles, summed over the four slices, with the slowest slice's rate for the other hosts beside them.

.. list-table::
   :header-rows: 1

   * - Host 0
     - Other hosts, block
     - Other hosts, slowest slice
     - Host 0
     - Blocked reads
     - Mean (cycles)
     - Worst (cycles)
     - Wall time
   * - On time (480 cycles, limit 64)
     - 358.96
     - 89.69
     - 22.29
     - 226
     - 1,042.2
     - 1,172
     - 3.9 s
   * - Answers in 1,920 cycles, limit 64
     - 307.50
     - 76.67
     - 19.17
     - 192
     - 1,159.0
     - 1,284
     - 7.6 s
   * - Answers in 1,920 cycles, limit 8
     - 71.04
     - 16.15
     - 4.17
     - 34
     - 4,695.4
     - 7,540
     - 3.1 s
   * - Answers in 480 cycles, limit 1
     - 28.44
     - 5.83
     - 2.08
     - 17
     - 12,803.1
     - 15,219
     - 3.2 s

What the figures show:

- With every host on time, the stream keeps the trackers full, as in the workload run. A blocked read then takes about 1,040 cycles. We estimate its own snoop and answer at about 500 of them (480 to answer, plus the grant, the BISnp and BIRsp paths and the replay), so the rest is the wait for a free tracker entry. The bench does not see that wait directly.
- A host that answers four times slower but stays under its limit (about 37 outstanding at 19 BISnps per 1,000 cycles and 1,920 cycles each, an estimate from the figures) costs the others 14% of their rate and 11% of the blocked reads' mean latency. That is through the tracker entries that wait for it, not the window.
- A host at its limit paces the block. Host 0 runs at exactly its limit over its answer time (8 in 1,920 cycles is 4.17 per 1,000, and 1 in 480 is 2.08), and the other hosts get 14 to 17 snoops for each of host 0's, close to the stream's share of one snoop in 16 per host. The other hosts lose 80% of their rate at limit 8 and 92% at limit 1, and their blocked reads wait 4.5 and 12 times as long.

The specification states this as a limit of release 1.0 under Window. The RTL stays as it is for this release.

Weaknesses of the measurement: the window-of-one run measured only 17 blocked reads, and the run's floor for a figure is 10, so its latency figures are rough. The worst latencies include reads that finished while the run drained with no new traffic. Only seed 1 and host 0 as the slow host were run. The run is not in the sign-off bench list, whose design check allows at most 12 runs, all of them now taken.
