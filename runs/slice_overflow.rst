Global-route overflow of the slice
==================================

The slice's global route overflowed by 89 tracks at stepping A (slice 16) and by 58 at stepping B
(slice_b 1), while detailed routing left no violation. We read where and why from the router's
congestion report, from the global routes themselves and from a picture of the congestion, and
tried three floorplans against it. Stage 2 of the mesh bus alone in the margin beside the MAC
partition cleared the corridor's east end at both steppings and left 56 tracks at stepping A and 52
at stepping B (slice 20, slice_b 3, at 55c4077). The floorplan check holds both stages in the
corridor's rows and fails that layout, so the change was taken back at 4957f99, and the flow's
floorplan is again slice 16's. Overflow is not yet zero.

Every run is ``make slice-grt`` (``slice-final`` where routed) or ``make slice_b-grt``
(``slice_b-final``) with ``THREADS=8 CPUS=7-14``, ``SLICE_PARTITIONS=``, ``SLICE_GDS_STAGES=`` and
``SLICE_B_PARTITIONS=``, in a clone of the tree with a build folder of its own. The clone held
copies of the partitions' views and GDS as they stood in build/ (the lanes' views of 21:26, the MAC
partition's of 23:42 and stepping B's MAC partition's of 02:44), the ones that slice 16 and slice_b
1 were built from. Rebuilt there at d536cbd, the slice gave slice 16's figures exactly (89 tracks,
+21.4 ps and +9.8 ps at global routing). The trials ran at d536cbd with flow/slice/macros.tcl and
flow/slice/mesh.tcl changed as stated. The landing runs ran on the scripts of 55c4077 but for two
comments. Placed again at 55c4077 itself, both steppings gave a byte-identical placement, and every
later stage was then up to date. The commits after d536cbd change only the MAC partition's RTL,
stepping B's patch, the bench, the sign-off configurations, CI and the make files, and the slice's
synthesis was up to date for all of them.

Reading the congestion
----------------------

The congestion report of the flow's own global route (``congestion.rpt`` of the grt step) places
each overflowing gcell edge. Grouped by place:

.. list-table::
   :header-rows: 1

   * - place
     - direction
     - slice 16
     - slice_b 1
   * - spine beside the register files, y = 95 to 170 um
     - west to east
     - 36
     - 9
   * - MAC partition's pin edge, x = 265 to 287 um
     - north to south
     - 12
     - 8
   * - mesh corridor, west end (x < 60 um)
     - west to east
     - 15
     - 11
   * - mesh corridor, east end (x > 445 um)
     - west to east
     - 26
     - 29
   * - elsewhere
     -
     - 0
     - 1
   * - total
     -
     - 89
     - 58

By layer, slice 16 overflowed on M2 (28), M4 (30) and M6 (19), the west-to-east layers, and on M3
(8) and M7 (4).

``runs/slice_overflow_before.png`` shows slice 16's global-route DEF with the congestion heat map.
OpenROAD routed the DEF again for it with the flow's 25% adjustment on M2 to M7 and drew it with
``save_image`` (QT_QPA_PLATFORM=offscreen), with nets, cells and M5 to M7 hidden. The partitions
show full, since the top may not route over them below M7. The spine is dark in two bands just
above and below the row of register files and along the MAC partition's pin edge, and the corridor
is orange over its whole length and darkest at its two ends.

The global routes (the guides of 5_1_grt.odb) give the west-to-east wires that cross a line down the
spine. On M4 and M6, a 10 um band of the spine holds 341 tracks, or 256 after the router's
adjustment. Where the lines pass beside the register files (x = 195 to 215 um), slice 16 had 274 to
369 wires in each 10 um from y = 100 to 120 um and 267 to 307 from y = 160 to 170 um, but only 61 to
163 in the row's own band (y = 121 to 155 um, x = 205 to 255 um). There the register files shut M2
and M4 and fill their pin channels across 57 um of the spine's width. The row stands across the
height where the spine's west-to-east traffic is densest, between the MAC partition's key and IV
pins (y = 62 to 157 um) and lane 1's entry and read pins (y = 105 to 172 um). The wires that would
cross there are pushed into the bands just above and below the row, and those overflow. The report
step's own global route of the same database (``grt_congestion.rpt``) lists the nets in each
overflowing gcell. Traced through their buffers, the 545 nets beside the register files are mostly
these:

* 78 bits of ``hresp_data`` from the issue stage's subkey select near lane 1 (x = 177 um) to the MAC
  partition's pins at y = 106 to 115 um;
* 85 bits of the 384-bit entry bundle (``entry_key``, ``entry_block``), each one net to all four
  lanes, three of them on the west side and lane 3 on the east;
* 66 bits of the lanes' ``read_data`` on their way to the keystream fetch, 56 of them lane 1's, and
  71 of the register files' own read data.

At the MAC partition's pin edge the overflow is north to south. The issue stage's key registers
(``hash_key``, ``io_key``, ``lane_entry_key``) gather against the pins of ``io_iss_key``,
``hreq_key`` and ``cm_iss_key``, up to 70 um apart along the edge, so each bit's three sources meet
in a strip 15 um wide. That strip was placed 50 to 64% full, and after the tree and the repairs it
was up to 85% full (slice 16) and up to 94% (slice_b 1), where the rest of the spine stays under 70%.

In the corridor, the bus's 577 bits take about 6.4 of each row's 9.2 tracks on M4 and M6 (70%, as
the floorplan section sizes it), which is 93% of what the router's adjustment leaves, over the whole
length. At the ends each row also carries its bits' wires into and out of the stage flops, the QN
inverters and port buffers, and the clock and scan enable. The traced nets at the east end are the
bus wires arriving at stage 2 (195) and the stage 2 flops' outputs to their inverters (81); at the
west end, stage 1's outputs (61).

The outline's free margins, 42.5 um at the west and east edges and the corner east of lane 3, cannot
take any of the spine's logic. Over a partition the top routes only north to south on M7, so every
west-to-east wire from the margins to the spine must pass the 3.44 to 7.79 um channels between the
partitions. The margins beside the corridor's ends, however, are reached from the corridor itself.

Attempts
--------

1. Slice 17: the register files in a row at the north end of the spine, at the core's edge, both
   stage columns in the margins just above the corridor, and the 15 um in front of the MAC
   partition's key and IV pins held to the placer's 60% target density (a blockage with
   ``-max_density``, cut around the tap columns, which the detailed placer refuses under a
   blockage). The placement failed the spine's cut check::

     worst cut: 3038 wires at y 131.5 um; at 70% of 32.94 tracks/um they need 131.8 um, the spine is 130.2 um

   The register files' read data now crossed the spine's middle on its way to the io path. Taken on
   by hand through the tree and global routing, it overflowed by 63 tracks, 53 of them at x = 260 to
   270 um. The placer had kept every cell out of the strip rather than holding it to 60%, and
   packed them to 80 to 98% along its west side, where their wires to the MAC partition's pins then
   crossed west to east. The strip was dropped.

2. Slice 18: as slice 17 without the strip. The worst cut was 2,959 wires (128.3 of 130.2 um), and
   the overflow 37 tracks, 31 of them at the MAC partition's pin edge and 3 in the corridor. But
   the stage-to-stage path missed by 251.5 ps at global routing (TNS -50,709.5 ps), after +73.7 ps
   behind the tree. With both stages above the corridor, no end of a bus wire stood in its own row.
   The router took the corridor's upper rows. Only 4 to 18 bus wires crossed each line through the
   rows below y = 10 um (144 to 169 in slice 16), up to 296 through the rows above, and the bits
   zigzagged on M2, M3 and M5 (60 mm of M3 inside the corridor, against 11 mm in slice 16).

