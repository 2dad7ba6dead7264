Clock trees through the gates: trials
=====================================

Release 1.1's hold repair came from scan hops and register paths whose clocks part above the gates
(runs/clock_tree_hold.rst). We tried the ways of building the trees through the gates that the
clocking section of the specification weighs, first at the tree step and then to the final layout
of the lane and the MAC partition, and judged each on the sign-off command's power, slack and clocks
checks alone (``signoff run signoff/LEVEL.toml --only power,slack,clocks``). Every trial started
from the same synthesized netlists of release 1.1's RTL and ran on four threads.

Trials
------

The structures tried:

* builder: the tree builder builds a branch behind each gate, as in release 1.1, with gates copied to
  parts of the given size;
* leaves: each gate and copy drives its part directly, and the tree is built on the clocks' own nets
  (``-clk_nets``);
* grouped: the split runs after global placement and the scan chains keep each part's registers
  together (flow/clock_split.tcl); before this the split ran before the tree, after the chains were
  stitched by place alone.

Hold buffers count the ``hold<N>`` instances of the final DEF (after the tree, after global routing).
Slack is the sign-off command's setup at SS and hold at FF, power its ``power_mw`` at the workload, cell
area ``flow/utilization.py``'s count less the taps, and overflow the router's final global-route
congestion report.

.. list-table:: Lane (release 1.1: 10 gates; release 1.0 in the first row)
   :header-rows: 1

   * - trial
     - gates
     - hold buffers
     - setup / hold (ps)
     - power (mW)
     - cell area (um2)
     - overflow
   * - release 1.0
     - 0
     - 666 / 872
     - +58.7 / +8.6
     - 38.01
     - 3,686.1
     - 6
   * - release 1.1
     - 10
     - 2,278 / 2,945
     - +46.3 / +7.7
     - 25.70
     - 3,818.1
     - 2
   * - leaves, 16 sinks within 16 um
     - 380
     - 1,006 / 1,501
     - +49.3 / +8.6
     - 27.19
     - 3,794.8
     - 12
   * - leaves, 16 within 24 um
     - 270
     - 939 / 1,386
     - +62.1 / +9.2
     - 26.09
     - 3,743.5
     - 16
   * - leaves, 24 within 24 um
     - 201
     - 937 / 1,446
     - +48.2 / +9.8
     - 26.09
     - 3,726.5
     - 9
   * - leaves, 32 within 30 um
     - 143
     - 1,101 / 1,632
     - +60.3 / +7.5
     - 25.65
     - 3,721.2
     - 15
   * - builder, 48 within 40 um
     - 95
     - 2,393 final
     -
     -
     -
     -
   * - grouped leaves, 8 to 16 within 24 um
     - 262
     - 505 / 751
     - +61.4 / +10.3
     - 25.87
     - 3,694.7
     - 6
   * - grouped builder, 64 within 48 um
     - 70
     - 573 / 1,046
     -
     - 25.83
     - 3,704.4
     - 10
   * - grouped builder, 128 within 64 um
     - 38
     - 709 / 1,191
     -
     - 26.01
     - 3,712.1
     - 7
   * - grouped leaves, 8 to 32 within 30 um
     - 141
     - 494 / 795
     - +51.1 / +10.5
     - 25.51
     - 3,669.8
     - 3

