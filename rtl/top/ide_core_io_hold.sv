// io hold buffer: 256 words of 128 bits in two banks, even and odd words.
module ide_core_io_hold (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_a,
  input  logic [7:0]   write_a_index,
  input  logic [127:0] write_a_data,
  input  logic         write_b,
  input  logic [7:0]   write_b_index,
  input  logic [127:0] write_b_data,
  input  logic         read,
  input  logic [7:0]   read_index,
  output logic [127:0] read_data
);

  // Both writes of one cycle go to consecutive words, which are in different banks.
  logic [1:0]         bank_write;
  logic [1:0][6:0]    bank_write_addr;
  logic [1:0][127:0]  bank_write_data;
  logic [1:0]         bank_read;
  logic [1:0][127:0]  bank_read_data;
  logic               read_bank;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = 1'b0;
      bank_write_addr[bank] = write_a_index[7:1];
      bank_write_data[bank] = write_a_data;
      if (write_b && write_b_index[0] == 1'(bank)) begin
        bank_write[bank] = 1'b1;
        bank_write_addr[bank] = write_b_index[7:1];
        bank_write_data[bank] = write_b_data;
      end
      if (write_a && write_a_index[0] == 1'(bank)) begin
        bank_write[bank] = 1'b1;
        bank_write_addr[bank] = write_a_index[7:1];
        bank_write_data[bank] = write_a_data;
      end
      bank_read[bank] = read && (read_index[0] == 1'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_bank <= read_index[0];
    end
  end

  assign read_data = bank_read_data[read_bank];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      ide_regfile_128x64 u_regfile (
        .clk        (clk),
        .scan_en    (scan_en),
        .read       (bank_read[bank]),
        .read_addr  (read_index[7:1]),
        .read_data  (bank_read_data[bank][64*half +: 64]),
        .write      (bank_write[bank]),
        .write_addr (bank_write_addr[bank]),
        .write_data (bank_write_data[bank][64*half +: 64]),
        .write_mask ({64{1'b1}})
      );
    end
  end

  always_ff @(posedge clk) begin
    assert (!(write_a === 1'b1 && write_b === 1'b1 && write_a_index[0] == write_b_index[0]));
  end

endmodule
