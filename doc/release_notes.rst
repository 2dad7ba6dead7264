Release notes
=============

Version 1.3
-----------

Version 1.3 of Khatanga-IDE is the design at commit bef56a7, in both steppings. It mends two faults of
the MAC partition's fold side and changes no pin, outline or port budget. The faults, the tests that
showed them and the mend are in runs/fold_rekey_tests.rst, and the change list of the specification
gives the reason. Release 1.2 still builds from 72a7174.

What changed
~~~~~~~~~~~~

* The MAC partition's cache-mem fold queue holds eight blocks: a head register that feeds the GHASH
  engine from flops and seven entries behind it with one-hot pointers. Every push is written, also in
  the cycle in which the head is taken from a full queue. Before, a rekey at an epoch boundary under
  full-rate cache-mem left three cycles without a fold operation, which filled the four-entry queue,
  and a block pushed into it was dropped while a stale one was folded twice, so an epoch's tag came
  out wrong or the epoch never closed.
* A context read ahead becomes current at the join of the epoch before it, so a context change costs
  no cycle beyond the join.
* A key load's H squared comes from an XOR network on H, since squaring in GF(2^128) is linear, and no
  longer waits for an engine cycle free of cache-mem. A load ends within 127 cycles of ``KEY_CMD`` at
  worst (76 measured under full-rate cache-mem) against the specification's 200; before, it could stay
  busy for hundreds of cycles.
* Power and IR drop are measured at SS, 0.63 V, 100 C at every level, the corner of the specification's
  targets, instead of the command's typical default, and the project's own IR check runs at 0.63 V.
* The whole run also runs the four-state check and the MAC unit bench on stepping B's tree, and CI
  runs stepping B's benches and lays out stepping B's MAC partition and slice through detailed routing.

Open in 1.3
~~~~~~~~~~~

The second whole run at 57262f5 (runs/signoff_whole_1_3.rst, Second whole run) gives SIGNOFF PASS at
the lane and both MAC partitions, and SIGNOFF OPEN at the slice. Stepping B's slice gives SIGNOFF OPEN on the same ``tool:`` IR rows alone. **Release 1.3 is not
signed off.** Open:

* The top's IR drop in the command's model at SS: 2.69% VDD and 2.81% VSS at stepping A's slice
  (2.69% and 2.81% at stepping B's), on ``tool:`` rows. Our own check reads 0.95% and 0.86% (0.95% and 1.15%).
* Global-route overflow: slice 96 tracks, stepping B's slice 54, stepping B's MAC partition 1,870.
  Detailed routing leaves no violation at any level. A lower placement density at stepping B's MAC
  partition gave 183 tracks at global route and awaits a routed run (runs/partition_overflow.rst).
* Hand-off views were not written again for 1.3.

Version 1.2
-----------

Version 1.2 of Khatanga-IDE is the design at commit 72a7174, in both steppings. It rebuilds the clock
trees through release 1.1's clock gates and changes no function, cycle count, pin or outline. Release
1.1 still builds from aeb7712 and release 1.0 from d86cb45. The measurements behind it are in
runs/clock_tree_hold.rst, the trials in runs/clock_tree_build.rst and the plan in the specification
(Clock trees through the gates), reviewed as in doc/design_review.rst (Clock tree review).

One whole ``make signoff`` with ``--record`` judged it, from a clean checkout of 72a7174 with an empty
build folder (runs/signoff_whole_1_2.rst). The lane and both MAC partitions give SIGNOFF PASS (28
checks, and 29 at stepping B's), and both slices SIGNOFF OPEN (28 checks pass in stepping A, 29 in stepping B) with one open item each: the
top's IR drop in the command's model of a partition's current, listed against the command as in
release 1.1. **Release 1.2 is not signed off.** The slices' mutant check passes at 26 of 30 in both
steppings with the extra bench, every project check passes in both steppings, and ``make handoff``
and its check ran on the run's folders.

What changed
~~~~~~~~~~~~

* Each level's scan chains keep the registers of one gate, or of one gate copy, together, so that a
  shift hop between them shares the gate's clock path. Those hops made most of release 1.1's hold
  buffers.
* The lane's gates are split after global placement into copies that drive 8 to 32 nearby registers
  directly, as leaves of the register tree, with ``scan_en`` as every copy's test enable.
* The MAC partition's and the top's gates stay whole, with a branch of the tree behind each, because
  their groups load in a few percent of the cycles and copies cost the MAC partition 1.0 to 2.3 mW in
  every trial. Mesh stage 1's gate is split, so that its copies hang on the ``mesh_clk`` tree beside
  stage 2's registers.
* Each memory clock pin gets a buffer of its own behind its gate. The skew bound is 15 ps.
* The hold cells ``HB1xp67`` to ``HB4xp67`` are freed for hold repair (at the slice for the tree step's
  repair alone). The partitions' output port buffers stay ``BUFx2`` and are kept from the repairs,
  which had sized them down to ``HB1xp67`` (6ca3a5f).
* Equivalence takes each gate copy back into its gate once its clock, enable and test enable trace to
  the gate's, and stops on any other copy.
* Utilization is measured alike at every level (``make utilization``, runs/utilization.rst). The
  README's release 1.1 row had compared ``flow/check_layout.py``'s figure with the sign-off report's,
  which counts the memories as used; measured alike the MAC partition went from 40.9% to 39.7%.

Releases 1.1 and 1.2 side by side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures are those of its third whole run at 31650d9, release 1.2's those of the whole run
at 72a7174. Hold buffers are the ``hold<N>`` cells of the final DEF, with release 1.0's count from its
rebuild at d86cb45 (runs/clock_tree_hold.rst). Cell area is the sign-off command's ``cell_area_um2``, utilization that of
``make utilization``, and overflow the flow's final global-route congestion report.

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers, 1.0 / 1.1 / 1.2
     - setup, SS (ps), 1.1 / 1.2
     - hold, FF (ps), 1.1 / 1.2
     - power (mW), 1.1 / 1.2
     - cell area (um2), 1.1 / 1.2
     - utilization, 1.1 / 1.2
     - overflow, 1.1 / 1.2
   * - ``lane``
     - 872 / 2,945 / 920
     - +46.3 / +49.2
     - +7.7 / +10.3
     - 25.70 / 25.57
     - 3,818.1 / 3,651.8
     - 62.7% / 60.0%
     - 2 / 3
   * - ``mac``
     - 2,289 / 5,211 / 2,754
     - +22.4 / +34.0
     - +8.7 / +9.8
     - 33.63 / 33.26
     - 7,770.0 / 7,501.6
     - 39.7% / 38.4%
     - 31 / 29
   * - ``mac_b``
     - 2,792 / 5,953 / 3,353
     - +29.3 / +15.2
     - +8.5 / +9.5
     - 32.51 / 32.33
     - 11,010.5 / 10,722.7
     - 56.1% / 54.6%
     - 179 / 135
   * - ``slice``
     - 5,586 / 13,656 / 6,027
     - +12.8 / +26.2
     - +8.3 / +9.6
     - 182.24 / 180.23
     - 10,731.9 / 10,000.5
     - 18.1% / 16.9%
     - 69 / 78
   * - ``slice_b``
     - 4,848 / 15,939 / 6,037
     - +30.0 / +23.7
     - +9.5 / +8.5
     - 184.24 / 181.37
     - 10,932.4 / 10,031.4
     - 18.4% / 16.9%
     - 123 / 112
   * - flat timing, A
     -
     - +13.3 / +25.6
     - +7.7 / +8.6
     -
     -
     -
     -
   * - flat timing, B
     -
     - +10.9 / +14.8
     - +7.7 / +8.5
     -
     -
     -
     -

The slices' power is the whole slice's at the bench's workload; their cell area and utilization are
the top's own. Stepping B's MAC partition is measured inside its own outline.

Targets
~~~~~~~

Each target of the release, on the final layouts of the run, in both steppings:

.. list-table::
   :header-rows: 1

   * - target
     - result
     - what limits it, and the attempts
   * - hold buffers at most 1.25 times release 1.0's at each level
     - met at every level: lane 920 (at most 1,090), MAC 2,754 (2,861), stepping B's 3,353 (3,490),
       slice 6,027 (6,982), stepping B's 6,037 (6,060)
     -
   * - the lane's cell area at most release 1.0's 3,686.1 um2, and no level's above its 1.1 figure
     - met: lane 3,651.8 um2; every level below its 1.1 figure
     -
   * - ``mesh_clk`` setup at least +70 ps at SS, with stage 1's and stage 2's arrivals within 10 ps
     - arrivals met (every mesh register within 4.4 ps of the mean in stepping A, 2.9 ps in
       B); setup missed: +56.3 ps in stepping A, +66.9 ps in stepping B
     - The enable of mesh stage 1's gate copies, fanned out from the port ``mesh_in_valid`` to every
       copy, whose clock comes before its registers'. Attempts: copies as leaves of the ``mesh_clk``
       tree beside stage 2 (slice 27 and 28, +20.2 ps, then limited by the bus); output port buffers
       fixed (slice 29, +56.3 ps); stage 2's leaves delayed to their stage 1 partners (no leaf needed it
       at the tree, taken out); parts of a load of 48 in place of 24 (slice 30, +82.4 ps at sign-off,
       after the run had started, so not in this release; not built in stepping B).
   * - no level's setup or hold slack below its 1.1 figure
     - met at the lane, the MAC partition and the slice; missed at stepping B's MAC
       partition (setup +15.2 against +29.3 ps), and at stepping B's slice (setup +23.7 against +30.0 ps, hold +8.5 against +9.5 ps)
     - Stepping B's MAC partition: the key store's read (``rd_out`` on a 47 fF wire to three loads)
       into ``u_control.load_state``, with the memory's clock behind its gate and ``BUFx12f`` 11 ps
       later than in 1.1, since the builder pads the trunk to the memory's gate to hold the 15 ps skew
       bound. Attempts: the settings of 2f07e1b (+19.1 ps) and the port buffer fix (+15.2 ps), which
       did not aim at this path; after the run, 15 ps of setup kept in the routed ECO (mac_b 11,
       +22.9 ps), release 1.1's skew bound of 30 ps (mac_b 12, +28.9 ps) and both, with 30 ps kept
       (mac_b 13, +36.7 ps and +9.3 ps, 3,243 hold buffers, 32.28 mW, clocks passed), which meets
       every target of the level but was not in the whole run.
       Stepping B's slice: its setup on the MAC partition's ``cm_iss_valid`` (500.7 ps from the
       partition's clock pin in its view) into ``u_core.u_issue``; its hold on a scan hop in the egress
       (``ct_out_len[0]`` into ``ct_out_hdr[91]``), where the routed ECO keeps 5 ps and the top has 23
       hold buffers left under its target. Attempts: the port buffer fix (+9.0 to +23.7 ps setup,
       +7.7 to +8.5 ps hold); after the run, the routed ECO keeping 25 ps of setup and 7 ps of hold
       (slice_b 12, +30.7 and +10.9 ps, 6,701 hold buffers) and 25 ps and 6 ps (slice_b 13, +30.8
       and +10.2 ps, 6,519). Setup is met by the ECO's setup margin; hold and the hold buffer target
       are not met together.
   * - skew at the port registers within 5% of each period, the clock slew limit, clock-gating setup
       and hold at SS and FF in both modes
     - met at every level
     -
   * - no level's power above its 1.1 figure
     - met: every level below its 1.1 figure
     -
   * - no level's global-route overflow above its 1.1 figure
     - met at the MAC partitions and stepping B's slice; missed at the lane (3 against 2) and the slice
       (78 against 69)
     - The lane's three tracks lie in one spot of its datapath at (75.2, 58.1) um, on M2 and M4,
       with the layers at 30% of their resources overall; its builds of release 1.2 read 1 to 16 tracks
       as the placement moved. One attempt after the run, a lower placement density (lane 18), gave 5. The slice's causes are those of release 1.1 (the slice-overflow row of
       signoff/pending); slice 30 read 95, and no attempt in release 1.2 was aimed at it. Detailed routing
       leaves no violation at any level.


Version 1.1
-----------

Version 1.1 of Khatanga-IDE is the design at commit aeb7712, in both steppings. It adds clock gates to
the lanes, the MAC partition and the top, and changes no function, cycle count, pin or outline of
release 1.0. Release 1.0 still builds from d86cb45.

Three whole ``make signoff`` runs with ``--record`` judged it, each from a clean checkout with an empty
build folder: the first at aeb7712 (runs/signoff_whole_1_1.rst), the second at b321abb
(runs/signoff_whole_1_1_second.rst), which adds an extra bench for the slices and the corrected crossing
entry of stepping B, and the third at 31650d9 (runs/signoff_whole_1_1_third.rst), whose pending list
(that of 7398be9) no longer lists the slices' old mutant miss. All three built the same layouts byte for
byte and gave the same figures.

**Release 1.1 is not signed off.** In the third run the lane and both MAC partitions give SIGNOFF PASS,
and both slices SIGNOFF OPEN (28 checks pass in stepping A, 29 in stepping B) with one open item each:
the top's IR drop in the command's model of a partition's current, listed against the command. The
slices' mutant check passes at 26 of 30 in both steppings with the extra bench. Every project check
passes in both steppings, and both power goals are met with a wide margin. In the second run stepping
A's slice had failed on the pending row that still listed the old miss, which the command fails once
nothing fails under it, and stepping B's slice was stopped; the rows were removed at 7398be9.

What changed
~~~~~~~~~~~~

* Integrated clock gates behind one wrapper (``ide_clock_gate``), 203 in stepping A and 205 in stepping
  B, with ``scan_en`` as every gate's test enable. The plan, with each group, its enable and its share
  of cycles, is in the specification (Clock gating); the flop activity of release 1.0 behind it is in
  runs/clock_gating_activity.rst.
* The lanes' round unit stages load only with a valid slot, and the entry register only for an accepted
  block. The MAC partition's fold engine, queues, contexts, key load and its five memories are gated,
  and in stepping B its second fold engine too. The top gates its ingress, MAC insertion and egress
  staging, its queues and descriptors, the register file, the mesh bus's stage 1 data and its four
  register files.
* ``ide_mac_control`` reads its nine stream entries only inside the array (93e2c27 and three later
  commits), so equivalence no longer leaves an unknown value there.
* The lane's outline is held at its frozen width, which the smaller gated netlist had narrowed.
* The flow moves each gate to the centre of its registers before the clock tree is built.

Verdicts and figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - stepping
     - verdict of release 1.1
     - setup, SS (ps), 1.0 and 1.1
     - hold, FF (ps), 1.0 and 1.1
   * - ``lane``
     - both
     - SIGNOFF PASS, 28 checks
     - +58.7, +46.3
     - +8.6, +7.7
   * - ``mac``
     - A
     - SIGNOFF PASS, 28 checks
     - +36.5, +22.4
     - +8.6, +8.7
   * - ``mac_b``
     - B
     - SIGNOFF PASS, 29 checks
     - +36.7, +29.3
     - +7.6, +8.5
   * - ``slice``
     - A
     - third run: SIGNOFF OPEN, 28 checks pass, ``ir`` open (mutants 26 of 30); second run: SIGNOFF
       FAIL on the stale mutant row alone; first run: SIGNOFF OPEN, ``ir`` and ``mutants`` (25 of 30) open
     - +20.8, +12.8
     - +10.1, +8.3
   * - ``slice_b``
     - B
     - third run: SIGNOFF OPEN, 29 checks pass, ``ir`` open (mutants 26 of 30); first run: SIGNOFF FAIL
       on ``mutants`` and a stale crossing entry (corrected at c0c1d07)
     - +42.8, +30.0 ps
     - +8.4, +9.5 ps
   * - flat timing
     - A
     - pass
     - +28.6, +13.3
     - +8.6, +7.7
   * - flat timing
     - B
     - pass
     - +16.7, +10.9 ps
     - +7.6, +7.7 ps

The slice's ``mesh_clk`` paths keep +23.6 ps (+85.1 ps in release 1.0): stage 1's data now hangs behind
its gate, and its clock arrives 45 ps after stage 2's (275.8 against 230.8 ps at SS), which the path
across the slice's width pays for.


Power at the ``workload`` run (mW), release 1.0 against 1.1. Logic is a level's power less its memories
and partitions; the memories' figures rest on the kit's estimated memory models.

.. list-table::
   :header-rows: 1

   * - level
     - power, 1.0
     - power, 1.1
     - clock network, 1.0 and 1.1
     - sequential, 1.0 and 1.1
     - logic, 1.0 and 1.1
     - memories, 1.0 and 1.1
   * - lane
     - 38.01
     - 25.70
     - 3.06, 1.69
     - 11.78, 5.31
     - 24.45, 12.15
     - 13.56, 13.56
   * - MAC partition (A)
     - 74.67
     - 33.63
     - 5.40, 1.59
     - 12.43, 4.48
     - 29.83, 17.21
     - 44.84, 16.42
   * - MAC partition (B)
     - 82.56
     - 32.51
     - 6.18, 1.55
     - 14.92, 4.02
     - 37.68, 15.92
     - 44.88, 16.58
   * - slice (A), top's own
     - 328.37
     - 182.24
     - 9.46, 4.32
     - 21.34, 7.73
     - 60.01, 30.05
     - 41.63, 15.74
   * - slice (B), top's own
     - 337.55
     - 184.24
     - 9.87, 5.08
     - 21.44, 7.84
     - 61.30, 32.84
     - 41.64, 16.07


Standard-cell logic over the whole slice (four lanes, the MAC partition and the top) falls from 187.66
to 95.86 mW in stepping A (49% less, against the 15% asked) and from 196.80 to 97.35 mW in stepping B.
The slice's power falls from 328.37 to 182.24 mW in stepping A (45% less, against the 10% asked) and from
337.55 to 184.2 mW in stepping B. No level draws more than in release 1.0.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - the top's IR drop in the sign-off command (``slice:ir``, ``slice_b:ir``)
     - 2.37% VDD, 2.48% VSS against 2.0% at stepping A's lane 3 centre, 2.37% and 2.48% at stepping B's
     - the command hangs each partition's whole current on one node at its centre column. With the
       current spread over the partition's pins, our own check reads 1.03% and 1.14% in stepping A and
       0.83% and 0.78% in stepping B (runs/slice_ir.rst)
   * - the slice's mutant score at a release
     - 25 of 30 by the locked main bench alone, 26 with the extra bench
     - the command counts only the design's own bench at a release (``--release``); the four survivors
       are described in doc/verification.rst
   * - global-route overflow (``slice-overflow``, ``slice_b-overflow``)
     - 69 tracks at stepping A, 123 at stepping B, and 31, 179 and 2 at the MAC partitions and the lane;
       no router violation after detailed routing
     - as in release 1.0 at the slices (runs/slice_overflow.rst); at the MAC partitions it lies within 60 um
       of the pin edge, where stepping B's fold engine buses double the demand (runs/partition_overflow.rst)
   * - key reuse (``key-reuse``)
     - not detected
     - the slice refuses only the same key in the same context. The driver must keep every key unique
       across contexts and core resets (doc/integration.rst)

``make handoff`` ran after the whole run in the same checkout, at c0c1d07 with the run's recorded
figures in runs/signoff.csv as the only change, and wrote every view of both steppings. Its check now
passes: the slowest port arc of each slice's slow view lies within 10 ps of the flat timing (stepping A
``apb_clk`` to ``apb_prdata[3]``, 6.15 ps short; stepping B to ``apb_prdata[29]``, 5.91 ps short), so
release 1.0's open item on that arc is closed.

