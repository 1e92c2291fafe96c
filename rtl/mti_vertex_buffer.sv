// Vertex buffer

module mti_vertex_buffer (
  input  logic         clk,

  input  logic         write_valid,
  input  logic [7:0]   write_slot,
  input  logic [2:0]   write_beat,
  input  logic [127:0] write_data,

  input  logic         read_enable,
  input  logic [7:0]   read_slot,
  output logic [575:0] read_data
);

  localparam int BANKS = 9;

  logic [7:0] bank_address;

  // Share the address, since a fill write always holds back the read
  assign bank_address = write_valid ? write_slot : read_slot;

  // Store one 64-bit slice of the entry in each bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    logic        bank_write;
    logic [63:0] bank_write_data;

    assign bank_write = write_valid && (write_beat == 3'(bank / 2));
    assign bank_write_data = (bank % 2 == 1) ? write_data[127:64] : write_data[63:0];

    mti_sram_256x64 sram (
      .clk          (clk),
      .chip_enable  (bank_write || read_enable),
      .write_enable (bank_write),
      .address      (bank_address),
      .write_data   (bank_write_data),
      .read_data    (read_data[64*bank +: 64])
    );
  end

endmodule
