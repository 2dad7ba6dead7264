Runs
====

One row per run of the flow. Figures are from ``flow/report.tcl`` (slow corner for setup, fast corner
for hold, estimated parasitics; ideal clocks before the tree, where hold is not yet repaired, and
propagated clocks after it; extracted parasitics once routed) and from a global route of the step's
layout that may overflow. For a routed run, overflow is that of the flow's own global route and DRC
the router's violation count on the run's last database. Area is the router's design area, macros
included.

.. list-table::
   :header-rows: 1

   * - run
     - command and commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (tracks)
     - DRC
     - area (um2)
   * - lane 1
     - ``make lane-place``, 7216ea9 with pins from the automatic pin placer
     - placement
     - +35.0
     - 0
     - -9.7
     - not recorded
     - n/a
     - 4334
   * - lane 2
     - ``make lane-place``, 40af9db
     - placement
     - +46.7
     - 0
     - -12.5
     - 1
     - n/a
     - 4339
   * - lane 3
     - ``make lane-place``, work tree after 3d97abb, unit registers held in a U of regions
     - placement
     - -20.2
     - -20.8
     - -6.5
     - 231
     - n/a
     - 4324
   * - mac 1
     - ``make mac-place``, 40af9db, MAC RTL of d6371c5
     - placement
     - -147.5
     - -7371.9
     - -3.3
     - 41
     - n/a
     - 11475
   * - mac 2
     - ``make mac-place``, 2d7d1c9 without the pin-edge band, MAC RTL of d8f670e
     - placement
     - -4.6
     - -38.9
     - n/a
     - 18
     - n/a
     - n/a
   * - mac 3
     - the same with a half-density band 6 um wide along the pin edge
     - placement
     - -32.2
     - -937.9
     - -0.1
     - 17
     - n/a
     - 11425
   * - mac 4
     - ``make mac-place``, 2d7d1c9, MAC RTL of 7831f66
     - placement
     - -25.2
     - -482.4
     - -1.7
     - 65
     - n/a
     - 11418
   * - lane 4
     - ``make lane-place``, a1579dd (flops kept in LVT), lane RTL of ddbce53
     - placement
     - -0.4
     - -0.4
     - -12.0
     - 1
     - n/a
     - 4330
   * - mac 5
     - ``make mac-place``, a1579dd (flops kept in LVT), MAC RTL of 7831f66
     - placement
     - +10.1
     - 0
     - -10.6
     - 64
     - n/a
     - 11398
   * - mac 6
     - ``make mac-place``, mac 5 with a 6 um margin on the pin edge
     - placement
     - +8.2
     - 0
     - -10.4
     - 6
     - n/a
     - 11389
   * - lane 5
     - ``make lane-cts``, e210685, lane RTL of ddbce53
     - clock tree
     - +42.4
     - 0
     - +10.0
     - 2
     - n/a
     - 4404
   * - mac 6 tree
     - ``make mac-cts``, e210685, MAC RTL of 7831f66
     - clock tree
     - +12.8
     - 0
     - +10.0
     - 13
     - n/a
     - 11581
   * - lane 5 skew
     - ``make lane-cts``, a968226, tree skew bounded at 30 ps
     - clock tree
     - +38.4
     - 0
     - +10.0
     - 3
     - n/a
     - 4414
   * - mac 6 skew
     - ``make mac-cts``, 819cfb2, tree skew bounded at 30 ps
     - clock tree
     - +7.5
     - 0
     - +10.0
     - 1
     - n/a
     - 11566
   * - lane route 1
     - detailed route of lane 5 skew's tree before the SRAM gap (819cfb2)
     - detailed route
     - not recorded
     - not recorded
     - not recorded
     - 3
     - 1
     - 4440
   * - lane 6
     - ``make lane-final``, 2c7580b
     - final
     - +46.8
     - 0
     - +11.9
     - 3
     - 0
     - 4459
   * - mac 7
     - ``make mac-final``, 2c7580b
     - final
     - +38.8
     - 0
     - +11.9
     - 1
     - 0
     - 11737
   * - lane 7
     - ``make lane-final``, bbdb08d (port buffers, ECO hold margin 5 ps, M5 straps every 2.7 um and 1.08 um over macros)
     - final
     - +40.5
     - 0
     - +9.2
     - 6
     - 0
     - 4438
   * - mac 8
     - ``make mac-final``, bbdb08d, as lane 7
     - final
     - +32.2
     - 0
     - +8.9
     - 22
     - 0
     - 11670
   * - slice 1
     - ``make slice-place``, work tree before 3ea2765, spine 222 um
     - placement
     - -34.1
     - -259.7
     - -8.6
     - not recorded
     - n/a
     - 66346
   * - slice 2
     - the same with the north pins grouped over their logic, MAC abstract of a later MAC placement
     - placement
     - -67.2
     - -5501.8
     - -9.6
     - not recorded
     - n/a
     - not recorded
   * - slice 3
     - the same with the spine 130.1 um wide, from its worst cut
     - placement
     - -12.3
     - -17.6
     - -2.3
     - 3383
     - n/a
     - 66231
   * - slice 4
     - the same with the bus pins within the corridor's rows
     - placement
     - -23.9
     - -27.5
     - -2.7
     - 3108
     - n/a
     - 66220
   * - slice 5
     - the same with the mesh stage flops spaced
     - placement
     - -38.6
     - -352.3
     - -2.7
     - 96
     - n/a
     - 66235
   * - slice 6
     - ``make slice-place``, c0424d1, lane and MAC databases copied as placed at 19:24
     - placement
     - +5.4
     - 0
     - -2.7
     - 30
     - n/a
     - 66267
   * - mac_b 1
     - ``make mac_b-place``, 819cfb2 with eco/stepping_b.patch, in stepping A's outline and pins
     - placement
     - -28.0
     - -206.0
     - -11.6
     - 65
     - n/a
     - 14855
   * - mac_b 1 tree
     - ``make mac_b-cts``, the same
     - clock tree
     - +6.4
     - 0
     - +9.9
     - 71
     - n/a
     - 15056
   * - mac_b 1 route
     - ``make mac_b-final``, 7039a00, the same placement
     - final (routed, ECO, fill)
     - +24.7
     - 0
     - +13.1
     - 46 at global routing
     - 0
     - 15272
   * - slice 7
     - ``make slice-route``, 227ca9b, partitions' views from their clock tree databases
     - global route
     - n/a
     - n/a
     - n/a
     - stopped: no access to 630 register file pins
     - n/a
     - n/a
   * - slice 8
     - the same with the register files on the grid of rows and M4 tracks
     - detailed route
     - +34.2
     - 0
     - +8.7
     - 149
     - 292
     - 69052
   * - slice 9
     - the same with the M5 strap pairs off the partitions' pin edges
     - detailed route
     - +10.6
     - 0
     - +2.8
     - 95
     - 0
     - not recorded
   * - slice 10
     - the same with two flop widths free in the mesh corridor
     - detailed route
     - +13.2
     - 0
     - +8.0
     - 77
     - 0
     - not recorded
   * - slice 11
     - ``make slice-final``, the same with the first stage flop 3 um in, e238c61's port buffers
     - final
     - +3.7
     - 0
     - +10.1
     - 75
     - 0
     - 69026
   * - slice 12
     - ``make slice-final``, 6639d53, tree skew bound 30 ps
     - final
     - +6.5
     - 0
     - +10.0
     - 76
     - 0
     - 68742
   * - slice 13
     - the same with the bus pins on tracks free at both edges
     - final
     - 0.0
     - 0
     - +10.1
     - 72
     - 0
     - not recorded
   * - slice 14
     - ``make slice-final``, 72ed9f6, ECO keeps 5 ps of setup
     - final
     - +6.6
     - 0
     - +10.1
     - 72
     - 0
     - 68804
   * - slice 15
     - ``make slice-final``, 72ed9f6, the partitions' views from their final databases
     - final
     - +19.5
     - 0
     - +9.2
     - 69
     - 0
     - 68646
   * - slice 16
     - ``make slice-final``, bba8d02, the MAC partition's views of its rebuild on c92c33e
     - final
     - +26.5
     - 0
     - +10.2
     - 89
     - 0
     - 69442
   * - slice flat 1
     - ``make flat-timing``, 83b0314, on the layouts of slice 16 and of the lane's and the MAC partition's passing sign-off runs, timed flat
     - flat timing of final layouts
     - +41.5
     - 0
     - +8.6
     - n/a
     - n/a
     - n/a
   * - mac_b 2
     - ``make slice_b-final``, 3c78d1f, stepping B's MAC partition rebuilt in stepping A's outline of c92c33e
     - final
     - +53.4
     - 0
     - +6.7
     - 57
     - 0
     - 15458
   * - slice_b 1
     - ``make slice_b-final``, 3c78d1f, stepping A's lanes and scripts around mac_b 2
     - final
     - +15.5
     - 0
     - +8.2
     - 58
     - 0
     - 69476
   * - slice 16 rebuilt
     - ``make slice-grt``, d536cbd in a build folder of its own, with the partitions' views of slice 16
     - global route
     - +21.4
     - 0
     - +9.8
     - 89
     - n/a
     - 69411
   * - slice 17
     - ``make slice-place``, d536cbd with the register files at the north end of the spine, both mesh stages in the margins and a 60% density strip before the MAC partition's key pins; failed the spine's cut check (3,038 wires), then the tree and global route by hand
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 63
     - n/a
     - not recorded
   * - slice 18
     - ``make slice-grt``, as slice 17 without the strip
     - global route
     - -251.5
     - -50709.5
     - +9.2
     - 37
     - n/a
     - not recorded
   * - slice 19
     - ``make slice-grt``, d536cbd with the register files at the north end and mesh stage 2 alone in the margin beside the MAC partition
     - global route
     - +12.3
     - 0
     - +9.5
     - 27
     - n/a
     - not recorded
   * - slice_b 2
     - ``make slice_b-grt``, the scripts of slice 19 around mac_b 2
     - global route
     - -2.1
     - -4.9
     - +9.1
     - 59
     - n/a
     - not recorded
   * - slice 20
     - ``make slice-final``, 55c4077, mesh stage 2 in the margin beside the MAC partition, which the floorplan check fails (taken back at 4957f99)
     - final
     - +5.9
     - 0
     - +10.0
     - 56
     - 0
     - 69559
   * - slice_b 3
     - ``make slice_b-final``, 55c4077, around mac_b 2, as slice 20
     - final
     - +20.1
     - 0
     - +7.7
     - 52
     - 0
     - 69840
   * - lane 8
     - ``make signoff``, d86cb45 from a clean checkout
     - final
     - +40.5
     - 0
     - +9.2
     - 6
     - 0
     - 4438
   * - mac 9
     - the same, MAC partition with the io queue's select and the scan output budget
     - final
     - +34.5
     - 0
     - +8.1
     - 11
     - 0
     - 11909
   * - mac_b 3
     - the same, stepping B's MAC partition
     - final
     - +26.6
     - 0
     - +7.9
     - 119
     - 0
     - 15433
   * - slice 21
     - the same, around lane 8 and mac 9
     - final
     - +16.9
     - 0
     - +10.2
     - 79
     - 0
     - 69508
   * - slice_b 4
     - the same, around lane 8 and mac_b 3
     - final
     - +23.3
     - 0
     - +8.9
     - 84
     - 0
     - 69483
   * - lane 9
     - ``make lane-final``, 017d2af's lane RTL in a scratch clone, gates where the placer left them
     - final
     - +28.0
     - 0
     - +8.9
     - not recorded
     - 0
     - 4539
   * - lane 10
     - ``make lane-final``, 017d2af with 40ce36b, each gate moved to its registers
     - final
     - +58.6
     - 0
     - +8.7
     - not recorded
     - 0
     - not recorded
   * - lane 11
     - ``make lane-final``, 97a46be, outline held at its frozen width
     - final
     - +38.9
     - 0
     - +8.7
     - 2
     - 0
     - 4570
   * - mac 10
     - ``make mac-final``, 9e7def7, gated MAC partition
     - final
     - +25.4
     - 0
     - +9.1
     - 31
     - 0
     - 11678
   * - mac_b 4
     - ``make mac_b-final``, fc4ff18, gated stepping B patch
     - final
     - +17.3
     - 0
     - +9.9
     - 178
     - 0
     - 14985
   * - slice 22
     - ``make slice-final``, fc4ff18 around lane 10 and mac 10
     - detailed route, 664 violations
     - +25.1 at global route
     - 0
     - not reached
     - 134
     - 664
     - not reached
   * - slice 23
     - ``make slice-final``, 8093500 with 97a46be around lane 11 and mac 10
     - final
     - +25.8
     - 0
     - +9.1
     - 132
     - 0
     - 69456
   * - slice_b 5
     - ``make slice_b-final``, 7a4949f around lane 11 and mac_b 4
     - final
     - +12.1
     - 0
     - +8.2
     - 161
     - 0
     - 69729

   * - lane 12
     - ``make signoff``, aeb7712 from a clean checkout
     - final
     - +38.9
     - 0
     - +8.7
     - 2
     - 0
     - 4570
   * - mac 11
     - the same, gated MAC partition
     - final
     - +15.8
     - 0
     - +8.6
     - 31
     - 0
     - 11678
   * - mac_b 5
     - the same, stepping B's gated MAC partition
     - final
     - +25.4
     - 0
     - +9.3
     - 179
     - 0
     - 14919
   * - slice 24
     - the same, around lane 12 and mac 11
     - final
     - +6.8
     - 0
     - +8.3
     - 69
     - 0
     - 69562
   * - slice_b 6
     - the same, around lane 12 and mac_b 5
     - final
     - +13.4
     - 0
     - +10.1
     - 123
     - 0
     - 69763
   * - lane 13
     - ``make signoff``, b321abb from a clean checkout
     - final
     - +38.9
     - 0
     - +8.7
     - 2
     - 0
     - 4570
   * - mac 12
     - the same, gated MAC partition
     - final
     - +15.8
     - 0
     - +8.6
     - 31
     - 0
     - 11678
   * - mac_b 6
     - the same, stepping B's gated MAC partition
     - final
     - +25.4
     - 0
     - +9.3
     - 179
     - 0
     - 14919
   * - slice 25
     - the same, around lane 13 and mac 12
     - final
     - +6.8
     - 0
     - +8.3
     - 69
     - 0
     - 69562
   * - slice_b 7
     - the same, around lane 13 and mac_b 6
     - final
     - +13.4
     - 0
     - +10.1
     - 123
     - 0
     - 69763
   * - lane 14
     - ``make signoff``, 31650d9 from a clean checkout
     - final
     - +38.9
     - 0
     - +8.7
     - 2
     - 0
     - 4570
   * - mac 13
     - the same, gated MAC partition
     - final
     - +15.8
     - 0
     - +8.6
     - 31
     - 0
     - 11678
   * - mac_b 7
     - the same, stepping B's gated MAC partition
     - final
     - +25.4
     - 0
     - +9.3
     - 179
     - 0
     - 14919
   * - slice 26
     - the same, around lane 14 and mac 13
     - final
     - +6.8
     - 0
     - +8.3
     - 69
     - 0
     - 69562
   * - slice_b 8
     - the same, around lane 14 and mac_b 7
     - final
     - +13.4
     - 0
     - +10.1
     - 123
     - 0
     - 69763
   * - lane 15
     - ``make lane-final``, 950e92e: gates split into leaves of 8 to 32 registers, chains grouped
     - final
     - +40.4
     - 0
     - +11.5
     - 3
     - 0
     - 4421
   * - mac 14
     - ``make mac-final``, 2f07e1b: gates whole, chains grouped by gate within 48
     - final
     - +23.5
     - 0
     - +10.3
     - 16
     - 0
     - 11446
   * - mac_b 8
     - ``make mac_b-final``, 2f07e1b
     - final
     - +13.5
     - 0
     - +9.3
     - 205
     - 0
     - 14710
   * - slice 27
     - ``make slice-final``, 2f07e1b, around lane 15 and mac 14
     - final
     - +6.1
     - 0
     - +8.5
     - 124
     - 0
     - 69346
   * - slice 28
     - the same at e955c1c, 15 ps of setup kept in the routed ECO
     - final
     - +6.9
     - 0
     - +8.5
     - 124
     - 0
     - 69347
   * - slice_b 9
     - ``make slice_b-final``, 2f07e1b, around lane 15 and mac_b 8
     - final
     - +8.9
     - 0
     - +8.2
     - 86
     - 0
     - 68915
   * - lane 16
     - ``make lane-final``, 6ca3a5f: output port buffers kept at BUFx2
     - final
     - +38.0
     - 0
     - +10.0
     - 3
     - 0
     - 4403
   * - mac 15
     - ``make mac-final``, 6ca3a5f
     - final
     - +28.7
     - 0
     - +10.1
     - 29
     - 0
     - 11410
   * - mac_b 9
     - ``make mac_b-final``, 6ca3a5f
     - final
     - +9.8
     - 0
     - +9.8
     - 135
     - 0
     - 14631
   * - slice 29
     - ``make slice-final``, 6ca3a5f, around lane 16 and mac 15
     - final
     - +27.2
     - 0
     - +9.9
     - 78
     - 0
     - 68831
   * - slice_b 10
     - ``make slice_b-final``, 6ca3a5f, around lane 16 and mac_b 9
     - final
     - +18.8
     - 0
     - +8.3
     - 112
     - 0
     - 68862
   * - slice 30
     - slice 29 with mesh stage 1's gate split into parts of a load of 48 within 40 um
     - final
     - +27.4
     - 0
     - +10.1
     - 95
     - 0
     - 68783
   * - lane 17
     - ``make signoff``, 72a7174, the whole run of release 1.2
     - final
     - +38.0
     - 0
     - +10.0
     - 3
     - 0
     - 4403
   * - mac 16
     - the same
     - final
     - +28.7
     - 0
     - +10.1
     - 29
     - 0
     - 11410
   * - mac_b 10
     - the same
     - final
     - +9.8
     - 0
     - +9.8
     - 135
     - 0
     - 14631
   * - slice 31
     - the same, around lane 17 and mac 16
     - final
     - +27.2
     - 0
     - +9.9
     - 78
     - 0
     - 68831
   * - slice_b 11
     - the same, around lane 17 and mac_b 10
     - final
     - +18.8
     - 0
     - +8.3
     - 112
     - 0
     - 68862
   * - mac_b 11
     - ``make mac_b-final`` in a clone of ad46c61, the routed ECO keeping 15 ps of setup
     - final
     - +15.7
     - 0
     - +9.8
     - 135
     - 0
     - 14631
   * - mac_b 12
     - the same clone, six threads, a skew bound of 30 ps
     - final
     - +23.8
     - 0
     - +8.2
     - 76
     - 0
     - 14633
   * - mac_b 13
     - mac_b 12 with 30 ps of setup kept in the routed ECO
     - final
     - +31.9
     - 0
     - +10.1
     - 76
     - 0
     - 14633
   * - slice_b 12
     - ``make slice_b-final`` in a clone of ad46c61, six threads, the routed ECO keeping 25 ps of setup and 7 ps of hold
     - final
     - +25.8
     - 0
     - +11.4
     - 112
     - 0
     - not kept
   * - slice_b 13
     - slice_b 12 with 6 ps of hold
     - final
     - +26.0
     - 0
     - +10.6
     - 112
     - 0
     - 68908
   * - lane 18
     - ``make lane-final`` in a clone of ac0c0e5, a placement density addon of 0.25
     - final
     - +50.9
     - 0
     - +10.8
     - 5
     - 0
     - 4405
   * - lane 19
     - ``make signoff`` at b610724, release 1.3 (lane RTL unchanged)
     - final
     - +38.0
     - 0
     - +10.0
     - 3
     - 0
     - 4403
   * - mac 17
     - the same, the eight-entry cache-mem fold queue and H squared by an XOR network
     - final
     - +17.2
     - 0
     - +9.7
     - 33
     - 0
     - 11678
   * - mac_b 14
     - the same, stepping B's patched tree
     - final
     - +7.7
     - 0
     - +8.5
     - 1870
     - 0
     - 15225
   * - slice 32
     - the same, around lane 19 and mac 17
     - final
     - +16.4
     - 0
     - +10.5
     - 96
     - 0
     - 69429
   * - slice_b 14
     - the same, around lane 19 and mac_b 14
     - final
     - +17.4
     - 0
     - +10.3
     - 54
     - 0
     - 68957

