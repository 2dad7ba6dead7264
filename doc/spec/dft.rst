Design for test
---------------

Every flop of the slice is a scan flop on a chain of its own clock domain, except the ten flops of the
reset synchronizers, whose asynchronous clear has no scan twin in the kit. The flow swaps each flop for the
``SDFH`` flop of the same drive and flavour after the floorplan (flow/scan_swap.tcl) and stitches the chains
by location after global placement (flow/scan_stitch.tcl, and flow/slice/scan_stitch.tcl at the top). The
scan flop has only ``QN`` and the chain runs from ``QN`` to the next ``SI``, so every flop inverts the
shifted bit.

Chains
~~~~~~

Each ``scan_out`` bit ends the chain that starts at the same ``scan_in`` bit. The lengths below were
counted in the placed netlists by following ``SI`` pins from ``scan_in`` to ``scan_out``. The polarity is
that of ``scan_out`` against the bit shifted in.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - clock
     - flops per chain
     - polarity at ``scan_out``
   * - ``lane``
     - ``scan_in[1:0]``
     - ``core_clk``
     - 2,091 and 2,091
     - inverted, inverted
   * - ``mac``
     - ``scan_in[1:0]``
     - ``core_clk``
     - 3,010 and 3,011
     - true, inverted
   * - ``slice``
     - ``scan_in[7:0]``, through ``u_lane0`` to ``u_lane3``
     - ``core_clk``
     - 2,091 each
     - inverted
   * - ``slice``
     - ``scan_in[9:8]``, through ``u_mac``
     - ``core_clk``
     - 3,010 and 3,011
     - true, inverted
   * - ``slice``
     - ``scan_in[12:10]``
     - ``core_clk``
     - 3,342, 3,343 and 3,343
     - true, inverted, inverted
   * - ``slice``
     - ``scan_in[13]``
     - ``apb_clk``
     - 84
     - true
   * - ``slice``
     - ``scan_in[15:14]``
     - ``mesh_clk``
     - 577 and 577
     - inverted, inverted

The chains of one domain at one level are balanced within one flop. Across the slice the shift takes as
many cycles as the longest chain, 3,343 core flops. The APB and mesh chains are short because their
domains hold few flops. Each chain stays in one domain, so no chain needs a lockup latch.

The lane holds 4,182 flops, the MAC partition 6,021 and the top 11,276, of which the ten reset
synchronizer flops are off the chains.

Shift simulation
~~~~~~~~~~~~~~~~

``make lane-scan``, ``make mac-scan`` and ``make slice-scan`` run flow/scan_shift/scan_shift.py on the
level's netlist of the stage that ``CHECK_STAGE`` names (``place`` until the levels route, then
``CHECK_STAGE=route``). The script first reads the structure and fails on any of these:

* a chain that stops, forks or ends at another ``scan_out`` bit;
* a chain whose flops' clocks trace back, through buffers, inverters and clock gates, to more than one
  clock port;
* a chain that ends on a synchronizer's first stage, that is a flop that loads a flop of another domain at
  every edge, or a ``stage1`` flop of a synchronizer instance. A flop that loads held data under a
  synchronized enable, such as ``u_regs/u_apb_bridge/prdata``, is no synchronizer;
* a flop on no chain, other than the reset synchronizers' ``stage1`` and ``stage2``;
* a partition chain that no chain of the top passes through.

The slice is checked with the partitions' netlists, not with their abstracts. The structure is traced
through each partition's ``scan_in`` and ``scan_out`` pins into its own chains, and the simulation runs the
partitions' netlists inside the top's, so the wiring of the partition chain ports is checked by the same
shift as the top's own chains.

The simulation then builds the netlist in Verilator, with the kit's models of the combinational cells, the
SRAM models in rtl/models and our own models of the sequential cells (flow/scan_shift/sequential.v). The
kit's sequential models clock through UDP tables and timing-check wires, which Verilator evaluates as plain
logic, so a chain of them shifts a bit through every flop at one edge. The generated testbench holds
``scan_en`` and every reset at 1, runs every clock at 100 MHz in phase, and starts from random flop values.
It shifts random bits into every chain for twice the longest chain plus 64 cycles, and compares each bit at
``scan_out`` with the bit shifted in exactly the chain's length earlier, inverted where the chain inverts.
A wrong bit, a failed build or a run that does not finish fails the check.

.. list-table::
   :header-rows: 1

   * - level
     - netlist (placed, md5)
     - cycles
     - bits compared
     - wrong
     - build and run
   * - ``lane``
     - f221bf0a1ff9
     - 4,246
     - 4,310
     - 0
     - 33 s
   * - ``mac``
     - 84b675152ea1
     - 6,086
     - 6,151
     - 0
     - 51 s
   * - ``slice``
     - 306de87a7a7d, with the two above
     - 6,750
     - 73,985
     - 0
     - 3 min 15 s

The runs are those of flow/scan_shift/scan_shift.py at commit 92b4a21, seed 1, as ``make lane-scan``,
``make mac-scan`` and ``make slice-scan`` call it.

With the same script, the check failed on each of these netlists, made from the placed ones above by
editing one connection:

.. list-table::
   :header-rows: 1

   * - edit
     - result
   * - the lane flop ``g_unit[1].u_unit.one_addr[3]`` takes ``SI`` from its own ``D`` net
     - chain 0 forks after 2,002 flops, 89 flops off the chains
   * - the lane flop ``g_unit[0].u_unit.one_addr[1]`` takes ``SE`` from ``entry_valid``
     - structure passes, 1,049 of 2,155 bits wrong on chain 0 in the simulation
   * - ``u_core.drops_waiting[0]`` clocked from ``apb_clk``
     - chain 11 mixes ``apb_clk`` and ``core_clk``
   * - the two ``scan_out`` bits of ``u_mac`` swapped at the top
     - chain 8 ends at ``scan_out[9]`` and chain 9 at ``scan_out[8]``
   * - ``u_regs/u_apb_bridge/u_sync_ack/stage1`` moved to the end of chain 13
     - chain 13 ends on a first stage that loads ``u_regs/u_core_regs/ack`` on ``core_clk`` at every edge

The simulation does not check timing: hold and setup in shift are timed in the ``shift`` mode of
sign-off. Capture is not simulated, and no test patterns are generated.

Threshold flavours
~~~~~~~~~~~~~~~~~~

``make lane-vt``, ``make mac-vt`` and ``make slice-vt`` run flow/check_vt.py, which counts the standard
cells of a netlist by flavour (``_L``, ``_SL``, ``_R``) without taps, fill, decap and macros, and fails where
SLVT is over the specification's 32%. At the slice it counts the top alone and the top with each partition
counted once per instance.

.. list-table::
   :header-rows: 1

   * - netlist (placed, md5)
     - cells
     - LVT
     - SLVT
     - SLVT share
   * - ``ide_lane`` (f221bf0a1ff9)
     - 22,234
     - 22,199
     - 35
     - 0.2%
   * - ``ide_mac`` (84b675152ea1)
     - 53,843
     - 52,036
     - 1,807
     - 3.4%
   * - ``ide_slice``, top alone (306de87a7a7d)
     - 57,450
     - 50,888
     - 6,562
     - 11.4%
   * - ``ide_slice`` with four lanes and the MAC partition
     - 200,229
     - 191,720
     - 8,509
     - 4.2%

No RVT cell is used. The counts are from flow/check_vt.py at commit 9eb0fb3, on the same netlists as the
shift simulation. With ``--limit 0.1`` the lane's count fails.
