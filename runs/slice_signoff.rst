Slice sign-off run
==================

Slice 16: whole sign-off
------------------------

The whole sign-off of slice 16 ran at b0e6ed1 on the layout described below, as::

  flock /var/cache/khatanga/signoff.lock taskset -c 0-10 signoff run signoff/slice.toml -j 11 \
      --out build/signoff/slice-whole --record

It took 52 minutes on 11 cores, most of them in DRC (3,082 s for 266 windows of 10 um, a fifth of
the die). An earlier start of the same run was stopped after its IR check found three feed points a
net on no wire: the configured
points came from an earlier floorplan, in which the M7 pair at 156 um still reached lane 0's top.
``flow/slice/sources.tcl`` took them again from the current floorplan (514 a net), and ``make
slice-sources`` now compares the two in CI. The verdict::

  OPEN  ir           0 of 2 items passed, 1480 s
          fail drop/VDD: 3.5036 % (at most 2), 24.5 mV at u_lane3 (343.299, 213.621) [open: tool: ...]
          fail drop/VSS: 3.661 % (at most 2), 25.6 mV at u_lane3 (343.299, 213.237) [open: tool: ...]
  PASS  mutants      2 of 2 items passed, 1506 s
  PASS  lvs          7 of 7 items passed, 1803 s
  PASS  drc          3 of 3 items passed, 3082 s
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF OPEN slice (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: lock, design, size, structure, placement, bench, equiv, crossings, grid,
coverage, rtl, parasitics, electrical, slack, corners, macros, gatesim, power, routing, exceptions,
clocks, constrained, sdc and goals. The levels check found the lane's and the MAC partition's passing
runs (build/signoff/lane-final, build/signoff/mac-pass). The only open item is the top's IR drop in the
sign-off command's model of a partition's current, which the pending list gives as a fault of the
command, with the project's own figure of 1.36% and 1.80% (run record Static IR drop of the slice).

.. list-table::
   :header-rows: 1

   * - figure
     - slice 16, whole run
   * - setup, func, SS
     - +40.0 ps, ``io_in_valid`` to the io ingress header register
   * - output setup, func, SS
     - +62.9 ps, ``u_mac/scan_out[1]`` to ``scan_out[9]``
   * - hold, func, FF
     - +10.1 ps, inside the io fetch stage's scan path
   * - minimum period, func, SS
     - +40.5 ps at ``u_lane0/core_clk``
   * - port skew at SS (core, mesh, apb)
     - 7.2, 2.8 and 7.2 ps, against 37.0, 33.3 and 500 ps
   * - clock slew, TT
     - 25.1 ps at most, against 60 ps
   * - power, link-rate workload
     - 327.8 mW, each lane with 38.0 mW and the MAC partition with 74.7 mW of their own runs
   * - DRC
     - no rule beyond a stock block's: 146,804 markers in 14 stock rules, all in the cells, their
       abutment and the grid's via arrays
   * - mutants
     - 27 of 30 and 18 of 20 caught (bars 85% and 70%)
   * - top cells at synthesis
     - 43,362

The flat timing of the same layout with the partitions' netlists and parasitics is in the run record
Flat timing of the slice (slice flat 2): +41.5 ps setup and +8.6 ps hold.

Slice 16: the layout on the current RTL
---------------------------------------

Slice 16 is the slice built again on the RTL that slice 15 predates: the scheduler that feeds the
lanes by their earliest free ring slot (2a4d1bb) and the MAC partition with its fold inputs
registered at its pins (c92c33e). The MAC partition's final database (written at 23:12, with the
pin registers of c92c33e in its DEF) is 3.4 um wider than before, and its views were written from
it at 23:42 (``make mac-views``). The lane's views are those of slice 15. The run is
``make slice-final CPUS=8-14 THREADS=7 SLICE_PARTITIONS= SLICE_GDS_STAGES=`` at bba8d02, which
took 3 min 15 s from synthesis to GDS.

Two changes to the layout scripts came with it:

- The io hold buffer's register files get M5 straps every 1.08 um, joined to their M4 stripes and
  to the M6 straps, as the partitions' macros have (``flow/slice/pdn.tcl``). On the link-rate
  run (``signoff run build/slice/slice_ir.toml --only power,ir``, on a trial layout of the same
  grid with the MAC partition's earlier views) the register files dropped at most 1.26% on VDD
  and 1.31% on VSS, against 2.18% and 2.89% in slice 15.
- The wider MAC partition shifts the spine, and with it the register files, by 1.7 um. The router
  then left 104 to 296 violations at the pins of one register file, with or without the new
  straps (171 with the grid of slice 15)::

    Violations left: 52 Metal Spacing on M4, 33 Lef58SpacingEndOfLine on M4, 12 Short on M4, ...
      10 at ( 197.36 123.99 ) - ( 197.42 124.82 ): pins or wires hemmed in by obstructions or supply wires

  A macro whose pin column has an M5 track inside it gets its access vias against the ends of its
  own M4 supply stripes, 48 nm further in. ``flow/slice/macros.tcl`` now stands the row's west
  end 0.27 um past a line of the 0.432 um grid common to the sites and the M3 and M5 tracks,
  with the macros exactly 303 sites apart, so that the four pin columns fall 0.27, 0.216, 0.162
  and 0.108 um past a line, where slice 15 had them. Detailed routing then ends with no violation.

.. list-table::
   :header-rows: 1

   * - step (slice 16)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - placement (ideal clocks)
     - -10.6
     - -213.7
     - -9.5
   * - clock tree
     - +16.7
     - 0
     - +9.8
   * - global route
     - +21.4
     - 0
     - +9.8
   * - detailed route
     - +37.3
     - 0
     - +9.0
   * - ECO and final
     - +26.5
     - 0
     - +10.2

The worst final path is the MAC partition's chain out of its scan output to the ``scan_out[9]``
port, as in slice 15. Global routing overflows by 89 tracks (slice 15: 69); of the 134 that the
congestion report places, 46 lie at the mesh corridor's ends and 88 in the spine beside the
register files, whose straps now take 29% of the M5 tracks above them. The design area is
69,442 um2. ``make slice-check`` (``check_layout slice: PASS``), ``make slice-check-route``
(``check_route slice: pass``), ``make slice-equiv`` (equivalence exit 0, nine boxes compared at their
pins) and ``make slice-early`` (lock, placement, exceptions, constrained and sdc passed) pass on
the final database.

The whole sign-off of slice 16 did not finish. It started at 00:16 as
``flock /var/cache/khatanga/signoff.lock taskset -c 8-14 signoff run signoff/slice.toml -j 7 --record``
at bba8d02 and was stopped at 01:04, with DRC at 95 of its 266 windows and mutants and IR not
done, so it gave no verdict and recorded no figures. The last complete whole sign-off of the
slice remains that of slice 15 below, on RTL older than HEAD. The checks that the stopped run had
finished all passed::

  PASS  bench        16 of 16 items passed, 233 s
  PASS  rtl          6 of 6 items passed, 236 s
  PASS  equiv        6 of 6 items passed, 318 s
  PASS  slack        39 of 39 items passed, 676 s
  PASS  coverage     4 of 4 items passed, 812 s
  PASS  power        5 of 5 items passed, 1049 s
  PASS  gatesim      22 of 22 items passed, 1358 s
  PASS  clocks       22 of 22 items passed, 1662 s
  PASS  routing      5 of 5 items passed, 1704 s
  PASS  lvs          7 of 7 items passed, 1730 s

as did lock, design, size, structure, placement, crossings, grid, parasitics, electrical,
corners, macros, exceptions, constrained and sdc. Not judged on slice 16: mutants, IR, DRC,
levels, goals and the record, and the slack per clock, which the stopped run did not write out.

The drop of the top is still open. On the trial layout's link-rate run above, which counts each
lane with the 38.0 mW of the lane's own whole run (slice 15 counted none), the whole run gave
261.7 mW and failed the top's 2.0%::

  fail drop/VDD: 3.8001 % (at most 2), 26.6 mV at u_lane3 (344.973, 213.621)
  fail drop/VSS: 3.83 % (at most 2), 26.8 mV at u_lane3 (344.973, 213.237)

The voltage file has one node for each lane, at the lane's centre, which takes the lane's whole
current. The drop there follows its distance from the nearest M7 strap: lane 0's centre lies
0.2 um from a VDD strap and drops 1.97% on VDD, lane 3's lies 4.6 um from one and drops 3.80%.
A lane draws its current through the V6 vias under every M7 strap that crosses its M6 pins, so
the figure overstates the top's share. The register files and the top's cells drop at most
1.31%.

.. list-table::
   :header-rows: 1

   * - figure
     - slice 15
     - slice 16
   * - flow WNS, final (ps)
     - +19.5
     - +26.5
   * - flow hold, final (ps)
     - +9.2
     - +10.2
   * - global-route overflow (tracks)
     - 69
     - 89
   * - router violations
     - 0
     - 0
   * - design area (um2)
     - 68,646
     - 69,442
   * - drop at the register files, link-rate run
     - 2.18% VDD, 2.89% VSS
     - 1.26% VDD, 1.31% VSS (trial layout)
   * - worst drop, link-rate run
     - 2.89%, register files
     - 3.83%, lane 3's centre node (trial layout)
   * - sign-off setup and hold
     - all 39 slack items pass
     - all 39 slack items pass (run stopped)
   * - DRC
     - failed, disk full in window 32
     - not judged (run stopped)

Slice 15
--------

The whole sign-off of the slice ran on the database of run slice 15 (``make slice-final`` at 72ed9f6
on the partitions' views and GDS of their final databases written at 21:26), as
``flock /var/cache/khatanga/signoff.lock taskset -c 7-10 signoff run signoff/slice.toml -j 4 --record``
at 72ed9f6. It took 52 min 44 s and wrote its figures to ``runs/signoff.csv``. Verdict::

  SIGNOFF FAIL slice (not signed off): 18 passed; failed: bench, coverage, mutants, gatesim, structure,
  crossings, power, ir, drc, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Timing, layout and LVS
~~~~~~~~~~~~~~~~~~~~~~

Every timing check passed: slack (39 items), clocks (22), electrical (13), sdc, constrained,
exceptions, corners and parasitics. Parasitics are extracted afresh, with 5% derates, the
partitions timed by their views::

  PASS  slack        39 of 39 items passed, 926 s
          note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
          note: timed by the project's Liberty views as given, not flat: ide_lane, ide_mac
  PASS  clocks       22 of 22 items passed, 2496 s
  PASS  routing      5 of 5 items passed, 2619 s
  PASS  lvs          7 of 7 items passed, 1750 s

.. list-table::
   :header-rows: 1

   * - clock
     - setup, SS (ps)
     - hold, FF (ps)
   * - core_clk
     - +27.6
     - +8.9
   * - mesh_clk
     - +105.1
     - +10.3
   * - apb_clk
     - +4,767.5
     - +11.9

No endpoint fails, so TNS is 0 in every mode and corner. The shift mode has +6,767 ps of setup and
the same hold. Clock skew at the top's port registers is 8.5 ps (``port_skew_ns``), the clocks'
skew 18.5 ps and their slew at register pins at most 24.2 ps. The worst core_clk path leaves lane 0
at its ``read_ready`` output (349.1 ps from its clock pin, its own tree included) and runs through a
ripple carry of five full adders into ``u_core.u_io_fetch.data_avail[5]``::

  0.2018 ^ u_lane0/core_clk (ide_lane)
  0.5508 ^ u_lane0/read_ready (ide_lane)
  0.7164 v _072290_/CON (FAx1_ASAP7_75t_L)
  0.9767 v _072302_/SN (FAx1_ASAP7_75t_L)
  1.0077 v u_core.u_io_fetch.data_avail[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1.0353   data required time
  0.0276   slack (MET)

This is the counter path that the placement record names (a lane's handshake output through the lane
choice into the keystream count). It meets here with 27.6 ps, on views of the routed partitions.

Placement, macros, grid, routing (no router violation, no open or short), LVS, equivalence, the
RTL check, size and the port budgets passed. ``bench_cm_latency_cycles`` is 5.

Failures
~~~~~~~~

- bench, gatesim, coverage, mutants, power, ir and the goal ``bench_keystream_per_kcycle``: the
  sustained mixed workload fails on the RTL, the synthesized and the final netlist with the
  bench's own error, as at the partitions' levels::

    BENCH ERROR cycle 18838: sustained mixed workload gives 888 beats per 1000 cycles, below 950

  Power and IR have no activity without that run. The other 15 bench runs pass.
- structure (three unread inputs) and crossings (88 crossings with no entry): the configuration
  had no ``[[allow]]`` and no ``[[crossing]]``. With them added (3ef5595) a run of
  ``--only structure,crossings`` on the same database passed both (structure 7 of 7, crossings 8 of
  8).
- drc: the deck could not write the report of window 32 of 36: the build disk was full (errno 28).
  The other windows finished, and the check's rule items passed (2 of 3 items).
- ir, on the link-rate run instead of the workload (a configuration that includes
  ``signoff/slice.toml`` and sets ``[power] workload = "test=linkrate"``, ``--only power,ir``, 11 min 50 s):
  power passes at 101.5 mW, of which 41.6 mW are the macros and partitions, and the drop fails::

    fail drop/VDD: 2.1767 % (at most 2), 15.2 mV at u_core.u_io_hold.g_bank[1].g_half[1].u_regfile.u_macro (252.256, 137.904)
    fail drop/VSS: 2.8946 % (at most 2), 20.3 mV at u_core.u_io_hold.g_bank[1].g_half[0].u_regfile.u_macro (235.894, 137.52)

  The register files take 3 mW each through M4 stripes that the top's M5 straps pick up every 5.4 um.
  The partitions' own register files came from 2.03% to 0.55% with M5 straps every 1.08 um over them,
  joined to M6, and the top's register file grid needs the same.
- levels: both partitions' own runs (``build/signoff/lane-whole``, ``mac-whole``) say FAIL, and RTL
  outside the partitions changed since they ran.

The RTL changed after this run: the scheduler feeds the lanes by their earliest free ring slot
(2a4d1bb, which brings the workload to 955 beats per 1000 cycles) and the MAC partition registers
its fold inputs at its pins (c92c33e). The slice has not been built or signed off on that RTL.

Not run: flat timing across the levels.