Records: ``lane_place.rst`` (lane 1, 2 and 4), ``lane_ring.rst`` (lane 3), ``clock_tree.rst``
(lane 5, mac 6 tree, lane 5 skew, mac 6 skew), ``mac_place.rst`` (mac 1 to 6), ``route.rst`` (lane
route 1, lane 6 and 7, mac 7 and 8, with their sign-off runs). ``lane_route.png`` and
``mac_route.png`` are written by ``make lane-picture`` and ``make mac-picture`` from the final DEF
of lane 7 and mac 8. The pictures
``lane_place.png`` and ``mac_place.png`` are written by ``make lane-picture`` and ``make mac-picture``
(``flow/picture.tcl``) from the placed DEF of lane 4 and mac 6.

``slice_place.rst`` records slice 1 to 6, ``slice_route.rst`` slice 7 to 15 and
``slice_signoff.rst`` slice 16 with the whole sign-off runs, and ``flat_timing.rst`` slice flat 1 and
the flat timing judge's failing runs. ``make slice-picture``
(``flow/slice/picture.tcl``) writes ``slice_place.png`` from the placed DEF of slice 6 and
``slice_route.png`` from the final DEF of slice 16.

``mac_b_place.rst`` records mac_b 1, its tree and its route: stepping B's MAC partition, built from the
patched tree by ``mk/stepping_b.mk``. ``mac_b_place.png`` is written by ``make mac_b-picture``
(``flow/picture.tcl``) from the placed DEF of mac_b 1.

