diff -ruN a/rtl/mac/ide_mac_clmul_rows.sv b/rtl/mac/ide_mac_clmul_rows.sv
--- a/rtl/mac/ide_mac_clmul_rows.sv
+++ b/rtl/mac/ide_mac_clmul_rows.sv
@@ -1,15 +1,17 @@
-// Carry-less product of 32 rows of the GHASH partial-product array.
-module ide_mac_clmul_rows (
-  input  logic [127:0] rows,        // four copies of the 32 row bits, copy k feeds columns 32k to 32k+31
-  input  logic [127:0] columns,     // multiplicand, coefficient j in bit j
-  output logic [158:0] product      // coefficient of x^(t+j) in bit t+j
+// Carry-less product of 32 rows of a GHASH partial-product array.
+module ide_mac_clmul_rows #(
+  parameter int COLUMNS = 128
+) (
+  input  logic [COLUMNS-1:0]  rows,      // copies of the 32 row bits, copy k feeds columns 32k to 32k+31
+  input  logic [COLUMNS-1:0]  columns,   // multiplicand, coefficient j in bit j
+  output logic [COLUMNS+30:0] product    // coefficient of x^(t+j) in bit t+j
 );
 
   // Each product bit is one balanced XOR over the terms of its diagonal.
-  for (genvar k = 0; k < 159; k++) begin : g_diagonal
+  for (genvar k = 0; k < COLUMNS + 31; k++) begin : g_diagonal
     logic [31:0] terms;
     for (genvar t = 0; t < 32; t++) begin : g_term
-      if (k - t >= 0 && k - t < 128) begin : g_used
+      if (k - t >= 0 && k - t < COLUMNS) begin : g_used
         assign terms[t] = rows[32 * ((k - t) / 32) + t] & columns[k - t];
       end else begin : g_empty
         assign terms[t] = 1'b0;
