MAC partition, stepping B
=========================

Stepping B's MAC partition is built from a copy of the committed tree with eco/stepping_b.patch
applied (``make b-tree``, in build/b/tree), in its own folder, build/b/mac (mk/stepping_b.mk,
``make mac_b-synth`` to ``make mac_b-final``). The flow is stepping A's MAC flow
(flow/mac_b/config.mk includes flow/mac/config.mk) with the outline and pins taken from stepping
A's placed DEF by flow/mac_b, so the partition is placed and routed in A's outline of 170.214 x
150.930 um (core 162.000 x 146.610 um).

The runs below used a copy of stepping A's placed DEF (build/mac/place.def as placed at 19:39,
A's netlist of MAC RTL 7831f66), given as ``STEPPING_A_DEF=build/b/stepping_a_place.def
STEPPING_A_STAGE=``, so that A's own folder was not rebuilt. Synthesis ran at 91546a0,
placement and the tree at 819cfb2 (mac_b 1 in the run table), and the routed stages at 7039a00
(mac_b 1 route), each on the tree exported from that commit. Placement and the tree were run
three times between c14f678 and 7039a00, with the same figures each time.

Outline and pins
----------------

The PINS section of B's placed DEF is byte for byte that of A's DEF (2,153 signal pins and the
two supply pins, which the grid makes alike from the same core), and so are DIEAREA, the 749 rows
and the track grids (``cmp`` and ``diff`` of those sections of build/b/mac/place.def and
build/b/stepping_a_place.def). The floorplan hook stops the flow where that cannot hold. Two bad
copies of A's DEF were tried:

* with the pin ``arm_ctx[3]`` taken out, it stopped with
  ``stepping A: port arm_ctx[3] of stepping B has no pin in A``;
* with every row moved 10 nm east, off the site grid, the rebuilt core came out at 6.102 um
  against 6.058 um, and it stopped with ``stepping A: die ... and core ... differ from A's``.

Sign-off's frozen check (``signoff run signoff/mac_b.toml --only frozen`` at 7039a00) compared
B's final DEF with A's (build/mac/final.def, routed at 19:58 from the same placement of A) and
passed ports, pins, pin order and outline, 4 of 4 items.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - stepping A
     - stepping B
     - plan, stepping B
   * - cells at synthesis
     - 47,690
     - 73,899
     - about 68,000
   * - registers at synthesis
     - 6,021
     - 7,240
     -
   * - standard-cell area at synthesis (um2)
     - 6,472
     - 9,715
     -
   * - logic cells placed (taps aside)
     - 53,843
     - 81,691
     -
   * - utilization placed
     - 38.0%
     - 55.4%
     - 57%
   * - utilization after the tree
     - 38.9%
     - 56.4%
     - 57%
   * - utilization of the final layout
     - 39.7%
     - 57.5%
     - 57%

Stepping A's figures are those of its netlist in build/mac/synth (19:24) and its layouts in
build/mac (19:39 and 19:58); the areas at synthesis leave out the five memories (3,815 um2).
Utilization is standard-cell area with taps over the 19,936 um2 that the memories leave free, as
``flow/check_layout.py --level mac`` measures it on each DEF. The second engine adds 26,209
cells, against the plan's estimate of about 25,000, and the partition is 8.7% over the plan's
68,000 cells.

Stepping B fits the plan's 57% placed (55.4%) and after the tree (56.4%), but its final layout is
at 57.5%, 100 um2 over. Hold buffers make the difference: 1,621 at the tree, 1,065 at global
routing and 1,152 in the timing ECO, 3,838 (315 um2) against 2,800 in stepping A. The ECO's
buffers lift hold from +2.7 ps after detailed routing to the flow's 10 ps margin. ``make
mac_b-check`` fails on its one utilization line, because the check holds every MAC layout to
stepping A's band of 34 to 46%. All other lines pass (pins on the west edge on M4 and M6,
memories, keep-outs, two chains of 3,620 flops, grid on M6).