3. Slice 19 and slice_b 2: the register files at the north end and stage 2 alone in the margin
   beside the MAC partition. Stage 1 keeps its corridor rows, so each bus wire starts in its own row.
   Stepping A fell to 27 tracks (MAC partition's edge 10, corridor west end 14), with one left in
   the spine's middle band and none at the corridor's east end. Stepping B stayed at 59: the west end
   rose to 22 and the MAC partition's edge to 20. Setup fell at both. The worst paths were the
   register files' write data at stepping A (+12.3 ps, three hold buffers in front of
   ``wdata_in``, and the register files clocked 47 ps before the launching flop, since the north
   end lies near the ``core_clk`` pin) and the ``io_in_`` ingress at stepping B (-2.1 ps). The
   register files stand right under the io input pins there, so the ingress flops stand below them,
   further from their pins. The worst cuts were 2,938 and 2,993 wires, within 9 wires of the limit
   at stepping B.

The register files therefore stay in the middle of the spine. Stage 2's move left the corridor's
east end at 0 to 5 tracks in every run that had it (slices 17 to 20, slice_b 2 and 3), at a cost
that the cut check and the timing carry. It ran alone at 55c4077 as slice 20 and slice_b 3.

Stage 2 in the margin
---------------------

Stage 2 stood in the 65 rows just above the corridor in the margin east of the MAC partition
(y = 24.57 to 41.85 um), nine flops a row from 3 um in, with two flop widths free after each.

.. list-table::
   :header-rows: 1

   * - place
     - slice 16
     - slice 20
     - slice_b 1
     - slice_b 3
   * - spine beside the register files
     - 36
     - 22
     - 9
     - 29
   * - MAC partition's pin edge
     - 12
     - 18
     - 8
     - 12
   * - corridor, west end
     - 15
     - 15
     - 11
     - 11
   * - corridor, east end
     - 26
     - 0
     - 29
     - 0
   * - elsewhere
     - 0
     - 1
     - 1
     - 0
   * - total
     - 89
     - 56
     - 58
     - 52

The spine's figures move between runs whose change lies outside the spine (9 and 29 at stepping B,
36 and 22 at stepping A), as its timing does (the placement record): any change to what the global
placer sees reshuffles the spine. Only the east end's drop is the change's own. ``runs/slice_overflow.png``
shows slice 20 as the first picture showed slice 16. Stage 2 is the block in the margin above the
corridor's east end, and the corridor's east end is no darker than its middle.

.. list-table::
   :header-rows: 1

   * - figure
     - slice 16
     - slice 20
     - slice_b 1
     - slice_b 3
   * - global-route overflow (tracks)
     - 89
     - 56
     - 58
     - 52
   * - setup behind the tree, SS (ps)
     - +16.7
     - +25.0
     - +35.9
     - +12.2
   * - hold behind the tree, FF (ps)
     - +9.8
     - +10.0
     - +10.0
     - +10.0
   * - setup at global routing (ps)
     - +21.4
     - +11.2
     - +25.6
     - +11.6
   * - hold at global routing (ps)
     - +9.8
     - +10.1
     - +9.7
     - +9.7
   * - setup after detailed routing (ps)
     - +37.3
     - +26.2
     - +15.5
     - +20.2
   * - hold after detailed routing (ps)
     - +9.0
     - +6.9
     - +8.2
     - +7.6
   * - setup and hold, final database (ps)
     - +26.5, +10.2
     - +5.9, +10.0
     - +15.5, +8.2
     - +20.1, +7.7
   * - mesh_clk setup, final database (ps)
     - +92.2
     - +67.3
     - +74.3
     - +62.9
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - worst spine cut (wires)
     - 2,681
     - 2,682
     - 2,841
     - 2,897
   * - design area (um2)
     - 69,442
     - 69,559
     - 69,476
     - 69,840
   * - setup, sign-off command, func, SS (ps)
     - +40.0
     - +30.2
     - +20.0
     - +31.9
   * - hold, sign-off command, func, FF (ps)
     - +10.1
     - +9.8
     - +7.2
     - +8.9
   * - IR drop (make slice-ir, make slice_b-ir)
     - 1.36% VDD, 1.80% VSS
     - not run
     - 1.38% VDD, 1.45% VSS
     - not run