.. list-table:: MAC partition
   :header-rows: 1

   * - trial
     - gates
     - hold buffers
     - setup / hold (ps)
     - power (mW)
     - cell area (um2)
     - overflow
   * - release 1.0
     - 0
     - 1,684 / 2,289
     - +36.5 / +8.6
     - 74.67
     - 8,000.7
     - 11
   * - release 1.1
     - 32
     - 4,407 / 5,211
     - +22.4 / +8.7
     - 33.63
     - 7,770.0
     - 31
   * - leaves, 16 within 16 um
     - 489
     - 1,850 / 2,489
     - +40.0 / +7.8
     - 35.15
     - 7,621.2
     - 12
   * - builder, 10 within 24 um, ``ICGx5``
     - 647
     - 2,642 final
     -
     - 35.91
     -
     -
   * - the same, gates under 5% open kept whole
     -
     -
     -
     - 35.29
     -
     -
   * - grouped leaves, 8 to 16 within 24 um
     - 404
     - 914 / 1,357
     - +30.2 / +9.4
     - 34.70
     - 7,594.1
     - 11
   * - grouped builder, 64 within 48 um
     - 117
     - 1,079 / 1,797
     -
     - 34.03
     - 7,569.3
     - 24
   * - grouped builder, 64 within 48 um, gates under 5% open kept whole
     - 85
     - 1,147 / 1,738
     -
     - 34.28
     - 7,595.3
     - 25
   * - grouped builder, 128 within 64 um
     - 71
     - 1,029 / 1,830
     -
     - 33.81
     - 7,538.3
     - 10
   * - grouped leaves, 8 to 32 within 30 um
     - 215
     - 985 / 1,340
     - +39.2 / +9.7
     - 34.28
     - 7,519.5
     - 16
   * - grouped leaves, 8 to 48 within 36 um
     - 147
     - 960 / 1,275
     - +44.5 / +9.0
     - 33.91
     - 7,502.8
     - 22
   * - grouped leaves, 8 to 24 within 24 um
     - 277
     - 952 / 1,461
     -
     - 34.66
     - 7,540.6
     - 20
   * - grouped leaves, 8 to 32 within 20 um
     - 250
     - 872 / 993
     -
     - 34.53
     - 7,513.3
     - 24
   * - grouped leaves, load of 24 (2.5 um a register) within 20 um
     - 534
     - 977 / 1,345
     - +46.2 / +8.7
     - 35.58
     - 7,607.6
     - 22
   * - whole gates, chains grouped by gate within 48 registers
     - 32
     - 1,275 / 2,239
     - +27.4 / +10.1
     - 33.47
     - 7,538.1
     - 16

A dash is a figure that the trial did not measure. The leaves trials of 16 sinks used the first split,
which cut a part that spanned too far in half by count, and ``ICGx1`` for parts of 4 sinks or fewer.

What the trials show
--------------------

* The scan hops decide the count. Grouping each part's registers in its chain cut the lane's hold
  buffers from 1,386 to 751 and the MAC partition's from 2,489 to 1,357 at the same parts, below
  release 1.0's 872 and 2,289.
* Leaves need fewer buffers than branches behind the gates at every size we tried, and keep more
  setup slack; the builder's branches give back some power at large parts.
* Power falls with fewer, larger parts, because every copy's clock pin and latch and the tree that
  reaches it run in every cycle. The lane goes under release 1.1's 25.70 mW at parts of up to 32
  sinks; the MAC partition stays 0.2 to 2.3 mW over its 33.63 mW in every trial. Its gated registers load in under 5% of the cycles in most groups, where release 1.1's
  branches behind the gates were nearly free. Keeping those gates whole saved 0.6 mW and gave back
  part of the hold repair.
* Grouping the chains pays without any copies. With the MAC partition's gates whole and each
  gate's registers together within every 48 of the chain, hold buffers fall to 2,239 (release 1.1:
  5,211) and power stays at 33.47 mW, under release 1.1's figure, with every other figure within its
  target.
* The clock slew limit bounds the parts. The MAC partition's parts of 24 to 48 sinks failed the
  sign-off clocks check at 72.5 to 85.6 ps (limit 60 ps at TT), all at parts that had grown past the
  count when a small part joined them, such as 30 sinks on one ``ICGx5`` at
  ``u_fold.current_ctx``. A small part now joins only a part that stays within the count. The lane's
  parts of up to 32 sinks passed at 53.8 ps.

The slice
---------