Timing and congestion
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (tracks)
     - die above 100%
     - tightest area
   * - stepping A placed (mac 6)
     - +8.2
     - 0
     - -10.4
     - 6
     - 0.4%
     - 105%
   * - stepping B placed
     - -28.0
     - -206.0
     - -11.6
     - 65
     - 1.4%
     - 109%
   * - stepping B after the tree
     - +6.4
     - 0
     - +9.9
     - 71
     - 1.3%
     - 108%
   * - stepping B after global routing
     - +20.4
     - 0
     - +10.0
     - 46
     - 1.3%
     - 112%

Setup is at the slow corner and hold at the fast one, with estimated parasitics up to global
routing, ideal clocks at placement and propagated clocks after the tree. The worst placed path is
in the io engine's first stage, from an operand copy through the rebuffered fan-out of its 32
columns into the middle product, which takes the operand halves' sum::

  Startpoint: u_fold.u_io_engine.operand_copy[1][102]$_DFF_P_
  Endpoint: u_fold.u_io_engine.partial_q[1][1][61]$_DFF_P_
     14   12.6   83.1   59.6  132.4 ^ rebuffer5170/Y (BUFx2_ASAP7_75t_L)
      1    5.5  222.8  176.7  688.0 ^ _138955_/SN (FAx1_ASAP7_75t_L)
                             -28.0   slack (VIOLATED)

The other 19 of the 20 worst endpoints are bits of ``u_control.cm_invocation_q``, at -10.2 ps and
better, which stepping A met. The tree step's repair closed both, with 53.4 ps of setup skew.

The io engine's registers stand between the pin edge and the main engine (x from 14 to 75 um,
against 70 to 151 um for the main engine). The 62 congested cells of the placed global route lie
at x from 3 to 103 um, 18 of them within 20 um of the pin edge and 39 between 20 and 60 um, so
the overflow is the io engine's and the pins' together::

  [INFO GRT-9011] Tightest area (18.2, 51.3) (20.5, 53.6) um: 109% of what detailed routing can fill; 1.4% of the die is above 100%.

Routing
-------

Detailed routing left no violation, and the routed layout check (``make mac_b-check-route``)
passed: every net routed, no antenna violation, both grids in one piece, macros legal, every
endpoint constrained.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - router violations
     - area (um2)
   * - detailed route
     - +25.3
     - 0
     - +2.7
     - 0
     - 15,182
   * - timing ECO and fill (final)
     - +24.7
     - 0
     - +13.1
     - 0
     - 15,272

These are the flow's figures on extracted parasitics, with 55.2 ps of setup skew. Sign-off's own
timing has not run on stepping B. ``signoff run signoff/mac_b.toml --early build/b/mac/place.def``
(``make mac_b-early``, on the placement at 819cfb2) gave SIGNOFF PARTIAL: lock, placement (taps),
sdc, constrained and exceptions passed, over 33,134 timed endpoints.

Open
----

* The final layout is 0.5 points over the plan's 57%. The hold margin of the ECO, or fewer hold
  buffers at the SRAM pins, would take it back under; the flow's settings are stepping A's.
* No whole sign-off run of stepping B yet.
* The slice bench on the patched tree (``signoff run signoff/slice_b.toml --only lock,design,bench``
  at 6afdb90, and the same for signoff/mac_b.toml at 819cfb2) read the ID 4B494442h and printed
  ``FIGURE io_fold_conflict_cycles 0`` in the workload run. Seven of its ten runs failed with
  ``io_in_ready is 0 with 62 io beats and 17 TLPs held, below the hold buffer's 256 words`` and
  ``sustained mixed workload gives 888 beats per 1000 cycles, below 950``. Stepping A's bench
  (``signoff run signoff/mac.toml --only lock,design,bench`` at 19:44) failed the same runs with
  the same messages, so the failures are not stepping B's.