Figures are the flow's own reports (``flow/report.tcl``). The move costs the mesh paths about 25 ps
after routing, because each bit's wire now turns north into the margin and back. At global routing
the worst path of both runs is a mesh path (``stage2_data[299]`` +11.2 ps, ``mesh_out_valid``
+11.6 ps), which the routed wires take back to +67.3 and +62.9 ps. The worst core_clk paths are
the spine's, which the placement reshuffles: +27.7 ps at global routing at stepping A, where slice
16 had +21.4 ps. The final +5.9 ps at stepping A is ``scan_out[8]`` from the MAC partition's chain
output, which the ECO took from above +37.2 ps down towards its 5 ps margin while it padded hold.
That is the same path that set slice 15's final figure.

The sign-off command's timing of slice 20 (``signoff run signoff/slice.toml --only slack --out
build/signoff/fp_overflow_slice -j 8``, 203 s, PASS) gives +30.2 ps setup from the MAC partition's
``io_fold_ready`` into ``u_io_ingress.io_in_ready`` and +9.8 ps hold on a scan path from the io
fetch's J0 queue into the issue stage, both in the spine, where slice 16's run had +40.0 ps (from
``io_in_valid``) and +10.1 ps. Its worst mesh_clk path has +73.2 ps. The same command on slice_b 3
(``signoff/slice_b.toml``, ``--out build/signoff/fp_overflow_slice_b``, 221 s, PASS) gives +31.9 ps
setup from the MAC partition's ``io_iss_valid`` into ``u_issue.io_key`` and +8.9 ps hold on a scan
path from the cm path into the cm fetch, where slice_b 1's run had +20.0 ps and +7.2 ps, and +75.6 ps
on mesh_clk. Setup moves by about 10 ps either way between the two steppings' runs, on spine paths
that the change does not touch.

``make slice-check``'s floorplan check (``flow/check_layout.py --level slice`` on the final DEF)
fails slice 20, and passes slice 16's final DEF::

  FAIL  mesh stage 2: 577 flops, 496 above the corridor's rows, farthest 36.7 um from the east core edge
  check_layout slice: FAIL, 1 findings

It holds every stage flop below the lowest partition and within 40 um of its edge. The flow has
therefore kept both stages in the corridor's rows since 4957f99. Taking the margin placement again
(the mesh.tcl of 55c4077) needs that rule to accept stage 2 in the rows just above the corridor
east of the MAC partition. ``flow/check_frozen.py`` passes both final DEFs against
flow/frozen/slice.txt (1,951 lines equal), since the outline, the pins, the partitions and the
register files did not move.

Open
----

The flow's floorplan keeps slice 16's overflow: 89 tracks at stepping A and 58 at stepping B.

* The corridor's east end (26 and 29 tracks) clears with stage 2 in the margin once the floorplan
  check accepts it there (slice 20, slice_b 3).
* The spine beside the register files (36 and 9 tracks, 22 and 29 in slice 20 and slice_b 3) and
  the MAC partition's pin edge (12 and 8) remain. Moving the register files out of the spine's
  densest west-to-east band clears the first (slice 19), but the floorplan then needs room for
  their read or write data across the spine's worst cut and a place for the io ingress next to its
  pins.
* The corridor's west end (15 and 11) remains. Stage 1 cannot leave its rows while stage 2 is out
  of them, as slice 18 showed.

Not run: the whole sign-off runs on slice 20 and slice_b 3 (only the command's slack check ran),
and the IR stand-in, which needs a sign-off run's power and database. No run was made after 4957f99, whose mesh.tcl is
d536cbd's, so the flow's floorplan is that of the rebuilt slice 16 and of slice_b 1. Detailed routing was not run on slices
17 to 19 or slice_b 2. Slice 17's timing after the tree and global routing was not recorded.
