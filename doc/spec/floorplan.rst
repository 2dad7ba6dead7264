Floorplan
---------

The slice is 505.44 um wide and 252.72 um tall, twice as wide as it is tall. The top's logic stands in
a spine that runs north to south between two columns of partitions, and the mesh bus has its own
corridor along the south edge, so lane traffic never crosses it:

::

   north: cm_in_ and io_in_ pins over the spine
   +--------+--------------+------------+--------------+-------+--------+
   |        | lane 0       |            | lane 3       |       |        |
   |        +--------------+            +--------------+       |        |
   |        | lane 1       |   spine    +======================+========|  east: apb_ pins
   |  free  +--------------+  ingress   |                      |  free  |  at the channel
   |        | lane 2       |  hold buf  | MAC partition        |        |
   |        |              |  egress    |                      |        |
   +--------+--------------+------------+--------------+-------+--------+
   | mesh corridor: stage 1 ................................... stage 2 |
   +--------------------------------------------------------------------+
   south: ct_out_ pins under the spine, mesh_clk at the corridor's middle

Every size below is derived by ``flow/slice/geometry.tcl`` from the partitions' abstracts, the port
counts and the track pitches, and the placement scripts read it from there. Placed figures are from
run slice 6 in the run table and routed ones from runs slice 15 and 16. Sizes and places are those of
the frozen floorplan (slice 16).

Tracks after the grid
~~~~~~~~~~~~~~~~~~~~~

Every bus at the top may take at most 70% of the tracks that the power grid leaves. A pin or wire
keeps one pitch clear of a strap.

.. list-table::
   :header-rows: 1

   * - direction
     - layer
     - pitch (um)
     - straps
     - free tracks per um
   * - west to east
     - M4
     - 0.048
     - none
     - 20.83
   * -
     - M6
     - 0.064
     - two of 0.288 um, 0.096 um apart, every 5.4 um
     - 13.31
   * - north to south
     - M5
     - 0.048
     - two of 0.12 um, 0.072 um apart, every 5.4 um
     - 19.26
   * -
     - M7
     - 0.064
     - two of 0.544 um, 0.128 um apart, every 10.8 um
     - 13.68

West to east that gives 34.14 tracks per um, 23.90 at 70%. North to south it gives 32.94, 23.06 at
70%. M2 and M3 are left to the cells' own wiring and are not counted.

Mesh corridor
~~~~~~~~~~~~~

The bus carries 577 bits (``mesh_in_valid`` and 576 data bits). Each side edge takes one pin a bit on
M4 and M6, so the corridor must be 577 / 23.90 = 24.14 um tall, which is 90 rows or 24.30 um. The
pins keep to those rows: 579 pins a side (the bus and one mesh scan chain's two ports) on 825 free
tracks, 70%. Bit ``i`` enters and leaves at the same height, so the bus runs straight.

The stage 1 flops stand at the west core edge and the stage 2 flops at the east core edge, each in
the row of its own bus pin. The first flop of a row stands 3 um in from the edge, which leaves the
port buffers and the inverters behind the flops' QN outputs room beside the pins, and two flop widths
are left free after each flop. Packed flops overflowed the corridor's horizontal tracks at both ends,
where every bit's wire in and out and the clock and scan enable of every row meet (124 to 129% of what
detailed routing can fill, runs slice 3 and 4). With one width free the placed corridor no longer
overflowed (slice 5), but the global route of the routed slice still did, most of its 95 tracks at
the corridor's ends (slice 9). With two widths free and the 3 um the slice overflows by 69 tracks
(slice 15), about a third of them at the corridor's ends and the rest in the spine beside the
register files. The stages now reach 32 um in from each edge. Detailed routing leaves no violation
in either place. The bus alone takes 6.4 of each row's 9.2 tracks on M4 and M6, 93% of what the
global router leaves after its 25% adjustment, so the ends have little room for the stages' own
wires: slice 16 and slice_b 1 kept 26 and 29 tracks over at the east end. With stage 2 in the margin
east of the MAC partition, in the 65 rows just above the corridor, the east end had none (slice 20,
slice_b 3, run record Global-route overflow of the slice), but the floorplan check holds both stages
in the corridor's rows, so the flow keeps them there.
Placed, the stage-to-stage path over the full width has +88.3 ps of slack and ``mesh_out_valid``
+94.4 ps, both with ideal clocks.

