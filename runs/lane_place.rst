Lane placement
==============

The lane was synthesized at full size (``ROUND_UNITS`` = 4): 21,075 cells, 4,182 of them registers,
3,852 um2 with the two SRAMs. All 4,182 flops became scan flops in two chains of 2,091.

Outline
-------

The two keystream SRAMs stand stacked on the spine edge (43.2 um). The first outline, 1.5 times the
stack tall (65.07 um of core, 107.89 um wide at 56% utilization), left the automatic pin placer to
put the 684 pins on the east edge (lane 1). It placed 279 of them behind the SRAMs on M4::

  [WARNING PPL-0301] 279 pins stay behind macro u_buffer_high.u_macro at the RIGHT edge,
  where 260 nets have 249 tracks to get out.

Only M6 can pass over an SRAM (its obstructions cover M1 to M4). ``flow/lane/pins.tcl`` now places
every pin itself: the 279 result pins (done and read) on M6 beside the SRAMs, 724 free tracks, and
the 405 entry, clock, reset and scan pins on M4 and M6 above them, 767 free tracks (lane 2). The
warning is gone and setup slack rose from +35.0 to +46.7 ps.

Placed timing (lane 2, slow corner, ideal clocks)
-------------------------------------------------

The worst path stays inside one round unit, from the S-box front register to the state register::

  Startpoint: g_unit[3].u_unit.one_state_cut[63]$_DFF_P_
  Endpoint: g_unit[3].u_unit.out_state[63]$_DFF_P_
     5    4.7   70.0   81.5   81.5 ^ .../one_state_cut[63]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    9.9  128.6   83.3  616.3 ^ _33439_/Y (AO32x1_ASAP7_75t_L)
                             626.0   data arrival time
                             672.7   data required time
                              46.7   slack (MET)

Congestion (global route at placement)::

  Total          894185        240011           26.84%             1 /  0 /  1
  [INFO GRT-9011] Tightest area (95.8, 57.0) (98.0, 59.3) um: 92% of what detailed routing can fill

Utilization by the project's definition is 57.4% after placement (3,617 um2 of cells and taps over
6,298 um2 that the SRAMs leave free); SLVT is 615 of 22,206 cells (2.8%).

Current RTL (lane 4)
--------------------

With the lane RTL of ddbce53 (21,085 cells) and every flop kept in LVT, worst setup slack at
placement is -0.4 ps on one endpoint, ``g_unit[1].u_unit.out_state[30]``, TNS -0.4 ps, within the
-37 ps allowed on core_clk. The next endpoint has +13.9 ps. SLVT holds 35 of 22,234 cells (0.2%)
and utilization is 57.3%. The clock tree step's repair clears the miss (lane 5).

Layout check
------------

``flow/check_layout.py`` passes on the placed DEF. On the floorplan's DEF, before placement and
stitching, it fails as it should::

  FAIL  21074 instances are not placed, such as _22382_
  FAIL  chain 0: 0 flops from scan_in[0], broken before scan_out
  FAIL  chain 1: 0 flops from scan_in[1], broken before scan_out
  FAIL  chains hold 0 of 4182 scan flops
  check_layout lane: FAIL, 4 findings

Not run yet: clock tree, routing, sign-off timing with parasitics.
