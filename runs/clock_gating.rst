Clock gating builds
===================

Release 1.1 puts integrated clock gates into the lanes, the MAC partition and the top (Clock gating in the
specification). This record covers the builds between the gated RTL and the whole sign-off run, and the
three faults they found. The flop activity behind the plan is in runs/clock_gating_activity.rst.

Gate placement
--------------

The tree builder puts a gate ahead of its own subtree, so its clock pin is early. Built on the gated lane
RTL of 017d2af without flow/clock_gates.tcl, the lane's gates stood where the placer left them, between
their enable logic and their registers, and their clock pins arrived at 74 to 106 ps against 190 to
210 ps at the flops. Setup in the flow fell from +40.5 ps (release 1.0) to +28.0 ps, on a path from
``one_state_cut`` to ``out_state`` inside unit 3, whose ends now sit under two gates. With each gate moved
to the centre of its registers before the tree (40ce36b), the same netlist gave +58.6 ps, a tree of
194.1 to 209.7 ps with 15.6 ps of skew, and the same number of hold buffers (2,245, against 666 in 1.0,
since every stage-to-stage path now crosses two gates' branches).

.. list-table::
   :header-rows: 1

   * - lane at 017d2af, flow
     - setup (ps)
     - hold (ps)
     - hold buffers
   * - release 1.0
     - +40.5
     - +9.2
     - 666
   * - gates where the placer left them
     - +28.0
     - +8.9
     - 2,205
   * - gates at their registers' centre
     - +58.6
     - +8.7
     - 2,245

Lane outline
------------

The first slice built on the gated partitions (run slice 22) left 664 router violations after five
rounds, 152 of them shorts on M6, on a vertical line at x = 156.42 um with more nets than tracks::

  [WARNING DRT-9910] 664 violations are left after 5 rounds; this layout does not close.
    52 at ( 156.42 235.10 ) - ( 156.47 235.47 ): more nets than tracks

That line is the east edge of lanes 0 to 2. The gated lane netlist has no recirculating multiplexers,
so the outline that its utilization target gives had shrunk from the frozen 112.266 um to 111.024 um,
and ``make lane-frozen`` failed on 689 pin lines. The lane now holds its frozen width
(``DIE_WIDTH_UM = 112.266``, 97a46be) as the MAC partition does, its utilization rises from 59.0% to 65%,
and the slice routed with no violation (run slice 23).

RTL check of the MAC partition
------------------------------

A trial sign-off of the MAC partition at 9e7def7 passed 27 checks and failed ``rtl``::

  error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Each entry of the fold queues (``cm_data``, ``io_data``, ``io_ctx``, ``io_length``) and of a stream's two
accumulators had its own gate, so each of these arrays had write ports on several gated clocks, which the
check's reader leaves as a memory it cannot map. At aeb7712 each gated entry has a register of its own
(``g_cm_entry[e].stored`` and the like) and the array is only a wire, as the top's queues already were.
The check then passed (``--only rtl,equiv,structure``, 7 of 7 rtl items, 35 of 21,640 compare points
on random cycles). Stepping B's patch changed only in its line numbers.

Trial sign-off runs
-------------------

Before the whole run, these runs of the sign-off command read the layouts of the working tree. None is
recorded in runs/signoff.csv; each failed the ``record`` check only because its figures differ from
release 1.0's.

.. list-table::
   :header-rows: 1

   * - level and checks
     - tree
     - result
     - setup, hold (ps)
     - power (mW)
   * - lane, every check
     - 7a4949f
     - 28 pass; ``record`` fails
     - +46.3, +7.7
     - 25.70 (1.0: 38.01)
   * - MAC partition, every check
     - 9e7def7
     - 27 pass; ``rtl`` and ``record`` fail
     - +31.9, +9.0
     - 33.47 (1.0: 74.67)
   * - MAC partition, rtl, equiv, structure
     - aeb7712
     - all pass
     -
     -
   * - slice, timing checks
     - 7a4949f
     - all pass, port skew included
     - +26.4, +8.6
     -

The lane's mutants score 96.7% and 95.0%, the MAC partition's 86.7% and 85.0%, against the bars of 85%
and 70%. Coverage is 100% of lines at both.

What was not checked before the whole run: the slice's function, power, IR, DRC and LVS checks, and
stepping B at either level.
