// Fredericia-MTI macro

module mti
  import mti_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         req_valid,
  input  logic [63:0]  req_data,
  output logic         req_ready,

  input  logic         ray_valid,
  input  logic [255:0] ray_data,
  output logic         ray_ready,

  output logic         res_valid,
  output logic [191:0] res_data,
  input  logic         res_ready,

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

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic [1:0]   strap_inst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Core reset
  logic core_rst_n;
  logic core_run_q;
  logic core_active;

  // Fill path to the vertex buffer
  logic         fill_write;
  logic [7:0]   fill_write_slot;
  logic [2:0]   fill_write_beat;
  logic [127:0] fill_write_data;

  // Dispatch reads
  logic         read_enable;
  logic [7:0]   read_triangle_slot;
  logic [5:0]   read_ray_slot;
  logic [575:0] triangle_data;
  logic [229:0] ray_record;

  // Tile links
  logic [TILES-1:0]       op_valid;
  logic                   op_beat;
  logic [BEAT_BITS-1:0]   op_data;
  logic [TILES-1:0]       op_credit;
  logic [TILES-1:0]       result_valid;
  logic [TILES-1:0]       tile_credit;
  logic [TILES-1:0]       tile_result;
  logic [RESULT_BITS-1:0] result_data [TILES];
  logic [TILES-1:0]       result_release;

  // Result entry reservation
  logic                     reserve_valid;
  logic [$clog2(TILES)-1:0] reserve_tile;
  logic [29:0]              reserve_meta;

  // Control and counters
  logic        dispatch_enable_hclk;
  logic        dispatch_enable;
  logic        request_accepted;
  logic        record_accepted;
  logic        fill_conflict;
  logic [7:0]  events;
  logic        access_request;
  logic [2:0]  access_index;
  logic        access_clear;
  logic        access_acknowledge;
  logic [31:0] snapshot;
  logic        link_ready;

  // Synchronize rst_n and use it as a synchronous reset
  mti_reset_sync reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // Open the ports one cycle after the logic leaves reset, and close them as
  // soon as the synchronized reset falls
  always_ff @(posedge clk) begin
    core_run_q <= core_rst_n;
  end

  assign core_active = core_run_q && core_rst_n;

  // Ignore the tiles in the first cycle after reset, because their reset
  // passes a pin register and ends one cycle after the spine's. A one-cycle
  // rst_n pulse would otherwise count their outputs from before the reset.
  // Gate with the register alone, which keeps the synchronizer off the
  // collector's long paths. In the cycle in which it lags the falling reset,
  // every pointer and credit that reads the tile outputs is being reset.
  assign tile_credit = core_run_q ? op_credit : '0;
  assign tile_result = core_run_q ? result_valid : '0;

  // Synchronize dispatch_enable from CTRL
  mti_sync dispatch_enable_sync (
    .clk      (clk),
    .data_in  (dispatch_enable_hclk),
    .data_out (dispatch_enable)
  );

  mti_fill_path fill_path (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_active    (core_active),
    .strap_inst     (strap_inst),
    .fill_in_valid  (fill_in_valid),
    .fill_in_inst   (fill_in_inst),
    .fill_in_slot   (fill_in_slot),
    .fill_in_beat   (fill_in_beat),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_inst  (fill_out_inst),
    .fill_out_slot  (fill_out_slot),
    .fill_out_beat  (fill_out_beat),
    .fill_out_data  (fill_out_data),
    .write_valid    (fill_write),
    .write_slot     (fill_write_slot),
    .write_beat     (fill_write_beat),
    .write_data     (fill_write_data)
  );

  mti_vertex_buffer vertex_buffer (
    .clk         (clk),
    .write_valid (fill_write),
    .write_slot  (fill_write_slot),
    .write_beat  (fill_write_beat),
    .write_data  (fill_write_data),
    .read_enable (read_enable),
    .read_slot   (read_triangle_slot),
    .read_data   (triangle_data)
  );

  mti_ray_buffer ray_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_active     (core_active),
    .ray_valid       (ray_valid),
    .ray_data        (ray_data),
    .ray_ready       (ray_ready),
    .read_enable     (read_enable),
    .read_slot       (read_ray_slot),
    .read_data       (ray_record),
    .record_accepted (record_accepted)
  );

  mti_dispatcher dispatcher (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .core_active        (core_active),
    .dispatch_enable    (dispatch_enable),
    .req_valid          (req_valid),
    .req_data           (req_data),
    .req_ready          (req_ready),
    .fill_write         (fill_write),
    .read_enable        (read_enable),
    .read_triangle_slot (read_triangle_slot),
    .read_ray_slot      (read_ray_slot),
    .triangle_data      (triangle_data),
    .ray_record         (ray_record),
    .op_valid           (op_valid),
    .op_beat            (op_beat),
    .op_data            (op_data),
    .op_credit          (tile_credit),
    .result_valid       (tile_result),
    .result_release     (result_release),
    .reserve_valid      (reserve_valid),
    .reserve_tile       (reserve_tile),
    .reserve_meta       (reserve_meta),
    .request_accepted   (request_accepted),
    .fill_conflict      (fill_conflict)
  );

  // Chain k runs through the four chains of tile k, and the flow appends the
  // spine flops near that tile when it stitches the chains
  for (genvar index = 0; index < TILES; index++) begin : tiles
    logic [3:0] tile_scan_in;
    logic [3:0] tile_scan_out;

    assign tile_scan_in = {tile_scan_out[2:0], scan_in[index]};
    assign scan_out[index] = tile_scan_out[3];

    mti_tile tile (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .op_valid     (op_valid[index]),
      .op_beat      (op_beat),
      .op_data      (op_data),
      .op_credit    (op_credit[index]),
      .result_valid (result_valid[index]),
      .result_data  (result_data[index]),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .scan_in      (tile_scan_in),
      .scan_out     (tile_scan_out)
    );
  end

  // Tie chain 8 to 0, because only the flow stitches the hclk flops into it
  assign scan_out[8] = 1'b0;

  mti_result_collector result_collector (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .reserve_valid  (reserve_valid),
    .reserve_tile   (reserve_tile),
    .reserve_meta   (reserve_meta),
    .result_valid   (tile_result),
    .result_data    (result_data),
    .result_release (result_release),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready)
  );

  // Gather the counted events in register order
  assign events[0] = request_accepted;
  assign events[1] = res_valid && res_ready;
  assign events[2] = res_valid && res_ready && res_data[158];
  assign events[3] = fill_write;
  assign events[4] = record_accepted;
  assign events[5] = res_valid && !res_ready;
  assign events[6] = fill_conflict;
  assign events[7] = 1'b1;

  // Cross with the request and acknowledge through synchronizers, and with
  // the index, clear and snapshot as held data qualified by them
  mti_counters counters (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .events             (events),
    .access_request     (access_request),
    .access_index       (access_index),
    .access_clear       (access_clear),
    .access_acknowledge (access_acknowledge),
    .snapshot           (snapshot),
    .link_ready         (link_ready)
  );

  // Leave ahb_hburst and ahb_hprot open, since the slave ignores them
  mti_ahb_slave ahb_slave (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .strap_inst         (strap_inst),
    .dispatch_enable    (dispatch_enable_hclk),
    .access_request     (access_request),
    .access_index       (access_index),
    .access_clear       (access_clear),
    .access_acknowledge (access_acknowledge),
    .snapshot           (snapshot),
    .link_ready         (link_ready)
  );

endmodule
