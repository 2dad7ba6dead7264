MAC partition placement, stepping B
===================================

Stepping B's MAC partition is built from a copy of the committed tree with eco/stepping_b.patch
applied (``make b-tree``, in build/b/tree), and synthesized, placed and given its clock tree in
its own folder, build/b/mac (``make mac_b-synth mac_b-place mac_b-cts``, mk/stepping_b.mk). The
flow is stepping A's MAC flow (flow/mac_b/config.mk includes flow/mac/config.mk) with the
outline and pins taken from stepping A's placed DEF by flow/mac_b, so the partition is placed in
A's outline of 170.214 x 150.930 um (core 162.000 x 146.610 um).

The runs below used a copy of stepping A's placed DEF (build/mac/place.def as placed at 19:39,
A's netlist of MAC RTL 7831f66), given as ``STEPPING_A_DEF=build/b/stepping_a_place.def
STEPPING_A_STAGE=``, so that A's own folder was not rebuilt. Synthesis ran at 91546a0,
placement and the tree at 819cfb2, each on the tree exported from that commit. The placement at
c14f678 gave the same figures as the one at 819cfb2.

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

The sign-off configuration signoff/mac_b.toml holds ports, pins, pin order and outline against
A's final DEF (build/mac/final.def). That check has not run, since neither stepping is routed.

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

Stepping A's synthesis figures are those of its netlist in build/mac/synth (19:24); the areas
at synthesis leave out the five memories (3,815 um2). Utilization is standard-cell area with
taps over the 19,936 um2 that the memories leave free, as ``flow/check_layout.py --level mac``
measures it on each DEF. The second engine adds 26,209 cells, against the plan's estimate of
about 25,000, and the partition is 8.7% over the plan's 68,000 cells.

Stepping B fits the outline at the plan's 57%: 55.4% placed and 56.4% after the tree, with 0.6
points left for routing repair. ``make mac_b-check`` fails on its one utilization line, because
the check holds every MAC placement to stepping A's band of 34 to 46%; all other lines pass
(pins on the west edge on M4 and M6, memories, keep-outs, two chains of 3,620 flops, grid on M6).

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

Setup is at the slow corner with estimated parasitics, ideal clocks at placement and propagated
clocks after the tree, where hold is repaired to the 10 ps margin. The worst placed path is in the
io engine's first stage, from an operand copy through the rebuffered fan-out of its 32 columns
into the middle product, which takes the operand halves' sum::

  Startpoint: u_fold.u_io_engine.operand_copy[1][102]$_DFF_P_
  Endpoint: u_fold.u_io_engine.partial_q[1][1][61]$_DFF_P_
     14   12.6   83.1   59.6  132.4 ^ rebuffer5170/Y (BUFx2_ASAP7_75t_L)
      1    5.5  222.8  176.7  688.0 ^ _138955_/SN (FAx1_ASAP7_75t_L)
                             -28.0   slack (VIOLATED)

The other 19 of the 20 worst endpoints are bits of ``u_control.cm_invocation_q``, at -10.2 ps and
better, which stepping A met. The tree step's repair closed both, with 53.4 ps of setup skew.

The io engine's registers stand between the pin edge and the main engine (x from 14 to 75 um,
against 70 to 151 um for the main engine). The 62 congested cells of the global route lie at x
from 3 to 103 um, 18 of them within 20 um of the pin edge and 39 between 20 and 60 um, so the
overflow is the io engine's and the pins' together::

  [INFO GRT-9011] Tightest area (18.2, 51.3) (20.5, 53.6) um: 109% of what detailed routing can fill; 1.4% of the die is above 100%.

Early sign-off
--------------

``signoff run signoff/mac_b.toml --early build/b/mac/place.def`` (``make mac_b-early``, on the
placement at 819cfb2) gave SIGNOFF PARTIAL: lock, placement (taps), sdc, constrained and
exceptions passed, over 33,134 timed endpoints.

Open
----

* Detailed routing of stepping B has not run. The global route after the tree overflows by 71
  tracks, against 1 for stepping A's tree of 19:39, so routing may need the io engine spread or the middle
  product's operand sum registered.
* Sign-off's frozen check waits for both steppings' final DEF.
* The slice bench on the patched tree (``signoff run signoff/slice_b.toml --only lock,design,bench``
  at 6afdb90, and the same for signoff/mac_b.toml at 819cfb2) read the ID 4B494442h and printed
  ``FIGURE io_fold_conflict_cycles 0`` in the workload run. Seven of its ten runs failed with
  ``io_in_ready is 0 with 62 io beats and 17 TLPs held, below the hold buffer's 256 words`` and
  ``sustained mixed workload gives 888 beats per 1000 cycles, below 950``. Stepping A's bench
  (``signoff run signoff/mac.toml --only lock,design,bench`` at 19:44) failed the same runs with
  the same messages, so the failures are not stepping B's.
