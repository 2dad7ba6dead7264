Flop load activity in the workload run
======================================

Release 1.0 has no clock gates, so every load enable is a recirculating multiplexer in front of its flop.
Before we gate, we measured how often each flop really loads in the run whose activity gives the sign-off
power figure: the bench's ``+test=workload`` run of the slice, over the whole run with no window.

Method
------

* Synthesis-style passes on the RTL (``opt -full``, arrays mapped to flops, ``opt_dff``) turn each
  recirculating multiplexer into the flop's enable. The flops are then grouped by clock, enable and, for a
  flop with a synchronous reset outside its enable, that reset, since a gate must open for the reset too.
* A group is split by level: each lane instance, ``u_mac``, and the top's own flops. A register is named
  by its deepest RTL name, and an enable by the RTL signals that drive it.
* The netlist of those passes, with the enables left as they are, runs under the locked bench in
  Verilator (``+test=workload +period_ns=0.7407``). A monitor beside the bench counts, at each rising edge
  of a group's clock, whether its enable is true ("loading") and whether any of its bits changed from the
  previous edge ("changing").
* The run passes and prints the figures of the RTL run: ``keystream_per_kcycle 956``,
  ``io_fold_wait_cycles 4`` and ``cycles 18771``, so the netlist behaves as the RTL does in this run.

The run is ``flow/gating/activity.py`` (``make gating-activity CPUS=0-1``) at 499225f, on CPUs 0 and 1.
We compiled its simulation at -O0 by hand once, to save compile time, with the settings that the
script now passes. The tables below were generated from that run by ``flow/gating/activity.py --reuse``
at 6c0cc9f, which names the enables and formats the shares.

Summary
-------

.. list-table::
   :header-rows: 1

   * - level
     - flop bits
     - groups
     - bits loading in every cycle
     - bits loading in under 50% of cycles
     - bit-weighted load share
     - bit-weighted change share
   * - ``u_lane0`` to ``u_lane3``, each
     - 4,167
     - 2
     - 3,771
     - 0
     - 99.3%
     - 94.5% to 94.6%
   * - ``u_mac``
     - 6,713
     - 85
     - 2,168
     - 4,162
     - 39.6%
     - 35.6%
   * - top, core_clk
     - 10,437
     - 365
     - 508
     - 9,403
     - 14.4%
     - 10.0%
   * - top, mesh_clk
     - 1,156
     - 1
     - 1,156
     - 0
     - 100%
     - 100%
   * - top, apb_clk
     - 88
     - 4
     - 11
     - 77
     - 18.9%
     - 10.7%

What this means for gating:

* The lanes load in every cycle. Their ring (in_key, one_prefix, ring_key, done_data, one_round_key,
  the S-box stage registers) has no enable in the RTL, and only the entry register (396 bits, enable
  ``lane_entry_ready``) has one, true in 92.5% of cycles. Gating a lane needs a new enable, such as the
  ring's valid bits, which this measurement does not give.
* In the MAC partition 4,162 bits load in under half the cycles, 2,572 of them in under 3%: the key,
  subkey, IV and context registers, which load on a key load or a context switch. The fold queues and
  accumulators make up most of the 1,590 bits between 3% and 50%. The fold array's 2,168 bits
  (``partial_q``, ``rows``, ``columns``, ``full_product``, pin registers) load in every cycle.
* At the top, 9,403 of the core_clk bits load in under half the cycles, 5,686 of them in under 3%: the io hold staging, the
  prefetch FIFO entries, the issue registers and the key staging. The egress output register (256 bits)
  loads in 100% of cycles but changes in 51%, since ``ct_out_ready`` holds high.
* The mesh stages (1,152 data bits) load in every mesh_clk cycle, and gating them by the bus's valid bit
  would change what the bus carries in idle cycles.

Notes on reading the tables:

* Mesh and APB flops are counted on their own clock (20,856 mesh_clk and 1,390 apb_clk cycles).
* "Changing" is the share of cycles in which any bit of the group changed, so for a large group that
  always loads it is an upper bound of each register's own change share.
* An enable given as a top signal for a MAC flop (``u_regs.u_core_regs.key_command``) is the top net
  that drives the MAC's input port, since the elaboration keeps no name for the port inside.