``mesh_clk`` enters on M7 at the middle of the south edge (x = 252.72 um), with ``mesh_rst_n`` beside
it on M5. The ``ct_out_`` wires cross the corridor north to south on M5 and M7, which the bus does not
use. No SRAM stands in the corridor.

Columns and channels
~~~~~~~~~~~~~~~~~~~~

The lane is 112.266 x 69.390 um and the MAC partition 173.616 x 150.930 um, as their own levels
place them. The channel between lane 3 and the MAC partition carries the 83 ``apb_`` ports' wires
from the east edge to the register file, at 70% of the west-to-east tracks: 83 / 23.90 = 3.47 um.
The east column is then 69.39 + 3.47 + 150.93 = 223.79 um tall. The west column has to match it
with three lanes, so each of its two channels is (223.79 - 3 x 69.39) / 2 = 7.81 um. Both are under
the 12 um allowed for a plain channel. Partitions stand on a 0.192 um grid (the common grid of the
M4 and M6 tracks), so that their pins meet the top's tracks, which makes the placed west channels
7.79 um and the east channel 3.44 um.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - upper right (um)
   * - ``u_lane0``
     - R0
     - 44.658, 180.864
     - 156.924, 250.254
   * - ``u_lane1``
     - R0
     - 44.658, 103.680
     - 156.924, 173.070
   * - ``u_lane2``
     - R0
     - 44.658, 26.496
     - 156.924, 95.886
   * - ``u_lane3``
     - MY
     - 287.166, 180.864
     - 399.432, 250.254
   * - ``u_mac``
     - R0
     - 287.166, 26.496
     - 460.782, 177.426

The lane has its pins on its east edge, so lanes 0 to 2 stand unmirrored and lane 3 is mirrored
about the vertical axis. The MAC partition has its pins on its west edge. Every partition's pin edge
lies on the spine.

Spine
~~~~~

The spine must be as wide as its worst horizontal cut needs at 70% of the north-south tracks.
``flow/slice/report_slice.tcl`` counts, after every placement, the signal nets whose pins lie on
both sides of a line across the spine, every 5 um. Placements with the partitions as below gave
2,667 to 2,979 wires, always about 140 um above the die's south edge, between lane 1 and the MAC
partition. We take 3,000, which needs 3,000 / 23.06 = 130.1 um, and the check fails the placement if
a cut ever needs more (a trial with lanes 0 and 3 turned upside down reached 3,081 and failed).

The outline's height is fixed by the corridor and the columns, so its width is 2 x 252.72 = 505.44
um. Inside the core's 2.16 um margins the columns and the spine take 416.1 um. The rest, 42.50 um on
each side, stands free at the west and east edges beside the columns. Over a partition the top
routes only north to south on M7, so the spine's logic cannot use these margins: every west-to-east
wire between them and the spine would have to pass the channels between the partitions. With the
whole width given to the spine (222 um, runs slice 1 and 2) the logic gathered near the MAC
partition, 150 um from the west lanes' pins, and the paths from the lanes' outputs through the
scheduler missed by up to 67 ps. With the spine at 130 um the worst slack of eight placements lay
between -38.6 and +7.4 ps (slice 3 to 6 and four trials of the placement density), set by paths
inside the spine.

The four register files of the io hold buffer stand in a row across the middle of the spine, each
with an 8 um channel in front of its west side, where all its pins are. Their pins lie on M4 at
multiples of 48 nm from the macro's origin, so the row stands on 2.16 um, the common grid of the rows
and the M4 tracks. Off that grid (slice 7) the global router found no access to any of their 630
pins. Their lower left corners are at x = 197.262, 213.624, 229.986 and 246.348 um, y = 120.960 um.

