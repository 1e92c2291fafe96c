// Tile datapath
module mti_tile_datapath
  import mti_tile_pkg::*;
#(
  parameter int MAC_UNITS = 2,
  parameter int INTERVAL = 24,
  parameter int NUM_STAGES = 3
) (
  input  logic                  clk,
  input  logic [4:0]            phase,
  input  logic [NUM_STAGES-1:0] stage_valid,
  input  logic [NUM_STAGES-1:0] stage_buffer,
  input  logic                  load_low,
  input  logic                  load_high,
  input  logic                  load_buffer,
  input  logic [419:0]          beat,
  output logic                  hit,
  output logic [31:0]           u,
  output logic [31:0]           v,
  output logic [31:0]           t,
  output logic [31:0]           det
);

  localparam logic [31:0] ONE = 32'h3F800000;
  localparam logic [31:0] NEG_ONE = 32'hBF800000;
  localparam logic [31:0] NEG_ZERO = 32'h80000000;
  localparam logic [31:0] SIGN = 32'h80000000;
  localparam logic [NUM_REGS-1:0] TWO_COPIES = two_copies(MAC_UNITS);
  localparam int SHEAR_COPY_STEP = shear_copy_step(MAC_UNITS);
  localparam int HIT_STEP = hit_step(MAC_UNITS);

  // Operand buffers
  logic [837:0] operands [2];

  always_ff @(posedge clk) begin
    if (load_low) begin
      operands[load_buffer][419:0] <= beat;
    end
    if (load_high) begin
      operands[load_buffer][837:420] <= beat[417:0];
    end
  end

  // Read a 32-bit word of an operand buffer
  function automatic logic [31:0] word(logic [837:0] operand, int index);
    return operand[32 * index +: 32];
  endfunction

  // Clamp the ray time to [0, 1], with NaN, negative and subnormal times at +0
  function automatic logic [31:0] clamp_time(logic [31:0] time_bits);
    if (time_bits[31] || time_bits[30:23] == 8'h00 || (time_bits[30:23] == 8'hFF && time_bits[22:0] != '0)) begin
      return 32'h0;
    end
    if (time_bits[30:0] > ONE[30:0]) begin
      return ONE;
    end
    return time_bits;
  endfunction

  // Map an axis code to a coordinate, with code 3 selecting z
  function automatic int axis(logic [1:0] code);
    return (code == 2'd3) ? 2 : int'(code);
  endfunction

  // Register file, with a second copy for registers that outlive the interval
  logic [31:0] registers [NUM_REGS][2];
  logic [31:0] view [2][NUM_REGS];

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int index = 0; index < NUM_REGS; index++) begin
        view[copy][index] = registers[index][TWO_COPIES[index] ? copy : 0];
      end
    end
  end

  // Issue and result strobes of each operation, and the buffer of its test
  logic [NUM_OPS-1:0] issue;
  logic [NUM_OPS-1:0] issue_buffer;
  logic [NUM_OPS-1:0] done;
  logic [NUM_OPS-1:0] done_buffer;
  logic [31:0]        result [NUM_OPS];
  logic [31:0]        unit_y [MAC_UNITS];
  logic [31:0]        term_a [MAC_UNITS][NUM_OPS];
  logic [31:0]        term_b [MAC_UNITS][NUM_OPS];
  logic [31:0]        term_c [MAC_UNITS][NUM_OPS];
  logic [31:0]        term_d [MAC_UNITS][NUM_OPS];

  for (genvar index = 0; index < NUM_OPS; index++) begin : operation
    localparam op_t OP = op_t'(index);
    localparam int STEP = issue_step(MAC_UNITS, OP);
    localparam int UNIT = issue_unit(MAC_UNITS, OP);
    localparam int DONE = result_step(MAC_UNITS, OP);
    localparam int VERTEX = (index < int'(OP_SHEAR_X0)) ? (index % 9) / 3 : index % 3;
    localparam int COORDINATE = index % 3;

    assign issue[index] = stage_valid[STEP / INTERVAL] && phase == 5'(STEP % INTERVAL);
    assign issue_buffer[index] = stage_buffer[STEP / INTERVAL];
    assign done[index] = stage_valid[DONE / INTERVAL] && phase == 5'(DONE % INTERVAL);
    assign done_buffer[index] = stage_buffer[DONE / INTERVAL];
    assign result[index] = unit_y[UNIT];

    // Select the operands of this operation
    logic [837:0] operand;
    logic [31:0]  rf [NUM_REGS];
    logic [31:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [31:0]  d;

    assign operand = operands[issue_buffer[index]];
    always_comb begin
      for (int entry = 0; entry < NUM_REGS; entry++) begin
        rf[entry] = view[issue_buffer[index]][entry];
      end
    end

    always_comb begin
      d = NEG_ONE;
      case (OP)
        OP_DELTA_00, OP_DELTA_01, OP_DELTA_02, OP_DELTA_10, OP_DELTA_11, OP_DELTA_12,
        OP_DELTA_20, OP_DELTA_21, OP_DELTA_22: begin
          a = word(operand, 9 + index);
          b = ONE;
          c = word(operand, index) ^ SIGN;
        end
        OP_POINT_00, OP_POINT_01, OP_POINT_02, OP_POINT_10, OP_POINT_11, OP_POINT_12,
        OP_POINT_20, OP_POINT_21, OP_POINT_22: begin
          a = clamp_time(word(operand, 24));
          b = rf[R_POINT + index % 9];
          c = word(operand, index % 9);
        end
        OP_REL_00, OP_REL_01, OP_REL_02, OP_REL_10, OP_REL_11, OP_REL_12,
        OP_REL_20, OP_REL_21, OP_REL_22: begin
          a = ONE;
          b = rf[R_POINT + index % 9];
          c = word(operand, 18 + COORDINATE) ^ SIGN;
        end
        OP_SHEAR_X0, OP_SHEAR_X1, OP_SHEAR_X2: begin
          a = rf[R_SHEAR_X] ^ SIGN;
          b = rf[R_Z + VERTEX];
          c = rf[R_X + VERTEX];
        end
        OP_SHEAR_Y0, OP_SHEAR_Y1, OP_SHEAR_Y2: begin
          a = rf[R_SHEAR_Y] ^ SIGN;
          b = rf[R_Z + VERTEX];
          c = rf[R_Y + VERTEX];
        end
        OP_SCALE_Z0, OP_SCALE_Z1, OP_SCALE_Z2: begin
          a = rf[R_SHEAR_Z];
          b = rf[R_Z + VERTEX];
          c = NEG_ZERO;
        end
        OP_EDGE_U: begin
          a = rf[R_X + 2];
          b = rf[R_Y + 1];
          c = rf[R_Y + 2];
          d = rf[R_X + 1];
        end
        OP_EDGE_V: begin
          a = rf[R_X + 0];
          b = rf[R_Y + 2];
          c = rf[R_Y + 0];
          d = rf[R_X + 2];
        end
        OP_EDGE_W: begin
          a = rf[R_X + 1];
          b = rf[R_Y + 0];
          c = rf[R_Y + 1];
          d = rf[R_X + 0];
        end
        OP_SUM_UV: begin
          a = rf[R_U];
          b = ONE;
          c = rf[R_V];
        end
        OP_DET: begin
          a = rf[R_DET];
          b = ONE;
          c = rf[R_W];
        end
        OP_T_U: begin
          a = rf[R_U];
          b = rf[R_SCALED_Z + 0];
          c = NEG_ZERO;
        end
        OP_T_V: begin
          a = rf[R_V];
          b = rf[R_SCALED_Z + 1];
          c = rf[R_T];
        end
        OP_T_W: begin
          a = rf[R_W];
          b = rf[R_SCALED_Z + 2];
          c = rf[R_T];
        end
        default: begin
          a = rf[R_TMAX];
          b = {1'b0, rf[R_DET][30:0]};
          c = NEG_ZERO;
        end
      endcase
    end

    // Offer the operands to the unit that the table names
    for (genvar unit = 0; unit < MAC_UNITS; unit++) begin : offer
      if (unit == UNIT) begin : active
        assign term_a[unit][index] = issue[index] ? a : '0;
        assign term_b[unit][index] = issue[index] ? b : '0;
        assign term_c[unit][index] = issue[index] ? c : '0;
        assign term_d[unit][index] = issue[index] ? d : '0;
      end else begin : unused
        assign term_a[unit][index] = '0;
        assign term_b[unit][index] = '0;
        assign term_c[unit][index] = '0;
        assign term_d[unit][index] = '0;
      end
    end
  end

  // Merge the operands of each unit, since at most one operation issues
  logic [31:0] unit_a [MAC_UNITS];
  logic [31:0] unit_b [MAC_UNITS];
  logic [31:0] unit_c [MAC_UNITS];
  logic [31:0] unit_d [MAC_UNITS];

  always_comb begin
    for (int unit = 0; unit < MAC_UNITS; unit++) begin
      unit_a[unit] = '0;
      unit_b[unit] = '0;
      unit_c[unit] = '0;
      unit_d[unit] = '0;
      for (int index = 0; index < NUM_OPS; index++) begin
        unit_a[unit] = unit_a[unit] | term_a[unit][index];
        unit_b[unit] = unit_b[unit] | term_b[unit][index];
        unit_c[unit] = unit_c[unit] | term_c[unit][index];
        unit_d[unit] = unit_d[unit] | term_d[unit][index];
      end
    end
  end

  // Floating-point units
  mti_dot_unit unit_dot (
    .clk(clk),
    .a  (unit_a[0]),
    .b  (unit_b[0]),
    .c  (unit_c[0]),
    .d  (unit_d[0]),
    .y  (unit_y[0])
  );

  for (genvar unit = 1; unit < MAC_UNITS; unit++) begin : fma
    mti_fma_unit unit_fma (
      .clk(clk),
      .a  (unit_a[unit]),
      .b  (unit_b[unit]),
      .c  (unit_c[unit]),
      .y  (unit_y[unit])
    );
  end

  // Strobes of the operand copies
  logic shear_copy;
  logic shear_copy_buffer;
  logic tmax_copy;
  logic tmax_copy_buffer;

  assign shear_copy = stage_valid[SHEAR_COPY_STEP / INTERVAL] && phase == 5'(SHEAR_COPY_STEP % INTERVAL);
  assign shear_copy_buffer = stage_buffer[SHEAR_COPY_STEP / INTERVAL];
  assign tmax_copy = stage_valid[TMAX_COPY_STEP / INTERVAL] && phase == 5'(TMAX_COPY_STEP % INTERVAL);
  assign tmax_copy_buffer = stage_buffer[TMAX_COPY_STEP / INTERVAL];

  // Write back each result into the register that the operation names.
  // The relative coordinates of a vertex go to its x, y and z registers by
  // the axis codes of their own test.
  logic        write_enable [NUM_REGS][2];
  logic [31:0] write_data [NUM_REGS];

  always_comb begin
    logic [5:0] codes;
    logic       copy;

    codes = '0;
    copy = 1'b0;
    for (int index = 0; index < NUM_REGS; index++) begin
      write_enable[index][0] = 1'b0;
      write_enable[index][1] = 1'b0;
      write_data[index] = '0;
    end

    for (int index = 0; index < NUM_OPS; index++) begin
      if (done[index]) begin
        copy = done_buffer[index];
        codes = operands[done_buffer[index]][805:800];
        if (index < int'(OP_REL_00)) begin
          write_enable[R_POINT + index % 9][copy] = 1'b1;
          write_data[R_POINT + index % 9] = result[index];
        end else if (index <= int'(OP_REL_22)) begin
          if (axis(codes[1:0]) == index % 3) begin
            write_enable[R_X + (index % 9) / 3][copy] = 1'b1;
            write_data[R_X + (index % 9) / 3] = result[index];
          end
          if (axis(codes[3:2]) == index % 3) begin
            write_enable[R_Y + (index % 9) / 3][copy] = 1'b1;
            write_data[R_Y + (index % 9) / 3] = result[index];
          end
          if (axis(codes[5:4]) == index % 3) begin
            write_enable[R_Z + (index % 9) / 3][copy] = 1'b1;
            write_data[R_Z + (index % 9) / 3] = result[index];
          end
        end else if (index <= int'(OP_SHEAR_X2)) begin
          write_enable[R_X + index % 3][copy] = 1'b1;
          write_data[R_X + index % 3] = result[index];
        end else if (index <= int'(OP_SHEAR_Y2)) begin
          write_enable[R_Y + index % 3][copy] = 1'b1;
          write_data[R_Y + index % 3] = result[index];
        end else if (index <= int'(OP_SCALE_Z2)) begin
          write_enable[R_SCALED_Z + index % 3][copy] = 1'b1;
          write_data[R_SCALED_Z + index % 3] = result[index];
        end else if (index == int'(OP_EDGE_U)) begin
          write_enable[R_U][copy] = 1'b1;
          write_data[R_U] = result[index];
        end else if (index == int'(OP_EDGE_V)) begin
          write_enable[R_V][copy] = 1'b1;
          write_data[R_V] = result[index];
        end else if (index == int'(OP_EDGE_W)) begin
          write_enable[R_W][copy] = 1'b1;
          write_data[R_W] = result[index];
        end else if (index <= int'(OP_DET)) begin
          write_enable[R_DET][copy] = 1'b1;
          write_data[R_DET] = result[index];
        end else if (index <= int'(OP_T_W)) begin
          write_enable[R_T][copy] = 1'b1;
          write_data[R_T] = result[index];
        end else begin
          write_enable[R_BOUND][copy] = 1'b1;
          write_data[R_BOUND] = result[index];
        end
      end
    end

    if (shear_copy) begin
      copy = shear_copy_buffer;
      write_enable[R_SHEAR_X][copy] = 1'b1;
      write_enable[R_SHEAR_Y][copy] = 1'b1;
      write_enable[R_SHEAR_Z][copy] = 1'b1;
      write_data[R_SHEAR_X] = word(operands[shear_copy_buffer], 21);
      write_data[R_SHEAR_Y] = word(operands[shear_copy_buffer], 22);
      write_data[R_SHEAR_Z] = word(operands[shear_copy_buffer], 23);
    end
    if (tmax_copy) begin
      copy = tmax_copy_buffer;
      write_enable[R_TMAX][copy] = 1'b1;
      write_data[R_TMAX] = operands[tmax_copy_buffer][837:806];
    end

    // Registers with one copy take every write into copy 0
    for (int index = 0; index < NUM_REGS; index++) begin
      if (!TWO_COPIES[index]) begin
        write_enable[index][0] = write_enable[index][0] | write_enable[index][1];
        write_enable[index][1] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < NUM_REGS; index++) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (write_enable[index][copy]) begin
          registers[index][copy] <= write_data[index];
        end
      end
    end
  end

  // Hit test on the registers of the finishing test
  logic        hit_buffer;
  logic [31:0] w;
  logic [31:0] bound;

  assign hit_buffer = stage_buffer[HIT_STEP / INTERVAL];
  assign u = view[hit_buffer][R_U];
  assign v = view[hit_buffer][R_V];
  assign w = view[hit_buffer][R_W];
  assign t = view[hit_buffer][R_T];
  assign det = view[hit_buffer][R_DET];
  assign bound = view[hit_buffer][R_BOUND];

  mti_tile_hit hit_test (
    .u    (u),
    .v    (v),
    .w    (w),
    .t    (t),
    .det  (det),
    .bound(bound),
    .hit  (hit)
  );

endmodule
