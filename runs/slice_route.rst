Slice clock tree and routing
============================

The slice top was taken from its placement through the clock tree, global and detailed routing, the
timing ECO on the routed database, fill, the final database and the GDS, into which the partitions'
own GDS are merged. Every run is ``make slice-final`` (or the stage named) with ``CPUS=7-10 THREADS=4``,
``SLICE_PARTITIONS=`` and ``SLICE_GDS_STAGES=``, so that the partitions' views and GDS were taken as
they stood. Slice 7 to 14 also set ``SLICE_DB_lane`` and ``SLICE_DB_mac`` to copies of the
partitions' clock tree databases (4_cts, copied at 19:49), from which the slice wrote their views with
their trees propagated. Slice 15 takes the views that the partitions wrote from their final
databases at 21:26 (``make lane-views mac-views``) and their GDS of the same runs; it is the database
of the sign-off run below. From the partitions' views to the GDS a run takes under 5 minutes
(slice 15: 4 min 38 s on 4 cores, synthesis included).

Clock tree
----------

``core_clk`` reaches 10,045 sinks: the top's registers, the five partition clock pins and the eight
register file clock pins, each of which got a leaf buffer of its own in the register tree. The views
give a lane's insertion delay as 197.8 ps and the MAC partition's as 250.0 ps (slow corner), and the
builder placed the partition pins that much earlier. In the first tree, on the placement of the
work tree that became 227ca9b, the partitions' registers came within 0.1 to 13.0 ps of the top's mean
(estimated wires). In slice 11 the builder spent skew on timing instead, and at the final database
the lanes' registers came 27.8 to 70.6 ps before the top's mean. A bound of 30 ps on the tree's skew (``CTS_ARGS``) put them
back within a few picoseconds, and also raised the slack after the tree::

  [INFO CTS-0911] The tree is balanced: 50 ps are kept back for what cells, legalizing and routing may
  add to a tree with skew on purpose (they mostly add less), which takes up the limit of 30 ps.

.. list-table::
   :header-rows: 1

   * - run
     - bound
     - WNS after the tree (ps)
     - partitions' registers against the top's mean, final (ps)
     - top registers, final (ps)
   * - slice 11
     - none
     - +11.5
     - -70.6 to -14.6
     - 413.8 to 456.6
   * - slice 12
     - 30 ps
     - +33.7
     - -3.8 to +4.1
     - 371.1 to 398.8
   * - slice 14
     - 30 ps
     - +31.7
     - -12.5 to -2.6
     - 340.4 to 371.2
   * - slice 15, routed views
     - 30 ps
     - +24.7
     - -11.8 to +1.1
     - 351.2 to 373.4