The row stands where the spine's west-to-east traffic is densest, between the MAC partition's key
and IV pins and lane 1's entry and read pins (y = 100 to 175 um). It shuts M2 and M4 there, and the
wires that would cross are pushed into the bands just above and below it, which overflow by 22 to 36
tracks (slices 16 and 20). At the north end of the spine, against the core's edge (slice 19 and
slice_b 2), the row left that band clear, but its read data then crossed the spine's worst cut, which
reached 2,938 to 2,993 wires of the 3,002 that the spine carries. The io ingress also stood below
the row, away from its pins, and its input paths set stepping B's worst slack at global routing,
-2.1 ps against +25.6 ps. The row therefore stays in the middle.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - stretch
     - tracks taken
   * - west
     - ``mesh_in_``, ``scan_in[14]``, ``scan_out[14]``
     - M4, M6
     - the corridor's rows, 2.16 to 26.50 um
     - 579 of 825
   * - east
     - ``mesh_out_``, ``scan_in[15]``, ``scan_out[15]``
     - M4, M6
     - the corridor's rows
     - 579 of 825
   * - east
     - ``apb_`` (with ``apb_clk`` and ``apb_rst_n``), ``scan_in[13]``, ``scan_out[13]``
     - M4, M6
     - 12 um up from the MAC partition's top, across the channel
     - 85 of 412
   * - north
     - ``cm_in_``, ``io_in_``, ``core_clk``, ``core_rst_n``, ``scan_en``, the other scan ports
     - M5, M7
     - over the spine, 156.92 to 287.17 um
     - 426 of 4,555
   * - south
     - ``ct_out_``, ``mesh_clk``, ``mesh_rst_n``
     - M5, M7
     - under the spine
     - 271 of 4,152

The io inputs stand over the west half of the spine, above the io ingress and the hold buffer, and
the cache-mem inputs over the east half, above the cache-mem path. Each bus has its valid and ready
pins in its middle. With the ready pin at the end of its bus (slice 1), ``cm_in_ready`` stood 163 um
west and 100 um north of its flop and missed its 300 ps budget by 34 ps. Scan ports of the west lanes stand at the west
end of the north edge and those of lane 3 and the MAC partition at its east end.

Power grid
~~~~~~~~~~

The top's own area has the partitions' grid: rails on M1 and M2 along the rows, M5 straps every
5.4 um and M6 straps every 5.4 um. A pair of M5 straps on a partition's pin edge, with its vias down
to the rails and up to M6, shut in the pins there: slice 8 ended detailed routing with 292
violations, nearly all at the MAC partition's pin edge. ``flow/slice/pdn.tcl`` therefore shifts the
M5 pairs (to 2.736 um from the core edge) so that both columns' pin edges fall near the middle of the
5.09 um between two pairs, and slice 9 routed with none. Each partition's grid ends in its M6 straps, which are its supply
pins. M7 straps (0.544 um, a pair every 10.8 um) run north to south over the whole die, partitions
included, and join the partitions' M6 straps wherever they cross them. The register files bring
their supplies on M4, which the M5 straps pick up.

The bridge's grid above the slice is not ours. We stand for it by feed points on the M7 straps, one
on each strap of a net every 21.6 um, 517 a net, which ``flow/slice/sources.tcl`` lists from the
floorplan database for the sign-off configuration's power sources. Static IR drop may take 2.0% of the supply at
the top and 1.0% in each partition.

The sign-off command feeds each partition's whole current into its M6 pins at the partition's centre
column alone, while the partition's own M5 straps spread it along the pins' whole length and the M7
straps above pick it up wherever they cross. With lane 3's centre between two straps that model reads
3.66% at the top. ``make slice-ir`` measures the top's drop again on the same database, powers and feed
points with each partition cut into columns 10.8 um wide, one M7 pitch, and judges it at the same
2.0%. It reads 1.80% on VSS, between the register files (run record Static IR drop of the slice).

Utilization
~~~~~~~~~~~

Utilization is standard-cell area with taps, fill and decap left out, over the core area that the
level's macros and partitions leave free.

.. list-table::
   :header-rows: 1

   * - level
     - target
     - placed
     - measured by
   * - lane
     - 56%
     - 57.3%
     - ``flow/check_layout.py`` on the lane's placed DEF
   * - MAC partition, stepping A
     - 36%
     - 38.0%
     - ``flow/check_layout.py`` on the MAC's placed DEF
   * - slice top
     - none
     - 13.2%
     - ``flow/slice/report_slice.tcl``

The top's 8,872 um2 of cells fill 13% of the 67,083 um2 that the partitions and register files
leave free, because the outline's height is set by three lanes and the corridor and its width by
the 2:1 ratio. Placed at the stock target density, they fill the middle of the spine.
