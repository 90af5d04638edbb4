// March C- BIST controller
module lsc_bist_ctrl
  import lsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  bist_mode,
  input  logic                  bist_start,
  output logic [BIST_CMD_W-1:0] bist_cmd,
  input  logic [MACROS-1:0]     bist_fail_vec,
  output logic                  bist_done,
  output logic                  bist_fail,
  output logic                  cause_bist
);

  // The last read sets the collar fail flops three cycles after it leaves
  // here. The other five cycles leave room for a register stage on each
  // broadcast wire.
  localparam int DRAIN_CYCLES = 8;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                   start_previous;
  logic                   start;
  logic                   running;
  logic                   draining;
  logic [3:0]             drain_count;
  logic [2:0]             element;
  logic [BIST_ADDR_W-1:0] address;
  logic                   second;

  logic                   two_ops;
  logic                   descending;
  logic                   op_write;
  logic                   op_data;
  logic                   address_last;
  logic                   element_end;
  logic                   next_descending;

  assign start = bist_mode & bist_start & ~start_previous;

  // Decode the March C- element
  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign op_write = (element == 3'd0) | second;
  assign op_data = ((element == 3'd2) | (element == 3'd4)) ^ second;
  assign address_last = descending ? (address == '0) : (address == '1);
  assign element_end = address_last & (second | ~two_ops);

  // Sequence the operations
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      start_previous <= 1'b0;
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else begin
      start_previous <= bist_start;
      if (!bist_mode) begin
        running <= 1'b0;
        draining <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
        draining <= 1'b0;
        element <= '0;
        address <= '0;
        second <= 1'b0;
      end else if (running) begin
        second <= two_ops & ~second;
        if (element_end) begin
          element <= element + 3'd1;
          address <= next_descending ? '1 : '0;
          if (element == LAST_ELEMENT) begin
            running <= 1'b0;
            draining <= 1'b1;
            drain_count <= '0;
          end
        end else if (second | ~two_ops) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end
      end else if (draining) begin
        drain_count <= drain_count + 4'd1;
        if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
          draining <= 1'b0;
        end
      end
    end
  end

  // Drive the broadcast, with clear held in reset
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bist_cmd <= '0;
      bist_cmd[BIST_CMD_CLEAR] <= 1'b1;
    end else begin
      bist_cmd <= '0;
      if (start) begin
        bist_cmd[BIST_CMD_CLEAR] <= 1'b1;
      end else if (running & bist_mode) begin
        bist_cmd[BIST_CMD_VALID] <= 1'b1;
        bist_cmd[BIST_CMD_WRITE] <= op_write;
        bist_cmd[BIST_CMD_DATA] <= op_data;
        bist_cmd[BIST_ADDR_W-1:0] <= address;
      end
    end
  end

  // Report done and fail
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      cause_bist <= 1'b0;
    end else begin
      cause_bist <= 1'b0;
      if (start) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end else if (draining & bist_mode & (drain_count == 4'(DRAIN_CYCLES - 1))) begin
        bist_done <= 1'b1;
        bist_fail <= |bist_fail_vec;
        cause_bist <= |bist_fail_vec;
      end
    end
  end

endmodule