``slice_b.rst`` records mac_b 2 and slice_b 1, stepping B's slice with its partial sign-off runs.
``pictures/slice_b_route.png`` is the picture that ``make slice_b-picture`` (``flow/slice/picture.tcl``)
writes from the final DEF of slice_b 1.

``slice_overflow.rst`` records slice 16 rebuilt, slices 17 to 20 and slice_b 2 and 3, the trials
against the slice's global-route overflow. ``mac_io_queue.rst`` records the MAC partition's io queue
fix. ``signoff_whole.rst`` records lane 8, mac 9, mac_b 3, slice 21 and slice_b 4, the whole sign-off
run of every level at d86cb45, whose pictures in pictures/ (``LEVEL_final.png``) the picture targets
wrote from each final DEF.

``clock_gating.rst`` records lane 9 to 11, mac 10, mac_b 4 and slice 22 and 23, the builds of the
gated RTL with their trial sign-off runs. ``signoff_whole_1_1.rst`` records lane 12, mac 11, mac_b 5,
slice 24 and slice_b 6, the whole sign-off run of release 1.1 at aeb7712, whose pictures replace those
in pictures/.

``partition_overflow.rst`` reads the global-route overflow of lane 12, mac 11 and mac_b 5, grouped by
``flow/route/overflow_groups.py``.