Known weaknesses that no check fails on:

* The power shares and figures are over the whole ``workload`` run, as the sign-off power counts it, and
  a lane's figure is ``u_lane0``'s. Over the run's sustained window the lanes are busier, so they save
  less at the sustained link rate than these figures show (design review G1).
* Most of the memory saving comes from gating the memories' clocks, which rests on the kit's estimated
  memory power; it counts in the slice's total, not in the logic figure.
* The gates add hold buffers: the lane's flow inserted 2,245 against 666 in release 1.0, since most
  stage-to-stage paths now cross two gates' branches.
* The MAC partition's equivalence reference still holds one unknown constant, from a case without a
  default that was there in release 1.0.
* The partition views are timed on the flow's extraction; flat timing covers the difference.

Version 1.0
-----------

Version 1.0 of Khatanga-IDE is the design at commit d86cb45, in both steppings. Stepping A has one GHASH
fold engine; stepping B adds a second one for io sub-streams, as eco/stepping_b.patch on the same
tree, in the same outline and pins. Every level of both steppings was rebuilt from a clean checkout of
d86cb45 and judged in one ``make signoff`` run (runs/signoff_whole.rst). The commits after d86cb45
change documents and records only.

**Release 1.0 is not signed off.** Both slices stay SIGNOFF OPEN on one item, the top's IR drop in the
sign-off command's model, which we list as a fault of the command. The command's release bars
(``signoff run ... --release``) let nothing stay open, so they cannot pass while that row stands.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - stepping
     - verdict
     - setup, SS (ps)
     - hold, FF (ps)
     - power (mW)
   * - ``lane``
     - both
     - SIGNOFF PASS
     - +58.7
     - +8.6
     - 38.0
   * - ``mac``
     - A
     - SIGNOFF PASS
     - +36.5
     - +8.6
     - 74.7
   * - ``mac_b``
     - B
     - SIGNOFF PASS
     - +36.7
     - +7.6
     - 82.6
   * - ``slice``
     - A
     - SIGNOFF OPEN, 27 checks pass, ``ir`` open
     - +20.8
     - +10.1
     - 328.4
   * - ``slice_b``
     - B
     - SIGNOFF OPEN, 28 checks pass, ``ir`` open
     - +42.8
     - +8.4
     - 337.6

