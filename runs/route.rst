Routing and sign-off of the lane and the MAC partition
======================================================

Both partitions go from the clock tree to GDS through ``make lane-final`` and ``make mac-final``:
global route with repair (``-grt``), detailed route (``-route``), the timing ECO on the routed
database with the fill cells after it (``-eco``, ``flow/eco.tcl``), and the final database, DEF,
netlist and merged GDS (``-final``). ``make lane-views`` and ``make mac-views`` write the Liberty
of each corner, each in a session of its own from the SDC without ``set_driving_cell``, and the LEF
abstract (``flow/views.tcl``). Each stage keeps its database (``5_1_grt``, ``5_2_route``,
``5_route``, ``6_final``) and reruns only where an input changed in content.

Figures of the flow are from ``flow/report.tcl``: slow corner for setup, both corners for hold,
global-route parasitics at ``grt`` and extracted ones after it. Sign-off figures are from
``signoff run`` with ``--record`` (``runs/signoff.csv``).

First route
-----------

The first routed lane (2c7580b, before the SRAM gap) left one violation that the router could not
close::

  violation type: Metal Spacing
        srcs: net:net640 inst:u_buffer_low.u_macro
        bbox = (93.3860, 23.7600) - (93.4100, 23.8080) on Layer M4
  [WARNING DRT-9910] 1 violations are left after 11 rounds; this layout does not close.

``net640`` ends at ``rd_out[0]`` of the high SRAM half, whose pin lies 48 nm above the macro's lower
edge, and the low half stood flush beneath it with an M4 obstruction over its whole area.
``flow/lane/macros.tcl`` now leaves eight rows (2.16 um) between the halves. A gap of 0.54 um was
tried first and put the high half's pins off the M4 tracks, which stopped global routing
(DRT-0073). With the gap the lane routes with no violation. The MAC partition routed clean at once.

Port buffers
------------

The first whole sign-off of the MAC partition (2c7580b) failed one electrical item::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 23 ports meet logic with no buffer or pad between: hresp_data[100], ...

The flow's port buffers were inserted before global placement, and the timing-driven placement
had already taken them off 46 inputs (counted on ``3_3_place_gp``). ``flow/cts.tcl`` now buffers
every input again that meets logic after the tree's repair (43 inputs in the MAC partition, none
in the lane) and keeps all input buffers from later repairs. Electrical then passed.

Hold margin of the ECO
----------------------

With the flow's hold margin of 10 ps at every step, the routed ECO of the MAC partition added 937
hold buffers to raise hold from +7.7 to +11.9 ps. The flow's hold on extracted wires was within
1 ps of sign-off's (lane +11.9 against +11.4, MAC +11.9 against +12.4), so the ECO now keeps 5 ps,
the margin that flat timing of the slice may take from a partition. Since then the ECO adds no
hold buffer at either level.

Static IR drop
--------------

The first whole sign-offs could not judge power and IR, because the workload run then failed on
the bench (see below). We judged the grid instead on the bench's link-rate run, which passes and keeps the
lanes busy at the link's rate, with ``signoff run --only power,ir`` on configurations in the build
folder that name that run as ``power.workload`` (the committed configurations keep the workload
run). Each partition may drop 1.0%, fed at its own M6 pins.

.. list-table::
   :header-rows: 1

   * - grid
     - lane power (mW)
     - lane drop
     - MAC power (mW)
     - MAC drop
   * - M5 straps every 5.4 um (2c7580b)
     - 40.5
     - 0.756%, at ``u_buffer_low``
     - 81.5
     - 2.035% (VDD), 2.065% (VSS), at ``u_invocation``
   * - M5 every 2.7 um
     - 40.3
     - 0.451%, at ``u_buffer_low``
     - not run
     - not run
   * - M5 every 2.7 um and every 1.08 um over the macros (bbdb08d)
     - 40.4
     - 0.417%
     - 81.6
     - 0.548%

The worst point lay at a macro in both partitions, since each counts 3 mW on top of its Liberty
power. The first row is from the layouts that had their whole sign-off at 2c7580b; the middle row
and the MAC figure of the last row from trial layouts of the same configuration in the build
folder; the lane figure of the last row from the final lane layout. With the extra straps, the
global route of the MAC partition overflows by 22 tracks (3 horizontal, 1 vertical at the worst
gcell, 0.4% of the die above 100%, at the pin edge) against 1 before; detailed routing still
closes with no violation.

Final layouts
-------------

``make lane-final`` and ``make mac-final`` at bbdb08d:

.. list-table::
   :header-rows: 1

   * - level
     - step
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow or violations
   * - lane
     - global route
     - +38.2
     - 0
     - +10.0
     - 6 tracks (3 horizontal at the worst gcell)
   * - lane
     - detailed route
     - +40.5
     - 0
     - +9.1
     - 0 violations
   * - lane
     - ECO and final
     - +40.5
     - 0
     - +9.2
     - 0 violations
   * - MAC
     - global route
     - +27.7
     - 0
     - +10.0
     - 22 tracks (3 horizontal at the worst gcell)
   * - MAC
     - detailed route
     - +32.3
     - 0
     - +8.9
     - 0 violations
   * - MAC
     - ECO and final
     - +32.2
     - 0
     - +8.9
     - 0 violations

Hold buffers: 666 after the tree and 206 at global route in the lane, 1,104 and 967 in the MAC
partition, none in the ECO. The worst setup paths stay inside a lane's round ring, and in the MAC
partition run from the ``io_iss_sid`` input into ``u_control.used``::

  Startpoint: io_iss_sid[2] (input port clocked by core_clk)
  Endpoint: u_control.used[6]$_SDFFE_PP0P_
                             836.4   data arrival time
                             868.6   data required time

``make lane-check-route`` and ``make mac-check-route`` (``flow/check_route.tcl``) pass on both final
databases. On the lane's global-routed database (``CHECK_STEM=5_1_grt``) the same check fails, as
it must::

  FAIL  router violations: 23721
  FAIL  every net routed
  FAIL  supply pins off their nets: 4
  FAIL  hold slack -5.0 ps, not listed in signoff/pending as lane:slack:hold/func/*
  check_route lane: FAIL, 4 findings

``make lane-equiv`` and ``make mac-equiv`` prove the final netlists equal to the RTL (equivalence exit 0,
2 and 5 macros compared at their pins).

Pin shapes in the GDS
---------------------

The flow streams a partition's pins on the pin purpose alone (M4 and M6 at datatype 251), while
drawn metal is datatype 0, so a wire of the slice that ends on a pin would touch none of the
partition's metal. ``flow/gds_pins.py`` copies the top cell's pin shapes to drawn metal as the final
GDS is written (708 shapes in the lane, 2,208 in the MAC partition; aea98aa). On the lane's GDS so
written, ``signoff run --only drc,lvs`` passed both (no marker beyond the stock rules, whose count
rose from 15,234 to 22,288 in the sampled windows). On the MAC partition's GDS both passed as well,
with 34,298 stock markers against 23,435 before.

Sign-off
--------

Whole runs, one at a time, with ``--record``. The first pair ran on the final layouts of bbdb08d,
the MAC partition first and before ``signoff/pending`` existed, then the lane. Every layout,
timing, logic and deck check passed at both levels, and every failing item came from the bench,
which both levels run as the slice's testbench::

  SIGNOFF FAIL lane (not signed off): 21 passed; failed: bench, gatesim; open: coverage, mutants,
        power, ir
  SIGNOFF FAIL mac (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim,
        power, ir
  fail run/test=workload: BENCH FAIL: 1 errors, after: BENCH ERROR cycle 18838: sustained mixed
       workload gives 888 beats per 1000 cycles, below 950

The lane ran again on the same layout with the pin shapes copied into its GDS (aea98aa), after the
bench's workload run had come to pass. Every check passed; the run failed only on the pending
rows, which had nothing left under them, and the pending list was then dropped (6a18dec)::

  PASS  mutants 96.7% of 30, 95% of 20 in control logic
  PASS  coverage lines 100 % (88 of 88), branches 100 % (30 of 30)
  PASS  power   38.01 mW on the run test=workload, mode func, corner TT
  PASS  ir      drop/VDD 0.35757 % (at most 1), 2.5 mV at output474 (91.125, 23.49)
                drop/VSS 0.399 % (at most 1), 2.79 mV at output559 (91.125, 23.76)
        fail pending/run: nothing fails under the pending row lane:power:run: remove the row
  SIGNOFF FAIL lane (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim,
        power, ir

.. list-table::
   :header-rows: 1

   * - level
     - setup slack (ps)
     - hold slack (ps)
     - router violations
     - DRC beyond stock markers
     - cells placed
     - cell area (um2)
     - power (mW)
     - drop
   * - lane
     - +58.7
     - +8.6
     - 0
     - 0
     - 23,216
     - 3,686
     - 38.0
     - 0.40%
   * - MAC
     - +31.8
     - +8.8
     - 0
     - 0
     - 56,199
     - 7,763
     - 73.5
     - 0.55%

Sign-off's setup slack lies 18 ps above the flow's in the lane and 0.4 ps below it in the MAC
partition; hold lies within 1 ps. The antenna check is not applicable (the kit has no antenna
rules), and the flow's own check finds none.

The MAC partition ran again too (6a18dec, no pending list) on the layout of bbdb08d with the pins
copied. Bench, coverage, mutants (90% of 30, 80% of 20 in control logic), gatesim, power (73.5 mW on
the workload) and IR (0.548%, 3.84 mV at ``u_square_high``) passed with every layout, timing and deck
check, but ``rtl`` failed, because the MAC RTL had changed after that layout was synthesized
(c92c33e registers the fold inputs at the pins)::

  FAIL  rtl  fail registers: 1931 of 6011 registers' next states differ from the RTL
  SIGNOFF FAIL mac (not signed off): 26 passed; failed: rtl

``make mac-final`` on that RTL then routed with no router violation, +29.2 ps of setup and +8.7 ps
of hold at the final step, 22 tracks of global-route overflow reduced to 14, and the routed check
passed; but ``make mac-equiv`` ended without an answer (equivalence exit 2, "no relation between the
registers was found; name the reset"). The MAC partition's whole sign-off on the current RTL has
not been run.

CI steps
--------

``LEVELS="lane mac" THREADS=7 CPUS=0-6 bash .ci/run`` on a fresh export of 72ed9f6 with the
``signoff/pending`` of 1398b62 and an empty build folder, with other work on the machine's other
cores (load average 11 to 22): 22 steps passed in 541 s. The final netlists came out byte for byte
equal to those of the sign-off runs above.

.. list-table::
   :header-rows: 1

   * - step
     - lane (s)
     - MAC (s)
   * - bench (``--only lock,design,bench``, workload open)
     - 91
     - 77
   * - synthesis, floorplan and placement
     - 21
     - 36
   * - clock tree
     - 9
     - 16
   * - global route
     - 9
     - 17
   * - detailed route
     - 8
     - 16
   * - ECO and fill
     - 7
     - 11
   * - final database, DEF, netlist and GDS
     - 14
     - 22
   * - floorplan and scan check
     - 4
     - 11
   * - routed layout check
     - 4
     - 7
   * - early sign-off on the final DEF
     - 40
     - 103
   * - equivalence of the final netlist
     - 6
     - 12
   * - total
     - 213
     - 328

Mutants are not in CI yet, since the bench's workload run fails; they were not timed.

Not run: flat timing of the slice with these partitions, and power and IR on the workload run.

Sign-off of the rebuilt MAC partition
-------------------------------------

The MAC RTL of c92c33e registers the fold inputs at the pins, and the partition was rebuilt on it
(``make mac-final``). Its whole run, ``signoff run signoff/mac.toml -j 4 --record --out
build/signoff/mac-final`` at 0211b95, passed every check that judges the design::

  SIGNOFF FAIL mac (not signed off): 26 passed; failed: rtl; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record
  FAIL  rtl          7 of 8 items passed, 956 s
        fail pending/*: nothing fails under the pending row mac:rtl:*: remove the row

The one failure is the pending row written for the older layout, which nothing failed under any
more; the row was then removed. The run was not repeated without it, so the MAC partition has no run
that prints SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - before (bbdb08d)
     - after (0211b95)
   * - setup slack (ps)
     - +31.8
     - +30.8
   * - hold slack (ps)
     - +8.8
     - +8.6
   * - synthesized cells
     - 47,685
     - 47,590
   * - cell area (um2)
     - 7,763
     - 8,004
   * - power on the workload (mW)
     - not judged
     - 74.7
   * - workload (beats per 1000 cycles)
     - 888
     - 956

Coverage, mutants, gatesim, power and IR passed. In rtl, 43 of 21,636 compare points in the fold
engine's partial products rest on 20,000 random cycles rather than a proof.

Lane signed off
---------------

With the pending list free of lane rows, the lane's whole run was repeated on the same final layout,
``signoff run signoff/lane.toml -j 12 --record --out build/signoff/lane-final`` at 7ad8e2b (the lane's
RTL and scripts unchanged since aea98aa)::

  SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal those of the run before it: +58.7 ps setup, +8.6 ps hold, 38.0 mW on the workload,
956 output beats per 1000 cycles, 21,083 synthesized cells.

MAC partition signed off
------------------------

With its stale row removed, the MAC partition's whole run was repeated on the final layout rebuilt
on c92c33e, ``signoff run signoff/mac.toml -j 15 --record --out build/signoff/mac-pass`` at 266795c::

  SIGNOFF PASS mac: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal those of the run at 0211b95: +30.8 ps setup, +8.6 ps hold, 74.7 mW on the workload.
