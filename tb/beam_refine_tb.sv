// -----------------------------------------------------------------------------
// beam_refine_tb.sv: self-checking testbench of the refinement engine
// -----------------------------------------------------------------------------

module beam_refine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int          RESET_CYCLES     = 48;
  localparam int          CFG_RESET_CYCLES = 8;
  localparam int          RESET_WINDOW     = 4;
  localparam int          BYPASS_WINDOW    = 2;
  localparam int          CFG_PERIOD_PS    = 4000;
  localparam int          REG_TIMEOUT      = 200;
  localparam int          RESULT_TIMEOUT   = 20000;
  localparam int          MAX_BEATS        = 4096;
  localparam logic [11:0] ADDR_CONTROL     = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h001;
  localparam logic [11:0] ADDR_SHIFT       = 12'h002;
  localparam logic [31:0] CONTROL_RESET    = 32'h003F_0700;
  localparam logic [31:0] CONTROL_FIELDS   = 32'h003F_0F01;
  localparam logic [31:0] ALL_BITS         = 32'hFFFF_FFFF;
  localparam int          LATENCY_BOUND    = 16;
  localparam int          RELEASE_SLACK    = 4;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic         clk           = 1'b0;
  logic         cfg_clk       = 1'b0;
  logic         rst_n         = 1'b0;
  logic         cfg_rst_n     = 1'b0;
  logic         test_mode     = 1'b0;
  logic [95:0]  s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  wire          s_axis_tready;
  wire          res_valid;
  wire          res_chain;
  wire  [7:0]   res_index;
  wire  [95:0]  res_phase;
  wire  [23:0]  res_gain;
  logic         reg_req       = 1'b0;
  logic         reg_write     = 1'b0;
  logic [11:0]  reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;

  beam_refine dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .res_valid     (res_valid),
    .res_chain     (res_chain),
    .res_index     (res_index),
    .res_phase     (res_phase),
    .res_gain      (res_gain),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Run control and checks
  // ---------------------------------------------------------------------------

  string test_name = "";
  int    checks     = 0;
  int    errors     = 0;
  bit    keep_going = 1'b0;
  bit    run_done   = 1'b0;
  string first_error = "";

  task automatic finish_run();
    if (run_done)
      return;
    run_done = 1'b1;
    $display("test %s: %0d checks, %0d errors", test_name, checks, errors);
    if (errors > 0)
      $display("BENCH FAIL %s", first_error);
    else if (checks == 0)
      $display("BENCH FAIL no check was made");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, cyc, message);
    if (!keep_going)
      finish_run();
  endtask

  task automatic check(bit ok, string message);
    checks++;
    if (!ok)
      fail(message);
  endtask

  // Malformed inputs of the bench fail the run but do not count as checks
  task automatic require(bit ok, string message);
    if (!ok)
      fail(message);
  endtask

  // Small xorshift generator, seeded from +seed and from $urandom
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic [95:0] random_beat();
    return {random_word(), random_word(), random_word()};
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real     period_ns = 0.941;
  int      clk_ps;
  realtime clk_period;
  realtime clk_drive;
  realtime cfg_drive;
  int      cfg_offset_ps;
  longint  cyc  = 0;
  longint  ccyc = 0;

  function automatic realtime ps(int value);
    return value / 1000.0;
  endfunction

  initial begin
    int seed;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (32'h9E37_79B9 * seed) ^ $urandom();
    if (rng_state == 0)
      rng_state = 1;
    keep_going = $test$plusargs("keep_going");
    clk_ps = int'(period_ns * 1000.0);
    clk_period = ps(clk_ps);
    clk_drive = ps(clk_ps / 8);
    cfg_drive = ps(CFG_PERIOD_PS / 4);
    cfg_offset_ps = 1313 + random_range(0, 1000);
    $display("clk period %0d ps, cfg_clk period %0d ps, cfg_clk offset %0d ps",
             clk_ps, CFG_PERIOD_PS, cfg_offset_ps);
    fork
      forever begin
        #(ps(clk_ps - clk_ps / 2));
        clk = 1'b1;
        #(ps(clk_ps / 2));
        clk = 1'b0;
      end
      begin
        #(ps(cfg_offset_ps));
        forever begin
          cfg_clk = 1'b1;
          #(ps(CFG_PERIOD_PS / 2));
          cfg_clk = 1'b0;
          #(ps(CFG_PERIOD_PS / 2));
        end
      end
    join_none
  end

  realtime clk_edge_time = 0;

  always @(posedge clk) begin
    cyc++;
    clk_edge_time = $realtime;
  end

  always @(posedge cfg_clk)
    ccyc++;

  // ---------------------------------------------------------------------------
  // Set bookkeeping
  // ---------------------------------------------------------------------------

  string      case_name             = "";
  int         expected_sets         = 0;
  int         expected_frame_errors = 0;
  bit         shift_known           = 1'b0;
  logic [5:0] known_shift[0:1];
  longint     last_report_cycles    = 0;
  longint     last_first_result     = 0;

  // ---------------------------------------------------------------------------
  // Reset state
  // ---------------------------------------------------------------------------

  // Power-up counts as a reset that began before the first edge
  bit     rst_active    = 1'b1;
  longint rst_first     = 1;
  bit     stream_closed = 1'b1;
  bit     cfg_active    = 1'b1;
  longint cfg_first     = 1;
  int     clk_resets    = 0;
  int     cfg_resets    = 0;
  int     reset_window  = RESET_WINDOW;

  function automatic bit clk_past_window();
    return rst_active && (cyc + 1 >= rst_first + reset_window);
  endfunction

  function automatic bit cfg_past_window();
    return cfg_active && (ccyc + 1 >= cfg_first + reset_window);
  endfunction

  function automatic bit clk_judged();
    return cyc + 1 >= 1 + RESET_WINDOW;
  endfunction

  function automatic bit cfg_judged();
    return ccyc + 1 >= 1 + RESET_WINDOW;
  endfunction

  // ---------------------------------------------------------------------------
  // Result monitor
  // ---------------------------------------------------------------------------

  logic [128:0] expected_results[$];
  logic [128:0] result_held      = '0;
  bit           result_hold_on   = 1'b0;
  longint       result_cycles[$];
  int           results_seen     = 0;

  function automatic string result_text(logic [128:0] value);
    return $sformatf("chain %0d index %0d gain 0x%06h phase 0x%024h",
                     value[128], value[127:120], value[119:96], value[95:0]);
  endfunction

  always @(negedge clk) begin
    logic [128:0] pins;
    logic [128:0] expected;
    pins = {res_chain, res_index, res_gain, res_phase};
    if (clk_judged() && !run_done) begin
      if (res_valid) begin
        results_seen++;
        result_cycles.push_back(cyc);
        if (stream_closed)
          fail($sformatf("result while no set may report: %s", result_text(pins)));
        else if (expected_results.size() == 0)
          fail($sformatf("unexpected result: %s", result_text(pins)));
        else begin
          expected = expected_results.pop_front();
          check(pins === expected,
                $sformatf("result mismatch in case %s: expected %s, got %s",
                          case_name, result_text(expected), result_text(pins)));
        end
        result_held = pins;
        result_hold_on = 1'b1;
      end
      else if (result_hold_on) begin
        check(pins === result_held,
              $sformatf("result pins changed without res_valid: held %s, now %s",
                        result_text(result_held), result_text(pins)));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream monitor
  // ---------------------------------------------------------------------------

  int stream_closed_checks = 0;

  always @(negedge clk) begin
    if (clk_judged() && !run_done) begin
      if (rst_active && cyc + 1 >= rst_first + reset_window) begin
        stream_closed_checks++;
        check(!s_axis_tready,
              $sformatf("s_axis_tready high %0d cycles after rst_n was sampled low",
                        cyc + 1 - rst_first));
      end
      else if (stream_closed && !rst_active) begin
        stream_closed_checks++;
        check(!s_axis_tready, "s_axis_tready high after a reset before enable was written");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register acknowledge monitor
  // ---------------------------------------------------------------------------

  bit reg_outstanding = 1'b0;
  bit reg_is_write    = 1'b0;
  bit ack_previous    = 1'b0;
  int write_acks      = 0;
  int acks_seen       = 0;
  int accesses_done   = 0;

  always @(negedge cfg_clk) begin
    if (cfg_judged() && !run_done) begin
      if (reg_ack) begin
        acks_seen++;
        if (ack_previous)
          fail("reg_ack high in two consecutive cycles");
        if (!reg_outstanding)
          fail("reg_ack without an outstanding request");
        if (cfg_past_window())
          fail($sformatf("reg_ack %0d cycles after cfg_rst_n was sampled low",
                         ccyc + 1 - cfg_first));
        if (reg_outstanding && reg_is_write) begin
          write_acks++;
          check(reg_rdata === '0,
                $sformatf("reg_rdata 0x%08h in the acknowledge cycle of a write to 0x%03h", reg_rdata, reg_addr));
        end
      end
      ack_previous = reg_ack;
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  realtime clk_release_time = 0;
  realtime cfg_release_time = 0;

  // Assert rst_n at a random point of the current clk cycle and hold it for
  // the given number of sampling edges
  task automatic reset_clk_domain(int extra_cycles);
    int phase;
    @(posedge clk);
    phase = random_range(1, clk_ps - 1);
    #(ps(phase));
    rst_n = 1'b0;
    rst_active = 1'b1;
    rst_first = cyc + 1;
    stream_closed = 1'b1;
    expected_results.delete();
    result_hold_on = 1'b0;
    clk_resets++;
    #(ps(clk_ps * (RESET_CYCLES + extra_cycles)));
    rst_n = 1'b1;
    rst_active = 1'b0;
    clk_release_time = $realtime;
    result_held = '0;
    result_hold_on = 1'b1;
    expected_sets = 0;
    expected_frame_errors = 0;
    shift_known = 1'b0;
  endtask

  task automatic reset_cfg_domain(int extra_cycles);
    int phase;
    @(posedge cfg_clk);
    phase = random_range(1, CFG_PERIOD_PS - 1);
    #(ps(phase));
    cfg_rst_n = 1'b0;
    cfg_active = 1'b1;
    cfg_first = ccyc + 1;
    cfg_resets++;
    #(ps(CFG_PERIOD_PS * (CFG_RESET_CYCLES + extra_cycles)));
    cfg_rst_n = 1'b1;
    cfg_active = 1'b0;
    cfg_release_time = $realtime;
  endtask

  // Both pins start low; each is released after its own minimum number of
  // sampling edges, so the release order depends on the random clock phase
  task automatic power_up();
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(ps(random_range(1, clk_ps - 1)));
        rst_n = 1'b1;
        rst_active = 1'b0;
        clk_release_time = $realtime;
        result_held = '0;
        result_hold_on = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        #(ps(random_range(1, CFG_PERIOD_PS - 1)));
        cfg_rst_n = 1'b1;
        cfg_active = 1'b0;
        cfg_release_time = $realtime;
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Register port driver
  // ---------------------------------------------------------------------------

  logic [31:0] reg_result;
  int          reg_latency;
  bit          reg_held       = 1'b0;
  bit          reg_hold_reset = 1'b1;
  int          reg_lost       = 0;

  task automatic reg_present(bit write, logic [11:0] address, logic [31:0] data);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : random_word();
    reg_outstanding = 1'b1;
    reg_is_write = write;
  endtask

  // One access. With hold set the request stays driven after the
  // acknowledge, and the next call changes the fields without an idle cycle.
  // With now set the request is presented at once, not after the next edge.
  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] data,
                            bit hold = 1'b0, bit now = 1'b0);
    int waited;
    int resets_before;
    bit sampled_late;
    bit after_release;
    if (!reg_held && !now) begin
      @(posedge cfg_clk);
      #(cfg_drive);
    end
    reg_held = 1'b0;
    reg_present(write, address, data);
    resets_before = clk_resets + cfg_resets;
    sampled_late = cfg_clk;
    after_release = $realtime - clk_release_time < 100.0 || $realtime - cfg_release_time < 100.0 ||
                    rst_active || cfg_active;
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      waited++;
      if (reg_ack && !cfg_past_window())
        break;

      // A request that a reset of the cfg domain lost is presented again
      // in the first cycle after the reset ends
      if (cfg_past_window()) begin
        reg_lost++;
        if (!reg_hold_reset) begin
          @(posedge cfg_clk);
          #(cfg_drive);
          reg_req = 1'b0;
        end
        wait (!cfg_active);
        #(ps(1));
        reg_present(write, address, data);
        sampled_late = 1'b0;
        waited = 0;
        continue;
      end

      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d cfg_clk cycles, address 0x%03h", REG_TIMEOUT, address));
        break;
      end
    end
    reg_result = reg_rdata;
    reg_latency = waited - (sampled_late ? 2 : 1);
    accesses_done++;
    if (clk_resets + cfg_resets == resets_before && !rst_active && !cfg_active)
      check(reg_latency <= LATENCY_BOUND + (after_release ? RELEASE_SLACK : 0),
            $sformatf("access to 0x%03h acknowledged %0d cfg_clk cycles after its first sample",
                      address, reg_latency));
    @(posedge cfg_clk);
    #(cfg_drive);
    reg_outstanding = 1'b0;
    if (hold)
      reg_held = 1'b1;
    else begin
      reg_req = 1'b0;
      reg_write = random_word() % 2;
      reg_addr = random_word();
      reg_wdata = random_word();
    end
  endtask

  task automatic reg_write_word(logic [11:0] address, logic [31:0] data, bit hold = 1'b0);
    reg_access(1'b1, address, data, hold);
  endtask

  task automatic reg_read_check(logic [11:0] address, logic [31:0] mask, logic [31:0] expected,
                                string what, bit hold = 1'b0, bit now = 1'b0);
    reg_access(1'b0, address, 32'h0, hold, now);
    check((reg_result & mask) === (expected & mask),
          $sformatf("%s: read 0x%03h expected 0x%08h, got 0x%08h (mask 0x%08h)",
                    what, address, expected & mask, reg_result & mask, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [31:0]  file_config  [0:4];
  logic [99:0]  file_beats   [0:MAX_BEATS];
  logic [131:0] file_codebook[0:256];
  logic [139:0] file_expect  [0:2];
  logic [11:0]  file_shift   [0:2];
  logic [31:0]  file_errors  [0:1];

  int           case_snapshots;
  int           case_iterations;
  int           case_beat_count;
  int           case_result_count;
  int           case_frame_errors;
  logic [99:0]  case_beats   [0:MAX_BEATS-1];
  logic [127:0] case_codebook[0:1][0:255];
  logic [128:0] case_expect  [0:1];
  logic [5:0]   case_shift   [0:1];

  task automatic require_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    else
      $fclose(fd);
  endtask

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;

    // configuration
    foreach (file_config[i])
      file_config[i] = '1;
    require_file({folder, "config.hex"});
    $readmemh({folder, "config.hex"}, file_config);
    require(file_config[3] !== '1 && file_config[4] === '1, {name, ": config.hex must have 4 lines"});
    case_snapshots = int'(file_config[0]);
    case_iterations = int'(file_config[1]);
    case_beat_count = int'(file_config[2]);
    case_result_count = int'(file_config[3]);
    require(case_snapshots >= 1 && case_snapshots <= 64, {name, ": snapshot count out of range"});
    require(case_iterations >= 1 && case_iterations <= 16, {name, ": iteration count out of range"});
    require(case_beat_count >= 1 && case_beat_count < MAX_BEATS, {name, ": beat count out of range"});
    require(case_result_count >= 0 && case_result_count <= 2, {name, ": result count out of range"});

    // beats
    foreach (file_beats[i])
      file_beats[i] = '1;
    require_file({folder, "beats.hex"});
    $readmemh({folder, "beats.hex"}, file_beats);
    for (int i = 0; i < case_beat_count; i++) begin
      require(file_beats[i][99:97] === 3'b000, $sformatf("%s: beats.hex line %0d malformed", name, i + 1));
      case_beats[i] = file_beats[i];
    end
    require(file_beats[case_beat_count] === '1, {name, ": beats.hex longer than config.hex says"});

    // codebooks
    for (int chain = 0; chain < 2; chain++) begin
      string path;
      path = $sformatf("%scodebook%0d.hex", folder, chain);
      foreach (file_codebook[i])
        file_codebook[i] = {4'hF, 128'h0};
      require_file(path);
      $readmemh(path, file_codebook);
      for (int word = 0; word < 256; word++) begin
        require(file_codebook[word][131:128] === 4'h0, $sformatf("%s: line %0d malformed", path, word + 1));
        case_codebook[chain][word] = file_codebook[word][127:0];
      end
      require(file_codebook[256] === {4'hF, 128'h0}, {path, " has more than 256 lines"});
    end

    // expected results
    foreach (file_expect[i])
      file_expect[i] = '1;
    if (case_result_count > 0) begin
      require_file({folder, "expect.hex"});
      $readmemh({folder, "expect.hex"}, file_expect);
    end
    for (int i = 0; i < case_result_count; i++) begin
      require(file_expect[i][139:129] === '0, $sformatf("%s: expect.hex line %0d malformed", name, i + 1));
      require(file_expect[i][128] === 1'(i), $sformatf("%s: expect.hex line %0d has the wrong chain", name, i + 1));
      case_expect[i] = file_expect[i][128:0];
    end
    require(file_expect[case_result_count] === '1, {name, ": expect.hex longer than config.hex says"});

    // shift and frame errors
    foreach (file_shift[i])
      file_shift[i] = '1;
    require_file({folder, "shift.hex"});
    $readmemh({folder, "shift.hex"}, file_shift);
    require(file_shift[0] < 12'h40 && file_shift[1] < 12'h40 && file_shift[2] === '1,
            {name, ": shift.hex must have 2 values below 0x40"});
    case_shift[0] = file_shift[0][5:0];
    case_shift[1] = file_shift[1][5:0];
    foreach (file_errors[i])
      file_errors[i] = '1;
    require_file({folder, "frame_errors.hex"});
    $readmemh({folder, "frame_errors.hex"}, file_errors);
    require(file_errors[0] !== '1 && file_errors[1] === '1, {name, ": frame_errors.hex must have 1 line"});
    case_frame_errors = int'(file_errors[0]);
  endtask

  function automatic logic [31:0] control_word(bit enable, int iterations, int snapshots);
    logic [31:0] value;
    value = '0;
    value[0] = enable;
    value[11:8] = 4'(iterations - 1);
    value[21:16] = 6'(snapshots - 1);
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Codebooks
  // ---------------------------------------------------------------------------

  logic [127:0] shadow[0:1][0:255];
  bit           shadow_known = 1'b0;

  // Latency in cfg_clk cycles from the first edge that samples a request to
  // the edge that raises its reg_ack
  int latency_idle_max   = 0;
  int latency_idle_min   = 1000;
  int latency_accum_max  = 0;
  int latency_busy_max   = 0;
  int latency_accum_n    = 0;
  int latency_busy_n     = 0;

  function automatic logic [11:0] codebook_address(int chain, int word, int quarter);
    return 12'(12'h400 * (chain + 1) + word * 4 + quarter);
  endfunction

  function automatic logic [31:0] quarter_of(logic [127:0] word, int quarter);
    return word[32 * quarter +: 32];
  endfunction

  task automatic note_idle_latency();
    if (reg_latency > latency_idle_max)
      latency_idle_max = reg_latency;
    if (reg_latency < latency_idle_min)
      latency_idle_min = reg_latency;
  endtask

  // Writes every quarter that differs from what the bench last wrote
  task automatic load_codebooks(bit full);
    int count;
    int total;
    total = 0;
    for (int chain = 0; chain < 2; chain++)
      for (int word = 0; word < 256; word++)
        for (int quarter = 0; quarter < 4; quarter++)
          if (full || !shadow_known ||
              quarter_of(shadow[chain][word], quarter) != quarter_of(case_codebook[chain][word], quarter))
            total++;
    count = 0;
    for (int chain = 0; chain < 2; chain++)
      for (int word = 0; word < 256; word++)
        for (int quarter = 0; quarter < 4; quarter++)
          if (full || !shadow_known ||
              quarter_of(shadow[chain][word], quarter) != quarter_of(case_codebook[chain][word], quarter)) begin
            count++;
            reg_write_word(codebook_address(chain, word, quarter),
                           quarter_of(case_codebook[chain][word], quarter), count != total);
            note_idle_latency();
          end
    for (int chain = 0; chain < 2; chain++)
      for (int word = 0; word < 256; word++)
        shadow[chain][word] = case_codebook[chain][word];
    shadow_known = 1'b1;
  endtask

  task automatic read_codebook_quarter(int chain, int word, int quarter, string what,
                                       bit hold = 1'b0, bit now = 1'b0);
    reg_read_check(codebook_address(chain, word, quarter), '1, quarter_of(shadow[chain][word], quarter),
                   $sformatf("%s, codebook %0d word %0d quarter %0d", what, chain, word, quarter),
                   hold, now);
  endtask

  task automatic readback_codebooks();
    for (int chain = 0; chain < 2; chain++)
      for (int word = 0; word < 256; word++)
        for (int quarter = 0; quarter < 4; quarter++) begin
          read_codebook_quarter(chain, word, quarter, "codebook readback", !(chain == 1 && word == 255 && quarter == 3));
          note_idle_latency();
        end
  endtask

  // ---------------------------------------------------------------------------
  // Stream driver
  // ---------------------------------------------------------------------------

  longint snapshot_accepts[$];
  longint last_beat_accept = 0;
  int     beats_accepted   = 0;
  int     beats_after_reset = 0;
  int     gap_percent      = 0;

  task automatic drive_beat(logic [99:0] beat, output bit aborted);
    int waited;
    aborted = 1'b0;

    // beats change only just after a clk edge, so that the acceptance seen
    // at the next falling edge belongs to this beat
    if ($realtime - clk_edge_time < clk_drive - ps(1) || $realtime - clk_edge_time > clk_drive + ps(1)) begin
      @(posedge clk);
      #(clk_drive);
    end
    if (gap_percent > 0 && random_range(0, 99) < gap_percent) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = random_beat();
      s_axis_tlast = random_word() % 2;
      repeat (random_range(1, 6)) begin
        @(posedge clk);
        #(clk_drive);
      end
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = beat[95:0];
    s_axis_tlast = beat[96];
    waited = 0;
    forever begin
      @(negedge clk);
      if (stream_closed && cyc + 1 >= rst_first + reset_window) begin
        aborted = 1'b1;
        break;
      end
      if (s_axis_tready)
        break;
      waited++;
      if (waited > RESULT_TIMEOUT) begin
        fail($sformatf("case %s: beat not accepted within %0d cycles", case_name, RESULT_TIMEOUT));
        aborted = 1'b1;
        break;
      end
    end
    if (!aborted) begin
      if (rst_active || stream_closed)
        beats_after_reset++;
      beats_accepted++;
      last_beat_accept = cyc + 1;
      if (beat[96])
        snapshot_accepts.push_back(cyc + 1);
    end
    @(posedge clk);
    #(clk_drive);
    s_axis_tvalid = 1'b0;
  endtask

  // Plays beats first to last of the loaded case and stops at a reset
  task automatic stream_beats(int first, int last, output bit aborted);
    aborted = 1'b0;
    for (int i = first; i <= last && !aborted; i++)
      drive_beat(case_beats[i], aborted);
  endtask

  // ---------------------------------------------------------------------------
  // Sets
  // ---------------------------------------------------------------------------

  task automatic enable_set(bit enable, int iterations, int snapshots);
    if (enable)
      stream_closed = 1'b0;
    reg_write_word(ADDR_CONTROL, control_word(enable, iterations, snapshots));
  endtask

  task automatic arm_results();
    for (int i = 0; i < case_result_count; i++)
      expected_results.push_back(case_expect[i]);
  endtask

  task automatic wait_results(longint start_cycle);
    longint limit;
    limit = cyc + RESULT_TIMEOUT;
    while (expected_results.size() > 0 && cyc < limit && !run_done)
      @(negedge clk);
    if (expected_results.size() > 0)
      fail($sformatf("case %s: %0d results missing %0d cycles after the last beat",
                     case_name, expected_results.size(), cyc - start_cycle));
    if (result_cycles.size() >= case_result_count && case_result_count > 0) begin
      last_report_cycles = result_cycles[result_cycles.size() - 1] - start_cycle;
      last_first_result = result_cycles[result_cycles.size() - case_result_count] - start_cycle;
    end
  endtask

  task automatic check_status_after_set();
    logic [31:0] status;
    status = '0;
    status[15:8] = 8'(expected_frame_errors);
    status[23:16] = 8'(expected_sets);
    reg_read_check(ADDR_STATUS, ALL_BITS, status, {"STATUS after case ", case_name});
    reg_read_check(ADDR_SHIFT, ALL_BITS, {18'b0, case_shift[1], 2'b0, case_shift[0]},
                   {"SHIFT after case ", case_name});
    known_shift = case_shift;
    shift_known = 1'b1;
  endtask

  // Loads the case's codebooks, writes CONTROL and plays the whole case
  task automatic play_case(string name, int gaps);
    load_case(name);
    load_codebooks(!shadow_known);
    enable_set(1'b1, case_iterations, case_snapshots);
    run_loaded_case(gaps);
  endtask

  task automatic run_loaded_case(int gaps);
    bit aborted;
    arm_results();
    gap_percent = gaps;
    snapshot_accepts.delete();
    stream_beats(0, case_beat_count - 1, aborted);
    gap_percent = 0;
    expected_frame_errors += case_frame_errors;
    if (case_result_count == 2)
      expected_sets++;
    wait_results(last_beat_accept);
    $display("case %s: %0d beats, results %0d and %0d cycles after the last beat",
             case_name, case_beat_count, last_first_result, last_report_cycles);
    check_status_after_set();
  endtask

  // ---------------------------------------------------------------------------
  // Workload run
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    longint half;
    longint sustained;
    longint widest;
    string intervals;
    load_case("workload");
    reg_read_check(ADDR_CONTROL, ALL_BITS, CONTROL_RESET, "CONTROL after reset");
    reg_read_check(ADDR_STATUS, ALL_BITS, 32'h0, "STATUS after reset");
    load_codebooks(1'b1);
    enable_set(1'b1, case_iterations, case_snapshots);
    run_loaded_case(0);
    check(snapshot_accepts.size() == case_snapshots, "every workload snapshot accepted once");

    // Sustained rate over the second half of the set, after the buffers fill
    half = case_snapshots / 2;
    sustained = (snapshot_accepts[case_snapshots - 1] - snapshot_accepts[half - 1] + (case_snapshots - half) - 1)
                / (case_snapshots - half);
    widest = 0;
    for (int i = 1; i < case_snapshots; i++)
      if (snapshot_accepts[i] - snapshot_accepts[i - 1] > widest)
        widest = snapshot_accepts[i] - snapshot_accepts[i - 1];
    $display("snapshot boundaries: first %0d, last %0d, widest interval %0d cycles",
             snapshot_accepts[0], snapshot_accepts[case_snapshots - 1], widest);
    intervals = "";
    for (int i = 1; i < case_snapshots; i++)
      intervals = {intervals, $sformatf(" %0d", snapshot_accepts[i] - snapshot_accepts[i - 1])};
    $display("snapshot intervals:%s", intervals);
    $display("FIGURE snapshot_cycles %0d", sustained);
    $display("FIGURE report_cycles %0d", last_report_cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Case list run
  // ---------------------------------------------------------------------------

  string rewrite      = "";
  bit    rewrite_done = 1'b0;

  task automatic test_cases();
    string list;
    string names[$];
    int start;
    int gaps;
    list = "";
    void'($value$plusargs("cases=%s", list));
    gaps = 0;
    void'($value$plusargs("gaps=%d", gaps));
    require(list.len() > 0, "+cases= names no case");
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > start)
          names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    rewrite = "";
    void'($value$plusargs("rewrite=%s", rewrite));
    foreach (names[i]) begin
      play_case(names[i], gaps);
      if (i == 0) begin
        reg_read_check(ADDR_CONTROL, ALL_BITS, control_word(1'b1, case_iterations, case_snapshots),
                       "CONTROL after the first case");
      end
      if (names[i] == rewrite) begin
        require(gaps == 0, "+rewrite= needs a run without gaps");
        replay_with_rewrite();
        rewrite_done = 1'b1;
      end
    end
    if (rewrite.len() > 0)
      check(rewrite_done, {"+rewrite= names a case that was not played: ", rewrite});
  endtask

  // ---------------------------------------------------------------------------
  // Winning codeword rewritten after scoring
  // ---------------------------------------------------------------------------

  // Local-search steps from the winning codeword to the final phases. The gain
  // rises with every step, so the search never comes back to a state and each
  // element moves one way only.
  function automatic int search_steps(int chain);
    logic [127:0] winner;
    int steps;
    int distance;
    winner = case_codebook[chain][case_expect[chain][127:120]];
    steps = 0;
    for (int i = 0; i < 16; i++) begin
      distance = int'(6'(case_expect[chain][6 * i +: 6] - winner[8 * i +: 6]));
      steps += distance < 32 ? distance : 64 - distance;
    end
    return steps;
  endfunction

  // Every element moves by 1 to 63 phase states, and the unused bits change
  // too, so the word is new in every field
  function automatic logic [127:0] moved_codeword(logic [127:0] word);
    logic [127:0] moved;
    for (int i = 0; i < 16; i++) begin
      moved[8 * i +: 6] = word[8 * i +: 6] + 6'(random_range(1, 63));
      moved[8 * i + 6 +: 2] = 2'(random_word());
    end
    return moved;
  endfunction

  // Writes all four quarters of a codeword back to back from the given cycle
  // on, and checks that the last write was acknowledged before the result of
  // that chain, so the rewrite reached the macro while the chain still ran
  task automatic rewrite_codeword(int chain, int word, logic [127:0] value, longint start,
                                  int results_before, string what);
    while (cyc < start)
      @(posedge clk);
    for (int quarter = 0; quarter < 4; quarter++)
      reg_write_word(codebook_address(chain, word, quarter), quarter_of(value, quarter), quarter != 3);
    shadow[chain][word] = value;
    $display("%s: codeword %0d of chain %0d written from cycle %0d to %0d after the last beat",
             what, word, chain, start - last_beat_accept, cyc - last_beat_accept);
    check(results_seen <= results_before + chain,
          $sformatf("%s: chain %0d result came before the rewrite was acknowledged", what, chain));
  endtask

  // Plays the loaded case again and rewrites each chain's winning codeword
  // after it was scored. The results must not change, because local search
  // starts from the scored phases and exact correlation held in the quantizer.
  task automatic replay_with_rewrite();
    bit aborted;
    longint result_time[0:1];
    longint distance;
    longint search_lead;
    longint scored_lead;
    int winner[0:1];
    int steps[0:1];
    int results_before;
    logic [127:0] original[0:1];
    logic [127:0] rewritten[0:1];
    logic [127:0] scored;

    // result cycles of the undisturbed play, counted from the last beat
    result_time[0] = last_first_result;
    result_time[1] = last_report_cycles;
    distance = result_time[1] - result_time[0];
    for (int chain = 0; chain < 2; chain++) begin
      winner[chain] = int'(case_expect[chain][127:120]);
      steps[chain] = search_steps(chain);
      original[chain] = case_codebook[chain][winner[chain]];
    end
    $display("rewrite of case %s: results %0d and %0d cycles after the last beat, winners %0d and %0d, %0d and %0d search steps",
             case_name, result_time[0], result_time[1], winner[0], winner[1], steps[0], steps[1]);

    // A search of S steps evaluates S + 1 rounds of candidates, and each round
    // has at least 16 product cycles, so with S = 16 the search of a chain
    // begins at least 272 cycles before its result. The first write starts 20
    // cycles inside that bound. Four writes back to back take about 130
    // cycles, and the last acknowledge is checked against the result.
    require(steps[0] == 16 && steps[1] == 16, "+rewrite= needs a case with 16 search steps in both chains");
    search_lead = 16 * (steps[0] + 1) - 20;

    // The chains run correlation, local search and result in turn. With equal
    // search lengths, chain 0's correlation ends about distance - 1024 cycles
    // before its result R0, so it reads codeword n at about R0 - distance + 4n.
    // The extra rewrite of chain 0 starts 300 cycles after its winner was
    // read, and with the winner among the first 100 codewords it ends at
    // least 150 cycles before the last read.
    require(winner[0] < 100, "+rewrite= needs chain 0's winner among the first 100 codewords");
    scored_lead = distance - 4 * winner[0] - 300;

    enable_set(1'b1, case_iterations, case_snapshots);
    arm_results();
    results_before = results_seen;
    stream_beats(0, case_beat_count - 1, aborted);
    scored = moved_codeword(original[0]);
    rewritten[0] = moved_codeword(original[0]);
    rewritten[1] = moved_codeword(original[1]);
    rewrite_codeword(0, winner[0], scored, last_beat_accept + result_time[0] - scored_lead,
                     results_before, "rewrite in correlation after scoring");
    rewrite_codeword(0, winner[0], rewritten[0], last_beat_accept + result_time[0] - search_lead,
                     results_before, "rewrite in local search");
    rewrite_codeword(1, winner[1], rewritten[1], last_beat_accept + result_time[1] - search_lead,
                     results_before, "rewrite in local search");
    expected_frame_errors += case_frame_errors;
    expected_sets++;
    wait_results(last_beat_accept);
    $display("rewrite of case %s: results %0d and %0d cycles after the last beat",
             case_name, last_first_result, last_report_cycles);
    check_status_after_set();

    // the writes landed, then the case's codewords go back
    for (int chain = 0; chain < 2; chain++)
      for (int quarter = 0; quarter < 4; quarter++)
        read_codebook_quarter(chain, winner[chain], quarter, "rewritten winner", 1'b1);
    for (int chain = 0; chain < 2; chain++) begin
      check(shadow[chain][winner[chain]] !== original[chain], "the rewrite changed the winner");
      for (int quarter = 0; quarter < 4; quarter++)
        reg_write_word(codebook_address(chain, winner[chain], quarter), quarter_of(original[chain], quarter), 1'b1);
      shadow[chain][winner[chain]] = original[chain];
    end
    for (int chain = 0; chain < 2; chain++)
      for (int quarter = 0; quarter < 4; quarter++)
        read_codebook_quarter(chain, winner[chain], quarter, "restored winner", !(chain == 1 && quarter == 3));
  endtask

  // ---------------------------------------------------------------------------
  // Register port run
  // ---------------------------------------------------------------------------

  bit     traffic_stop = 1'b0;

  task automatic check_unmapped();
    logic [11:0] addresses[$];
    addresses = '{12'h003, 12'h004, 12'h0FF, 12'h100, 12'h3FF, 12'hC00, 12'hC01, 12'hFFF, 12'hE23};
    repeat (4)
      addresses.push_back(12'(random_range(3, 12'h3FF)));
    repeat (4)
      addresses.push_back(12'(random_range(12'hC00, 12'hFFF)));

    // writes and reads of unmapped words, back to back
    foreach (addresses[i]) begin
      reg_write_word(addresses[i], random_word() | 32'h1, 1'b1);
      reg_read_check(addresses[i], '1, 32'h0, "unmapped address reads 0", 1'b1);
    end
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    reg_write_word(ADDR_SHIFT, 32'hFFFF_FFFF, 1'b1);
    reg_read_check(ADDR_CONTROL, ALL_BITS, CONTROL_RESET, "CONTROL after unmapped writes", 1'b1);
    reg_read_check(ADDR_STATUS, ALL_BITS, 32'h0, "STATUS after a write to it", 1'b1);
    reg_read_check(ADDR_SHIFT, ALL_BITS, 32'h0, "SHIFT after a write to it", 1'b1);

    // no unmapped write aliases onto a codebook word
    foreach (addresses[i])
      for (int chain = 0; chain < 2; chain++)
        read_codebook_quarter(chain, (addresses[i] >> 2) & 8'hFF, addresses[i] & 2'h3,
                              "codebook after unmapped writes", 1'b1);
    read_codebook_quarter(0, 0, 0, "codebook after unmapped writes");
  endtask

  task automatic check_control_fields();
    logic [31:0] value;
    repeat (6) begin
      value = random_word();
      value[0] = 1'b0;
      reg_write_word(ADDR_CONTROL, value, 1'b1);
      reg_read_check(ADDR_CONTROL, ALL_BITS, value & CONTROL_FIELDS, "CONTROL read-back", 1'b1);
    end
    reg_write_word(ADDR_CONTROL, CONTROL_RESET);
  endtask

  // Changes one quarter, checks the merge in all four, then restores it
  task automatic codebook_merge_probe();
    int chain;
    int word;
    int quarter;
    logic [31:0] probe;
    chain = random_range(0, 1);
    word = random_range(0, 255);
    quarter = random_range(0, 3);
    probe = random_word();
    reg_write_word(codebook_address(chain, word, quarter), probe, 1'b1);
    note_accum_latency();
    shadow[chain][word][32 * quarter +: 32] = probe;
    for (int q = 0; q < 4; q++) begin
      read_codebook_quarter(chain, word, q, "partial write during accumulation", 1'b1);
      note_accum_latency();
    end
    reg_write_word(codebook_address(chain, word, quarter), quarter_of(case_codebook[chain][word], quarter), 1'b1);
    note_accum_latency();
    shadow[chain][word] = case_codebook[chain][word];
    read_codebook_quarter(chain, word, quarter, "restored quarter during accumulation");
    note_accum_latency();
  endtask

  task automatic note_accum_latency();
    latency_accum_n++;
    if (reg_latency > latency_accum_max)
      latency_accum_max = reg_latency;
  endtask

  task automatic note_busy_latency();
    latency_busy_n++;
    if (reg_latency > latency_busy_max)
      latency_busy_max = reg_latency;
  endtask

  task automatic test_regs();
    bit aborted;
    bit control_changed;
    int next_iterations;
    int next_snapshots;
    logic [31:0] status;

    // reset values, codebook load and read-back of every quarter
    load_case("workload");
    reg_read_check(ADDR_CONTROL, ALL_BITS, CONTROL_RESET, "CONTROL after reset");
    reg_read_check(ADDR_STATUS, ALL_BITS, 32'h0, "STATUS after reset");
    reg_read_check(ADDR_SHIFT, ALL_BITS, 32'h0, "SHIFT after reset");
    load_codebooks(1'b1);
    readback_codebooks();
    check_unmapped();
    check_control_fields();
    $display("idle acknowledge latency %0d to %0d cfg_clk cycles", latency_idle_min, latency_idle_max);

    // workload set with a CONTROL change in the middle, partial codeword
    // writes during accumulation, and codebook traffic until both results
    load_case("snap5_it16");
    next_iterations = case_iterations;
    next_snapshots = case_snapshots;
    load_case("workload");
    enable_set(1'b1, case_iterations, case_snapshots);
    arm_results();
    snapshot_accepts.delete();
    control_changed = 1'b0;
    fork
      stream_beats(0, case_beat_count - 1, aborted);
      begin
        while (snapshot_accepts.size() < 1)
          @(negedge clk);
        while (snapshot_accepts.size() < case_snapshots - 8) begin
          codebook_merge_probe();
          status = '0;
          status[0] = 1'b1;
          reg_read_check(ADDR_STATUS, ALL_BITS, status, "STATUS during accumulation");
          note_accum_latency();
          if (!control_changed && snapshot_accepts.size() >= 20) begin
            reg_write_word(ADDR_CONTROL, control_word(1'b0, next_iterations, next_snapshots), 1'b1);
            reg_read_check(ADDR_CONTROL, ALL_BITS, control_word(1'b0, next_iterations, next_snapshots),
                           "CONTROL written during a set");
            control_changed = 1'b1;
          end
        end
      end
    join
    check(control_changed, "CONTROL was written during the set");

    // traffic from the last beat until the second result
    while (expected_results.size() > 0 && cyc - last_beat_accept < RESULT_TIMEOUT && !run_done) begin
      int chain;
      int word;
      int quarter;
      chain = random_range(0, 1);
      word = random_range(0, 255);
      quarter = random_range(0, 3);
      if (random_range(0, 1) == 0)
        reg_write_word(codebook_address(chain, word, quarter), quarter_of(shadow[chain][word], quarter), 1'b1);
      else
        read_codebook_quarter(chain, word, quarter, "codebook read during the computation", 1'b1);
      note_busy_latency();
      read_codebook_quarter(random_range(0, 1), random_range(0, 255), random_range(0, 3),
                            "codebook read during the computation");
      note_busy_latency();
    end
    expected_sets++;
    wait_results(last_beat_accept);
    check_status_after_set();
    $display("workload with register traffic: results %0d and %0d cycles after the last beat",
             last_first_result, last_report_cycles);

    // enable was cleared during the set, so the port stays closed
    load_case("snap5_it16");
    stream_closed = 1'b1;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = case_beats[0][95:0];
    s_axis_tlast = case_beats[0][96];
    load_codebooks(1'b0);
    repeat (200) @(posedge clk);
    #(clk_drive);
    s_axis_tvalid = 1'b0;
    reg_read_check(ADDR_SHIFT, ALL_BITS, {18'b0, known_shift[1], 2'b0, known_shift[0]},
                   "SHIFT before the next set");

    // the next set runs with the values written during the last one
    enable_set(1'b1, next_iterations, next_snapshots);
    arm_results();
    fork
      stream_beats(0, case_beat_count - 1, aborted);
      begin
        while (beats_accepted == 0)
          @(negedge clk);
        reg_read_check(ADDR_SHIFT, ALL_BITS, {18'b0, known_shift[1], 2'b0, known_shift[0]},
                       "SHIFT during the next set");
      end
    join
    expected_sets++;
    wait_results(last_beat_accept);
    check_status_after_set();

    // enable cleared while the first snapshot is partly received holds the
    // stream, and the snapshot continues once enable is set again
    enable_set(1'b1, case_iterations, case_snapshots);
    arm_results();
    stream_beats(0, 2, aborted);
    reg_write_word(ADDR_CONTROL, control_word(1'b0, case_iterations, case_snapshots));
    stream_closed = 1'b1;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = case_beats[3][95:0];
    s_axis_tlast = case_beats[3][96];
    repeat (100) @(posedge clk);
    #(clk_drive);
    s_axis_tvalid = 1'b0;
    enable_set(1'b1, case_iterations, case_snapshots);
    stream_beats(3, case_beat_count - 1, aborted);
    check(!aborted && beats_accepted > 0, "stream resumed after enable was set again");
    expected_sets++;
    wait_results(last_beat_accept);
    check_status_after_set();

    // acknowledge latency bound: the macro is free outside correlation and
    // three cycles in four during it, so an access waits under one cfg_clk
    // cycle more than when idle
    $display("acknowledge latency in cfg_clk cycles: idle %0d to %0d, accumulation max %0d over %0d, computation max %0d over %0d",
             latency_idle_min, latency_idle_max, latency_accum_max, latency_accum_n,
             latency_busy_max, latency_busy_n);
    check(latency_accum_n > 10 && latency_busy_n > 10, "enough accesses during the set");
    check(latency_accum_max <= latency_idle_max + 1,
          $sformatf("acknowledge latency during accumulation %0d exceeds %0d", latency_accum_max, latency_idle_max + 1));
    check(latency_busy_max <= latency_idle_max + 1,
          $sformatf("acknowledge latency during computation %0d exceeds %0d", latency_busy_max, latency_idle_max + 1));
  endtask

  // ---------------------------------------------------------------------------
  // Framing run
  // ---------------------------------------------------------------------------

  logic [99:0] framed[$];
  int          framed_errors;

  task automatic add_early_fragment(int length);
    for (int i = 0; i < length; i++)
      framed.push_back({3'b0, i == length - 1, random_beat()});
    framed_errors++;
  endtask

  task automatic add_missing_last(int dropped);
    for (int i = 0; i < 8 + dropped; i++)
      framed.push_back({3'b0, 1'b0, random_beat()});
    framed.push_back({3'b0, 1'b1, random_beat()});
    framed_errors++;
  endtask

  task automatic play_framed(int gaps);
    bit aborted;
    aborted = 1'b0;
    arm_results();
    gap_percent = gaps;
    foreach (framed[i])
      if (!aborted)
        drive_beat(framed[i], aborted);
    gap_percent = 0;
    expected_frame_errors += framed_errors;
    expected_sets++;
    wait_results(last_beat_accept);
    check_status_after_set();
  endtask

  task automatic test_framing();
    // every fragment length ahead of and between the snapshots of a clean case
    load_case("snap5_it16");
    load_codebooks(1'b1);
    enable_set(1'b1, case_iterations, case_snapshots);
    framed.delete();
    framed_errors = 0;
    for (int snapshot = 0; snapshot < case_snapshots; snapshot++) begin
      if (snapshot == 0)
        for (int length = 1; length <= 7; length++)
          add_early_fragment(length);
      else if (snapshot == 1)
        add_missing_last(0);
      else if (snapshot == 2) begin
        add_missing_last(random_range(1, 9));
        add_early_fragment(random_range(1, 7));
      end
      else if (snapshot == 3) begin
        add_early_fragment(1);
        add_missing_last(random_range(1, 20));
      end
      for (int beat = 0; beat < 8; beat++)
        framed.push_back(case_beats[snapshot * 8 + beat]);
    end
    play_framed(25);

    // frame_errors wraps at 8 bits
    enable_set(1'b1, case_iterations, case_snapshots);
    framed.delete();
    framed_errors = 0;
    for (int i = 0; i < 300; i++)
      add_early_fragment(1);
    for (int beat = 0; beat < 8 * case_snapshots; beat++)
      framed.push_back(case_beats[beat]);
    play_framed(0);
  endtask

  // ---------------------------------------------------------------------------
  // Register traffic in the background
  // ---------------------------------------------------------------------------

  task automatic background_reads();
    while (!traffic_stop) begin
      read_codebook_quarter(random_range(0, 1), random_range(0, 255), random_range(0, 3),
                            "background codebook read", random_range(0, 1));
      if (reg_held)
        read_codebook_quarter(random_range(0, 1), random_range(0, 255), random_range(0, 3),
                              "background codebook read");
    end
  endtask

  // After a reset of the clk domain CONTROL, STATUS and SHIFT are back at
  // their reset values, and the codebooks keep their contents
  task automatic check_after_clk_reset(bit now);
    reg_read_check(ADDR_CONTROL, ALL_BITS, CONTROL_RESET, "CONTROL after rst_n", 1'b1, now);
    reg_read_check(ADDR_STATUS, ALL_BITS, 32'h0, "STATUS after rst_n", 1'b1);
    reg_read_check(ADDR_SHIFT, ALL_BITS, 32'h0, "SHIFT after rst_n", 1'b1);
    read_codebook_quarter(random_range(0, 1), random_range(0, 255), random_range(0, 3),
                          "codebook after rst_n");
  endtask

  // ---------------------------------------------------------------------------
  // Stream reset run
  // ---------------------------------------------------------------------------

  task automatic test_reset_stream();
    bit aborted;
    longint report_first;
    logic [31:0] control;

    // reference set and its report latency
    play_case("snap5_it16", 0);
    report_first = last_first_result;

    for (int round = 0; round < 6; round++) begin
      int cut;
      enable_set(1'b1, case_iterations, case_snapshots);
      arm_results();
      beats_accepted = 0;
      beats_after_reset = 0;
      fork
        begin
          gap_percent = (round % 2) ? 30 : 0;
          stream_beats(0, case_beat_count - 1, aborted);
          gap_percent = 0;
        end
        begin
          if (round < 4) begin
            cut = random_range(1, case_beat_count - 1);
            while (beats_accepted < cut)
              @(negedge clk);
          end
          else begin
            while (beats_accepted < case_beat_count)
              @(negedge clk);
            repeat (random_range(1, int'(report_first) - 8)) @(posedge clk);
          end
          reset_clk_domain(0);
        end
      join
      $display("rst_n round %0d: asserted at cycle %0d after %0d beats, %0d beats taken in the window",
               round, rst_first, beats_accepted, beats_after_reset);

      // offer the next beat and an access in the first cycle after the reset
      s_axis_tvalid = 1'b1;
      s_axis_tdata = case_beats[0][95:0];
      s_axis_tlast = case_beats[0][96];
      check_after_clk_reset(1'b1);
      repeat (20) @(posedge clk);
      #(clk_drive);
      s_axis_tvalid = 1'b0;

      // the next set gives the right result
      enable_set(1'b1, case_iterations, case_snapshots);
      run_loaded_case(round % 2 ? 25 : 0);
    end

    // rst_n after beat 4 of a snapshot, with the source going on with beats
    // 5 to 8 once the port is open again. They arrive as a fragment with an
    // early tlast, which is discarded and counted, and the snapshots that
    // follow make up the set.
    enable_set(1'b1, case_iterations, case_snapshots);
    arm_results();
    beats_accepted = 0;
    stream_beats(0, 8 * 2 + 3, aborted);
    reset_clk_domain(0);
    check(!aborted && beats_accepted == 8 * 2 + 4, "beats 1 to 4 of the third snapshot taken before rst_n");
    check_after_clk_reset(1'b1);
    enable_set(1'b1, case_iterations, case_snapshots);
    framed.delete();
    framed_errors = 1;
    for (int beat = 8 * 2 + 4; beat < 8 * 3; beat++)
      framed.push_back(case_beats[beat]);
    for (int beat = 0; beat < case_beat_count; beat++)
      framed.push_back(case_beats[beat]);
    play_framed(0);
    $display("rst_n after beat 4: results %0d and %0d cycles after the last beat",
             last_first_result, last_report_cycles);

    // cfg_rst_n alone during a set leaves the set and CONTROL alone
    for (int round = 0; round < 3; round++) begin
      control = control_word(1'b1, case_iterations, case_snapshots);
      enable_set(1'b1, case_iterations, case_snapshots);
      arm_results();
      traffic_stop = 1'b0;
      reg_hold_reset = round % 2;
      fork
        stream_beats(0, case_beat_count - 1, aborted);
        background_reads();
        begin
          repeat (random_range(10, 300)) @(posedge clk);
          reset_cfg_domain(0);
          repeat (random_range(0, 40)) @(posedge cfg_clk);
          traffic_stop = 1'b1;
        end
      join
      expected_frame_errors += case_frame_errors;
      expected_sets++;
      wait_results(last_beat_accept);
      check_status_after_set();
      reg_read_check(ADDR_CONTROL, ALL_BITS, control, "CONTROL after cfg_rst_n");
    end
    check(stream_closed_checks > 100, "the stream port was checked closed in resets");
  endtask

  // ---------------------------------------------------------------------------
  // Register transfers across resets
  // ---------------------------------------------------------------------------

  task automatic test_reset_reg();
    int span;
    logic [31:0] control;
    int chain;
    int word;
    int quarter;
    logic [31:0] data;
    bit write;
    int acks_before;
    int acks_at_assert;
    int sweep_before;
    int sweep_after;
    int lost_before;
    longint corr_start;
    int clk_span;

    sweep_before = 0;
    sweep_after = 0;
    load_case("snap1_it1");
    load_codebooks(1'b1);

    // transfer length in clk cycles, including the return of the handshake
    reg_read_check(ADDR_CONTROL, ALL_BITS, CONTROL_RESET, "CONTROL after reset");
    span = ((2 * reg_latency + 4) * CFG_PERIOD_PS) / clk_ps;
    $display("rst_n sweep over %0d clk cycles of a transfer", span);
    clk_span = span;

    // rst_n alone in each clk cycle of a codebook transfer
    for (int offset = 0; offset < span; offset++) begin
      chain = random_range(0, 1);
      word = random_range(0, 255);
      quarter = random_range(0, 3);
      write = offset % 2;
      data = random_word();
      acks_before = acks_seen;
      fork
        begin
          if (write) begin
            reg_write_word(codebook_address(chain, word, quarter), data);
            shadow[chain][word][32 * quarter +: 32] = data;
          end
          else
            read_codebook_quarter(chain, word, quarter, $sformatf("read across rst_n at offset %0d", offset));
        end
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          acks_at_assert = acks_seen;
          reset_clk_domain(0);
        end
      join
      if (acks_seen == acks_before + 1 && acks_at_assert == acks_before)
        sweep_after++;
      else if (acks_at_assert == acks_before + 1)
        sweep_before++;
      if (rst_active)
        wait (!rst_active);
      check_after_clk_reset(1'b1);
      if (write)
        read_codebook_quarter(chain, word, quarter, $sformatf("write across rst_n at offset %0d", offset));
    end

    $display("rst_n sweep: %0d accesses acknowledged before the reset, %0d after it",
             sweep_before, sweep_after);
    check(sweep_before > 0 && sweep_after > 0, "the rst_n sweep covers both outcomes");

    // cfg_rst_n alone in each cfg_clk cycle of a transfer
    control = CONTROL_RESET;
    lost_before = reg_lost;
    span = 2 * reg_latency + 6;
    for (int offset = 0; offset < 2 * span; offset++) begin
      chain = random_range(0, 1);
      word = random_range(0, 255);
      quarter = random_range(0, 3);
      data = random_word();
      reg_hold_reset = offset % 2;
      fork
        begin
          case (offset % 3)
            0: begin
              data[0] = 1'b0;
              reg_write_word(ADDR_CONTROL, data);
              control = data & CONTROL_FIELDS;
            end
            1: begin
              reg_write_word(codebook_address(chain, word, quarter), data);
              shadow[chain][word][32 * quarter +: 32] = data;
            end
            default:
              read_codebook_quarter(chain, word, quarter, $sformatf("read across cfg_rst_n at offset %0d", offset));
          endcase
        end
        begin
          @(posedge reg_req);
          repeat (offset / 2) @(posedge cfg_clk);
          reset_cfg_domain(0);
        end
      join
      if (cfg_active)
        wait (!cfg_active);
      reg_read_check(ADDR_CONTROL, ALL_BITS, control, "CONTROL after cfg_rst_n", 1'b1, 1'b1);
      read_codebook_quarter(chain, word, quarter, $sformatf("codebook after cfg_rst_n at offset %0d", offset));
    end
    reg_hold_reset = 1'b1;
    $display("cfg_rst_n sweep: %0d of %0d requests presented again", reg_lost - lost_before, 2 * span);
    check(reg_lost > lost_before, "the cfg_rst_n sweep loses some requests");

    // An undisturbed set gives the result cycles R0 and R1 after the last
    // beat. Chain 1 of this case takes no search step, so only one round of
    // candidates, a few tens of cycles, lies between its last correlation read
    // and R1. Its 1,024 read cycles therefore cover R1 - 1040 to R1 - 100, and
    // a transfer that starts at R1 - 600 stays inside them with its reset.
    load_codebooks(1'b0);
    enable_set(1'b1, case_iterations, case_snapshots);
    run_loaded_case(0);
    corr_start = last_report_cycles - 600;
    require(search_steps(1) == 0 && corr_start > last_first_result + 100,
            "the correlation sweep needs chain 1 without search steps");

    // rst_n alone in each clk cycle of a codebook write during correlation,
    // whose access can wait a cycle more for the macro
    sweep_before = 0;
    sweep_after = 0;
    span = clk_span + (2 * CFG_PERIOD_PS) / clk_ps;
    for (int offset = 0; offset < span; offset++) begin
      int results_before;
      bit aborted;
      word = random_range(0, 255);
      quarter = random_range(0, 3);
      data = random_word();
      enable_set(1'b1, case_iterations, case_snapshots);
      arm_results();
      results_before = results_seen;
      stream_beats(0, case_beat_count - 1, aborted);
      while (cyc < last_beat_accept + corr_start)
        @(posedge clk);
      check(results_seen == results_before + 1, "chain 0 reported before the write in chain 1's correlation");
      acks_before = acks_seen;
      fork
        begin
          reg_write_word(codebook_address(1, word, quarter), data);
          shadow[1][word][32 * quarter +: 32] = data;
        end
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          acks_at_assert = acks_seen;
          reset_clk_domain(0);
        end
      join
      if (acks_seen == acks_before + 1 && acks_at_assert == acks_before)
        sweep_after++;
      else if (acks_at_assert == acks_before + 1)
        sweep_before++;
      if (rst_active)
        wait (!rst_active);
      check_after_clk_reset(1'b1);
      read_codebook_quarter(1, word, quarter, $sformatf("write in correlation across rst_n at offset %0d", offset));
    end
    $display("rst_n sweep in correlation over %0d clk cycles: %0d writes acknowledged before the reset, %0d after it",
             span, sweep_before, sweep_after);
    check(sweep_before > 0 && sweep_after > 0, "the rst_n sweep in correlation covers both outcomes");

    // the block still refines correctly
    load_codebooks(1'b0);
    enable_set(1'b1, case_iterations, case_snapshots);
    run_loaded_case(20);
  endtask

  // ---------------------------------------------------------------------------
  // Both resets together
  // ---------------------------------------------------------------------------

  task automatic test_reset_both();
    bit aborted;
    load_case("snap5_it16");
    load_codebooks(1'b1);
    for (int round = 0; round < 6; round++) begin
      int clk_extra;
      int cfg_extra;
      clk_extra = round == 0 ? 0 : random_range(0, 12);
      cfg_extra = round == 0 ? 0 : random_range(0, 3);
      enable_set(1'b1, case_iterations, case_snapshots);
      traffic_stop = 1'b0;
      reg_hold_reset = round % 2;

      // traffic starts at random times, then both resets hit it
      fork
        begin
          repeat (random_range(0, 200)) @(posedge clk);
          #(ps(random_range(0, clk_ps)));
          gap_percent = 20;
          stream_beats(0, case_beat_count - 1, aborted);
          gap_percent = 0;
        end
        begin
          #(ps(random_range(0, CFG_PERIOD_PS * 20)));
          background_reads();
        end
        begin
          repeat (random_range(100, 500)) @(posedge clk);
          fork
            reset_clk_domain(clk_extra);
            begin
              #(ps(random_range(0, 2 * CFG_PERIOD_PS)));
              reset_cfg_domain(cfg_extra);
            end
          join
          traffic_stop = 1'b1;
        end
      join
      $display("both resets round %0d: rst_n released at %0.3f ns, cfg_rst_n at %0.3f ns",
               round, clk_release_time, cfg_release_time);

      // first access after the later release, then a full set
      check_after_clk_reset(1'b0);
      enable_set(1'b1, case_iterations, case_snapshots);
      run_loaded_case(round % 2 ? 25 : 0);
    end
    test_mode_resets();
  endtask

  // ---------------------------------------------------------------------------
  // Resets in test mode
  // ---------------------------------------------------------------------------

  // In test mode the reset pins bypass the synchronizers, so both ports close
  // two edges after their pin is first sampled low instead of four. A bypass
  // that held the logic in reset with the pins high would stop the set and
  // the register accesses here.
  task automatic test_mode_resets();
    bit aborted;
    int closed_before;

    // switching with both pins high changes no reset
    @(posedge clk);
    #(ps(random_range(1, clk_ps - 1)));
    test_mode = 1'b1;
    reset_window = BYPASS_WINDOW;
    reg_read_check(ADDR_STATUS, ALL_BITS, {8'b0, 8'(expected_sets), 8'(expected_frame_errors), 8'b0},
                   "STATUS after test_mode was raised");

    // both resets hit a set and register traffic, then a set in test mode
    closed_before = stream_closed_checks;
    enable_set(1'b1, case_iterations, case_snapshots);
    traffic_stop = 1'b0;
    reg_hold_reset = 1'b1;
    fork
      stream_beats(0, case_beat_count - 1, aborted);
      background_reads();
      begin
        repeat (random_range(100, 300)) @(posedge clk);
        fork
          reset_clk_domain(0);
          begin
            #(ps(random_range(0, 2 * CFG_PERIOD_PS)));
            reset_cfg_domain(0);
          end
        join
        traffic_stop = 1'b1;
      end
    join
    check(stream_closed_checks > closed_before + RESET_CYCLES - BYPASS_WINDOW,
          "s_axis_tready checked in the test mode reset");
    check_after_clk_reset(1'b1);
    enable_set(1'b1, case_iterations, case_snapshots);
    run_loaded_case(0);
    $display("test mode: resets released at %0.3f and %0.3f ns, set reported %0d cycles after its last beat",
             clk_release_time, cfg_release_time, last_report_cycles);

    // Back to functional mode under both resets. The synchronizers sample
    // the pins in test mode too, so they hold the reset when they take over.
    fork
      reset_clk_domain(0);
      reset_cfg_domain(0);
      begin
        wait (!rst_n && !cfg_rst_n);
        repeat (2) @(posedge cfg_clk);
        test_mode = 1'b0;
        reset_window = RESET_WINDOW;
      end
    join
    check_after_clk_reset(1'b1);
    enable_set(1'b1, case_iterations, case_snapshots);
    run_loaded_case(0);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence and watchdog
  // ---------------------------------------------------------------------------

  initial begin
    realtime limit;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload":     limit = 200000.0;
      "cases":        limit = 900000.0;
      "regs":         limit = 400000.0;
      "framing":      limit = 250000.0;
      "reset_stream": limit = 300000.0;
      "reset_reg":    limit = 450000.0;
      "reset_both":   limit = 250000.0;
      default:        limit = 10000.0;
    endcase
    void'($value$plusargs("watchdog_ns=%f", limit));
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
        finish_run();
      end
    join_none
    #(ps(1));
    $display("test %s", test_name);
    power_up();
    case (test_name)
      "workload":     test_workload();
      "cases":        test_cases();
      "regs":         test_regs();
      "framing":      test_framing();
      "reset_stream": test_reset_stream();
      "reset_reg":    test_reset_reg();
      "reset_both":   test_reset_both();
      default:        fail({"unknown test '", test_name, "'"});
    endcase

    // every access was acknowledged exactly once
    repeat (20) @(posedge cfg_clk);
    check(acks_seen == accesses_done,
          $sformatf("%0d acknowledges for %0d completed accesses", acks_seen, accesses_done));
    check(expected_results.size() == 0, "no result left outstanding");
    check(write_acks > 0, "reg_rdata checked in the acknowledge cycle of writes");
    $display("%0d register accesses, %0d writes, %0d presented again after cfg_rst_n, %0d results, %0d rst_n and %0d cfg_rst_n pulses, %0.0f ns",
             accesses_done, write_acks, reg_lost, results_seen, clk_resets, cfg_resets, $realtime);
    finish_run();
  end

endmodule