Flat timing across the levels gives +28.6 ps setup and +8.6 ps hold in stepping A, and +16.7 ps and +7.6 ps in stepping
B. The project's own checks in ``make signoff`` (doc/signoff.rst) pass at every level. Stepping B's
slice loses no io cycle to folding (0 against stepping A's 4), which its configuration holds as its own
goal, and keeps stepping A's throughput and latency goals (995 beats per 1000 cycles, 5 cycles).

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - the top's IR drop in the sign-off command (``slice:ir``, ``slice_b:ir``)
     - 3.50% VDD, 3.66% VSS against 2.0%, at lane 3's centre in both steppings
     - the command hangs each partition's whole current on one node at its centre column. With the
       current spread over the partition's pins, our own check reads 1.34% and 1.37% in stepping A and
       1.25% and 1.22% in stepping B; with the worst partition's own drop the totals stay under the
       specification's 3% a rail (runs/slice_ir.rst)
   * - global-route overflow (``slice-overflow``, ``slice_b-overflow``)
     - 79 tracks at stepping A, 84 tracks at stepping B; no router violation after detailed routing
     - the io hold buffer's register files sit across the spine's densest band, the issue stage packs
       against the MAC partition's key pins, and the mesh bus fills the corridor's ends; three trials
       cost setup or left the floorplan (runs/slice_overflow.rst)
   * - hand-off view check (``handoff-check``)
     - stepping A's slice view gives ``apb_clk`` to ``apb_prdata[31]`` 10.96 ps shorter than the flat
       timing (1,037.0 against 1,047.9 ps), against 10 ps; stepping B's arc is within 4.75 ps
     - the timing model writes that arc 1.0% shorter than the timer gives for the same path on the same
       database, constraints and parasitics; the arc runs through 21 buffers across the slice
       (runs/signoff_whole.rst)
   * - key reuse (``key-reuse``)
     - not detected
     - the slice refuses only the same key in the same context. The driver must keep every key unique
       across contexts and core resets (doc/integration.rst)

Known weaknesses that no check fails on:

* Mutants that no run kills, and the equivalent ones with their arguments, are listed in
  doc/verification.rst.
* ``ide_mac_control`` reads a nine-entry array with a four-bit stream number. A number above 8 is
  always refused first, so the read is masked, but equivalence allows an unknown value there
  (runs/mac_io_queue.rst).
* The partition views are timed on the flow's own extraction, a few picoseconds faster than the
  sign-off run's. Flat timing, which reads the sign-off parasitics, covers the difference.
* Every timing path through an SRAM and every power and IR figure rests on the kit's typical-only
  memory views and estimated power.

Hand-off
~~~~~~~~

``make handoff``, run after ``make signoff`` in the same checkout, writes for each stepping and each
level (lane, MAC partition, slice) the GDS, DEF and database, the final netlist, the LEF abstract,
Liberty at SS, TT and FF (one session a corner), SPEF at each corner from the sign-off run, and a
``func`` and ``shift`` SDC that stands alone. A manifest names the commit, every file's checksum and
the sign-off run and verdict behind each level, and marks a level's views signed off only where its
run gave SIGNOFF PASS on the same layout: the lane and both MAC partitions. Its check of the slice's
views fails on the arc above. doc/integration.rst lists the files and what the bridge needs to place
the slice.
