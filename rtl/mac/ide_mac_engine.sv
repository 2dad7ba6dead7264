// GHASH multiplier in GF(2^128), two stages, one operation per cycle.
module ide_mac_engine #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 operand_enable,  // 1 in every cycle with issue
  input  logic                 issue,           // operand and multiplicand below enter stage 1
  input  logic [TAG_WIDTH-1:0] issue_tag,
  input  logic [127:0]         operand,         // B, or X xor B, GCM block order
  input  logic                 add_result,      // X is the result leaving stage 2 in this cycle
  input  logic [127:0]         multiplicand,    // H or H squared, GCM block order
  output logic                 result_valid,    // result of the operation issued two cycles ago
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [127:0]         result
);

  // x^k mod x^128 + x^7 + x^2 + x + 1, for k of 128 and more
  function automatic logic [127:0] power_mod(input int k);
    logic [127:0] value;
    logic carry;
    value = 128'd1 << 127;
    for (int step = 127; step < k; step++) begin
      carry = value[127];
      value = value << 1;
      if (carry) begin
        value = value ^ 128'h87;
      end
    end
    return value;
  endfunction

  // which high product bits fold into result bit i
  function automatic logic [126:0] fold_column(input int i);
    logic [127:0] power;
    logic [126:0] column;
    for (int k = 128; k < 255; k++) begin
      power = power_mod(k);
      column[k - 128] = power[i];
    end
    return column;
  endfunction

  logic                 stage1_valid;
  logic [TAG_WIDTH-1:0] stage1_tag;
  logic [127:0] operand_full;
  logic [127:0] operand_poly;
  logic [127:0] multiplicand_poly;
  logic [127:0] operand_copy [4];        // copy k feeds columns 32k to 32k+31 of every row group
  logic [127:0] multiplicand_copy [4];   // copy g feeds row group g
  logic [158:0] group_product [4];
  logic [158:0] partial_q [4];
  logic [254:0] full_product;
  logic [127:0] reduced;
  logic         operand_clk;
  logic         partial_clk;

  // The result of stage 2 arrives last, so it joins the operand through one gate.
  assign operand_full = operand ^ (result & {128{add_result}});

  // GCM order keeps x^0 in the most significant bit
  for (genvar i = 0; i < 128; i++) begin : g_reverse
    assign operand_poly[i] = operand_full[127 - i];
    assign multiplicand_poly[i] = multiplicand[127 - i];
    assign result[127 - i] = reduced[i];
  end

  // CLOCK GATES
  // Both stages hold while no operation passes, so the array does not toggle between blocks.
  ide_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  ide_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  // OPERAND REGISTERS
  // The multiplicand reaches all 128 rows, so it is held in four register copies, one for
  // each group of 32 rows, instead of one net with a buffer tree. The operand is copied the
  // same way by column group.
  always_ff @(posedge operand_clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      operand_copy[copy] <= operand_poly;
      multiplicand_copy[copy] <= multiplicand_poly;
    end
    stage1_tag <= issue_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      result_valid <= stage1_valid;
    end
  end

  // STAGE 1: four row groups of 32 by 128
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [127:0] rows;
    for (genvar copy = 0; copy < 4; copy++) begin : g_copy
      assign rows[32 * copy +: 32] = operand_copy[copy][32 * g +: 32];
    end

    ide_mac_clmul_rows u_rows (
      .rows    (rows),
      .columns (multiplicand_copy[g]),
      .product (group_product[g])
    );
  end

  always_ff @(posedge partial_clk) begin
    for (int g = 0; g < 4; g++) begin
      partial_q[g] <= group_product[g];
    end
    result_tag <= stage1_tag;
  end

  // STAGE 2: join the groups and reduce
  always_comb begin
    full_product = '0;
    for (int g = 0; g < 4; g++) begin
      full_product = full_product ^ (255'(partial_q[g]) << (32 * g));
    end
  end

  for (genvar i = 0; i < 128; i++) begin : g_reduce
    localparam logic [126:0] FOLD = fold_column(i);
    assign reduced[i] = full_product[i] ^ (^(full_product[254:128] & FOLD));
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue && !operand_enable));
    end
  end

endmodule
