Slice, second placement
=======================

The slice RTL at commit ef3ae0e (write stage, queue order, faster snoop
issue) was run through the same flow as the first placement, with the top
behind it (``make slice-place slice-views top-place``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 51c5a79
     - ef3ae0e
   * - cells at synthesis
     - 66,922
     - 67,175
   * - registers
     - 9,277
     - 9,534
   * - u_retry cells
     - 21,299
     - 21,049
   * - placed slice WNS (ps)
     - +32.1
     - +11.5
   * - slice utilization
     - 76.0%
     - 77.6%
   * - placed top WNS (ps)
     - +61.5
     - +69.1

Spreading each pin group over both of its layers in turn (M4 and M6 on the
slice, M5 and M7 on the top), in place of the first layer alone, then gave
+31.8 ps and 77.1% on the slice and +33.6 ps on the top, where the worst path
is now the management unit's error counter inside the spine. The slack of a
netlist moves by some tens of picoseconds between such runs, since synthesis
of the top reads the slice's new view each time.

The worst slice paths are still the victim choice, from
``u_directory.set_data`` to ``u_pipeline.u_lookup.victim_tag``, now with
11.5 ps to spare. Timing-driven placement added 757 um2 (+7.8%).

The same trial outline as before (3,413 sites, 184.3 um, trial settings
outside the repository) placed the slice at 63.0% with +37.0 ps and the top
at +64.8 ps. With this RTL it would need about 30 more sites (1.6 um) to come
within a point of 62%.

Not run: clock tree, hold, routing, the sign-off checks. The slack rests on
placement estimates, an ideal clock and typical-only macro views.
