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

  // The bus is driven just after a rising hclk edge, and what the slave drives now is what it
  // presents at the next edge: HREADY, HRESP and HRDATA are read before waiting for that edge.
  task automatic address_phase(logic [11:0] address, bit write);
    hsel = 1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = 3'd2;
  endtask

  task automatic bus_idle();
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
  endtask

  // Wait for the edge that ends the current phase; give back what the slave presented there
  task automatic end_phase(string what, output logic [31:0] data);
    bit ready;
    do begin
      ready = hreadyout;
      data = hrdata;
      if (ready && hresp) fail($sformatf("AHB %s answered ERROR", what));
      @(posedge hclk);
    end while (!ready);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    @(posedge hclk);
    address_phase(address, 1);
    end_phase("address", unused);
    bus_idle();
    hwdata = data;
    end_phase($sformatf("write 0x%03h", address), unused);
    transfers++;
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    logic [31:0] unused;
    @(posedge hclk);
    address_phase(address, 0);
    end_phase("address", unused);
    bus_idle();
    end_phase($sformatf("read 0x%03h", address), data);
    transfers++;
  endtask

  // Write and then read back to back, the first address phase in the current cycle
  task automatic write_read_now(logic [11:0] address, logic [31:0] data, output logic [31:0] readback);
    logic [31:0] unused;
    address_phase(address, 1);
    end_phase("address", unused);
    address_phase(address, 0);
    hwdata = data;
    end_phase($sformatf("write 0x%03h", address), unused);
    bus_idle();
    end_phase($sformatf("read 0x%03h", address), readback);
    transfers += 2;
  endtask

endmodule