The top was tried from placement to global route (``grt`` rows, the flow's figures) and to the final
layout (``final`` rows) at commits 950e92e to 2f07e1b, with the partitions of those commits. Release
1.1's top had 8,724 hold buffers after the tree and 13,656 in its final layout, its registers at 348.6
to 373.6 ps at SS, and 69 tracks of overflow.

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers (tree / final)
     - registers at SS (ps)
     - flow setup (ps)
     - overflow
   * - gates split, load of 24 within 20 um, hold cells free
     - 1,868 / 3,162 (final)
     - 409.0 to 454.4
     - +6.5
     - 58
   * - gates whole, chains grouped within 48, hold cells free
     - 3,813 / 6,898 (final)
     - 456.6 to 508.1
     - +3.7
     - 124
   * - gates split, hold cells free after the tree alone
     - 1,777 / 2,402 (final)
     - 404.2 to 424.6
     - +6.3
     - 56
   * - gates whole but mesh stage 1's, hold cells free after the tree alone
     - 3,082 / 5,427 (grt)
     - 127.6 to 362.5 at the tree
     - +31.0 (grt)
     - 38
   * - the same, around the whole-gate MAC partition (slice 27)
     - 3,027 / 6,618 (final)
     - 373.1 to 418.4
     - +6.1
     - 124
   * - gates split, hold cells free after the tree alone, around the whole-gate MAC partition
     - 1,855 / 2,756 (final)
     -
     - +4.6
     - 77

Slice 27's sign-off checks (power, clocks, slack, electrical, equiv, rtl, structure and crossings)
passed, at +9.0 ps setup and +8.5 ps hold; its top drew 30.06 mW of its own, as release 1.1's did.
Its worst setup path runs from the MAC partition's ``cm_iss_valid`` (563 ps from its clock pin in the
partition's view) through the top's fetch order. Keeping 15 ps of setup in the routed ECO in place of
5 ps (e955c1c) lifted the flow's figure from +6.1 to +6.9 ps and sign-off's to +9.9 ps; release
1.1 read +12.8 ps.

With the hold cells free the tree builder built the top's trunk from weaker buffers (BUFx5 to BUFx8
where release 1.1 had BUFx10 to BUFx16f) and its registers came 50 to 130 ps later; with the platform's
list at the tree step the whole-gate top's tree came back to 142.8 to 389.7 ps. The top's gates, as the
MAC partition's, load in a few percent of the cycles.

Stepping B
----------

Stepping B's MAC partition and slice were built with the settings taken, at 2f07e1b (mac_b 8; its
slice around lane 15 and mac_b 8), and judged by the sign-off command's checks named:

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers (release 1.0 / 1.1 / 1.2)
     - setup / hold (ps), 1.1 / 1.2
     - power (mW), 1.1 / 1.2
     - overflow, 1.1 / 1.2
     - checks
   * - MAC partition
     - 2,792 / 5,953 / 2,810
     - +29.3 / +8.5, +19.1 / +9.2
     - 32.51 / 32.61
     - 179 / 205
     - power, slack, clocks
   * - slice top
     - 4,848 / 15,939 / 4,945
     - +30.0 / +9.5, +9.0 / +7.7
     - 32.84 / 30.46 (the top's own)
     - 123 / 86
     - slack, power

The slice's worst setup path runs from ``u_lane1`` into ``u_core.u_cm_fetch.data_avail``; it was
judged with the routed ECO's 5 ps setup margin of 2f07e1b.

Port buffers
------------

The slice's worst paths at 2f07e1b and e955c1c started at partition outputs (``cm_iss_valid`` and
``io_fold_ready`` of the MAC partition, a lane's output in stepping B). Their arcs in the MAC
partition's slow view had grown against release 1.1's, 377.7 to 430.9 ps for ``io_fold_ready`` and 460.3
to 475.5 ps for ``cm_iss_valid`` at the smallest load, with twice the output slew (43.6 to 88.2 ps).
The partitions' netlists showed why: nearly every port buffer had become ``HB1xp67`` (1,237 of the MAC
partition's 1,328 output buffers, 130 of the lane's 272). With the hold cells free, port buffering
takes the smallest buffer, and timing-driven placement and the repair after the tree size every
buffer with slack down to it. Each input whose buffer was a hold cell then got a second buffer after
the tree (400 in the lane, 776 in the MAC partition).

