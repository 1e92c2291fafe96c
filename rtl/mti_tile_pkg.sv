// Tile schedule
package mti_tile_pkg;

  // Operations of one test, with j the vertex and c the coordinate
  typedef enum logic [5:0] {
    OP_DELTA_00, OP_DELTA_01, OP_DELTA_02,
    OP_DELTA_10, OP_DELTA_11, OP_DELTA_12,
    OP_DELTA_20, OP_DELTA_21, OP_DELTA_22,
    OP_POINT_00, OP_POINT_01, OP_POINT_02,
    OP_POINT_10, OP_POINT_11, OP_POINT_12,
    OP_POINT_20, OP_POINT_21, OP_POINT_22,
    OP_REL_00, OP_REL_01, OP_REL_02,
    OP_REL_10, OP_REL_11, OP_REL_12,
    OP_REL_20, OP_REL_21, OP_REL_22,
    OP_SHEAR_X0, OP_SHEAR_X1, OP_SHEAR_X2,
    OP_SHEAR_Y0, OP_SHEAR_Y1, OP_SHEAR_Y2,
    OP_SCALE_Z0, OP_SCALE_Z1, OP_SCALE_Z2,
    OP_EDGE_U, OP_EDGE_V, OP_EDGE_W,
    OP_SUM_UV, OP_DET,
    OP_T_U, OP_T_V, OP_T_W,
    OP_BOUND,
    OP_IDLE
  } op_t;

  localparam int NUM_OPS = 45;
  localparam int MAX_STEPS = 64;

  // One step of the schedule: the operation issued on each unit
  typedef struct packed {
    op_t a;
    op_t b;
    op_t c;
  } slot_t;

  // Two units, a start every 24 cycles. A step counts the cycles of one test
  // from its first operation, and steps 24 apart share the units, so a unit
  // takes at most one operation in each residue. Unit A is the DOT2 unit.
  function automatic slot_t schedule_two(int step);
    case (step)
      //        unit A        unit B        unused
      0:  return '{OP_DELTA_10, OP_IDLE,     OP_IDLE};
      1:  return '{OP_DELTA_20, OP_DELTA_12, OP_IDLE};
      2:  return '{OP_DELTA_01, OP_DELTA_11, OP_IDLE};
      3:  return '{OP_IDLE,     OP_DELTA_21, OP_IDLE};
      4:  return '{OP_IDLE,     OP_DELTA_22, OP_IDLE};
      5:  return '{OP_IDLE,     OP_DELTA_02, OP_IDLE};
      6:  return '{OP_DELTA_00, OP_IDLE,     OP_IDLE};
      7:  return '{OP_POINT_10, OP_POINT_12, OP_IDLE};
      8:  return '{OP_POINT_20, OP_POINT_11, OP_IDLE};
      9:  return '{OP_POINT_01, OP_POINT_21, OP_IDLE};
      10: return '{OP_IDLE,     OP_POINT_22, OP_IDLE};
      12: return '{OP_IDLE,     OP_POINT_02, OP_IDLE};
      13: return '{OP_POINT_00, OP_REL_12,   OP_IDLE};
      14: return '{OP_REL_10,   OP_REL_11,   OP_IDLE};
      15: return '{OP_REL_20,   OP_REL_21,   OP_IDLE};
      16: return '{OP_REL_01,   OP_REL_22,   OP_IDLE};
      19: return '{OP_IDLE,     OP_REL_02,   OP_IDLE};
      20: return '{OP_REL_00,   OP_IDLE,     OP_IDLE};
      21: return '{OP_SHEAR_X1, OP_SHEAR_Y1, OP_IDLE};
      22: return '{OP_SHEAR_Y2, OP_SHEAR_X2, OP_IDLE};
      23: return '{OP_SCALE_Z1, OP_IDLE,     OP_IDLE};
      27: return '{OP_SHEAR_X0, OP_IDLE,     OP_IDLE};
      28: return '{OP_SHEAR_Y0, OP_IDLE,     OP_IDLE};
      34: return '{OP_EDGE_U,   OP_IDLE,     OP_IDLE};
      35: return '{OP_EDGE_V,   OP_SCALE_Z0, OP_IDLE};
      36: return '{OP_SCALE_Z2, OP_IDLE,     OP_IDLE};
      41: return '{OP_EDGE_W,   OP_T_U,      OP_IDLE};
      42: return '{OP_IDLE,     OP_SUM_UV,   OP_IDLE};
      47: return '{OP_IDLE,     OP_T_V,      OP_IDLE};
      48: return '{OP_IDLE,     OP_DET,      OP_IDLE};
      53: return '{OP_T_W,      OP_IDLE,     OP_IDLE};
      54: return '{OP_IDLE,     OP_BOUND,    OP_IDLE};
      default: return '{OP_IDLE, OP_IDLE, OP_IDLE};
    endcase
  endfunction

  // Three units, a start every 16 cycles. Units B and C are both FMA units.
  function automatic slot_t schedule_three(int step);
    case (step)
      //        unit A        unit B        unit C
      0:  return '{OP_DELTA_01, OP_DELTA_02, OP_DELTA_10};
      1:  return '{OP_IDLE,     OP_DELTA_11, OP_DELTA_20};
      2:  return '{OP_IDLE,     OP_DELTA_12, OP_DELTA_22};
      3:  return '{OP_IDLE,     OP_DELTA_21, OP_DELTA_00};
      6:  return '{OP_IDLE,     OP_POINT_02, OP_POINT_10};
      7:  return '{OP_POINT_01, OP_POINT_11, OP_POINT_20};
      8:  return '{OP_IDLE,     OP_POINT_12, OP_POINT_22};
      9:  return '{OP_IDLE,     OP_POINT_21, OP_POINT_00};
      12: return '{OP_IDLE,     OP_REL_02,   OP_REL_10};
      13: return '{OP_IDLE,     OP_REL_11,   OP_REL_20};
      14: return '{OP_REL_01,   OP_REL_12,   OP_REL_22};
      15: return '{OP_IDLE,     OP_REL_21,   OP_REL_00};
      20: return '{OP_SHEAR_Y1, OP_IDLE,     OP_SHEAR_X1};
      21: return '{OP_SHEAR_X2, OP_SHEAR_X0, OP_SHEAR_Y2};
      24: return '{OP_SHEAR_Y0, OP_IDLE,     OP_IDLE};
      25: return '{OP_SCALE_Z0, OP_IDLE,     OP_IDLE};
      26: return '{OP_IDLE,     OP_SCALE_Z1, OP_IDLE};
      27: return '{OP_SCALE_Z2, OP_IDLE,     OP_IDLE};
      28: return '{OP_EDGE_U,   OP_IDLE,     OP_IDLE};
      31: return '{OP_EDGE_V,   OP_IDLE,     OP_IDLE};
      34: return '{OP_EDGE_W,   OP_IDLE,     OP_IDLE};
      35: return '{OP_T_U,      OP_IDLE,     OP_IDLE};
      38: return '{OP_SUM_UV,   OP_IDLE,     OP_IDLE};
      43: return '{OP_IDLE,     OP_T_V,      OP_IDLE};
      45: return '{OP_DET,      OP_IDLE,     OP_IDLE};
      49: return '{OP_T_W,      OP_IDLE,     OP_IDLE};
      52: return '{OP_IDLE,     OP_BOUND,    OP_IDLE};
      default: return '{OP_IDLE, OP_IDLE, OP_IDLE};
    endcase
  endfunction

  // Read the slot as bits, because Icarus cannot select a struct member in a
  // constant function
  function automatic op_t scheduled(int units, int step, int unit);
    logic [17:0] slot;
    slot = (units == 3) ? schedule_three(step) : schedule_two(step);
    case (unit)
      0: return op_t'(slot[17:12]);
      1: return op_t'(slot[11:6]);
      default: return op_t'(slot[5:0]);
    endcase
  endfunction

  // Registers of the register file
  localparam int R_POINT = 0;      // d, then p, of vertex j coordinate c at 3j+c
  localparam int R_X = 9;          // vertex j at kx, then its sheared x
  localparam int R_Y = 12;         // vertex j at ky, then its sheared y
  localparam int R_Z = 15;         // vertex j at kz
  localparam int R_SCALED_Z = 18;  // Az, Bz, Cz
  localparam int R_U = 21;
  localparam int R_V = 22;
  localparam int R_W = 23;
  localparam int R_DET = 24;       // U + V, then det
  localparam int R_T = 25;         // U * Az, then the partial sums of T
  localparam int R_BOUND = 26;
  localparam int R_SHEAR_X = 27;   // copies of the operand fields read late
  localparam int R_SHEAR_Y = 28;
  localparam int R_SHEAR_Z = 29;
  localparam int R_TMAX = 30;
  localparam int NUM_REGS = 31;

  // Registers that live longer than the start interval keep one copy for
  // each buffer, so that the tests two starts apart share a copy
  function automatic logic [NUM_REGS-1:0] two_copies(int units);
    logic [NUM_REGS-1:0] mask;
    mask = '0;
    mask[R_TMAX] = 1'b1;
    if (units == 3) begin
      mask[R_X + 0] = 1'b1;
      mask[R_Y + 0] = 1'b1;
      mask[R_X + 1] = 1'b1;
      mask[R_Y + 1] = 1'b1;
      mask[R_U] = 1'b1;
      mask[R_V] = 1'b1;
      mask[R_W] = 1'b1;
      mask[R_T] = 1'b1;
    end
    return mask;
  endfunction

  // Steps at which Sx, Sy, Sz and tmax are copied out of the operand buffer
  function automatic int shear_copy_step(int units);
    return (units == 3) ? 19 : 20;
  endfunction

  localparam int TMAX_COPY_STEP = 20;

  // Unit latency: DOT2 on unit A, FMA on the others
  function automatic int latency(int unit);
    return (unit == 0) ? 5 : 4;
  endfunction

  // Find where the table puts an operation
  function automatic int issue_step(int units, op_t op);
    for (int step = 0; step < MAX_STEPS; step++) begin
      for (int unit = 0; unit < units; unit++) begin
        if (scheduled(units, step, unit) == op) begin
          return step;
        end
      end
    end
    return -1;
  endfunction

  function automatic int issue_unit(int units, op_t op);
    for (int step = 0; step < MAX_STEPS; step++) begin
      for (int unit = 0; unit < units; unit++) begin
        if (scheduled(units, step, unit) == op) begin
          return unit;
        end
      end
    end
    return -1;
  endfunction

  // The cycle in which the unit output holds the result
  function automatic int result_step(int units, op_t op);
    return issue_step(units, op) + latency(issue_unit(units, op)) + 1;
  endfunction

  // The hit test reads the bound in the cycle after it is written
  function automatic int hit_step(int units);
    return result_step(units, OP_BOUND) + 1;
  endfunction

  // The last cycle that reads the operand buffer, including the axis codes
  // that steer the results of the relative coordinates
  function automatic int last_buffer_step(int units);
    int last;
    last = (shear_copy_step(units) > TMAX_COPY_STEP) ? shear_copy_step(units) : TMAX_COPY_STEP;
    for (int index = 0; index < 9; index++) begin
      if (issue_step(units, op_t'(int'(OP_DELTA_00) + index)) > last) begin
        last = issue_step(units, op_t'(int'(OP_DELTA_00) + index));
      end
      if (issue_step(units, op_t'(int'(OP_POINT_00) + index)) > last) begin
        last = issue_step(units, op_t'(int'(OP_POINT_00) + index));
      end
      if (result_step(units, op_t'(int'(OP_REL_00) + index)) > last) begin
        last = result_step(units, op_t'(int'(OP_REL_00) + index));
      end
    end
    return last;
  endfunction

  // Check the table: every operation once, DOT2 only on unit A and no two
  // operations on one unit in the same slot of the interval
  function automatic bit schedule_valid(int units, int interval);
    int count [NUM_OPS];
    op_t op;
    for (int index = 0; index < NUM_OPS; index++) begin
      count[index] = 0;
    end
    for (int step = 0; step < MAX_STEPS; step++) begin
      for (int unit = 0; unit < 3; unit++) begin
        op = scheduled(units, step, unit);
        if (op != OP_IDLE) begin
          if (unit >= units) begin
            return 1'b0;
          end
          count[op] = count[op] + 1;
          if (unit != 0 && (op == OP_EDGE_U || op == OP_EDGE_V || op == OP_EDGE_W)) begin
            return 1'b0;
          end
          for (int other = step + interval; other < MAX_STEPS; other += interval) begin
            if (scheduled(units, other, unit) != OP_IDLE) begin
              return 1'b0;
            end
          end
        end
      end
    end
    for (int index = 0; index < NUM_OPS; index++) begin
      if (count[index] != 1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endpackage
