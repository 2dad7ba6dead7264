Stepping B slice
================

Stepping B's top is built by the patched tree's own slice targets (mk/slice.mk in build/b/tree),
called from ``make slice_b-final`` in mk/stepping_b.mk. The tree's build folder holds links to
build/b/slice, to stepping B's MAC partition in build/b/mac and to stepping A's lanes in
build/lane, so the flow runs stepping A's scripts, floorplan, grid and pins unchanged around
stepping B's MAC partition. No file of flow/slice or mk/slice.mk was changed.

The run is ``make slice_b-final CPUS=11-14 THREADS=4`` at 3c78d1f (slice_b 1 in the run table). It
took 12 min 26 s: 3 min 41 s to rebuild the MAC partition, 1 min 22 s for its views and 7 min 23 s
for the slice from synthesis to GDS. The lanes' stages were up to date, so the lanes are those of
the slice 16 run (views written at 21:26). The checks and sign-off runs below ran at 1edc6c5 and
a2e94c1 on the same layout, with every stage up to date.

MAC partition rebuilt
---------------------

The MAC partition of mac_b 1 stood in stepping A's outline of 170.214 um. Stepping A's MAC
partition has since been rebuilt on c92c33e, 3.4 um wider, and frozen at 173.616 x 150.930 um, so
``make mac_b-frozen`` failed on mac_b 1::

  check_frozen: FAIL: 8 frozen lines missing, 8 new (build/b/mac/final.def)

The run rebuilt it from synthesis on the current MAC RTL (mac_b 2). Its final GDS now also carries
its pin shapes as drawn metal (2,208 shapes), as stepping A's partitions do, and
``make mac_b-views`` writes its Liberty views and LEF abstract from the final database. The
abstract is byte for byte stepping A's, since outline, pins and obstructions are the same.

.. list-table::
   :header-rows: 1

   * - step (mac_b 2)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - utilization
   * - placement (ideal clocks)
     - -1.8
     - -1.8
     - -10.8
     - 55.2%
   * - clock tree
     - +1.0
     - 0
     - +10.0
     -
   * - global route
     - +41.2
     - 0
     - +10.0
     -
   * - detailed route
     - +54.0
     - 0
     - +6.7
     -
   * - ECO and final
     - +53.4
     - 0
     - +6.7
     - 57.0%

Synthesis gave 74,141 cells and 7,656 registers (mac_b 1: 73,899). Utilization is that of
``flow/check_layout.py`` on the placed and final DEF, against the plan's 57% (``--level mac_b`` since
adee64e). Global
routing overflows by 57 tracks, detailed routing leaves no violation, and ``make mac_b-frozen``
(2,162 lines equal) and ``make mac_b-check-route`` pass.

Whole sign-off of the MAC partition
-----------------------------------

``signoff run signoff/mac_b.toml -j 11 --record`` on mac_b 2 first ran at 2facd90 and failed on one
item only::

  FAIL  structure    5 of 6 items passed, 104 s
          fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": fold_conflict

Stepping B's patch ties ``fold_conflict`` to 0, since the second fold engine takes every io fold, and
the port stays for stepping A's pins. With that output listed under ``[[allow]]`` (26be63e) the run
gives ``SIGNOFF PASS mac_b``, all 28 checks passing; its longest check took 1,109 s on 11 cores:

.. list-table::
   :header-rows: 1

   * - figure
     - mac_b 2, whole run at 26be63e
   * - setup, func, SS
     - +55.6 ps, ``io_iss_sid[0]`` into the context control
   * - hold, func, FF
     - +8.5 ps
   * - power
     - 82.4 mW (stepping A 74.7 mW)
   * - IR drop, fed over its M6 pins
     - 0.55% VDD, 0.52% VSS, against 1.0%
   * - frozen ports, pins, pin order and outline against stepping A
     - 4 of 4 passed
   * - mutants
     - 28 of 30 and 16 of 20 caught
   * - DRC
     - no rule beyond a stock block's (58 of 288 windows)
   * - cells at synthesis
     - 74,136

Outline and pins
----------------

``make slice_b-frozen`` compares the final DEF with flow/frozen/slice.txt (outline, every pin with
its layer, shape and place, and the places of the partitions and register files)::

  check_frozen: pass, 1951 lines equal (build/b/slice/final.def)

We also compared stepping B's final DEF with stepping A's (build/slice/final.def, slice 16). The
PINS and SPECIALNETS sections, and the DIEAREA, ROW, TRACKS and GCELLGRID lines, are byte for byte
the same (die 505.44 x 252.72 um, 1,940 signal pins, 3,130 rows). The grid is therefore A's, and
``make slice_b-sources`` lists the same 514 feed points a net as stepping A's configuration. It
first failed on signoff/slice_b.toml as committed at 1edc6c5, whose points had been copied from
stepping A's configuration before those were taken again (three points a net on no strap), and
passes since a2e94c1. Sign-off's own frozen check (``signoff run signoff/slice_b.toml --only frozen``)
passed ports, pins, pin order and outline, 4 of 4 items.

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps), B
     - WNS (ps), A (slice 16)
     - TNS (ps), B
     - hold (ps), B
     - hold (ps), A
   * - placement (ideal clocks)
     - -52.9
     - -10.6
     - -1108.6
     - -1.8
     - -9.5
   * - clock tree
     - +35.9
     - +16.7
     - 0
     - +10.0
     - +9.8
   * - global route
     - +25.6
     - +21.4
     - 0
     - +9.7
     - +9.8
   * - detailed route
     - +15.5
     - +37.3
     - 0
     - +8.2
     - +9.0
   * - ECO and final
     - +15.5
     - +26.5
     - 0
     - +8.2
     - +10.2

