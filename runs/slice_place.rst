Slice placement
===============

The slice top was synthesized at full size with the four lanes and the MAC partition as black boxes,
timed by abstracts (LEF and one Liberty view a corner) that ``flow/slice/abstract.tcl`` writes from
their placed databases: 41,641 cells, 11,276 of them registers, 41,632 of them standard cells. After
the scan swap, repair and taps the placed top holds 58,135 logic cells, 11.8% of them SLVT. All
11,266 plain flops became scan flops, in chains 10 to 12 (3,342, 3,343 and 3,343 flops on
core_clk), 13 (84 on apb_clk), 14 and 15 (577 each on mesh_clk, one a mesh stage). The ten flops
of the five reset synchronizers keep their asynchronous clear and stay off the chains.

Every run is ``make slice-place`` with ``SLICE_PARTITIONS=`` (the partitions' databases as they stood),
``CPUS=8-14 THREADS=7``. Runs slice 1 to 5 ran on the work tree before 3ea2765, while the MAC
partition was being reworked, so their MAC abstracts differ. Slice 6 ran on the flow as committed in
c0424d1 (3ea2765 still gave ``scan_en`` an input delay on each clock, which timed it from one clock
into the others and failed by 4.1 ns), with the lane and MAC databases copied as placed at 19:24 and
given by ``SLICE_DB_lane`` and ``SLICE_DB_mac``, so that later runs can be compared on the same
partitions. Placement is repeatable: slice 6 gave the same figures each of the five times it ran.

Outline and spine (slice 1 to 3)
--------------------------------

The outline is 505.44 x 252.72 um throughout (see the floorplan section of the specification). In
slice 1 the spine took the whole width between the columns, 222 um. The top's logic gathered near
the MAC partition, and the ports and lanes at the spine's far side paid for the distance::

  Startpoint: u_core.u_cm_path.cm_in_ready$_SDFF_PP0_
  Endpoint: cm_in_ready (output port clocked by core_clk)
     1    8.4   48.8   33.8  266.5 ^ output1353/Y (BUFx2_ASAP7_75t_SL)
     1    8.3   56.6   55.4  321.9 ^ load_slew22910/Y (BUFx2_ASAP7_75t_L)
     1   10.8   72.2   61.6  383.5 ^ load_slew22911/Y (BUFx2_ASAP7_75t_L)
                             452.5   data arrival time
                             418.4   data required time
                             -34.1   slack (VIOLATED)

The flop stood at (283.8, 153.1) um and its pin at the west end of the cache-mem bus, (120.9, 252.6).
Slice 2 put each input bus over the logic that takes it (io west, cache-mem east) with its handshake
pins in its middle; its worst path then ran from ``u_lane2/entry_ready`` across the spine to
``u_cm_fetch.order_count`` at -67.2 ps. Its cut report gave 2,817 wires at the worst line, which
needs 122 um of spine at 70% of the tracks. Slice 3 made the spine 130.1 um (3,000 wires) and left
46 um free beside each column.

Mesh corridor (slice 3 to 5)
----------------------------

Nearly all of the global route's overflow in slice 3 sat at the two ends of the corridor, where the
stage flops stood packed in 7-flop rows::

  [INFO GRT-9011] Tightest area (3.4, 23.9) (5.7, 26.2) um: 124% of what detailed routing can fill; 0.5% of the die is above 100%.
  Total         11109619       1910095           17.19%             9 / 11 / 3383

Slice 4 kept the bus pins within the corridor's rows (before, 35 pins below the first row fed
row 0), which did not help (129%). Slice 5 left a flop's width free after every stage flop, and the
overflow fell from 3,108 to 96 tracks, with the tightest spot now in the spine at 108%.

Placement density (slice 5 and 6)
---------------------------------

The spine's worst paths moved by tens of picoseconds between these runs although nothing in the
spine changed. We tried the placer's target density on two netlists:

.. list-table::
   :header-rows: 1

   * - netlist
     - density 0.6 (stock)
     - 0.7
     - 0.8
   * - slice 5 (work tree)
     - -38.6
     - -3.7
     - +7.4
   * - slice 6 (3ea2765, frozen partitions)
     - +5.4
     - -34.5
     - -13.8

Worst setup slack in ps. No setting is better on both, so the flow keeps the stock density. The
paths that set these figures are the same few, all inside the spine and all deep in logic:

* ``u_cm_fetch.order_count``, ``u_issue.cm_window``, ``u_io_desc.unissued``: a lane's ``entry_ready``
  (140 ps clock-to-output in the lane's view) through the lane choice into a seven-stage ripple
  count.
* ``u_cm_path.cm_fold_data``, ``u_io_path.io_fold_data``: the order queue's head decoded into a
  four-way keystream select that fans out to 128 bits, then the XOR, in one cycle.
* ``u_issue.hresp_data``: the four lanes' ``done_tag`` decoded into a 128-bit four-way select (-21.6 ps
  in slice 1, with lane 3 across the spine).

