// AHB-Lite slave

module mti_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic [1:0]  strap_inst,
  output logic        dispatch_enable,

  output logic        access_request,
  output logic [2:0]  access_index,
  output logic        access_clear,
  input  logic        access_acknowledge,
  input  logic [31:0] snapshot,
  input  logic        link_ready
);

  localparam logic [31:0] ID_VALUE = 32'h4D54_4901;
  localparam int SETTLE_CYCLES = 7;

  typedef enum logic [1:0] {
    SLAVE_READY,
    SLAVE_ERROR,
    SLAVE_WAIT_IDLE,
    SLAVE_WAIT_ACKNOWLEDGE
  } slave_state_t;

  slave_state_t state_q;
  logic         hreadyout_q;
  logic         hresp_q;
  logic [31:0]  hrdata_q;
  logic         ctrl_q;
  logic         ctrl_write_q;

  logic         transfer;
  logic         select_id;
  logic         select_ctrl;
  logic         select_status;
  logic         select_counter;
  logic         select_clear;
  logic         ctrl_value;
  logic [31:0]  register_value;

  logic         acknowledge_seen;
  logic         link_ready_seen;
  logic         core_in_reset;
  logic [2:0]   settle_count_q;
  logic         settled;
  logic         raise_request;

  logic         request_q;
  logic [2:0]   index_q;
  logic         clear_q;
  logic [2:0]   pending_index_q;
  logic         pending_clear_q;
  logic         pending_read_q;

  // Synchronize the acknowledge, which qualifies the held snapshot
  mti_sync acknowledge_sync (
    .clk      (hclk),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_seen)
  );

  // Synchronize the core's ready flag into STATUS.core_in_reset
  mti_sync link_ready_sync (
    .clk      (hclk),
    .data_in  (link_ready),
    .data_out (link_ready_seen)
  );

  assign core_in_reset = !link_ready_seen;

  // Decode the address phase
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign select_id = (ahb_haddr == 12'h000);
  assign select_ctrl = (ahb_haddr == 12'h004);
  assign select_status = (ahb_haddr == 12'h008);
  assign select_counter = (ahb_haddr[11:5] == 7'h08) && (ahb_haddr[1:0] == 2'b00);
  assign select_clear = (ahb_haddr == 12'h180);

  // Forward a CTRL write in its data phase to a read right behind it
  assign ctrl_value = ctrl_write_q ? ahb_hwdata[0] : ctrl_q;

  always_comb begin
    register_value = '0;
    if (select_id) begin
      register_value = ID_VALUE;
    end else if (select_ctrl) begin
      register_value = {31'b0, ctrl_value};
    end else if (select_status) begin
      register_value = {29'b0, strap_inst, core_in_reset};
    end
  end

  // Wait after hresetn or a core reset until the old acknowledge has been low
  // for several cycles, because a request cut short by the reset can still
  // raise it
  always_ff @(posedge hclk) begin
    if (!hresetn || core_in_reset) begin
      settle_count_q <= '0;
    end else if (settle_count_q != 3'(SETTLE_CYCLES)) begin
      settle_count_q <= acknowledge_seen ? '0 : settle_count_q + 1'b1;
    end
  end

  assign settled = (settle_count_q == 3'(SETTLE_CYCLES));
  assign raise_request = (state_q == SLAVE_WAIT_IDLE) && !core_in_reset && settled && !acknowledge_seen;

  // Step the slave through the address and data phases
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state_q <= SLAVE_READY;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      ctrl_write_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      ctrl_write_q <= 1'b0;
      hrdata_q <= '0;
      case (state_q)
        SLAVE_READY: begin
          hresp_q <= 1'b0;
          if (transfer) begin
            if (ahb_hsize != 3'd2) begin
              state_q <= SLAVE_ERROR;
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
            end else if ((select_counter || select_clear) && core_in_reset) begin
              state_q <= SLAVE_ERROR;
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
            end else if (select_counter || select_clear) begin
              state_q <= SLAVE_WAIT_IDLE;
              hreadyout_q <= 1'b0;
            end else begin
              ctrl_write_q <= select_ctrl && ahb_hwrite;
              hrdata_q <= ahb_hwrite ? '0 : register_value;
            end
          end
        end

        SLAVE_ERROR: begin
          state_q <= SLAVE_READY;
          hreadyout_q <= 1'b1;
        end

        SLAVE_WAIT_IDLE: begin
          if (core_in_reset) begin
            state_q <= SLAVE_ERROR;
            hresp_q <= 1'b1;
          end else if (raise_request) begin
            state_q <= SLAVE_WAIT_ACKNOWLEDGE;
            request_q <= 1'b1;
          end
        end

        SLAVE_WAIT_ACKNOWLEDGE: begin
          if (core_in_reset) begin
            state_q <= SLAVE_ERROR;
            hresp_q <= 1'b1;
            request_q <= 1'b0;
          end else if (acknowledge_seen) begin
            state_q <= SLAVE_READY;
            hreadyout_q <= 1'b1;
            request_q <= 1'b0;
            hrdata_q <= pending_read_q ? snapshot : '0;
          end
        end
      endcase
    end
  end

  // Keep the access until the request can be raised
  always_ff @(posedge hclk) begin
    if (state_q == SLAVE_READY && transfer) begin
      pending_index_q <= ahb_haddr[4:2];
      pending_clear_q <= select_clear && ahb_hwrite;
      pending_read_q <= select_counter && !ahb_hwrite;
    end
  end

  // Change the index only as the request rises, so that the core side never
  // samples it while it moves, even for a request cut short by hresetn
  always_ff @(posedge hclk) begin
    if (raise_request) begin
      index_q <= pending_index_q;
      clear_q <= pending_clear_q;
    end
  end

  assign access_request = request_q;
  assign access_index = index_q;
  assign access_clear = clear_q;

  // Write CTRL at the end of its data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_q <= 1'b1;
    end else if (ctrl_write_q) begin
      ctrl_q <= ahb_hwdata[0];
    end
  end

  assign dispatch_enable = ctrl_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

endmodule