* Every flop's enable was resolved to RTL signals. Two read registers of arrays
  (``u_mac.u_fold.io_ctx``, ``u_mac.u_fold.u_cm_stream.accumulator``) are named after their array with
  "(read register)". Two 4-bit registers at the top, in the group that loads in every cycle, kept no
  RTL name through the passes (``auto$ff.cc:337:slice$17001`` and ``slice$17002``), so we could not
  name them.
* Each table lists 15 groups by bit count. The full list is in ``build/gating/activity.json`` of the
  run.

Stepping A
----------

u_lane0
~~~~~~~

4167 flop bits in 2 groups, over 18771 core_clk cycles. 0 bits load in under half the cycles, 3771 bits load in every cycle, and the bit-weighted load share is 99.3%.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - bits
     - enable
     - clock
     - loading (cycles)
     - changing

   * - 1
     - ``u_lane0.g_unit[1].u_unit.in_key``, ``u_lane0.g_unit[2].u_unit.in_key``, ``u_lane0.g_unit[3].u_unit.in_key``, ``u_lane0.g_unit[0].u_unit.in_key`` and 372 more
     - 3771
     - ``1 (always)``
     - core_clk
     - 100.0% (18771)
     - 100.0%

   * - 2
     - ``u_lane0.g_unit[0].u_unit.entry_key``, ``u_lane0.g_unit[0].u_unit.entry_state``, ``u_lane0.g_unit[0].u_unit.entry_addr``, ``u_lane0.g_unit[0].u_unit.entry_tag`` and 1 more
     - 396
     - ``u_lane0.entry_ready``
     - core_clk
     - 92.5% (17369)
     - 42.6%

u_lane1
~~~~~~~

4167 flop bits in 2 groups, over 18771 core_clk cycles. 0 bits load in under half the cycles, 3771 bits load in every cycle, and the bit-weighted load share is 99.3%.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - bits
     - enable
     - clock
     - loading (cycles)
     - changing

   * - 1
     - ``u_lane1.g_unit[1].u_unit.in_key``, ``u_lane1.g_unit[2].u_unit.in_key``, ``u_lane1.g_unit[3].u_unit.in_key``, ``u_lane1.g_unit[0].u_unit.in_key`` and 372 more
     - 3771
     - ``1 (always)``
     - core_clk
     - 100.0% (18771)
     - 100.0%

   * - 2
     - ``u_lane1.g_unit[0].u_unit.entry_key``, ``u_lane1.g_unit[0].u_unit.entry_state``, ``u_lane1.g_unit[0].u_unit.entry_addr``, ``u_lane1.g_unit[0].u_unit.entry_tag`` and 1 more
     - 396
     - ``u_lane1.entry_ready``
     - core_clk
     - 92.7% (17407)
     - 42.7%

u_lane2
~~~~~~~

4167 flop bits in 2 groups, over 18771 core_clk cycles. 0 bits load in under half the cycles, 3771 bits load in every cycle, and the bit-weighted load share is 99.3%.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - bits
     - enable
     - clock
     - loading (cycles)
     - changing

   * - 1
     - ``u_lane2.g_unit[1].u_unit.in_key``, ``u_lane2.g_unit[2].u_unit.in_key``, ``u_lane2.g_unit[3].u_unit.in_key``, ``u_lane2.g_unit[0].u_unit.in_key`` and 372 more
     - 3771
     - ``1 (always)``
     - core_clk
     - 100.0% (18771)
     - 100.0%

   * - 2
     - ``u_lane2.g_unit[0].u_unit.entry_key``, ``u_lane2.g_unit[0].u_unit.entry_state``, ``u_lane2.g_unit[0].u_unit.entry_addr``, ``u_lane2.g_unit[0].u_unit.entry_tag`` and 1 more
     - 396
     - ``u_lane2.entry_ready``
     - core_clk
     - 92.4% (17353)
     - 42.4%

u_lane3
~~~~~~~

4167 flop bits in 2 groups, over 18771 core_clk cycles. 0 bits load in under half the cycles, 3771 bits load in every cycle, and the bit-weighted load share is 99.3%.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - bits
     - enable
     - clock
     - loading (cycles)
     - changing

   * - 1
     - ``u_lane3.g_unit[1].u_unit.in_key``, ``u_lane3.g_unit[2].u_unit.in_key``, ``u_lane3.g_unit[3].u_unit.in_key``, ``u_lane3.g_unit[0].u_unit.in_key`` and 372 more
     - 3771
     - ``1 (always)``
     - core_clk
     - 100.0% (18771)
     - 100.0%

   * - 2
     - ``u_lane3.g_unit[0].u_unit.entry_key``, ``u_lane3.g_unit[0].u_unit.entry_state``, ``u_lane3.g_unit[0].u_unit.entry_addr``, ``u_lane3.g_unit[0].u_unit.entry_tag`` and 1 more
     - 396
     - ``u_lane3.entry_ready``
     - core_clk
     - 92.5% (17372)
     - 42.6%