Each would gain a cycle's margin from a registered select; they are RTL changes, not floorplan ones.

Lane orientation (trial on slice 6)
-----------------------------------

A lane's entry pins stand in the upper third of its spine edge. Mirroring lane 0 about the
horizontal axis and turning lane 3 by 180 degrees brings their entry pins towards the middle of the
spine. On the partitions of slice 6 that gave -9.8 ps (TNS -38.6 ps) in place of +5.4 ps, and a worst
cut of 3,081 wires, which the cut check failed::

  worst cut: 3081 wires at y 141.5 um; at 70% of 32.94 tracks/um they need 133.6 um, the spine is 130.1 um
  Error: report_slice.tcl, 87 cuts: the spine is 3.5 um too narrow for its worst cut

The lanes keep R0 in the west and MY for lane 3. A mirrored lane would also need a height that is a
multiple of 0.192 um for its pins to meet the top's M4 and M6 tracks, which 69.39 um is not.

Current state (slice 6)
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core_clk worst setup slack, TNS
     - +5.4 ps, 0
   * - mesh_clk worst setup slack
     - +88.3 ps (stage 1 to stage 2, across the die), ``mesh_out_valid`` +94.4 ps
   * - apb_clk worst setup slack
     - +4,474.6 ps
   * - hold, fast corner, ideal clocks
     - -2.7 ps (``u_mesh.stage1_valid`` SI), not yet repaired
   * - global route at placement
     - 30 tracks over, 0.2% of the die above 100%, tightest 106% at (165.3, 133.4) um
   * - worst spine cut
     - 2,667 wires at y = 141.5 um, needing 115.7 of the spine's 130.1 um
   * - utilization
     - 13.2% (8,872 um2 of cells over 67,083 um2 free)
   * - run time from the abstracts to the reports
     - 86 s on 7 cores (``/usr/bin/time`` around ``make slice-place``, every stage rerun)

The worst core_clk path::

  Startpoint: u_core.u_io_fetch.order_head[2]$_DFFE_PP_
  Endpoint: u_core.u_io_path.io_fold_data[21]$_DFFE_PP_
    16   13.3   23.9   22.3  374.7 v rebuffer15322/Y (BUFx6f_ASAP7_75t_SL)
    28   24.8   26.1   58.3  461.0 v rebuffer15325/Y (BUFx12f_ASAP7_75t_SL)
     1    1.6   20.7   39.6  587.6 v _050009_/Y (OA211x2_ASAP7_75t_SL)
     1    0.6   19.2   51.4  688.8 v _064815_/Y (AO332x1_ASAP7_75t_L)
                             688.9   data arrival time
                             694.3   data required time
                               5.4   slack (MET)

Congestion::

  M4             1832896        492743           26.88%             1 /  0 / 14
  M6             1122925        320626           28.55%             1 /  0 /  7
  Total         11091660       1860238           16.77%             3 /  0 / 30
  [INFO GRT-9011] Tightest area (165.3, 133.4) (167.6, 135.7) um: 106% of what detailed routing can fill; 0.2% of the die is above 100%.

The picture ``slice_place.png`` is written by ``make slice-picture`` (``flow/slice/picture.tcl``)
from the placed DEF of slice 6. At the slice's size a cell is smaller than a pixel, so it shows the
placement density: the logic in the middle of the spine, the two stage columns at the corridor's
ends, the partitions as full blocks.

Checks
------

``flow/slice/report_slice.tcl`` fails a placement whose worst spine cut needs more than the spine's
70% share. Run on the placed database of slice 6 with the share set to 35% instead, it failed as it
should::

  worst cut: 2667 wires at y 141.5 um; at 35% of 32.94 tracks/um they need 231.3 um, the spine is 130.1 um
  Error: report_slice_narrow.tcl, 87 cuts: the spine is 101.2 um too narrow for its worst cut

Both supply nets pass ``check_power_grid`` on the same database: all shapes of VDD and of VSS are
connected. The M7 straps meet the partitions' M6 pins through 120 V6 vias a net over each lane and
405 (VDD) and 420 (VSS) over the MAC partition. The func constraints pass ``check_setup``
on the placed design with no unconstrained endpoint, and the shift constraints time every group.

Not run yet: the clock tree, routing, sign-off timing with parasitics, the layout check and early
sign-off at the slice level (their configuration does not exist yet), IR drop with the feed points.
