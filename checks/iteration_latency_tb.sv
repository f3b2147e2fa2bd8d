// -----------------------------------------------------------------------------
// iteration_latency_tb.sv: power iteration latency measurement
// -----------------------------------------------------------------------------

module iteration_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import beam_refine_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam realtime CLK_PERIOD     = 0.941;
  localparam realtime CFG_PERIOD     = 4.0;
  localparam int      RESET_CYCLES   = 48;
  localparam int      CFG_RESET      = 8;
  localparam int      MAX_BEATS      = 4096;
  localparam int      REG_TIMEOUT    = 200;
  localparam longint  WATCHDOG       = 400000;
  localparam int      DEFAULT_LIMIT  = 112;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         clk           = 1'b0;
  logic         cfg_clk       = 1'b0;
  logic         rst_n         = 1'b0;
  logic         cfg_rst_n     = 1'b0;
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
    .test_mode     (1'b0),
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

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.313;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  task automatic finish_fail(string message);
    $display("iteration_latency: FAIL %s", message);
    $fatal(1, "iteration latency check failed");
  endtask

  initial begin
    wait (cycle == WATCHDOG);
    finish_fail($sformatf("no verdict within %0d clk cycles", WATCHDOG));
  end

  // ---------------------------------------------------------------------------
  // Iteration probes
  // ---------------------------------------------------------------------------

  // An iteration's first bank read is the read of address chain * 64 (row
  // group 0, column 0) in iteration mode. The vector registers take a write
  // at the end of the cycle in which the vector file sees it.
  logic [LANES-1:0] iter_read;
  logic [LANES-1:0] iter_read_first;
  logic [LANES-1:0] iter_read_chain;

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    assign iter_read[l]       = dut.g_lane[l].u_lane.bank_ren & dut.g_lane[l].u_lane.in_iter;
    assign iter_read_first[l] = iter_read[l] & (dut.g_lane[l].u_lane.bank_raddr[5:0] == 6'd0);
    assign iter_read_chain[l] = dut.g_lane[l].u_lane.bank_raddr[6];
  end

  logic                vector_write;
  logic                vector_write_chain;
  logic [CHAINS-1:0]   iteration_done;

  assign vector_write       = dut.u_vector_file.write;
  assign vector_write_chain = dut.u_vector_file.write_chain;
  assign iteration_done     = dut.u_normalizer.done;

  longint read_cycle  [CHAINS];
  longint write_cycle [CHAINS];
  bit     open        [CHAINS];
  int     measured    = 0;
  int     worst       = 0;
  int     problems    = 0;

  initial begin
    foreach (open[c]) begin
      open[c] = 1'b0;
      write_cycle[c] = -1;
    end
  end

  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (iter_read_first[l] && !open[iter_read_chain[l]]) begin
        open[iter_read_chain[l]] = 1'b1;
        read_cycle[iter_read_chain[l]] = cycle;
        write_cycle[iter_read_chain[l]] = -1;
      end
    end

    if (vector_write && open[vector_write_chain]) begin
      write_cycle[vector_write_chain] = cycle;
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (iteration_done[c] && open[c]) begin
        open[c] = 1'b0;
        if (write_cycle[c] < 0) begin
          problems++;
          $display("chain %0d iteration from cycle %0d: no vector write", c, read_cycle[c]);
        end else begin
          int latency;
          latency = int'(write_cycle[c] - read_cycle[c] + 1);
          measured++;
          if (latency > worst) begin
            worst = latency;
          end
          $display("chain %0d iteration %0d: first read cycle %0d, last write cycle %0d, %0d cycles",
                   c, (measured + 1) / 2, read_cycle[c], write_cycle[c], latency);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  string        case_name;
  string        folder;
  logic [31:0]  file_config   [0:4];
  logic [99:0]  beats         [0:MAX_BEATS];
  logic [131:0] codebook_file [0:256];
  logic [127:0] codebook      [0:1][0:255];
  logic [139:0] expected      [0:2];
  int           snapshots;
  int           iterations;
  int           beat_count;
  int           result_count;

  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    foreach (file_config[i]) begin
      file_config[i] = '1;
    end
    if (!readable({folder, "config.hex"})) begin
      finish_fail({"cannot read ", folder, "config.hex"});
    end
    $readmemh({folder, "config.hex"}, file_config);
    if (file_config[3] === '1 || file_config[4] !== '1) begin
      finish_fail({folder, "config.hex must have 4 lines"});
    end
    snapshots    = int'(file_config[0]);
    iterations   = int'(file_config[1]);
    beat_count   = int'(file_config[2]);
    result_count = int'(file_config[3]);
    if (snapshots < 1 || snapshots > 64 || iterations < 1 || iterations > 16
        || beat_count < 1 || beat_count >= MAX_BEATS || result_count != 2) begin
      finish_fail({folder, "config.hex out of range or the case reports no results"});
    end

    foreach (beats[i]) begin
      beats[i] = '1;
    end
    if (!readable({folder, "beats.hex"})) begin
      finish_fail({"cannot read ", folder, "beats.hex"});
    end
    $readmemh({folder, "beats.hex"}, beats);
    for (int i = 0; i < beat_count; i++) begin
      if (beats[i][99:97] !== 3'b000) begin
        finish_fail($sformatf("%sbeats.hex line %0d malformed", folder, i + 1));
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      string path;
      path = $sformatf("%scodebook%0d.hex", folder, chain);
      foreach (codebook_file[i]) begin
        codebook_file[i] = {4'hF, 128'h0};
      end
      if (!readable(path)) begin
        finish_fail({"cannot read ", path});
      end
      $readmemh(path, codebook_file);
      for (int word = 0; word < CODEWORDS; word++) begin
        if (codebook_file[word][131:128] !== 4'h0) begin
          finish_fail($sformatf("%s line %0d malformed", path, word + 1));
        end
        codebook[chain][word] = codebook_file[word][127:0];
      end
    end

    foreach (expected[i]) begin
      expected[i] = '1;
    end
    if (!readable({folder, "expect.hex"})) begin
      finish_fail({"cannot read ", folder, "expect.hex"});
    end
    $readmemh({folder, "expect.hex"}, expected);
    if (expected[1][139:129] !== '0 || expected[2] !== '1) begin
      finish_fail({folder, "expect.hex must have 2 lines"});
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(posedge cfg_clk);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        finish_fail($sformatf("no reg_ack for address 0x%03h", address));
      end
    end while (!reg_ack);
    @(posedge cfg_clk);
    #1;
    reg_req = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Stream
  // ---------------------------------------------------------------------------

  task automatic send_beat(logic [99:0] beat);
    @(posedge clk);
    #0.1;
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = beat[95:0];
    s_axis_tlast  = beat[96];
    do begin
      @(negedge clk);
    end while (!s_axis_tready);
    @(posedge clk);
    #0.1;
    s_axis_tvalid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int results_seen = 0;
  int mismatches   = 0;

  always @(negedge clk) begin
    if (res_valid && rst_n) begin
      if (results_seen < 2 && {res_chain, res_index, res_gain, res_phase} !== expected[results_seen][128:0]) begin
        mismatches++;
        $display("result %0d differs from %sexpect.hex", results_seen, folder);
      end
      results_seen++;
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    int limit;
    logic [31:0] control;

    case_name = "snap5_it16";
    void'($value$plusargs("case=%s", case_name));
    limit = DEFAULT_LIMIT;
    void'($value$plusargs("limit=%d", limit));
    folder = {"tests/cases/", case_name, "/"};
    load_case();

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET) @(posedge cfg_clk);
        #0.5;
        cfg_rst_n = 1'b1;
      end
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int word = 0; word < CODEWORDS; word++) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          reg_access(1'b1, 12'(12'h400 * (chain + 1) + 4 * word + quarter), codebook[chain][word][32*quarter +: 32]);
        end
      end
    end

    control        = '0;
    control[0]     = 1'b1;
    control[11:8]  = 4'(iterations - 1);
    control[21:16] = 6'(snapshots - 1);
    reg_access(1'b1, ADDR_CONTROL, control);

    for (int i = 0; i < beat_count; i++) begin
      send_beat(beats[i]);
    end

    wait (results_seen >= 2);
    repeat (20) @(posedge clk);

    $display("case %s: %0d iterations per chain, %0d measured, %0d results, %0d mismatches",
             case_name, iterations, measured, results_seen, mismatches);
    $display("maximum iteration latency %0d cycles (limit %0d)", worst, limit);
    $display("FIGURE iteration_cycles %0d", worst);
    if (measured == 0) begin
      finish_fail("no iteration was measured");
    end else if (measured != 2 * iterations || problems != 0) begin
      finish_fail($sformatf("measured %0d iterations, expected %0d", measured, 2 * iterations));
    end else if (mismatches != 0 || results_seen != 2) begin
      finish_fail("the case did not give its expected results");
    end else if (worst > limit) begin
      finish_fail($sformatf("iteration_cycles %0d > %0d", worst, limit));
    end
    $display("iteration_latency: PASS iteration_cycles %0d <= %0d", worst, limit);
    $finish;
  end

endmodule