Since 6ca3a5f the ports are buffered with ``BUFx2`` and ``flow/port_buffers.tcl`` (after global
placement) sets every output buffer back to ``BUFx2`` and keeps it from later repairs. An input buffer
may stay a hold cell: it pads the input's hold inside the partition, where the view accounts for it,
and it now counts as the port's buffer. A first try that kept the input buffers at ``BUFx2`` as well
raised the lane's hold buffers from 795 to 1,136, over the target of 1,090, and was dropped.

The builds (lane 16, mac 15, mac_b 9, slice 29, slice_b 10) ran from the working tree that became
6ca3a5f, on four to eight threads, with a trial hook in the tree step that inserted nothing (see the
mesh below). Figures are those of the sign-off command's ``power``, ``slack`` and ``clocks`` checks, hold
buffers and overflow as above:

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers, before / after
     - setup / hold (ps), before / after
     - power (mW), before / after
     - cell area (um2), before / after
     - overflow, before / after
   * - lane
     - 795 / 920
     - +51.1 / +10.5, +49.2 / +10.3
     - 25.51 / 25.57
     - 3,669.8 / 3,651.9
     - 3 / 3
   * - MAC partition
     - 2,239 / 2,754
     - +27.4 / +10.1, +34.0 / +9.8
     - 33.47 / 33.26
     - 7,538.1 / 7,501.6
     - 16 / 29
   * - slice top
     - 6,618 / 6,027
     - +9.9 / +8.5, +26.2 / +9.6
     -
     -
     - 124 / 78
   * - stepping B's MAC partition
     - 2,810 / 3,353
     - +19.1 / +9.2, +15.2 / +9.5
     -
     -
     - 205 / 135
   * - stepping B's slice top
     - 4,945 / 6,037
     - +9.0 / +7.7, +23.6 / +8.5
     -
     -
     - 86 / 112

The MAC partition's ``io_fold_ready`` arc came back to 400.5 ps and ``cm_iss_valid`` to 418.7 ps, and
the slice's flow setup rose from +6.9 to +27.2 ps. The top's own cells drew 28.94 mW at the slice's
power check (release 1.1: 30.05 mW), memories left out. Stepping B's MAC partition is now limited
inside: its worst path runs from the key store's ``rd_out[185]`` (a 47 fF wire to three loads) into
``u_control.load_state``, and the memory's clock, behind its gate and ``BUFx12f``, comes 17 ps after the
capturing register's at the same derate.

Mesh stages
-----------

To bring mesh stage 2's clock to stage 1's, a trial hook after the tree compared every stage 2
register with its stage 1 partner (the same bit) and would have put a copy of a leaf's driver in
front of any leaf whose registers came more than 5 ps early on average. On slice 29's tree at the slow
corner no leaf did, and stage 2 came 0.2 ps after stage 1 on average, so the hook inserted nothing
and was taken out again. The 38.5 ps between the launch (288.9 ps) and capture (250.4 ps) clocks of
the tree step's worst mesh path is the timing derate: stage 1 stands at the slice's west edge and
stage 2 at its east edge, so nearly all of each stage's 290 ps of insertion is off the common path,
and 5% late on one side and 5% early on the other part them by about 29 ps. The path itself takes 570 ps from
stage 1's clock pin to stage 2's data pin, most of it buffered wire across the slice.

