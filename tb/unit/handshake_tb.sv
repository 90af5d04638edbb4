// Handshake unit bench under source resets
`timescale 1ps / 1ps

package handshake_tb_pkg;

  // How the source offers words, after the three instances in lsc_ahb_regs
  typedef enum int {
    PENDING,
    PULSE,
    STREAM
  } source_kind_e;

  localparam int PROFILES = 5;
  localparam string PROFILE_NAMES [PROFILES] = '{"zero", "rising", "falling", "split", "scattered"};

endpackage

// One handshake with its clocks, source, delayed wires and checks
module handshake_lane
  import handshake_tb_pkg::*;
#(
  parameter string            NAME = "lane",
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] IDLE_VALUE = '0,
  parameter bit               IDLE_RETURN = 1'b0,
  parameter int               SETTLE_CYCLES = 3,
  parameter source_kind_e     SOURCE = PENDING,
  parameter bit               RESET_SYNC = 1'b0,
  parameter int               SOURCE_PERIOD = 2500,
  parameter int               DESTINATION_PERIOD = 943,
  parameter int               BOUND = 943,
  parameter int               LAST_EDGE = 3,
  parameter int               LAUNCH_EDGE = 40,
  parameter longint           SEED = 1
) ();

  typedef int delay_table_t [PROFILES][WIDTH];

  // Delays run from 0 to the crossing bound in every profile but the first
  function automatic delay_table_t make_delays();
    delay_table_t delays;
    longint unsigned state = 64'h9E37_79B9_7F4A_7C15 ^ SEED;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
      delays[0][bit_index] = 0;
      delays[1][bit_index] = bit_index * BOUND / (WIDTH - 1);
      delays[2][bit_index] = (WIDTH - 1 - bit_index) * BOUND / (WIDTH - 1);
      delays[3][bit_index] = (bit_index % 2) ? BOUND : 0;
      delays[4][bit_index] = int'((state >> 33) % (BOUND + 1));
    end
    return delays;
  endfunction

  localparam int DRIVE_OFFSET = 50;
  localparam int GLITCH_LENGTH = 100;
  localparam int STEP_DEFAULT = 25;
  localparam int WAIT_LIMIT = 400;
  int               report_limit = 3;

  delay_table_t delay = make_delays();

  logic             src_clk = 1'b0;
  logic             dst_clk = 1'b0;
  logic             reset_input = 1'b0;
  logic             src_rst_n;
  logic             dst_rst_n = 1'b0;
  logic             src_send = 1'b0;
  logic [WIDTH-1:0] src_data = '0;
  logic             src_ready;
  logic             dst_load;
  logic [WIDTH-1:0] dst_data;
  logic [WIDTH-1:0] arrived [PROFILES];

  bit               running = 1'b0;
  bit               checking = 1'b0;
  bit               streaming = 1'b0;
  bit               in_reset = 1'b0;
  bit               done = 1'b0;
  int               destination_phase = 0;
  int               source_edges = 0;
  longint           restart_time = 0;
  longint unsigned  draw_state = SEED;
  logic [WIDTH-1:0] last_drawn = IDLE_VALUE;
  logic [WIDTH-1:0] sent_words [$];

  // Trial being run, for the reports
  int               trial_phase;
  int               trial_edge;
  int               trial_edges_low;
  longint           launch_time = -1;
  longint           reset_edge_time = -1;

  // Counts
  int               trials = 0;
  int               loads = 0;
  int               torn = 0;
  int               settling = 0;
  int               changed = 0;
  int               stuck = 0;
  int               torn_by_profile [PROFILES] = '{default: 0};
  int               offset_low [int];
  int               offset_high [int];
  bit               offset_bins [longint];

  // Run the clocks, the destination's first edge at its phase behind the source's
  always begin
    wait (running);
    src_clk = 1'b1;
    source_edges++;
    #(SOURCE_PERIOD / 2);
    src_clk = 1'b0;
    #(SOURCE_PERIOD - SOURCE_PERIOD / 2);
  end

  always begin
    wait (running);
    #(destination_phase);
    while (running) begin
      dst_clk = 1'b1;
      #(DESTINATION_PERIOD / 2);
      dst_clk = 1'b0;
      #(DESTINATION_PERIOD - DESTINATION_PERIOD / 2);
    end
  end

  // Take the source reset straight or through the reset synchronizer
  if (RESET_SYNC) begin : g_reset_sync
    lsc_reset_sync u_reset_sync (
      .clk         (src_clk),
      .rst_n_async (reset_input),
      .rst_sync_n  (src_rst_n)
    );
  end else begin : g_reset_direct
    assign src_rst_n = reset_input;
  end

  lsc_cdc_handshake #(
    .WIDTH       (WIDTH),
    .IDLE_VALUE  (IDLE_VALUE),
`ifdef HANDSHAKE_SETTLE
    .SETTLE_CYCLES (SETTLE_CYCLES),