``signoff_whole_1_1_second.rst`` records lane 13, mac 12, mac_b 6, slice 25 and slice_b 7, the second
whole sign-off run of release 1.1 at b321abb, whose final DEFs and netlists equal those of lane 12, mac
11, mac_b 5, slice 24 and slice_b 6 byte for byte.

``signoff_whole_1_1_third.rst`` records lane 14, mac 13, mac_b 7, slice 26 and slice_b 8, the third
whole sign-off run of release 1.1 at 31650d9, whose final DEFs and netlists equal those of the first two
runs byte for byte.

``clock_tree_hold.rst`` measures the hold repair of lane 14, mac 13, mac_b 7, slice 26 and slice_b 8
against release 1.0's rebuilt layouts. ``clock_tree_build.rst`` records the tree trials that led to
lane 15, mac 14, mac_b 8, slice 27 and 28 and slice_b 9, and the port buffer fix of lane 16, mac 15,
mac_b 9, slice 29 and slice_b 10, and the mesh trial slice 30. ``utilization.rst`` records the utilization of all three releases measured
alike.

``signoff_whole_1_2.rst`` records lane 17, mac 16, mac_b 10, slice 31 and slice_b 11, the whole sign-off
run of release 1.2 at 72a7174, whose pictures replace those in pictures/.
``clock_tree_build.rst`` (After the whole run) records mac_b 11 to 13, slice_b 12 and 13 and lane 18.

``signoff_whole_1_3.rst`` records lane 19, mac 17, mac_b 14, slice 32 and slice_b 14, the builds of
release 1.3 at b610724 and their sign-off runs, whose pictures replace those in pictures/.