diff -ruN a/rtl/mac/ide_mac_engine_karatsuba.sv b/rtl/mac/ide_mac_engine_karatsuba.sv
--- a/rtl/mac/ide_mac_engine_karatsuba.sv
+++ b/rtl/mac/ide_mac_engine_karatsuba.sv
@@ -0,0 +1,166 @@
+// GHASH multiplier of the io engine: one-level Karatsuba in GF(2^128), two stages.
+module ide_mac_engine_karatsuba #(
+  parameter int TAG_WIDTH = 4
+) (
+  input  logic                 clk,
+  input  logic                 rst_n,
+  input  logic                 scan_en,
+  input  logic                 operand_enable,  // 1 in every cycle with issue
+  input  logic                 issue,           // operand and multiplicand below enter stage 1
+  input  logic [TAG_WIDTH-1:0] issue_tag,
+  input  logic [127:0]         operand,         // B, or X xor B, GCM block order
+  input  logic                 add_result,      // X is the result leaving stage 2 in this cycle
+  input  logic [127:0]         multiplicand,    // H or H squared, GCM block order
+  output logic                 result_valid,    // result of the operation issued two cycles ago
+  output logic [TAG_WIDTH-1:0] result_tag,
+  output logic [127:0]         result
+);
+
+  // x^k mod x^128 + x^7 + x^2 + x + 1, for k of 128 and more
+  function automatic logic [127:0] power_mod(input int k);
+    logic [127:0] value;
+    logic carry;
+    value = 128'd1 << 127;
+    for (int step = 127; step < k; step++) begin
+      carry = value[127];
+      value = value << 1;
+      if (carry) begin
+        value = value ^ 128'h87;
+      end
+    end
+    return value;
+  endfunction
+
+  // which high product bits fold into result bit i
+  function automatic logic [126:0] fold_column(input int i);
+    logic [127:0] power;
+    logic [126:0] column;
+    for (int k = 128; k < 255; k++) begin
+      power = power_mod(k);
+      column[k - 128] = power[i];
+    end
+    return column;
+  endfunction
+
+  // products: 0 is a0 b0, 1 is a1 b1, 2 is (a0 + a1)(b0 + b1)
+  logic                 stage1_valid;
+  logic [TAG_WIDTH-1:0] stage1_tag;
+  logic [127:0] operand_full;
+  logic [127:0] operand_poly;
+  logic [127:0] multiplicand_poly;
+  logic [191:0] factor_next;
+  logic [127:0] operand_copy [2];        // copy k feeds columns 32k to 32k+31 of every product
+  logic [191:0] multiplicand_copy [2];   // {b0 + b1, b1, b0}, copy g feeds row group g
+  logic [94:0]  group_product [3][2];
+  logic [94:0]  partial_q [3][2];
+  logic [126:0] half_product [3];
+  logic [254:0] full_product;
+  logic [127:0] reduced;
+  logic         operand_clk;
+  logic         partial_clk;
+
+  // The result of stage 2 arrives last, so it joins the operand through one gate.
+  assign operand_full = operand ^ (result & {128{add_result}});
+
+  // GCM order keeps x^0 in the most significant bit
+  for (genvar i = 0; i < 128; i++) begin : g_reverse
+    assign operand_poly[i] = operand_full[127 - i];
+    assign multiplicand_poly[i] = multiplicand[127 - i];
+    assign result[127 - i] = reduced[i];
+  end
+
+  // The multiplicand is ready early, so its half sum is formed ahead of the register.
+  assign factor_next = {multiplicand_poly[63:0] ^ multiplicand_poly[127:64], multiplicand_poly};
+
+  // CLOCK GATES
+  // Both stages hold while no io operation passes, so the arrays do not toggle between blocks.
+  ide_clock_gate u_operand_gate (
+    .clk         (clk),
+    .enable      (operand_enable),
+    .test_enable (scan_en),
+    .gated_clk   (operand_clk)
+  );
+
+  ide_clock_gate u_partial_gate (
+    .clk         (clk),
+    .enable      (stage1_valid),
+    .test_enable (scan_en),
+    .gated_clk   (partial_clk)
+  );
+
+  // OPERAND REGISTERS
+  // Register copies keep every register at 32 gates of the arrays or fewer, one more for
+  // the operand's half sum.
+  always_ff @(posedge operand_clk) begin
+    for (int copy = 0; copy < 2; copy++) begin
+      operand_copy[copy] <= operand_poly;
+      multiplicand_copy[copy] <= factor_next;
+    end
+    stage1_tag <= issue_tag;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stage1_valid <= 1'b0;
+      result_valid <= 1'b0;
+    end else begin
+      stage1_valid <= issue;
+      result_valid <= stage1_valid;
+    end
+  end
+
+  // STAGE 1: three 64 by 64 products, each in two row groups of 32
+  for (genvar p = 0; p < 3; p++) begin : g_product
+    for (genvar g = 0; g < 2; g++) begin : g_group
+      logic [63:0] rows;
+      for (genvar copy = 0; copy < 2; copy++) begin : g_copy
+        if (p == 2) begin : g_sum
+          assign rows[32 * copy +: 32] = operand_copy[copy][32 * g +: 32] ^ operand_copy[copy][64 + 32 * g +: 32];
+        end else begin : g_half
+          assign rows[32 * copy +: 32] = operand_copy[copy][64 * p + 32 * g +: 32];
+        end
+      end
+
+      ide_mac_clmul_rows #(
+        .COLUMNS (64)
+      ) u_rows (
+        .rows    (rows),
+        .columns (multiplicand_copy[g][64 * p +: 64]),
+        .product (group_product[p][g])
+      );
+    end
+  end
+
+  always_ff @(posedge partial_clk) begin
+    for (int p = 0; p < 3; p++) begin
+      for (int g = 0; g < 2; g++) begin
+        partial_q[p][g] <= group_product[p][g];
+      end
+    end
+    result_tag <= stage1_tag;
+  end
+
+  // STAGE 2: join the groups, recombine the halves and reduce
+  for (genvar p = 0; p < 3; p++) begin : g_join
+    assign half_product[p] = 127'(partial_q[p][0]) ^ (127'(partial_q[p][1]) << 32);
+  end
+
+  always_comb begin
+    full_product = 255'(half_product[0]);
+    full_product = full_product ^ (255'(half_product[1]) << 128);
+    full_product = full_product ^ (255'(half_product[0] ^ half_product[1] ^ half_product[2]) << 64);
+  end
+
+  for (genvar i = 0; i < 128; i++) begin : g_reduce
+    localparam logic [126:0] FOLD = fold_column(i);
+    assign reduced[i] = full_product[i] ^ (^(full_product[254:128] & FOLD));
+  end
+
+  // CHECKS
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (!(issue && !operand_enable));
+    end
+  end
+
+endmodule
diff -ruN a/rtl/mac/ide_mac_fold.sv b/rtl/mac/ide_mac_fold.sv
--- a/rtl/mac/ide_mac_fold.sv
+++ b/rtl/mac/ide_mac_fold.sv
@@ -1,4 +1,4 @@
-// Fold side of the MAC partition: input queues, fold contexts and the shared GHASH engine.
+// Fold side of the MAC partition: input queues, fold contexts and the two GHASH engines.
 module ide_mac_fold (
   input  logic         clk,
   input  logic         rst_n,
@@ -599,9 +599,12 @@
   logic [127:0] io_operand;
   logic         io_add_result;
   logic [127:0] io_multiplicand;
-  logic         io_grant;
   logic         io_closed;
   logic         engine_busy;
+  logic         io_engine_busy;
+  logic         io_result_valid;
+  logic [3:0]   io_result_tag;
+  logic [127:0] io_result;
 
   ide_mac_stream #(
     .STREAM (1'b0),
@@ -660,37 +663,29 @@
     .request_operand      (io_operand),
     .request_add_result   (io_add_result),
     .request_multiplicand (io_multiplicand),
-    .grant                (io_grant),
-    .result_valid         (engine_result_valid),
-    .result_tag           (engine_result_tag),
-    .result               (engine_result),
+    .grant                (io_request),
+    .result_valid         (io_result_valid),
+    .result_tag           (io_result_tag),
+    .result               (io_result),
     .ghash_valid          (io_ghash_valid),
     .ghash                (io_ghash),
     .ghash_ready          (io_ghash_ready)
   );
 
   // ENGINE ARBITRATION
-  // Cache-mem first, then io.
+  // The main engine serves cache-mem and the io engine io alone, so an io fold never waits.
   assign cm_grant = cm_request;
-  assign io_grant = io_request && !cm_request;
-  assign engine_issue = cm_request || io_request;
+  assign engine_issue = cm_request;
 
-  // A request needs a queued block or a pending join, so this opens the engine's operand
-  // gate from flops alone.
-  assign engine_busy = cm_head_valid || cm_joining || io_count != 2'd0 || io_joining;
-
-  always_comb begin
-    engine_tag = io_tag;
-    engine_operand = io_operand;
-    engine_add_result = io_add_result;
-    engine_multiplicand = io_multiplicand;
-    if (cm_request) begin
-      engine_tag = cm_tag;
-      engine_operand = cm_operand;
-      engine_add_result = cm_add_result;
-      engine_multiplicand = cm_multiplicand;
-    end
-  end
+  // A request needs a queued block or a pending join, so these open the engines' operand
+  // gates from flops alone.
+  assign engine_busy = cm_head_valid || cm_joining;
+  assign io_engine_busy = io_count != 2'd0 || io_joining;
+
+  assign engine_tag = cm_tag;
+  assign engine_operand = cm_operand;
+  assign engine_add_result = cm_add_result;
+  assign engine_multiplicand = cm_multiplicand;
 
   ide_mac_engine #(
     .TAG_WIDTH (4)
@@ -709,13 +704,24 @@
     .result         (engine_result)
   );
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      fold_conflict <= 1'b0;
-    end else begin
-      fold_conflict <= io_request && !io_grant;
-    end
-  end
+  ide_mac_engine_karatsuba #(
+    .TAG_WIDTH (4)
+  ) u_io_engine (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .scan_en        (scan_en),
+    .operand_enable (io_engine_busy),
+    .issue          (io_request),
+    .issue_tag      (io_tag),
+    .operand        (io_operand),
+    .add_result     (io_add_result),
+    .multiplicand   (io_multiplicand),
+    .result_valid   (io_result_valid),
+    .result_tag     (io_result_tag),
+    .result         (io_result)
+  );
+
+  assign fold_conflict = 1'b0;
 
   // CHECKS
   always_ff @(posedge clk) begin
diff -ruN a/rtl/top/ide_apb_bridge.sv b/rtl/top/ide_apb_bridge.sv
--- a/rtl/top/ide_apb_bridge.sv
+++ b/rtl/top/ide_apb_bridge.sv
@@ -26,7 +26,7 @@
 );
 
   // Stepping B changes this value and nothing else
