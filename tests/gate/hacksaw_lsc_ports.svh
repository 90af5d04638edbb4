// Top-level ports as bench signals, inputs at rest

logic clk = 1'b0;
logic rst_n = 1'b1;
logic hclk = 1'b0;
logic hresetn = 1'b1;

// Copies
logic lead_req_flitv = 1'b0;
logic [127:0] lead_req_flit = '0;
logic lead_rsp_flitv = 1'b0;
logic [63:0] lead_rsp_flit = '0;
logic lead_dat_flitv = 1'b0;
logic [623:0] lead_dat_flit = '0;
logic lead_linkactivereq = 1'b0;
logic lead_req_lcrdv;
logic lead_rsp_lcrdv;
logic lead_dat_lcrdv;
logic lead_linkactiveack;
logic trail_req_flitv = 1'b0;
logic [127:0] trail_req_flit = '0;
logic trail_rsp_flitv = 1'b0;
logic [63:0] trail_rsp_flit = '0;
logic trail_dat_flitv = 1'b0;
logic [623:0] trail_dat_flit = '0;
logic trail_linkactivereq = 1'b0;
logic trail_req_lcrdv;
logic trail_rsp_lcrdv;
logic trail_dat_lcrdv;
logic trail_linkactiveack;

// Outbound port and fill bus
logic out_req_flitv;
logic [127:0] out_req_flit;
logic out_rsp_flitv;
logic [63:0] out_rsp_flit;
logic out_dat_flitv;
logic [623:0] out_dat_flit;
logic out_linkactivereq;
logic out_req_lcrdv = 1'b0;
logic out_rsp_lcrdv = 1'b0;
logic out_dat_lcrdv = 1'b0;
logic out_linkactiveack = 1'b0;
logic [287:0] fill_in = '0;
logic [287:0] fill_out;

// AHB-Lite
logic ahb_hsel = 1'b0;
logic [11:0] ahb_haddr = '0;
logic [1:0] ahb_htrans = '0;
logic ahb_hwrite = 1'b0;
logic [2:0] ahb_hsize = 3'd2;
logic [31:0] ahb_hwdata = '0;
logic ahb_hready = 1'b1;
logic ahb_hreadyout;
logic ahb_hresp;
logic [31:0] ahb_hrdata;

// Safety, test and BIST
logic fault;
logic test_mode = 1'b0;
logic scan_en = 1'b0;
logic [39:0] scan_in = '0;
logic [39:0] scan_out;
logic bist_mode = 1'b0;
logic bist_start = 1'b0;
logic bist_done;
logic bist_fail;
