// Macro access checks

  // Macro numbers, in the bit order of BIST_FAIL
  localparam int M_REQ = 0;
  localparam int M_DAT = 2;
  localparam int M_PAYLOAD = 12;
  localparam int M_CRC = 13;
  localparam int M_LINE = 14;

  // Cycles that an idle block is watched for accesses after its traffic has drained
  localparam int IDLE_WATCH = 16;

  bit macro_checks = 0;
  bit macro_trace = 0;
  initial macro_trace = $test$plusargs("macro_trace");
  longint last_reads[MACROS];
  longint last_writes[MACROS];
  longint base_reads[MACROS];
  longint base_writes[MACROS];
  // rst_n and the fault output sampled in the middle of the last two cycles: rst_n as the next edge takes it,
  // the fault output as the enables of that edge see it
  bit rst_low[2] = '{0, 0};
  bit quiet[2] = '{0, 0};

  // Traffic at the pins since the window began: the last cycle with rst_n low or the fault output high
  longint win_req_out = 0;
  longint win_dat_out = 0;
  longint win_rsp_out = 0;
  longint win_snoop_dat_out = 0;
  longint win_lead_snoop_dat = 0;
  longint win_trail_snoop_dat = 0;
  longint win_snoop_rsp = 0;
  longint win_cycles = 0;

  // Whole-run traffic, for the report
  longint run_lead_snoop_dat = 0;
  longint run_line_writes_quiet = 0;
  longint run_line_reads_quiet = 0;

  function automatic int macro_depth(int m);
    return (m < M_PAYLOAD) ? FIFO_DEPTH : (SNOOP_ENTRIES > 64) ? 128 : 64;
  endfunction

  function automatic string macro_name(int m);
    if (m < M_DAT) return $sformatf("REQ FIFO %0d", m - M_REQ);
    if (m < M_PAYLOAD) return $sformatf("DAT FIFO %0d", m - M_DAT);
    if (m == M_PAYLOAD) return "snoop payload";
    if (m == M_CRC) return "snoop CRC";
    return $sformatf("line buffer %0d", m - M_LINE);
  endfunction

  function automatic longint win_reads(int m);
    return lsc_sram_sim::reads[m] - base_reads[m];
  endfunction

  function automatic longint win_writes(int m);
    return lsc_sram_sim::writes[m] - base_writes[m];
  endfunction

  function automatic void start_window();
    for (int m = 0; m < MACROS; m++) begin
      base_reads[m] = lsc_sram_sim::reads[m];
      base_writes[m] = lsc_sram_sim::writes[m];
    end
    win_req_out = 0;
    win_dat_out = 0;
    win_rsp_out = 0;
    win_snoop_dat_out = 0;
    win_lead_snoop_dat = 0;
    win_trail_snoop_dat = 0;
    win_snoop_rsp = 0;
    win_cycles = 0;
  endfunction

  function automatic bit snoop_data(flit_t value);
    return value[DAT_OPCODE_LSB +: DAT_OPCODE_W] == DAT_SNP_RESP_DATA && value[DAT_BE_LSB +: BE_W] == '1;
  endfunction

  function automatic string macro_counts();
    string text = "";
    for (int m = 0; m < MACROS; m++) begin
      text = {text, $sformatf(" %0d:%0d/%0d", m, lsc_sram_sim::reads[m], lsc_sram_sim::writes[m])};
    end
    return text;
  endfunction

  // Check that every macro has its model. The models count at their own pins, so these checks run
  // unchanged on the RTL and on netlists, whose instance names differ.
  initial begin
    #1;
    for (int m = 0; m < MACROS; m++) begin
      if (lsc_sram_sim::models[m] != 1) begin
        fail($sformatf("macro models: %0d models took the place of %s", lsc_sram_sim::models[m], macro_name(m)));
      end
      lsc_sram_sim::reads[m] = 0;
      lsc_sram_sim::writes[m] = 0;
      lsc_sram_sim::stuck[m] = 0;
      last_reads[m] = 0;
      last_writes[m] = 0;
    end
    if (lsc_sram_sim::unplaced != 0) begin
      fail($sformatf("macro models: %0d models have a path of no known macro", lsc_sram_sim::unplaced));
    end
    start_window();
    macro_checks = 1;
  end

  // Each edge's accesses, taken in the middle of the cycle after it, where no input or output moves
  always @(negedge clk) begin
    automatic longint dr[MACROS];
    automatic longint dw[MACROS];
    automatic bit any_access = 0;
    for (int m = 0; m < MACROS; m++) begin
      dr[m] = lsc_sram_sim::reads[m] - last_reads[m];
      dw[m] = lsc_sram_sim::writes[m] - last_writes[m];
      last_reads[m] = lsc_sram_sim::reads[m];
      last_writes[m] = lsc_sram_sim::writes[m];
      if (dr[m] != 0 || dw[m] != 0) any_access = 1;
    end
    if (macro_trace && any_access) begin
      $display("[%0d] macro trace: rst_n %0d fault %0d, REQ %0d/%0d DAT %0d/%0d payload %0d/%0d CRC %0d/%0d line %0d/%0d",
               cycle, rst_n, fault, dr[M_REQ], dw[M_REQ], dr[M_DAT], dw[M_DAT], dr[M_PAYLOAD], dw[M_PAYLOAD],
               dr[M_CRC], dw[M_CRC], dr[M_LINE], dw[M_LINE]);
    end
    if (macro_checks && checks_on) begin
      // The macros of one FIFO, of the line buffer, and the payload and CRC reads share their enables
      for (int m = 0; m < MACROS; m++) begin
        automatic int first = (m < M_DAT) ? M_REQ : (m < M_PAYLOAD) ? M_DAT : (m < M_LINE) ? m : M_LINE;
        if (dr[m] != dr[first] || dw[m] != dw[first]) begin
          fail($sformatf("macro accesses: %s and %s differ in one edge (reads %0d/%0d, writes %0d/%0d)",
                         macro_name(first), macro_name(m), dr[first], dr[m], dw[first], dw[m]));
        end
      end
      if (dr[M_CRC] != dr[M_PAYLOAD]) begin
        fail($sformatf("macro accesses: snoop CRC read %0d times and payload %0d times in one edge",
                       dr[M_CRC], dr[M_PAYLOAD]));
      end
      // Nothing is accessed at an edge whose previous edge was in reset
      if (rst_low[1] && any_access) begin
        fail($sformatf("macro accesses: a macro accessed in reset:%s", macro_counts()));
      end
      // A quiet block writes no table or FIFO macro, and reads none after its first quiet cycle
      for (int m = 0; m < M_LINE; m++) begin
        if (quiet[0] && dw[m] != 0) fail($sformatf("macro accesses: %s written while quiet", macro_name(m)));
        if (quiet[0] && quiet[1] && dr[m] != 0) begin
          fail($sformatf("macro accesses: %s read while quiet", macro_name(m)));
        end
      end
      if (quiet[0]) begin
        run_line_writes_quiet += dw[M_LINE];
        run_line_reads_quiet += dr[M_LINE];
      end
    end

    // Traffic at the pins: inputs as the next edge takes them, outputs as they left at this edge
    if (rst_n) begin
      if (lead_dat_flitv && lead_linkactiveack && snoop_data(lead_dat_flit)) begin
        win_lead_snoop_dat++;
        run_lead_snoop_dat++;
      end
      if (trail_dat_flitv && trail_linkactiveack && snoop_data(trail_dat_flit)) win_trail_snoop_dat++;
      if (lead_rsp_flitv && lead_linkactiveack && lead_rsp_flit[RSP_OPCODE_LSB +: RSP_OPCODE_W] == RSP_SNP_RESP) begin
        win_snoop_rsp++;
      end
      if (trail_rsp_flitv && trail_linkactiveack && trail_rsp_flit[RSP_OPCODE_LSB +: RSP_OPCODE_W] == RSP_SNP_RESP) begin
        win_snoop_rsp++;
      end
    end
    if (out_req_flitv && out_req_flit[REQ_OPCODE_LSB +: REQ_OPCODE_W] != REQ_LCRD_RETURN) win_req_out++;
    if (out_rsp_flitv && out_rsp_flit[RSP_OPCODE_LSB +: RSP_OPCODE_W] == RSP_SNP_RESP) win_rsp_out++;
    if (out_dat_flitv) begin
      if (out_dat_flit[DAT_OPCODE_LSB +: DAT_OPCODE_W] == DAT_SNP_RESP_DATA) begin
        win_snoop_dat_out++;
      end else if (out_dat_flit[DAT_OPCODE_LSB +: DAT_OPCODE_W] != DAT_LCRD_RETURN) begin
        win_dat_out++;
      end
    end
    win_cycles++;

    rst_low[1] = rst_low[0];
    rst_low[0] = !rst_n;
    quiet[1] = quiet[0];
    quiet[0] = fault;
    if (!rst_n || fault) start_window();
  end

  // The counts of a window that drained with no reset or fault, against the traffic that passed
  task automatic check_macro_counts(string where);
    automatic longint snoop_out = win_rsp_out + win_snoop_dat_out;
    automatic longint snoop_in = win_lead_snoop_dat + win_trail_snoop_dat;
    note($sformatf("macro reads/writes over %0d cycles: REQ FIFO %0d/%0d, DAT FIFO %0d/%0d, payload %0d/%0d, CRC %0d/%0d, line buffer %0d/%0d",
                   win_cycles, win_reads(M_REQ), win_writes(M_REQ), win_reads(M_DAT), win_writes(M_DAT),
                   win_reads(M_PAYLOAD), win_writes(M_PAYLOAD), win_reads(M_CRC), win_writes(M_CRC),
                   win_reads(M_LINE), win_writes(M_LINE)));
    note($sformatf("  traffic: REQ %0d, DAT %0d, RSP %0d and snoop DAT %0d out; snoop RSP %0d, leading snoop DAT %0d, trailing %0d in",
                   win_req_out, win_dat_out, win_rsp_out, win_snoop_dat_out, win_snoop_rsp, win_lead_snoop_dat,
                   win_trail_snoop_dat));
    // Each ordered flit is written once and read once
    if (win_writes(M_REQ) != win_req_out || win_reads(M_REQ) != win_req_out) begin
      fail($sformatf("%s: REQ FIFO read %0d and written %0d times for %0d REQ flits", where, win_reads(M_REQ),
                     win_writes(M_REQ), win_req_out));
    end
    if (win_writes(M_DAT) != win_dat_out || win_reads(M_DAT) != win_dat_out) begin
      fail($sformatf("%s: DAT FIFO read %0d and written %0d times for %0d write data flits", where, win_reads(M_DAT),
                     win_writes(M_DAT), win_dat_out));
    end
    // Every leading snoop data flit writes its line, and nothing else does
    if (win_writes(M_LINE) != win_lead_snoop_dat) begin
      fail($sformatf("%s: line buffer written %0d times for %0d leading snoop data flits", where, win_writes(M_LINE),
                     win_lead_snoop_dat));
    end
    // Each snoop data response reads its line at least once, and at most once more than its trailing flit did
    if (win_reads(M_LINE) < win_snoop_dat_out || win_reads(M_LINE) > win_trail_snoop_dat + win_snoop_dat_out) begin
      fail($sformatf("%s: line buffer read %0d times for %0d snoop data responses and %0d trailing flits", where,
                     win_reads(M_LINE), win_snoop_dat_out, win_trail_snoop_dat));
    end
    // Each snoop data response's first arrival writes its CRC once; a flit that pairs writes none
    if (win_writes(M_CRC) < win_snoop_dat_out || win_writes(M_CRC) > snoop_in - win_snoop_dat_out) begin
      fail($sformatf("%s: snoop CRC written %0d times for %0d snoop data responses of %0d flits", where,
                     win_writes(M_CRC), win_snoop_dat_out, snoop_in));
    end
    // The payload is written with the CRC, and once for each RSP first arrival
    if (win_writes(M_PAYLOAD) < win_writes(M_CRC) ||
        win_writes(M_PAYLOAD) > win_writes(M_CRC) + win_snoop_rsp - win_rsp_out) begin
      fail($sformatf("%s: snoop payload written %0d times with %0d CRC writes and %0d of %0d RSP flits paired", where,
                     win_writes(M_PAYLOAD), win_writes(M_CRC), win_rsp_out, win_snoop_rsp));
    end
    // The table is read once for each later arrival and once for each ready readout
    if (win_reads(M_PAYLOAD) > snoop_in + win_snoop_rsp - win_writes(M_PAYLOAD) + snoop_out) begin
      fail($sformatf("%s: snoop payload read %0d times for %0d flits, %0d first arrivals and %0d responses", where,
                     win_reads(M_PAYLOAD), snoop_in + win_snoop_rsp, win_writes(M_PAYLOAD), snoop_out));
    end
  endtask

  // No macro access while the drained block waits
  task automatic check_macros_idle(string where);
    longint reads_before[MACROS];
    longint writes_before[MACROS];
    for (int m = 0; m < MACROS; m++) begin
      reads_before[m] = lsc_sram_sim::reads[m];
      writes_before[m] = lsc_sram_sim::writes[m];
    end
    step(IDLE_WATCH);
    for (int m = 0; m < MACROS; m++) begin
      if (lsc_sram_sim::reads[m] != reads_before[m] || lsc_sram_sim::writes[m] != writes_before[m]) begin
        fail($sformatf("%s: %s accessed %0d times in %0d idle cycles", where, macro_name(m),
                       lsc_sram_sim::reads[m] - reads_before[m] + lsc_sram_sim::writes[m] - writes_before[m],
                       IDLE_WATCH));
      end
    end
  endtask
