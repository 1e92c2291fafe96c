// Ray buffer

module mti_ray_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_active,

  input  logic         ray_valid,
  input  logic [255:0] ray_data,
  output logic         ray_ready,

  input  logic         read_enable,
  input  logic [5:0]   read_slot,
  output logic [229:0] read_data,

  output logic         record_accepted
);

  localparam int RECORD_BITS = 230;

  logic                   record_clock;
  logic                   record_valid_q;
  logic [RECORD_BITS-1:0] record_q;
  logic [5:0]             record_slot_q;
  logic                   record_write;
  logic [255:0]           sram_read_data;

  // Refuse a record in a cycle that reads the SRAM, so that the register
  // always drains in the cycle that accepts the next record
  assign ray_ready = core_active && !read_enable;
  assign record_accepted = ray_valid && ray_ready;

  // Hold the accepted record until the SRAM is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
    end else if (record_accepted) begin
      record_valid_q <= 1'b1;
    end else if (!read_enable) begin
      record_valid_q <= 1'b0;
    end
  end

  mti_clock_gate record_gate (
    .clk         (clk),
    .enable      (record_accepted),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_q <= ray_data[RECORD_BITS-1:0];
    record_slot_q <= ray_data[235:230];
  end

  // Write behind a dispatch read
  assign record_write = record_valid_q && !read_enable;

  mti_sram_64x256 sram (
    .clk          (clk),
    .chip_enable  (record_write || read_enable),
    .write_enable (record_write),
    .address      (read_enable ? read_slot : record_slot_q),
    .write_data   ({{(256 - RECORD_BITS){1'b0}}, record_q}),
    .read_data    (sram_read_data)
  );

  assign read_data = sram_read_data[RECORD_BITS-1:0];

endmodule