With the output port buffers fixed, slice 29's sign-off read ``mesh_clk`` setup at +56.3 ps, and its
worst mesh path was no longer the bus: it ran from the port ``mesh_in_valid`` into the enable of one of
stage 1's gate copies, whose clock pin comes before the registers it drives, through a tree of
buffers that fans the enable out to every copy. Parts of a load of up to 48 within 40 um (slice 30,
in place of 24 within 20 um) gave 23 copies and a smaller enable tree. Sign-off's slack check then read
``mesh_clk`` setup at +82.4 ps (still on the enable path), ``core_clk`` setup at +30.5 ps and hold at
+9.9 ps, with 5,992 hold buffers and 95 tracks of overflow (slice 29: 78). Its clocks check passed, with
the slowest clock pin at 35.8 ps at TT and ``mesh_clk``'s port registers within 2.2 ps of their mean at
SS. Stepping B's slice was not built with it. The setting came after
the whole run of release 1.2 had started from 6ca3a5f's settings, so that run does not carry it.

After the whole run
-------------------

The whole run left three targets short on slack, stepping B's MAC partition's setup and stepping B's
slice's setup and hold, and the lane's overflow one track over release 1.1's. Each trial below was built in a clean clone of ad46c61 with one change
committed locally, with the clone's own partitions, on six threads (mac_b 11 on eight), and judged by
the sign-off command's slack check; the thread count alone moves a layout, so the figures compare
with the whole run's only roughly.

* Stepping B's MAC partition. Its worst path runs from the key store into ``u_control``, and the
  memory's clock comes 11 ps later than in release 1.1, because the builder pads the trunk to the
  memory's gate to hold the 15 ps skew bound. Keeping 15 ps of setup in the routed ECO (mac_b 11) gave
  +22.9 ps; the skew bound of release 1.1, 30 ps (mac_b 12), gave +28.9 ps with 3,080 hold buffers and
  76 tracks of overflow; the bound of 30 ps with 30 ps of setup kept in the ECO (mac_b 13) gave
  +36.7 ps and +9.3 ps, with 3,243 hold buffers, 32.28 mW and 76 tracks of overflow, and its clocks
  check passed. It meets every target of stepping B's MAC partition.
* Stepping B's slice. The ECO keeping 25 ps of setup and 7 ps of hold (slice_b 12) gave +30.7 ps and
  +10.9 ps, with 6,701 hold buffers against the target of 6,060; with 6 ps of hold (slice_b 13) +30.8 ps
  and +10.2 ps, with 6,519. Release 1.1's hold figure and the hold buffer target cannot both be met by
  the ECO's margin: the worst hold paths are scan hops in the top, and the first picosecond of margin
  over 5 ps cost 482 hold buffers and the second 182.

* The lane's overflow of 3 tracks sits in one spot of its datapath at (75.2, 58.1) um, on M2 and M4.
  A lower placement density (``PLACE_DENSITY_LB_ADDON`` of 0.25 in place of 0.20, lane 18) spread it to
  5 tracks, with +50.9 ps of flow setup and 920 hold buffers.

None of these settings is in release 1.2, whose whole run had ended.

Settings taken
--------------

* Lane: grouped leaves, 8 to 32 sinks within 30 um, hold cells free in every repair.
* MAC partition: whole gates, chains grouped by gate within every 48 registers, hold cells free in
  every repair.
* Lane and MAC partition: output port buffers kept at ``BUFx2`` (since 6ca3a5f).
* Top: whole gates but mesh stage 1's (split into parts of a load of 24 within 20 um, on the
  ``mesh_clk`` tree beside stage 2), chains grouped within 48, hold cells free for the hold repair
  after the tree alone, 15 ps of setup kept in the routed ECO.

The whole run of release 1.2 at 72a7174 measured them (runs/signoff_whole_1_2.rst).

Not run
-------

* No trial of stepping B beyond the builds of the settings taken.
* The power of the builder trials with parts of 10 and with gates kept whole used the split before
  the chains were grouped.
* Each trial is one placement. Two trials that differ only in the part size moved every cell, so a
  difference of 0.2 mW or a few hold buffers lies within what a new placement gives.