`endif
    .IDLE_RETURN (IDLE_RETURN)
  ) u_handshake (
    .src_clk     (src_clk),
    .src_rst_n   (src_rst_n),
    .src_test_en (1'b0),
    .src_send    (src_send),
    .src_data    (src_data),
    .src_ready   (src_ready),
    .dst_clk     (dst_clk),
    .dst_rst_n   (dst_rst_n),
    .dst_load    (dst_load),
    .dst_data    (dst_data)
  );

  // Give each wire from the held word its own transport delay
  for (genvar profile = 0; profile < PROFILES; profile++) begin : g_profile
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      always @(dst_data[bit_index]) begin
        arrived[profile][bit_index] <= #(delay[profile][bit_index]) dst_data[bit_index];
      end
    end
  end

  // Draw a word that differs from the idle value and the last word
  function automatic logic [WIDTH-1:0] draw();
    logic [WIDTH-1:0] word;
    do begin
      draw_state ^= draw_state << 13;
      draw_state ^= draw_state >> 7;
      draw_state ^= draw_state << 17;
      word = draw_state[WIDTH-1:0];
    end while (word === IDLE_VALUE || word === last_drawn);
    last_drawn = word;
    return word;
  endfunction

  function automatic bit was_sent(logic [WIDTH-1:0] word);
    foreach (sent_words[index]) begin
      if (sent_words[index] === word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string trial_name();
    return $sformatf("%s phase %0d ps, reset at edge %0d for %0d edges", NAME, trial_phase, trial_edge,
                     trial_edges_low);
  endfunction

  // Round down to a step of 25 ps
  function automatic longint step_of(longint offset);
    return (offset >= 0) ? offset / 25 : -((-offset + 24) / 25);
  endfunction

  function automatic string sent_list();
    string text = "";
    int first = (sent_words.size() > 6) ? sent_words.size() - 6 : 0;
    for (int index = first; index < sent_words.size(); index++) begin
      text = {text, $sformatf(" %h", sent_words[index])};
    end
    return text;
  endfunction

  // Offer words at the source, as the register block does
  always @(posedge src_clk) begin
    if (src_send && src_ready) begin
      sent_words.push_back(src_data);
    end
    if (!src_rst_n) begin
      // A control word is sent again after every source reset, clear bits are dropped
      if (!in_reset && SOURCE == PENDING) begin
        src_send <= 1'b1;
        src_data <= draw();
      end else if (SOURCE == PULSE) begin
        src_send <= 1'b0;
      end
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
      if (SOURCE != STREAM && src_send && src_ready) begin
        src_send <= 1'b0;
      end
    end
    if (SOURCE == STREAM) begin
      src_send <= streaming;
      src_data <= draw();
    end
  end

  // Track the last change of the held word
  logic [WIDTH-1:0] data_now;
  logic [WIDTH-1:0] data_before;
  longint           data_changed = -1;

  always @(dst_data) begin
    data_before = data_now;
    data_now = dst_data;
    data_changed = $time;
  end

  // Check each word the destination takes, under every delay profile
  always @(posedge dst_clk) begin
    if (checking && dst_rst_n && dst_load) begin
      loads++;
      for (int profile = 0; profile < PROFILES; profile++) begin
        if (!was_sent(arrived[profile])) begin
          torn++;
          torn_by_profile[profile]++;
          if (torn <= report_limit) begin
            $display("TORN %s, %s delays: took %h at %0t ps, words sent:%s", trial_name(), PROFILE_NAMES[profile],
                     arrived[profile], $time, sent_list());
          end
        end
      end

      // Any wire spread within the bound could split a word that changed this close to the load
      if ($time > data_changed && $time - data_changed <= BOUND && $countones(data_before ^ data_now) > 1) begin
        settling++;
        if (settling <= report_limit) begin
          $display("SETTLING %s: took a word at %0t ps, %0d ps after it changed from %h to %h", trial_name(), $time,
                   $time - data_changed, data_before, data_now);
        end
      end
    end
  end

  // Check that the held word stays while its request is unacknowledged
  bit               pending_before = 1'b0;
  logic [WIDTH-1:0] hold_before;

  always @(posedge src_clk) begin
    if (checking && pending_before && u_handshake.hold !== hold_before) begin
      changed++;
      if (changed <= report_limit) begin
        $display("CHANGED %s: held word went from %h to %h by the edge at %0t ps, its request unacknowledged",
                 trial_name(), hold_before, u_handshake.hold, $time);
      end
    end
    pending_before = checking && (u_handshake.request !== u_handshake.acknowledge_sync);
    hold_before = u_handshake.hold;
  end

  // Wait for the source to be ready just after an edge, so that the next edge launches
  task automatic wait_ready(output bit ready);
    ready = 1'b0;
    for (int cycle = 0; cycle < WAIT_LIMIT && !ready; cycle++) begin
      @(posedge src_clk);
      #(DRIVE_OFFSET);
      ready = (src_ready === 1'b1);
    end
  endtask

  task automatic wait_loads(input int count, output bit arrived_all);
    int target = loads + count;
    arrived_all = 1'b0;
    for (int cycle = 0; cycle < WAIT_LIMIT && !arrived_all; cycle++) begin
      @(posedge dst_clk);
      #(DRIVE_OFFSET);
      arrived_all = (loads >= target);
    end
  endtask

  task automatic wait_idle(output bit idle);
    idle = 1'b0;
    for (int cycle = 0; cycle < WAIT_LIMIT && !idle; cycle++) begin
      @(posedge src_clk);
      #(DRIVE_OFFSET);
      idle = src_ready === 1'b1 && src_send === 1'b0 && u_handshake.request_sync === u_handshake.seen &&
             u_handshake.u_request_sync.stage1 === u_handshake.request_sync;
    end
  endtask

  task automatic note_stuck(input string what);
    stuck++;
    if (stuck <= report_limit) begin
      $display("STUCK %s: %s", trial_name(), what);
    end
  endtask

  // One trial: reset both sides, send a first word, launch a second and reset the source at the chosen edge
  task automatic run_trial(input int phase, input int reset_edge, input int edges_low);
    bit ok;

    trial_phase = phase;
    trial_edge = reset_edge;
    trial_edges_low = edges_low;
    trials++;

    // Stop the clocks and restart them at the phase, both sides in reset
    running = 1'b0;
    checking = 1'b0;
    #(2 * (SOURCE_PERIOD + DESTINATION_PERIOD));
    reset_input = 1'b0;
    dst_rst_n = 1'b0;
    streaming = 1'b0;
    src_send = 1'b0;
    launch_time = -1;
    destination_phase = phase;
    source_edges = 0;
    restart_time = $time;
    running = 1'b1;
    repeat (4) @(posedge dst_clk);
    repeat (4) @(posedge src_clk);
    sent_words = '{IDLE_VALUE};
    checking = 1'b1;

    // Release both resets
    @(posedge dst_clk);
    #(DRIVE_OFFSET) dst_rst_n = 1'b1;
    @(posedge src_clk);
    #(DRIVE_OFFSET) reset_input = 1'b1;

    // Send a first word and see it taken
    wait_ready(ok);
    if (!ok) begin
      note_stuck("source never ready after reset");
      return;
    end
    if (SOURCE == STREAM) begin
      streaming = 1'b1;
      wait_loads(2, ok);
    end else begin
      src_send = 1'b1;
      src_data = draw();
      wait_loads(1, ok);
    end
    if (!ok) begin
      note_stuck("first word not taken");
      return;
    end

    // Launch the next word at a fixed source edge, so that the phase alone sets where it falls
    streaming = 1'b0;
    wait_idle(ok);
    if (!ok || source_edges >= LAUNCH_EDGE) begin
      note_stuck("first word not done before the launch edge");
      return;
    end
    while (source_edges < LAUNCH_EDGE) begin
      @(posedge src_clk);
    end
    #(DRIVE_OFFSET);
    if (SOURCE == STREAM) begin
      streaming = 1'b1;
      @(posedge src_clk);
      #(DRIVE_OFFSET);
    end else begin
      src_send = 1'b1;
      src_data = draw();
    end
    launch_time = $time - DRIVE_OFFSET + SOURCE_PERIOD;

    // Assert the source reset so that its first source edge is the chosen one
    #(reset_edge * SOURCE_PERIOD);
    reset_input = 1'b0;
    reset_edge_time = launch_time + reset_edge * SOURCE_PERIOD;

    // A reset over no edge ends before the next source edge; the reset synchronizer still holds it for two
    if (edges_low == 0) begin
      #(GLITCH_LENGTH);
    end else begin
      #(edges_low * SOURCE_PERIOD);
    end
    reset_input = 1'b1;

    // Let the source recover and send again
    wait_ready(ok);
    if (!ok) begin
      note_stuck("source never ready after the source reset");
      return;
    end
    if (SOURCE == STREAM) begin
      wait_loads(3, ok);
      if (!ok) begin
        note_stuck("no words taken after the source reset");
        return;
      end
    end
    repeat (12) @(posedge dst_clk);

    // Stop sending and let the handshake go idle
    streaming = 1'b0;
    wait_idle(ok);
    if (!ok) begin
      note_stuck("handshake never idle");
      return;
    end
    repeat (4) @(posedge dst_clk);

    // Record where the reset edge fell against the destination's load of the second word, the
    // third destination edge after its launch
    begin
      longint first_edge = restart_time + phase;
      longint offset;
      if (launch_time >= first_edge) begin
        first_edge += ((launch_time - first_edge) / DESTINATION_PERIOD + 1) * DESTINATION_PERIOD;
      end
      offset = reset_edge_time - (first_edge + 2 * DESTINATION_PERIOD);
      if (!offset_low.exists(reset_edge) || offset < offset_low[reset_edge]) begin
        offset_low[reset_edge] = int'(offset);
      end
      if (!offset_high.exists(reset_edge) || offset > offset_high[reset_edge]) begin
        offset_high[reset_edge] = int'(offset);
      end
      offset_bins[longint'(reset_edge) * 1000000 + step_of(offset)] = 1'b1;
    end
  endtask

  function automatic int failures();
    return torn + settling + changed + stuck;
  endfunction

  // Sweep the destination phase, the reset edge and the reset length
  initial begin
    int step;
    int lengths [$];
    step = STEP_DEFAULT;
    void'($value$plusargs("step=%d", step));
    void'($value$plusargs("report=%d", report_limit));
    if (RESET_SYNC) begin
      lengths = '{0, 1, 8};
    end else begin
      lengths = '{1, 8};
    end
    $display("[%s] width %0d, source period %0d ps, destination period %0d ps, phase step %0d ps, edges 0 to %0d",
             NAME, WIDTH, SOURCE_PERIOD, DESTINATION_PERIOD, step, LAST_EDGE);
    for (int phase = 0; phase < DESTINATION_PERIOD; phase += step) begin
      for (int reset_edge = 0; reset_edge <= LAST_EDGE; reset_edge++) begin
        foreach (lengths[index]) begin
          run_trial(phase, reset_edge, lengths[index]);
        end
      end
      $display("[%s] phase %4d ps: %0d trials, %0d loads, %0d torn, %0d settling, %0d changed, %0d stuck", NAME, phase,
               trials, loads, torn, settling, changed, stuck);
    end
    running = 1'b0;
    checking = 1'b0;

    // Report the spread of reset edges against the destination's load
    begin
      int hit;
      int span;
      hit = 0;
      span = 0;
      foreach (offset_low[reset_edge]) begin
        longint low;
        longint high;
        low = step_of(offset_low[reset_edge]);
        high = step_of(offset_high[reset_edge]);
        span += int'(high - low + 1);
        for (longint bin = low; bin <= high; bin++) begin
          hit += offset_bins.exists(longint'(reset_edge) * 1000000 + bin);
        end
        $display("[%s] reset at edge %0d: %0d to %0d ps from the destination's load", NAME, reset_edge,
                 offset_low[reset_edge], offset_high[reset_edge]);
      end
      $display("[%s] %0d of %0d steps of 25 ps hit", NAME, hit, span);
    end
    $display("[%s] torn by profile: zero %0d, rising %0d, falling %0d, split %0d, scattered %0d", NAME,
             torn_by_profile[0], torn_by_profile[1], torn_by_profile[2], torn_by_profile[3], torn_by_profile[4]);
    $display("[%s] %s: %0d trials, %0d loads, %0d torn, %0d settling, %0d changed, %0d stuck", NAME,
             failures() ? "FAIL" : "PASS", trials, loads, torn, settling, changed, stuck);
    done = 1'b1;
  end

endmodule

module handshake_tb;
  import lsc_pkg::*;
  import handshake_tb_pkg::*;

  localparam int CTRL_W = FAULT_CAUSES + 24;
  localparam int STATUS_W = FAULT_CAUSES + 1 + 16 + 8 + 2 + MACROS;
  localparam logic [CTRL_W-1:0] CTRL_DEFAULT = {{FAULT_CAUSES{1'b0}}, SKEW_LIMIT_DEFAULT, SNOOP_TIMEOUT_DEFAULT};
  localparam int CLK_PERIOD = 943;
  localparam int HCLK_PERIOD = 2500;
  localparam int CROSSING_BOUND = 943;

  // Control word, hclk to clk
  handshake_lane #(
    .NAME               ("ctrl"),
    .WIDTH              (CTRL_W),
    .IDLE_VALUE         (CTRL_DEFAULT),
    .IDLE_RETURN        (1'b0),
    .SOURCE             (PENDING),
    .RESET_SYNC         (1'b0),
    .SOURCE_PERIOD      (HCLK_PERIOD),
    .DESTINATION_PERIOD (CLK_PERIOD),
    .BOUND              (CROSSING_BOUND),
    .LAST_EDGE          (3),
    .SEED               (11)
  ) u_ctrl ();

  // Clear bits, hclk to clk, back to idle after each transfer
  handshake_lane #(
    .NAME               ("clear"),
    .WIDTH              (FAULT_CAUSES),
    .IDLE_VALUE         ('0),
    .IDLE_RETURN        (1'b1),
    .SOURCE             (PULSE),
    .RESET_SYNC         (1'b0),
    .SOURCE_PERIOD      (HCLK_PERIOD),
    .DESTINATION_PERIOD (CLK_PERIOD),
    .BOUND              (CROSSING_BOUND),
    .LAST_EDGE          (3),
    .SEED               (23)
  ) u_clear ();

  // Status word, clk to hclk, always sending, source reset through the reset synchronizer
  handshake_lane #(
    .NAME               ("status"),
    .WIDTH              (STATUS_W),
    .IDLE_VALUE         ('0),
    .IDLE_RETURN        (1'b0),
    .SETTLE_CYCLES      (15),
    .SOURCE             (STREAM),
    .RESET_SYNC         (1'b1),
    .SOURCE_PERIOD      (CLK_PERIOD),
    .DESTINATION_PERIOD (HCLK_PERIOD),
    .BOUND              (CROSSING_BOUND),
    .LAST_EDGE          (10),
    .LAUNCH_EDGE        (100),
    .SEED               (37)
  ) u_status ();

  // Sum the lanes
  initial begin
    int failed;
    wait (u_ctrl.done && u_clear.done && u_status.done);
    failed = u_ctrl.failures() + u_clear.failures() + u_status.failures();
    $display("BENCH %s: %0d trials, %0d loads checked, %0d torn, %0d settling, %0d changed, %0d stuck",
             failed ? "FAIL" : "PASS", u_ctrl.trials + u_clear.trials + u_status.trials,
             u_ctrl.loads + u_clear.loads + u_status.loads, u_ctrl.torn + u_clear.torn + u_status.torn,
             u_ctrl.settling + u_clear.settling + u_status.settling,
             u_ctrl.changed + u_clear.changed + u_status.changed, u_ctrl.stuck + u_clear.stuck + u_status.stuck);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(64'd100_000_000_000);
    $display("BENCH FAIL: time-out");
    $finish;
  end

endmodule