u_mac
~~~~~

6713 flop bits in 85 groups, over 18771 core_clk cycles. 4162 bits load in under half the cycles, 2168 bits load in every cycle, and the bit-weighted load share is 39.6%.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - bits
     - enable
     - clock
     - loading (cycles)
     - changing

   * - 1
     - ``u_mac.u_fold.u_engine.partial_q``, ``u_mac.u_fold.cm_pin_data``, ``u_mac.u_fold.io_pin_data``, ``u_mac.u_fold.u_engine.g_group[0].u_rows.columns`` and 68 more
     - 2168
     - ``1 (always)``
     - core_clk
     - 100.0% (18771)
     - 99.5%

   * - 2
     - ``u_mac.u_control.load_key``, ``u_mac.u_control.load_iv``
     - 352
     - ``u_regs.u_core_regs.key_command``
     - core_clk
     - 0.05% (9)
     - 0.05%

   * - 3
     - ``u_mac.u_fold.u_cm_stream.h``, ``u_mac.u_fold.u_cm_stream.h_squared``, ``u_mac.u_fold.current_ctx``
     - 262
     - ``u_mac.u_fold.current_swap``
     - core_clk
     - 0.01% (1)
     - 0.01%

   * - 4
     - ``u_mac.u_fold.next_h``, ``u_mac.u_fold.next_square``, ``u_mac.u_fold.next_ctx``
     - 262
     - ``(u_mac.u_fold.fetch_pending && !u_mac.u_fold.fetch_for_io)``
     - core_clk
     - 0.01% (1)
     - 0.01%

   * - 5
     - ``u_mac.u_fold.u_io_stream.h``, ``u_mac.u_fold.u_io_stream.h_squared``, ``u_mac.u_fold.io_context_ctx``
     - 262
     - ``(u_mac.u_fold.fetch_pending && u_mac.u_fold.fetch_for_io)``
     - core_clk
     - 2.2% (412)
     - 2.2%

   * - 6
     - ``u_mac.u_control.io_key_q``, ``u_mac.u_control.io_sid_q``
     - 259
     - ``(u_mac.u_control.io_state == 2)``
     - core_clk
     - 2.2% (412)
     - 2.2%

   * - 7
     - ``u_mac.u_control.cm_key_q``
     - 256
     - ``(u_mac.u_control.cm_state == 2)``
     - core_clk
     - 0.01% (1)
     - 0.01%

   * - 8
     - ``u_mac.u_fold.io_fold_data``, ``u_mac.u_fold.io_fold_ctx``, ``u_mac.u_fold.io_fold_len``, ``u_mac.u_fold.io_fold_first`` and 1 more
     - 141
     - ``u_core.u_io_path.u_stage.pop``
     - core_clk
     - 11.0% (2060)
     - 11.0%

   * - 9
     - ``u_mac.u_fold.io_data``, ``u_mac.u_fold.io_ctx``, ``u_mac.u_fold.io_length``
     - 139
     - ``((~(((u_mac.u_fold.io_count != 3) & ~u_mac.u_fold.io_write_pointer[1]) ? {1'b0, u_mac.u...``
     - core_clk
     - 53.0% (9940)
     - 3.7%

   * - 10
     - ``u_mac.u_fold.io_data``, ``u_mac.u_fold.io_ctx``, ``u_mac.u_fold.io_length``
     - 139
     - ``(((((u_mac.u_fold.io_count != 3) & ~u_mac.u_fold.io_write_pointer[1]) ? {1'b0, u_mac.u_...``
     - core_clk
     - 7.4% (1390)
     - 3.7%

   * - 11
     - ``u_mac.u_fold.io_data``, ``u_mac.u_fold.io_ctx``, ``u_mac.u_fold.io_length``
     - 139
     - ``((~(((u_mac.u_fold.io_count != 3) & ~u_mac.u_fold.io_write_pointer[1]) ? {1'b0, u_mac.u...``
     - core_clk
     - 10.2% (1914)
     - 3.7%

   * - 12
     - ``u_mac.u_fold.cm_fold_data``, ``u_mac.u_fold.cm_fold_last``
     - 129
     - ``u_core.u_cm_path.u_queue.push``
     - core_clk
     - 37.5% (7038)
     - 37.5%

   * - 13
     - ``u_mac.u_fold.derive_h``
     - 128
     - ``(u_mac.u_control.load_state == 6)``
     - core_clk
     - 1.6% (297)
     - 1.1%

   * - 14
     - ``u_mac.u_control.square_wdata``
     - 128
     - ``(u_mac.u_control.load_state == 8)``
     - core_clk
     - 0.10% (18)
     - 0.09%

   * - 15
     - ``u_mac.u_fold.u_io_stream.ghash``
     - 128
     - ``(u_mac.u_fold.u_io_stream.ghash_read | (u_mac.u_fold.u_io_stream.ghash_write & (!u_mac....``
     - core_clk
     - 4.4% (824)
     - 4.4%

The other 70 groups hold 1821 bits, loading in 16.9% of cycles weighted by bits.

top
~~~

11681 flop bits in 370 groups, over 1390 apb_clk, 18771 core_clk, 20856 mesh_clk cycles. 9480 bits load in under half the cycles, 1675 bits load in every cycle, and the bit-weighted load share is 22.9%.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - bits
     - enable
     - clock
     - loading (cycles)
     - changing

   * - 1
     - ``u_mesh.stage1_data``, ``u_mesh.stage2_data``, ``u_mesh.stage1_valid``, ``u_mesh.stage2_valid`` and 2 more
     - 1156
     - ``1 (always)``
     - mesh_clk
     - 100.0% (20856)
     - 100.0%

   * - 2
     - ``u_core.u_issue.hresp_data``, ``u_core.u_issue.slot_busy``, ``u_core.u_cm_fetch.data_avail``, ``u_core.u_io_fetch.data_avail`` and 91 more
     - 508
     - ``1 (always)``
     - core_clk
     - 100.0% (18771)
     - 86.4%

   * - 3
     - ``u_core.u_issue.lane_entry_key``, ``u_core.u_issue.lane_entry_block``, ``u_core.u_issue.lane_entry_addr``, ``u_core.u_issue.lane_entry_tag``
     - 369
     - ``|{u_core.u_issue.hash_grant, u_core.u_issue.io_grant, u_core.u_issue.cm_grant}``
     - core_clk
     - 49.1% (9217)
     - 49.1%

   * - 4
     - ``u_core.u_issue.io_key``, ``u_core.u_issue.io_iv``
     - 352
     - ``((u_core.u_issue.io_state == 1) && u_core.u_issue.io_iss_valid)``
     - core_clk
     - 2.2% (412)
     - 2.2%

   * - 5
     - ``u_core.u_egress.skid``
     - 267
     - ``&{u_core.u_egress.push, ~(!u_core.u_egress.ct_out_valid || u_core.u_egress.ct_out_ready)}``
     - core_clk
     - 0.0% (0)
     - 0.0%

   * - 6
     - ``u_core.u_io_hold.write_b_data``, ``u_core.u_io_ingress.beat_hdr``, ``u_core.u_io_desc.alloc_len``, ``u_core.u_io_desc.alloc_sid`` and 1 more
     - 265
     - ``(u_core.u_io_ingress.io_in_valid && u_core.u_io_ingress.io_in_ready)``
     - core_clk
     - 8.8% (1648)
     - 8.8%

   * - 7
     - ``u_core.u_issue.hash_key``
     - 256
     - ``(u_core.u_issue.hreq_valid && u_core.u_issue.hreq_ready)``
     - core_clk
     - 0.05% (9)
     - 0.05%

   * - 8
     - ``u_core.u_egress.ct_out_data``, ``u_core.u_egress.ct_out_hdr``
     - 256
     - ``(!u_core.u_egress.ct_out_valid || u_core.u_egress.ct_out_ready)``
     - core_clk
     - 100.0% (18771)
     - 51.1%

   * - 9
     - ``u_core.u_issue.hreq_key``
     - 256
     - ``u_regs.u_core_regs.load_ready``
     - core_clk
     - 97.9% (18372)
     - 0.05%

   * - 10
     - ``u_regs.u_core_regs.key_stage``
     - 256
     - ``&{u_regs.u_core_regs.write_enable, u_regs.u_core_regs.key_word} || !u_core.u_io_path.u_...``
     - core_clk
     - 0.56% (106)
     - 0.09%

   * - 11
     - ``u_core.u_io_path.u_stage.entry``
     - 144
     - ``(~u_core.u_io_path.u_stage.write_index & u_core.u_io_path.u_stage.push)``
     - core_clk
     - 5.5% (1030)
     - 5.5%

   * - 12
     - ``u_core.u_io_path.u_stage.entry``
     - 144
     - ``(u_core.u_io_path.u_stage.write_index & u_core.u_io_path.u_stage.push)``
     - core_clk
     - 5.5% (1030)
     - 5.5%

   * - 13
     - ``u_core.u_io_path.u_out.entry``
     - 134
     - ``(((~u_core.u_io_path.u_out.write_index[0] & ~u_core.u_io_path.u_out.write_index[1]) & ~...``
     - core_clk
     - 1.1% (206)
     - 1.1%

   * - 14
     - ``u_core.u_io_path.u_out.entry``
     - 134
     - ``(((u_core.u_io_path.u_out.write_index[0] & ~u_core.u_io_path.u_out.write_index[1]) & ~u...``
     - core_clk
     - 1.1% (206)
     - 1.1%

   * - 15
     - ``u_core.u_io_path.u_out.entry``
     - 134
     - ``(((~u_core.u_io_path.u_out.write_index[0] & u_core.u_io_path.u_out.write_index[1]) & ~u...``
     - core_clk
     - 1.1% (206)
     - 1.1%

The other 355 groups hold 7050 bits, loading in 3.8% of cycles weighted by bits.

Stepping B
----------

We applied eco/stepping_b.patch with ``patch -p1 -F 0`` to an archive of fd9ec68 in a scratch folder
and ran the same script on it (``make gating_b-activity CPUS=0-1``, the script as at 499225f, tables
made again by ``--reuse`` at 6c0cc9f). The run passes with ``keystream_per_kcycle 995``,
``io_fold_wait_cycles 0``, ``io_fold_conflict_cycles 0`` and ``cycles 19014``, the figures of stepping B's
RTL run.

.. list-table::
   :header-rows: 1

   * - level
     - flop bits
     - groups
     - bits loading in every cycle
     - bits loading in under 50% of cycles
     - bit-weighted load share
     - bit-weighted change share
   * - ``u_mac``
     - 7,927
     - 85
     - 3,382
     - 4,162
     - 49.5%
     - 45.7%
   * - ``u_lane0`` to ``u_lane3``, each
     - 4,167
     - 2
     - 3,771
     - 0
     - 98.3% to 98.6%
     - 93.8% to 94.1%
   * - top, core_clk
     - 10,405
     - 364
     - 508
     - 8,998
     - 14.6%
     - 10.2%

The second engine adds 1,214 flop bits to the MAC partition, all in the group that loads in every cycle
(``u_io_engine.partial_q``, ``half_product`` and its row and column registers), so stepping B's MAC has
no more gateable bits than stepping A's. Its lane entry registers load in 82% to 85% of cycles, against
92% to 93% in stepping A, which we have not traced. Two top registers
(``auto$ff.cc:337:slice$17043`` and ``slice$17044``) again kept no RTL name.

u_mac
~~~~~

7927 flop bits in 85 groups, over 19014 core_clk cycles. 4162 bits load in under half the cycles, 3382 bits load in every cycle, and the bit-weighted load share is 49.5%.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - bits
     - enable
     - clock
     - loading (cycles)
     - changing

   * - 1
     - ``u_mac.u_fold.u_engine.partial_q``, ``u_mac.u_fold.u_io_engine.partial_q``, ``u_mac.u_fold.u_io_engine.half_product``, ``u_mac.u_fold.cm_pin_data`` and 85 more
     - 3382
     - ``1 (always)``
     - core_clk
     - 100.0% (19014)
     - 99.5%

   * - 2
     - ``u_mac.u_control.load_key``, ``u_mac.u_control.load_iv``
     - 352
     - ``u_regs.u_core_regs.key_command``
     - core_clk
     - 0.05% (9)
     - 0.05%

   * - 3
     - ``u_mac.u_fold.u_cm_stream.h``, ``u_mac.u_fold.u_cm_stream.h_squared``, ``u_mac.u_fold.current_ctx``
     - 262
     - ``u_mac.u_fold.current_swap``
     - core_clk
     - 0.01% (1)
     - 0.01%

   * - 4
     - ``u_mac.u_fold.next_h``, ``u_mac.u_fold.next_square``, ``u_mac.u_fold.next_ctx``
     - 262
     - ``(u_mac.u_fold.fetch_pending && !u_mac.u_fold.fetch_for_io)``
     - core_clk
     - 0.01% (1)
     - 0.01%

   * - 5
     - ``u_mac.u_fold.u_io_stream.h``, ``u_mac.u_fold.u_io_stream.h_squared``, ``u_mac.u_fold.io_context_ctx``
     - 262
     - ``(u_mac.u_fold.fetch_pending && u_mac.u_fold.fetch_for_io)``
     - core_clk
     - 2.6% (498)
     - 2.6%

   * - 6
     - ``u_mac.u_control.io_key_q``, ``u_mac.u_control.io_sid_q``
     - 259
     - ``(u_mac.u_control.io_state == 2)``
     - core_clk
     - 2.6% (498)
     - 2.6%

   * - 7
     - ``u_mac.u_control.cm_key_q``
     - 256
     - ``(u_mac.u_control.cm_state == 2)``
     - core_clk
     - 0.01% (1)
     - 0.01%

   * - 8
     - ``u_mac.u_fold.io_fold_data``, ``u_mac.u_fold.io_fold_ctx``, ``u_mac.u_fold.io_fold_len``, ``u_mac.u_fold.io_fold_first`` and 1 more
     - 141
     - ``u_core.u_io_path.u_stage.pop``
     - core_clk
     - 13.1% (2490)
     - 13.1%

   * - 9
     - ``u_mac.u_fold.io_data``, ``u_mac.u_fold.io_ctx``, ``u_mac.u_fold.io_length``
     - 139
     - ``((~(((u_mac.u_fold.io_count != 3) & ~u_mac.u_fold.io_write_pointer[1]) ? {1'b0, u_mac.u...``
     - core_clk
     - 65.3% (12414)
     - 7.5%

   * - 10
     - ``u_mac.u_fold.io_data``, ``u_mac.u_fold.io_ctx``, ``u_mac.u_fold.io_length``
     - 139
     - ``(((((u_mac.u_fold.io_count != 3) & ~u_mac.u_fold.io_write_pointer[1]) ? {1'b0, u_mac.u_...``
     - core_clk
     - 17.4% (3301)
     - 7.5%

   * - 11
     - ``u_mac.u_fold.io_data``, ``u_mac.u_fold.io_ctx``, ``u_mac.u_fold.io_length``
     - 139
     - ``((~(((u_mac.u_fold.io_count != 3) & ~u_mac.u_fold.io_write_pointer[1]) ? {1'b0, u_mac.u...``
     - core_clk
     - 17.4% (3299)
     - 7.5%

   * - 12
     - ``u_mac.u_fold.cm_fold_data``, ``u_mac.u_fold.cm_fold_last``
     - 129
     - ``u_core.u_cm_path.u_queue.push``
     - core_clk
     - 37.8% (7179)
     - 37.8%

   * - 13
     - ``u_mac.u_fold.derive_h``
     - 128
     - ``(u_mac.u_control.load_state == 6)``
     - core_clk
     - 1.6% (297)
     - 1.1%

   * - 14
     - ``u_mac.u_control.square_wdata``
     - 128
     - ``(u_mac.u_control.load_state == 8)``
     - core_clk
     - 0.09% (18)
     - 0.09%

   * - 15
     - ``u_mac.u_fold.u_io_stream.ghash``
     - 128
     - ``(u_mac.u_fold.u_io_stream.ghash_read | (u_mac.u_fold.u_io_stream.ghash_write & (!u_mac....``
     - core_clk
     - 5.2% (996)
     - 5.2%

The other 70 groups hold 1821 bits, loading in 17.2% of cycles weighted by bits.


Not measured
------------

* The change share of each register inside a group that loads in every cycle. Our counter sees only
  whether any bit of the group changed, so the lanes' ring and the fold array show about 100%.
* The share of cycles in which a candidate new enable (a round unit's valid bit, the fold engine's
  input valid) is true. The lanes and the fold array need one before they can be gated.
* Power. This note gives load shares only, and no estimate of the power that gating would save.
