Release notes
=============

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
--------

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
----------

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
--------

``make handoff``, run after ``make signoff`` in the same checkout, writes for each stepping and each
level (lane, MAC partition, slice) the GDS, DEF and database, the final netlist, the LEF abstract,
Liberty at SS, TT and FF (one session a corner), SPEF at each corner from the sign-off run, and a
``func`` and ``shift`` SDC that stands alone. A manifest names the commit, every file's checksum and
the sign-off run and verdict behind each level, and marks a level's views signed off only where its
run gave SIGNOFF PASS on the same layout: the lane and both MAC partitions. Its check of the slice's
views fails on the arc above. doc/integration.rst lists the files and what the bridge needs to place
the slice.
