// -----------------------------------------------------------------------------
// xprop_tb.sv: unknown values at the outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam real CLK_PERIOD    = 0.941;
  localparam real CFG_PERIOD    = 4.0;
  localparam int  WATCH_CYCLES  = 400;
  localparam int  AFTER_READ    = 100;
  localparam int  REG_TIMEOUT   = 200;
  localparam int  REPORT_LIMIT  = 10;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  reg          clk           = 1'b0;
  reg          cfg_clk       = 1'b0;
  reg          rst_n         = 1'b0;
  reg          cfg_rst_n     = 1'b0;
  reg  [95:0]  s_axis_tdata  = 96'h0;
  reg          s_axis_tvalid = 1'b0;
  reg          s_axis_tlast  = 1'b0;
  wire         s_axis_tready;
  wire         res_valid;
  wire         res_chain;
  wire [7:0]   res_index;
  wire [95:0]  res_phase;
  wire [23:0]  res_gain;
  reg          reg_req       = 1'b0;
  reg          reg_write     = 1'b0;
  reg  [11:0]  reg_addr      = 12'h0;
  reg  [31:0]  reg_wdata     = 32'h0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [7:0]   scan_out;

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

  // ---------------------------------------------------------------------------
  // Output watch
  // ---------------------------------------------------------------------------

  // Each domain is judged from the edge that samples its reset pin high.
  bit     clk_watch   = 1'b0;
  bit     cfg_watch   = 1'b0;
  int     clk_samples = 0;
  int     cfg_samples = 0;
  int     unknowns    = 0;

  task automatic report(string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("X at %0.3f ns: %s = %s", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (clk_watch) begin
      clk_samples++;
      if ((^s_axis_tready) === 1'bx) report("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ((^res_valid) === 1'bx)     report("res_valid", $sformatf("%b", res_valid));
      if ((^res_chain) === 1'bx)     report("res_chain", $sformatf("%b", res_chain));
      if ((^res_index) === 1'bx)     report("res_index", $sformatf("%b", res_index));
      if ((^res_phase) === 1'bx)     report("res_phase", $sformatf("%h", res_phase));
      if ((^res_gain) === 1'bx)      report("res_gain", $sformatf("%h", res_gain));
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_watch) begin
      cfg_samples++;
      if ((^reg_ack) === 1'bx)   report("reg_ack", $sformatf("%b", reg_ack));
      if ((^reg_rdata) === 1'bx) report("reg_rdata", $sformatf("%h", reg_rdata));
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    int clk_reset;
    int cfg_reset;
    int waited;

    clk_reset = 48;
    cfg_reset = 8;
    void'($value$plusargs("clk_reset=%d", clk_reset));
    void'($value$plusargs("cfg_reset=%d", cfg_reset));
    $display("rst_n low for %0d clk cycles, cfg_rst_n low for %0d cfg_clk cycles", clk_reset, cfg_reset);

    // resets, held from time 0
    fork
      begin
        repeat (clk_reset) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        @(posedge clk);
        clk_watch = 1'b1;
      end
      begin
        repeat (cfg_reset) @(posedge cfg_clk);
        #0.5;
        cfg_rst_n = 1'b1;
        @(posedge cfg_clk);
        cfg_watch = 1'b1;
      end
    join

    repeat (WATCH_CYCLES) @(posedge clk);

    // one register read of CONTROL
    @(posedge cfg_clk);
    #1;
    reg_req  = 1'b1;
    reg_addr = 12'h000;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    $display("CONTROL read 0x%h after %0d cfg_clk cycles", reg_rdata, waited);
    @(posedge cfg_clk);
    #1;
    reg_req = 1'b0;
    repeat (AFTER_READ) @(posedge clk);

    $display("%0d clk samples, %0d cfg_clk samples, %0d unknown values", clk_samples, cfg_samples, unknowns);
    if (waited >= REG_TIMEOUT) begin
      $display("xprop: FAIL no reg_ack for the CONTROL read");
      $fatal(1);
    end else if (clk_samples == 0 || cfg_samples == 0) begin
      $display("xprop: FAIL nothing was sampled");
      $fatal(1);
    end else if (unknowns != 0) begin
      $display("xprop: FAIL x_samples %0d", unknowns);
      $fatal(1);
    end
    $display("xprop: PASS x_samples 0 over %0d clk and %0d cfg_clk cycles", clk_samples, cfg_samples);
    $finish;
  end

endmodule