``flow/slice/report_clocks.tcl`` writes these after the tree, global routing and the final database
(``build/slice/*_clocks.rpt``). Skew and insertion here are at the slow corner on extracted wires;
the table in the clocking section of the specification has slice 15's pins. The routed views give
a lane's insertion delay as 159 ps and the MAC partition's as 191 ps, 40 and 60 ps less than the
views written from the clock tree databases, as the sign-off notes warn.

Routing
-------

Slice 7 stopped in global routing, because no pin of the four register files lay on an M4 track::

  [ERROR DRT-0073] No access point for u_core.u_io_hold.g_bank\[0\].g_half\[0\].u_regfile.u_macro/rdata_out[0]
  (fakeregfile_128x64). 630 pins have none ... 630 pins of blocks lie on no track of their layer

Their pins stand at multiples of 48 nm from the macro's origin and the row was snapped to the row
height alone (y = 121.500 um). On the 2.16 um grid of rows and M4 tracks (y = 120.960 um) the slice
routed (slice 8), with 292 router violations, nearly all at x = 288.7 to 288.9 um, the pin edge of
lane 3 and the MAC partition::

  Violations left: 56 Metal Spacing on M6, 43 Short on M4, 41 Short on M6, 39 Short on M5, ...
    19 at ( 288.69 99.66 ) - ( 288.87 100.23 ): pins or wires hemmed in by obstructions or supply wires

A pair of the top's M5 straps stood on that edge, 288.79 to 288.91 um, and its vias to the rails and
to M6 shut the pins in. ``flow/slice/pdn.tcl`` now shifts the M5 pairs so that both columns' pin
edges fall near the middle between two pairs (offset 2.736 um), and slice 9 routed with no violation.

The global route still overflowed, most of it at the ends of the mesh corridor, where every row's
stage flops, their bus wires in and out, the port buffers, and at the east end the inverters behind
the flops' QN outputs meet. Two flop widths free after each stage flop (slice 10) and the first flop
3 um in from the edge (slice 11) brought it down:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - router violations
     - WNS at detailed route (ps)
     - hold (ps)
   * - slice 8
     - register files on the track grid
     - 149
     - 292
     - +34.2
     - +8.7
   * - slice 9
     - M5 pairs off the pin edges
     - 95
     - 0
     - +10.6
     - +2.8
   * - slice 10
     - two flop widths free in the corridor
     - 77
     - 0
     - +13.2
     - +8.0
   * - slice 11
     - first stage flop 3 um in
     - 75
     - 0
     - -32.8
     - +8.0
   * - slice 14
     - skew bound, bus pins on tracks free at both edges
     - 72
     - 0
     - -1.6
     - +5.5
   * - slice 15
     - the partitions' routed views
     - 69
     - 0
     - +26.1
     - +9.2

Of the 63 tracks that slice 15's congestion report places, 21 lie at the corridor's ends and 42 in
the spine beside the register files (tightest 107% at (281.6, 131.1) um). Detailed routing leaves no violation there, and
no antenna violation is found (the kit has no antenna rules).

Timing ECO
----------

The ECO on the routed database (``flow/eco.tcl``) repairs on extracted wires, routes the touched nets
again and then fills the rows. In slice 11 it took the worst path from -32.8 ps (TNS -500.9 ps) to
+3.7 ps. In slice 13 it left the worst path at 0.0 ps, so the slice's ECO now keeps 5 ps of setup in
hand (``ECO_SETUP_MARGIN``), and slice 14 came out at +6.6 ps. On the partitions' routed views
(slice 15) the worst paths of the final database are::

  scan_out[8] (output)                  740.1  720.6   19.5 (MET)
  u_core.u_io_fetch.data_avail[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1031.3 1005.2   26.1 (MET)
  u_core.u_io_ingress.beat_hdr[91]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1011.2  982.8   28.4 (MET)

The first is the MAC partition's chain 1 out of its ``scan_out[0]`` pin on the spine side to the
``scan_out[8]`` port at the east end of the north edge, about 200 um of wire, timed in func against
40% of the period outside. The spine's order-queue decode and counter paths that set the placed
slack (the placement record) are not among the worst after routing; ``u_io_fetch.data_avail`` is the
first spine path, at +26.1 ps.

.. list-table::
   :header-rows: 1

   * - step (slice 15)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - placement (ideal clocks)
     - -57.8
     - -953.8
     - -1.8
   * - clock tree
     - +24.7
     - 0
     - +10.0
   * - global route
     - +21.1
     - 0
     - +9.9
   * - detailed route
     - +26.1
     - 0
     - +9.2
   * - ECO and final
     - +19.5
     - 0
     - +9.2

Setup is at the slow corner and hold at the fast one, with the flow's extraction. The final
database holds 76,387 standard cells (24.1% SLVT) and 68,646 um2 of design area with the
partitions; ``make slice-check`` and ``make slice-check-route`` pass on it, and the final netlist is
proved equal to the RTL (``make slice-equiv``, equivalence exit 0, partitions compared at their pins).

Checks
------

``flow/check_layout.py --level slice`` failed as it should on a copy of the placed DEF with lane 3
unmirrored and lane 1 moved down by 13.68 um::

  FAIL  u_lane1 keep-out of 2 um holds 3 cells, such as rebuffer9080
  FAIL  u_lane3 orientation N
  FAIL  channel between u_lane2 and u_lane1 -5.89 um
  FAIL  channel between u_lane1 and u_lane0 21.47 um
  check_layout slice: FAIL, 4 findings

``flow/check_route.tcl`` failed on the final database read without the sign-off mode's case analysis
on ``scan_en``: ``every endpoint constrained and clocked: 11271 open``.

Not run yet on the slice: the partitions' routed views (the slice has not been rebuilt on them),
flat timing across the levels.