The worst final path runs from the MAC partition's ``cm_force_req`` output into the issue stage,
and it rests on the MAC partition's slow view (499.8 ps from its clock pin) and on 150 ps of
clock skew in its favour::

  Startpoint: u_mac (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_core.u_issue.lane_entry_block[119]$_DFFE_PP_
                        172.5  172.5   clock network delay (propagated)
       2    3.8   23.4  499.8  672.3 v u_mac/cm_force_req (ide_mac)
                        323.1 1063.8   clock network delay (propagated)
                                15.5   slack (MET)

Global routing overflows by 58 tracks (slice 16: 89), the tightest gcell at 109% at (274.7,
133.4) um, and detailed routing leaves no violation. The design area is 69,476 um2 (slice 16:
69,442). The ECO changed nothing, since each of its rounds was undone. It counts 214 pins at the
router's own limit for switching neighbours (slice 16: 50), which no sign-off limit asks for, and
sign-off's slew and capacitance checks pass. The top has 78,932 placed cells, with SLVT at 20.2%
of the top's cells and 6.6% with the partitions.

Checks and partial sign-off
---------------------------

These ran on the final layout of slice_b 1:

* ``make slice_b-check`` gives ``check_layout slice: PASS``, and ``make slice_b-check-route``
  gives ``check_route slice: pass``.
* ``make slice_b-equiv`` proves the routed netlist equal to the patched tree's RTL, with the
  partitions as black boxes (exit 0).
* ``make slice_b-scan slice_b-vt`` shifts 16 chains with no wrong bit through the partitions'
  final netlists, and the Vt shares pass.
* ``signoff run signoff/slice_b.toml --early build/b/slice/final.def --out build/signoff/slice_b.early -j 4``
  took 3 min 43 s and passed lock, placement, exceptions, constrained and sdc, over 54,770 timed
  endpoints.
* ``signoff run signoff/slice_b.toml --only slack,electrical,routing,placement --out build/signoff/slice_b.quick -j 4``
  took 13 min 15 s::

    PASS  placement    4 of 4 items passed, 41 s
    PASS  electrical   13 of 13 items passed, 418 s
    PASS  slack        39 of 39 items passed, 419 s
    PASS  routing      5 of 5 items passed, 793 s
    figures: ... setup_slack_ns=0.019966 hold_slack_ns=0.00717

  Setup is worst at SS in func on the path above (+20.0 ps), and hold at FF in func from
  ``io_in_data[20]`` (+7.2 ps). Sign-off times the top with the partitions' views, so these
  figures are estimates for the paths that touch the partitions and the register files.

Whole sign-off of the slice
---------------------------

``signoff run signoff/slice_b.toml -j 11 --record`` first ran at 26be63e and failed crossings::

  FAIL  crossings    7 of 8 items passed, 312 s
          fail unlisted/func: 32 crossings with no [[crossing]] entry: u_mac.fold_conflict (asynchronous) to u_regs.u_core_regs.fold_conflicts[9] (core_clk).

Stepping B's MAC partition ties ``fold_conflict`` to 0, so its timing view gives the pin no clock. The
run was stopped, the pin was listed as a static crossing into the conflict counter (6982dd4), and the
run started again. Its longest check, DRC, took 3,844 s on 11 cores, part of it beside another job::

  OPEN  ir           0 of 2 items passed, 1764 s
          fail drop/VDD: 3.5036 % (at most 2), 24.5 mV at u_lane3 (343.299, 213.621) [open: tool: ...]
          fail drop/VSS: 3.6611 % (at most 2), 25.6 mV at u_lane3 (343.299, 213.237) [open: tool: ...]
  SIGNOFF OPEN slice_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Every other check passed, frozen (ports, pins, pin order and outline against stepping A's slice),
DRC, LVS, mutants and levels (the lane's and stepping B's MAC partition's passing runs) among them.
The IR item is the sign-off command's model of a partition's current, as at stepping A, and
``make slice_b-ir`` reads 1.38% VDD and 1.45% VSS with the partitions' current spread (run record
Static IR drop of the slice).

.. list-table::
   :header-rows: 1

   * - figure
     - slice_b 1, whole run at 6982dd4
     - slice 16, whole run at b0e6ed1
   * - setup, func, SS
     - +20.0 ps, ``u_mac/cm_force_req`` into the issue stage
     - +40.0 ps
   * - hold, func, FF
     - +7.2 ps, ``io_in_data[20]`` into the io ingress
     - +10.1 ps
   * - power, link-rate workload
     - 337.2 mW
     - 327.8 mW
   * - output beats per 1000 cycles, io fold conflict cycles
     - 995, 0
     - 956, not counted in stepping A
   * - mutants
     - 26 of 30 and 18 of 20 caught
     - 27 of 30 and 18 of 20
   * - top cells at synthesis
     - 43,275
     - 43,362

Flat timing across stepping B's levels passes with +32.4 ps setup and +7.7 ps hold (run record
Flat timing of the slice, slice_b flat 1).
