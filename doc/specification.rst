Khatanga-IDE specification
==========================

Khatanga-IDE is the transmit side of CXL integrity and data encryption for one x4 link of the host
bridge. It encrypts cache-mem flits and io TLPs with AES-GCM under 256-bit keys, appends their MACs, and
passes the coherent mesh's 576-bit data return bus through two flop stages. The bridge carries sixteen
slices, one per x4 link. The slice is built in ASAP7 and closed at SS, 0.63 V, 100 C, with hold also at
the fast corner. It ships in two steppings in one outline and one set of pins: stepping A with one GHASH
fold engine, and stepping B with a second engine for io sub-streams.

What is seen at the ports and registers is in the interface specification (doc/interface.rst). This note
covers how the slice is built.

Names
-----

.. list-table::
   :header-rows: 1

   * - what
     - name
   * - top module and level
     - ``ide_slice``, level ``slice``
   * - AES lane partition
     - ``ide_lane``, level ``lane``, instances ``u_lane0`` to ``u_lane3``
   * - MAC partition
     - ``ide_mac``, level ``mac``, instance ``u_mac``
   * - stepping B configurations
     - ``slice_b``, ``mac_b``; the lanes are shared
   * - clocks (SDC name = port)
     - ``core_clk``, ``mesh_clk``, ``apb_clk``
   * - resets, active low
     - ``core_rst_n``, ``mesh_rst_n``, ``apb_rst_n``
   * - modes
     - ``func``, ``shift``
   * - sizing parameter
     - ``ROUND_UNITS`` in ``ide_pkg``, planned 4, accepted 2 to 4

A hardened partition is instantiated without a parameter override, so ``ROUND_UNITS`` is a package
constant.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func period
     - setup uncertainty
     - shift period
   * - ``core_clk``
     - 740.7 ps (1.35 GHz)
     - 22.3 ps
     - 10 ns
   * - ``mesh_clk``
     - 666.6 ps (1.5 GHz)
     - 20.0 ps
     - 10 ns
   * - ``apb_clk``
     - 10 ns
     - 300 ps
     - 10 ns

The three clocks are asynchronous. Hold uncertainty is 8 ps everywhere, and derates are 5% early and late
on cells and nets. In ``shift`` every clock runs at 100 MHz with ``scan_en`` held at 1 by case analysis; in
``func`` ``scan_en`` is 0. Port budgets outside the slice are in the interface specification's sense: 300 ps
for ``cm_in_``, 370 ps for ``io_in_``, 260 ps for ``ct_out_``, 330 ps for ``mesh_in_`` and ``mesh_out_``,
and 4 ns for the APB. Every port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 4 fF.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - partition
     - contents
     - macros
   * - ``ide_lane`` (four)
     - a ring of ``ROUND_UNITS`` two-stage round units with the AES-256 key schedule in lockstep, the
       entry register and the 2 KB keystream buffer
     - two ``fakeram7_128x64``
   * - ``ide_mac``
     - the GHASH fold engine, the 64-context key store, hash subkeys and IVs, H squared, invocation
       counters, stream and context state
     - two ``fakeram7_64x256``, three ``fakeregfile_64x64``
   * - top
     - ingress staging, the 4 KB io hold buffer, the scheduler, keystream prefetch, egress, the register
       file and its crossing, the mesh bus stages, reset synchronizers
     - four ``fakeregfile_128x64``

There are 17 macros. The kit's views for ``fakeram7_128x64`` and ``fakeram7_64x256`` have an empty
model and the regfiles' model has wrong ports, so the project has its own behavioural models, written from
the LEF pins (rtl/models). Every SRAM is instantiated behind a wrapper (rtl/mem) that asserts its port
budget. Each SRAM counts 3 mW in the power and IR analysis.

The planned size of each level is its measured first synthesis, since the tower-field S-boxes made
the lane far smaller than the first estimate of 59,000 cells. The sign-off configurations carry a
cell ceiling against a netlist that runs away, not the plan:

.. list-table::
   :header-rows: 1

   * - level
     - first synthesis (cells)
     - commit
     - sign-off ceiling (cells)
   * - ``ide_lane``
     - 21,085
     - e210685
     - 42,000
   * - ``ide_mac``
     - 47,690 (stepping B 73,899)
     - e210685 (stepping B 91546a0)
     - 86,000
   * - slice top, partitions excluded
     - about 35,000
     - 8c53f2e
     - 60,000

RTL freeze
----------

The RTL is frozen at c92c33e. One change followed, with a reason from the equivalence run: at 6b86d2c
the MAC partition's io fold queue selects its three entries by the pointers' bits, so that no access
leaves the array (a1f5220 gives stepping B's patch the same lines). The queue behaves as before in every
state that a reset reaches, and no port, pin or macro moved. The outline and the partitions are fixed
with the freeze:

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area (um2)
   * - slice
     - 505.44 x 252.72
     - 127,735
   * - ``ide_lane``
     - 112.266 x 69.390
     - 7,790
   * - ``ide_mac``, both steppings
     - 173.616 x 150.930
     - 26,204

The partitions' places are those of the floorplan section. Each level's outline, pins and macro places
are held in flow/frozen, which ``flow/check_frozen.py`` wrote from the final layouts, and ``make
LEVEL-frozen`` fails on any difference, in CI as well. Stepping B's MAC partition is held to stepping A's
outline and pins by its own sign-off configuration. From here on an RTL change needs a reason from a
report, a review or a failing test.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - commits
     - change
     - reason
   * - 6b86d2c, a1f5220
     - the MAC partition's io fold queue selects its three entries by the pointers' bits
     - the equivalence run found an access past the array
   * - 93e2c27, c5c8a16, e3e5c78, 9e7def7
     - ``ide_mac_control`` selects its nine stream entries by bit 3 and bits 2 to 0 of the stream
       number, and asserts that an accepted arm names one of them
     - the equivalence run found a read past the array with a four-bit stream number
   * - 017d2af, 84be7ec, 5480938, cbf5150
     - clock gates in the lanes, the top and the MAC partition of both steppings (see Clock gating)
     - the flop activity of release 1.0's workload run, in which most of the top's and the MAC
       partition's flops load in under half the cycles, against the requirement that clock gates
       stand behind wrappers in the RTL
   * - bef56a7
     - the MAC partition's cache-mem queue holds eight blocks behind a head register and writes a push
       in the cycle of a take, a context read ahead becomes current at the join, and a key load's H
       squared comes from an XOR network instead of the GHASH engine, in both steppings (see
       Cache-mem queue and Key load)
     - under cache-mem in every cycle but the tag slots, a rekey at an epoch boundary left three cycles
       without a fold operation, which filled the four-entry queue, whose entries were written only
       below four, so a block was dropped and a stale one folded twice, or the epoch never closed; and a
       key load's H squared waited for a free engine cycle without a bound, which kept the load busy
       past the interface specification's 200 cycles

No change moves a port, pin or macro. Only the last changes cycle counts, at a context change in the
cache-mem fold and in a key load.

.. include:: spec/lane.rst
.. include:: spec/mac.rst
.. include:: spec/top.rst
.. include:: spec/clocking.rst
.. include:: spec/dft.rst
.. include:: spec/floorplan.rst
.. include:: spec/model.rst
