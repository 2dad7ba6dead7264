Whole sign-off at d86cb45
=========================

Every level of both steppings was rebuilt from a clean clone of d86cb45, with an empty build folder and
an empty HOME, and signed off in one run::

  make signoff SIGNOFF_LOCK=/var/cache/khatanga/signoff.lock THREADS=8 CPUS=0-7 \
      SIGNOFF_THREADS=8 CHECK_THREADS=4 CHECK_CPUS=10-13

The run recorded its figures into runs/signoff.csv (``--record``), which is committed from it. The
clone had no lock folder beside it, so the command's ``lock`` check reads N/A in every level; ``signoff
lock`` in the working tree passed at d536cbd, and CI runs it on every landing.

First attempt
-------------

The same command at 684f931 was stopped after the slice's build, whose routed check (``make
slice-check-route``) found setup at -37.5 ps on ``scan_out[8]``. With the MAC partition rebuilt from the io queue's new RTL, its
chain 0 ended on a flop that drove three loads and a ``BUFx2`` across the partition, and the view's
clock-to-output from ``core_clk`` to ``scan_out[0]`` rose from about 306 to 380 ps. The slice adds
204 ps of buffered wire from the MAC partition's pin to its south-edge port, which the MAC partition's
budget of 296 ps outside left out. At d86cb45 the MAC partition's SDC gives its scan outputs 500 ps
outside (the slice's 296 ps and that wire), the flow repaired the chain's end (``BUFx3``, the flop's
other loads moved off), and the slice's trial build closed at +16.9 ps. That run was stopped and is not
used.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, SS (ps)
     - hold, FF (ps)
     - power (mW)
     - IR drop, VDD and VSS
     - time (s)
   * - ``lane``
     - SIGNOFF PASS, 27 checks
     - +58.7
     - +8.6
     - 38.0
     - 0.36%, 0.40%
     - 574
   * - ``mac``
     - SIGNOFF PASS, 27 checks
     - +36.5
     - +8.6
     - 74.7
     - 0.55%, 0.52%
     - 932
   * - ``mac_b``
     - SIGNOFF PASS, 28 checks
     - +36.7
     - +7.6
     - 82.6
     - 0.55%, 0.52%
     - 1,121
   * - ``slice``
     - SIGNOFF OPEN, 27 checks pass, ``ir`` open
     - +20.8
     - +10.1
     - 328.4
     - 3.50%, 3.66% in the command's model
     - 3,259
   * - ``slice_b``
     - SIGNOFF OPEN, 28 checks pass, ``ir`` open
     - +42.8
     - +8.4
     - 337.6
     - 3.50%, 3.66% in the command's model
     - 3,629

The run names are those of runs/runs.rst: lane 8, mac 9, mac_b 3, slice 21 and slice_b 4. Each slice's
``ir`` item is the ``tool:`` row of signoff/pending: the command hangs each partition's current on one
node at its centre column. On the same databases ``make slice-ir`` reads 1.34% on VDD and 1.37% on VSS,
and ``make slice_b-ir`` 1.25% and 1.22%. The slice's worst setup path runs from the MAC partition's
``cm_iss_valid`` into the cache-mem fetch (``u_core.u_cm_fetch.data_write[10]``), and its worst
``mesh_clk`` path keeps +85.1 ps. Stepping B's slice meets its own goal of no io fold waits (0 cycles,
where stepping A's shows 4) with 995 beats per 1000 cycles and a cache-mem latency of 5 cycles.

Excerpt of the slice's report::

  PASS  slack        39 of 39 items passed, 255 s
  PASS  gatesim      24 of 24 items passed, 1100 s
  PASS  power        5 of 5 items passed, 1232 s
  PASS  routing      5 of 5 items passed, 1343 s
  PASS  lvs          7 of 7 items passed, 1386 s
  OPEN  ir           0 of 2 items passed, 1644 s
          fail drop/VDD: 3.5036 % (at most 2), 24.5 mV at u_lane3 (343.299, 213.621) [open: tool: ...]
          fail drop/VSS: 3.661 % (at most 2), 25.6 mV at u_lane3 (343.299, 213.237) [open: tool: ...]
  PASS  mutants      2 of 2 items passed, 2375 s
  PASS  drc          3 of 3 items passed, 3250 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF OPEN slice (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, final netlists
     - pass at lane (4,246 cycles), MAC partition (6,502) and slice
   * - SLVT share
     - lane 0.3%, MAC partition 0.5%, slice top 21.3%, whole slice 7.6%
   * - flat timing
     - pass, +28.6 ps setup at SS and +8.6 ps hold at FF in stepping A, +16.7 ps and +7.6 ps in
       stepping B
   * - the top's IR drop
     - pass, 1.34% VDD and 1.37% VSS in stepping A, 1.25% and 1.22% in stepping B
   * - feed points
     - pass at both slices
   * - frozen outline, pins and macros; routed layout
     - pass at every level
   * - four-state reset
     - pass

``make signoff`` does not run the scan shift and SLVT checks on stepping B's layouts, so we ran them
after it in the same checkout (``make slice_b-scan slice_b-vt``): the shift passes through every chain of
stepping B's slice with its partitions, and SLVT is 0.7% of the MAC partition's cells, 19.6% of the top's
and 6.3% of the whole slice's. Every step of the run passed (build/signoff/summary.txt); the builds took 14 minutes and the five sign-off runs 2 hours
39 minutes one after another.

Hand-off views
--------------

``make handoff`` first ran in the same checkout at d86cb45 and wrote every view of both steppings, but
its check could not read a port arc, since none of the flat timing's worst setup paths ended at an output
port. At 5da2ea6 the flat timing writes its worst paths to output ports in a section of their own. We
brought the checkout to 815c7a1, where every design file equals d86cb45's and no stage of the flow
reran, ran ``make flat-timing`` for both steppings again (the same slack) and ``make handoff`` (3 minutes
54 seconds on four cores). Its manifest names 815c7a1, clean, and each level's run of d86cb45 with the
same DEF and GDS. The check failed on stepping A's slice: the worst setup path to an output port in the
flat timing is ``apb_clk`` to ``apb_prdata[31]``, 1,047.9 ps through 21 buffers, and the slice's slow Liberty
view gives 1,037.0 ps for that arc after the same 5% derate, 10.96 ps short against the check's 10 ps.
Stepping B's arc (``apb_clk`` to ``apb_prdata[16]``) differs by 4.75 ps, and every written SDC gave
the flow's slack in every path group. A session on the same database, the view's constraints and the handed-off slow SPEF times that path at
1,048.0 ps from the clock pin, as the flat timing does, so the difference lies in the timing model's
arc itself: 987.6 ps before the check's 5% derate against the timer's 998.1 ps, 1.0% short on a path of
21 buffers. The item stands in signoff/pending as ``handoff-check``; no change was made to the views or
the check.

CI
--

``.ci/run`` on a clean clone of 415122f with an empty HOME and the four CPU sets side by side took 841
seconds, 40 steps passed and none failed (the slice's bench alone 739 s on four cores). Step by step at
613a3c8 it had taken 2,178 seconds.
