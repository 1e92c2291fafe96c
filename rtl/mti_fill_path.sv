// Fill register and local write

module mti_fill_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_active,
  input  logic [1:0]   strap_inst,

  input  logic         fill_in_valid,
  input  logic [1:0]   fill_in_inst,
  input  logic [7:0]   fill_in_slot,
  input  logic [2:0]   fill_in_beat,
  input  logic [127:0] fill_in_data,

  output logic         fill_out_valid,
  output logic [1:0]   fill_out_inst,
  output logic [7:0]   fill_out_slot,
  output logic [2:0]   fill_out_beat,
  output logic [127:0] fill_out_data,

  output logic         write_valid,
  output logic [7:0]   write_slot,
  output logic [2:0]   write_beat,
  output logic [127:0] write_data
);

  logic         beat_valid_q;
  logic [1:0]   beat_inst_q;
  logic [7:0]   beat_slot_q;
  logic [2:0]   beat_number_q;
  logic [127:0] beat_data_q;
  logic         local_write_q;

  // Register every beat, with no reset, so that a core reset never cuts the
  // fill bus of the instances above
  always_ff @(posedge clk) begin
    beat_valid_q <= fill_in_valid;
    beat_inst_q <= fill_in_inst;
    beat_slot_q <= fill_in_slot;
    beat_number_q <= fill_in_beat;
    beat_data_q <= fill_in_data;
  end

  // Forward the registered beat north
  assign fill_out_valid = beat_valid_q;
  assign fill_out_inst = beat_inst_q;
  assign fill_out_slot = beat_slot_q;
  assign fill_out_beat = beat_number_q;
  assign fill_out_data = beat_data_q;

  // Mark beats 0 to 4 of this instance that arrive out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_write_q <= 1'b0;
    end else begin
      local_write_q <= fill_in_valid && (fill_in_inst == strap_inst) && (fill_in_beat <= 3'd4) && core_active;
    end
  end

  // Write the vertex buffer from the registered beat
  assign write_valid = local_write_q;
  assign write_slot = beat_slot_q;
  assign write_beat = beat_number_q;
  assign write_data = beat_data_q;

endmodule
