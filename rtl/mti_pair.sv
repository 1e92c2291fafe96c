// Two abutted mti macros

module mti_pair (
  input  logic [1:0]        clk,
  input  logic [1:0]        rst_n,
  input  logic [1:0]        hclk,
  input  logic [1:0]        hresetn,

  input  logic [1:0]        req_valid,
  input  logic [1:0][63:0]  req_data,
  output logic [1:0]        req_ready,

  input  logic [1:0]        ray_valid,
  input  logic [1:0][255:0] ray_data,
  output logic [1:0]        ray_ready,

  output logic [1:0]        res_valid,
  output logic [1:0][191:0] res_data,
  input  logic [1:0]        res_ready,

  input  logic              fill_in_valid,
  input  logic [1:0]        fill_in_inst,
  input  logic [7:0]        fill_in_slot,
  input  logic [2:0]        fill_in_beat,
  input  logic [127:0]      fill_in_data,
  output logic              fill_out_valid,
  output logic [1:0]        fill_out_inst,
  output logic [7:0]        fill_out_slot,
  output logic [2:0]        fill_out_beat,
  output logic [127:0]      fill_out_data,

  input  logic [1:0]        ahb_hsel,
  input  logic [1:0][11:0]  ahb_haddr,
  input  logic [1:0][1:0]   ahb_htrans,
  input  logic [1:0]        ahb_hwrite,
  input  logic [1:0][2:0]   ahb_hsize,
  input  logic [1:0][2:0]   ahb_hburst,
  input  logic [1:0][3:0]   ahb_hprot,
  input  logic [1:0][31:0]  ahb_hwdata,
  input  logic [1:0]        ahb_hready,
  output logic [1:0]        ahb_hreadyout,
  output logic [1:0]        ahb_hresp,
  output logic [1:0][31:0]  ahb_hrdata,

  input  logic [1:0][1:0]   strap_inst,
  input  logic [1:0]        test_mode,
  input  logic [1:0]        scan_en,
  input  logic [1:0][8:0]   scan_in,
  output logic [1:0][8:0]   scan_out
);

  // Fill bus between the instances, joined by abutment
  logic         link_valid;
  logic [1:0]   link_inst;
  logic [7:0]   link_slot;
  logic [2:0]   link_beat;
  logic [127:0] link_data;

  // Index 0 is the southern instance. Every port but the fill bus takes
  // the slice of its own index, and strap_inst stays a port because the
  // pair covers its die, which leaves no room for tie cells.
  mti stack [1:0] (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .ray_valid(ray_valid),
    .ray_data(ray_data),
    .ray_ready(ray_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .fill_in_valid({link_valid, fill_in_valid}),
    .fill_in_inst({link_inst, fill_in_inst}),
    .fill_in_slot({link_slot, fill_in_slot}),
    .fill_in_beat({link_beat, fill_in_beat}),
    .fill_in_data({link_data, fill_in_data}),
    .fill_out_valid({fill_out_valid, link_valid}),
    .fill_out_inst({fill_out_inst, link_inst}),
    .fill_out_slot({fill_out_slot, link_slot}),
    .fill_out_beat({fill_out_beat, link_beat}),
    .fill_out_data({fill_out_data, link_data}),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .strap_inst(strap_inst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
