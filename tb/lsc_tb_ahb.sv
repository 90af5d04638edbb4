// AHB-Lite master model
module lsc_tb_ahb
  import lsc_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int transfers = 0;
  int reset_age = 0;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // Check that the slave is ready while hresetn is asserted
  always @(posedge hclk) begin
    if (hresetn) begin
      reset_age = 0;
    end else begin
      reset_age++;
      if (checks_on && reset_age > 2 && !hreadyout) fail("ahb_hreadyout low during hresetn");
    end
  end

  // Start an address phase in the current cycle; call just after a rising hclk edge
  task automatic address_phase(logic [11:0] address, bit write);
    hsel <= 1;
    haddr <= address;
    htrans <= NONSEQ;
    hwrite <= write;
    hsize <= 3'd2;
  endtask

  task automatic finish_phase(string what);
    do @(posedge hclk); while (!hreadyout);
    if (hresp) fail($sformatf("AHB %s answered ERROR", what));
    transfers++;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    address_phase(address, 1);
    do @(posedge hclk); while (!hreadyout);
    hsel <= 0;
    htrans <= IDLE;
    hwrite <= 0;
    hwdata <= data;
    finish_phase($sformatf("write 0x%03h", address));
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    address_phase(address, 0);
    do @(posedge hclk); while (!hreadyout);
    hsel <= 0;
    htrans <= IDLE;
    finish_phase($sformatf("read 0x%03h", address));
    data = hrdata;
  endtask

  // Write and then read in back-to-back transfers, the first address phase in the current cycle
  task automatic write_read_now(logic [11:0] address, logic [31:0] data, output logic [31:0] readback);
    address_phase(address, 1);
    do @(posedge hclk); while (!hreadyout);
    address_phase(address, 0);
    hwdata <= data;
    do @(posedge hclk); while (!hreadyout);
    if (hresp) fail($sformatf("AHB write 0x%03h answered ERROR", address));
    hsel <= 0;
    htrans <= IDLE;
    hwrite <= 0;
    finish_phase($sformatf("read 0x%03h", address));
    readback = hrdata;
    transfers += 1;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] care = '1);
    logic [31:0] data;
    read(address, data);
    if ((data & care) !== (expected & care)) begin
      fail($sformatf("AHB read 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, care));
    end
  endtask

endmodule