-  localparam logic [31:0] ID_VALUE = 32'h4B49_4441;
+  localparam logic [31:0] ID_VALUE = 32'h4B49_4442;
 
   typedef enum logic [1:0] {
     IDLE,
diff -ruN a/tests/mac/files.f b/tests/mac/files.f
--- a/tests/mac/files.f
+++ b/tests/mac/files.f
@@ -6,6 +6,7 @@
 rtl/mem/ide_regfile_64x64.sv
 rtl/mac/ide_mac_clmul_rows.sv
 rtl/mac/ide_mac_engine.sv
+rtl/mac/ide_mac_engine_karatsuba.sv
 rtl/mac/ide_mac_stream.sv
 rtl/mac/ide_mac_fold.sv
 rtl/mac/ide_mac_control.sv
diff -ruN a/tests/mac/run.sh b/tests/mac/run.sh
--- a/tests/mac/run.sh
+++ b/tests/mac/run.sh
@@ -1,8 +1,9 @@
 #!/bin/sh
 # Builds the MAC unit bench, runs it on several seeds, and checks that a wrong H fails it.
 set -e
+MAC_BENCH_ARGS=${MAC_BENCH_ARGS:-+stepping_b}
 root=$(cd "$(dirname "$0")/../.." && pwd)
-out=${MAC_BENCH_DIR:-$root/build/mac_rtl/bench}
+out=${MAC_BENCH_DIR:-$root/build/mac_rtl/bench_b}
 cd "$root"
 mkdir -p "$(dirname "$out")"
 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
