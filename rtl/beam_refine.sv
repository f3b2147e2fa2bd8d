// -----------------------------------------------------------------------------
// beam_refine.sv: beam refinement engine top level
// -----------------------------------------------------------------------------

module beam_refine
  import beam_refine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [95:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic         res_valid,
  output logic         res_chain,
  output logic [7:0]   res_index,
  output logic [95:0]  res_phase,
  output logic [23:0]  res_gain,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic rst_core;
  logic rst_cfg;

  reset_sync u_reset_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  reset_sync u_reset_cfg (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (rst_cfg)
  );

  // One registered copy per unit
  (* keep *) logic             rst_reg_cfg;
  (* keep *) logic             rst_rx;
  (* keep *) logic             rst_reg;
  (* keep *) logic             rst_sequencer;
  (* keep *) logic             rst_vector;
  (* keep *) logic             rst_normalizer;
  (* keep *) logic             rst_quantizer;
  (* keep *) logic             rst_result;
  (* keep *) logic [1:0]       rst_codebook;
  (* keep *) logic [LANES-1:0] rst_lane;

  always_ff @(posedge cfg_clk) begin
    rst_reg_cfg <= rst_cfg;
  end

  always_ff @(posedge clk) begin
    rst_rx         <= rst_core;
    rst_reg        <= rst_core;
    rst_sequencer  <= rst_core;
    rst_vector     <= rst_core;
    rst_normalizer <= rst_core;
    rst_quantizer  <= rst_core;
    rst_result     <= rst_core;
    rst_codebook   <= {2{rst_core}};
    rst_lane       <= {LANES{rst_core}};
  end

  // ---------------------------------------------------------------------------
  // Snapshot receiver
  // ---------------------------------------------------------------------------

  logic                   accept_enable;
  logic                   buffer_valid;
  logic [SNAPSHOT_W-1:0]  buffer_data;
  logic                   buffer_release;
  logic                   snapshot_done;
  logic [7:0]             frame_errors;

  snapshot_rx u_snapshot_rx (
    .clk            (clk),
    .rst            (rst_rx),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .accept_enable  (accept_enable),
    .buffer_valid   (buffer_valid),
    .buffer_data    (buffer_data),
    .buffer_release (buffer_release),
    .snapshot_done  (snapshot_done),
    .frame_errors   (frame_errors)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  logic                      control_enable;
  logic [ITER_W-1:0]         control_iterations;
  logic [SNAP_COUNT_W-1:0]   control_snapshots;
  logic                      status_busy;
  logic [7:0]                status_sets_done;
  logic [SHIFT_W-1:0]        shift_chain0;
  logic [SHIFT_W-1:0]        shift_chain1;

  logic                      cb_req;
  logic                      cb_write;
  logic                      cb_chain;
  logic [CB_ADDR_W-1:0]      cb_addr;
  logic [CODEWORD_W-1:0]     cb_wdata;
  logic                      cb_grant;
  logic                      cb_rvalid;
  logic [CODEWORD_W-1:0]     cb_rdata;

  reg_port u_reg_port (
    .cfg_clk             (cfg_clk),
    .cfg_rst             (rst_reg_cfg),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .clk                 (clk),
    .rst                 (rst_reg),
    .control_enable      (control_enable),
    .control_iterations  (control_iterations),
    .control_snapshots   (control_snapshots),
    .status_busy         (status_busy),
    .status_frame_errors (frame_errors),
    .status_sets_done    (status_sets_done),
    .shift_chain0        (shift_chain0),
    .shift_chain1        (shift_chain1),
    .cb_req              (cb_req),
    .cb_write            (cb_write),
    .cb_chain            (cb_chain),
    .cb_addr             (cb_addr),
    .cb_wdata            (cb_wdata),
    .cb_grant            (cb_grant),
    .cb_rvalid           (cb_rvalid),
    .cb_rdata            (cb_rdata)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic                                vf_source;
  logic                                vf_chain;
  logic [ELEM_W-1:0]                   vf_column;
  logic [1:0]                          vf_group;
  logic                                vf_init;
  logic                                vf_init_chain;
  logic [ELEM_W-1:0]                   vf_init_index;
  logic [TAKE_COPIES-1:0]              norm_take;
  logic                                norm_chain;
  logic                                norm_last;
  logic [CHAINS-1:0]                   norm_done;

  logic [LANES-1:0]                    lane_cmd_valid;
  logic [LANES-1:0][2:0]               lane_cmd_mode;
  logic [LANES-1:0][BANK_ADDR_W-1:0]   lane_cmd_addr;
  logic [LANES-1:0]                    lane_cmd_first;
  logic [LANES-1:0]                    lane_cmd_clear;
  logic [LANES-1:0]                    lane_cmd_last;
  logic [LANES-1:0]                    lane_cmd_diag;
  logic [LANES-1:0][ELEM_W-1:0]        lane_cmd_elem;
  logic [LANES-1:0][PHASE_W-1:0]       lane_cmd_phase;
  logic [LANES-1:0][SHIFT_W-1:0]       lane_shift;
  logic [LANES-1:0]                    lane_cw_load;
  logic [LANES-1:0]                    lane_cw_swap;
  logic [LANES-1:0]                    lane_diag_valid;
  logic [LANES-1:0][COV_W-1:0]         lane_diag_value;
  logic [LANES-1:0]                    lane_res_valid;
  logic [LANES-1:0][RESULT_W-1:0]      lane_res_data;
  logic [LANES-1:0][CODEWORD_W-1:0]    lane_res_codeword;
  logic [LANES-1:0][COMPLEX_W-1:0]     lane_bcast;
  logic [LANES-1:0][2*SAMPLE_W-1:0]    lane_cov_a;

  logic [CHAINS-1:0]                   seq_cb_read;
  logic [CB_ADDR_W-1:0]                seq_cb_addr;

  logic                                corr_start;
  logic                                corr_chain;
  logic [CW_COPIES-1:0]                cw_chain;
  logic                                search_start;
  logic                                corr_done;
  logic                                step_done;
  logic                                search_more;
  logic [PHASES_W-1:0]                 search_phase;

  sequencer u_sequencer (
    .clk                (clk),
    .rst                (rst_sequencer),
    .control_enable     (control_enable),
    .control_iterations (control_iterations),
    .control_snapshots  (control_snapshots),
    .status_busy        (status_busy),
    .status_sets_done   (status_sets_done),
    .shift_chain0       (shift_chain0),
    .shift_chain1       (shift_chain1),
    .accept_enable      (accept_enable),
    .buffer_valid       (buffer_valid),
    .buffer_release     (buffer_release),
    .snapshot_done      (snapshot_done),
    .vf_source          (vf_source),
    .vf_chain           (vf_chain),
    .vf_column          (vf_column),
    .vf_group           (vf_group),
    .vf_init            (vf_init),
    .vf_init_chain      (vf_init_chain),
    .vf_init_index      (vf_init_index),
    .norm_take          (norm_take),
    .norm_chain         (norm_chain),
    .norm_last          (norm_last),
    .norm_done          (norm_done),
    .lane_cmd_valid     (lane_cmd_valid),
    .lane_cmd_mode      (lane_cmd_mode),
    .lane_cmd_addr      (lane_cmd_addr),
    .lane_cmd_first     (lane_cmd_first),
    .lane_cmd_clear     (lane_cmd_clear),
    .lane_cmd_last      (lane_cmd_last),
    .lane_cmd_diag      (lane_cmd_diag),
    .lane_cmd_elem      (lane_cmd_elem),
    .lane_cmd_phase     (lane_cmd_phase),
    .lane_shift         (lane_shift),
    .lane_cw_load       (lane_cw_load),
    .lane_cw_swap       (lane_cw_swap),
    .lane_diag_valid    (lane_diag_valid),
    .lane_diag_value    (lane_diag_value),
    .cb_read            (seq_cb_read),
    .cb_read_addr       (seq_cb_addr),
    .corr_start         (corr_start),
    .corr_chain         (corr_chain),
    .cw_chain           (cw_chain),
    .search_start       (search_start),
    .corr_done          (corr_done),
    .step_done          (step_done),
    .search_more        (search_more),
    .search_phase       (search_phase)
  );

  // ---------------------------------------------------------------------------
  // Codebooks and their arbitration
  // ---------------------------------------------------------------------------

  // The sequencer's reads come first. A register port request goes to the
  // macro in any cycle that the sequencer leaves free, and its grant is that
  // cycle.
  logic [CHAINS-1:0]                  cb_enable;
  logic [CHAINS-1:0]                  cb_write_enable;
  logic [CHAINS-1:0][CB_ADDR_W-1:0]   cb_macro_addr;
  logic [CHAINS-1:0][CODEWORD_W-1:0]  cb_macro_rdata;
  logic [CB_LAT-1:0]                  port_read_line;
  logic [CB_LAT-1:0]                  port_chain_line;
  logic [CODEWORD_W-1:0]              codeword_data;

  assign cb_grant = cb_req & ~seq_cb_read[cb_chain];

  for (genvar k = 0; k < CHAINS; k++) begin : g_codebook
    logic port_access;

    assign port_access        = cb_grant & (cb_chain == 1'(k));
    assign cb_enable[k]       = seq_cb_read[k] | port_access;
    assign cb_write_enable[k] = port_access & cb_write;
    assign cb_macro_addr[k]   = seq_cb_read[k] ? seq_cb_addr : cb_addr;

    codebook u_codebook (
      .clk        (clk),
      .rst        (rst_codebook[k]),
      .enable     (cb_enable[k]),
      .write      (cb_write_enable[k]),
      .address    (cb_macro_addr[k]),
      .write_data (cb_wdata),
      .read_data  (cb_macro_rdata[k])
    );
  end

  // Read data returns to the register port after the wrapper's latency
  always_ff @(posedge clk) begin
    if (rst_reg) begin
      port_read_line <= '0;
    end else begin
      port_read_line <= {port_read_line[CB_LAT-2:0], cb_grant & ~cb_write};
    end
    port_chain_line <= {port_chain_line[CB_LAT-2:0], cb_chain};
  end

  assign cb_rvalid     = port_read_line[CB_LAT-1];
  assign cb_rdata      = cb_macro_rdata[port_chain_line[CB_LAT-1]];

  // Each slice of the codeword bus has its own copy of the chain select
  for (genvar k = 0; k < CW_COPIES; k++) begin : g_codeword_slice
    assign codeword_data[k*CW_SLICE_W +: CW_SLICE_W] =
      cw_chain[k] ? cb_macro_rdata[1][k*CW_SLICE_W +: CW_SLICE_W]
                  : cb_macro_rdata[0][k*CW_SLICE_W +: CW_SLICE_W];
  end

  // ---------------------------------------------------------------------------
  // Vector file
  // ---------------------------------------------------------------------------

  logic                     norm_write;
  logic                     norm_write_chain;
  logic [ELEM_W-1:0]        norm_write_index;
  logic [2*COMPLEX_W-1:0]   norm_write_data;

  vector_file u_vector_file (
    .clk          (clk),
    .rst          (rst_vector),
    .source       (vf_source),
    .chain        (vf_chain),
    .column       (vf_column),
    .group        (vf_group),
    .snapshot     (buffer_data),
    .init         (vf_init),
    .init_chain   (vf_init_chain),
    .init_index   (vf_init_index),
    .write        (norm_write),
    .write_chain  (norm_write_chain),
    .write_index  (norm_write_index),
    .write_data   (norm_write_data),
    .bcast        (lane_bcast),
    .cov_a        (lane_cov_a)
  );

  // ---------------------------------------------------------------------------
  // Lanes and covariance banks
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                    bank_ren;
    logic [BANK_ADDR_W-1:0]  bank_raddr;
    logic [2*COV_W-1:0]      bank_rdata;
    logic                    bank_wen;
    logic [BANK_ADDR_W-1:0]  bank_waddr;
    logic [2*COV_W-1:0]      bank_wdata;

    mac_lane #(
      .LANE (l)
    ) u_lane (
      .clk             (clk),
      .rst             (rst_lane[l]),
      .check_enable    (rst_n),
      .cmd_valid       (lane_cmd_valid[l]),
      .cmd_mode        (lane_cmd_mode[l]),
      .cmd_addr        (lane_cmd_addr[l]),
      .cmd_first       (lane_cmd_first[l]),
      .cmd_clear       (lane_cmd_clear[l]),
      .cmd_last        (lane_cmd_last[l]),
      .cmd_diag        (lane_cmd_diag[l]),
      .cmd_elem        (lane_cmd_elem[l]),
      .cmd_phase       (lane_cmd_phase[l]),
      .shift           (lane_shift[l]),
      .bcast           (lane_bcast[l]),
      .cov_a           (lane_cov_a[l]),
      .cw_load         (lane_cw_load[l]),
      .cw_data         (codeword_data),
      .cw_swap         (lane_cw_swap[l]),
      .res_valid       (lane_res_valid[l]),
      .res_data        (lane_res_data[l]),
      .res_codeword    (lane_res_codeword[l]),
      .diag_valid      (lane_diag_valid[l]),
      .diag_value      (lane_diag_value[l]),
      .bank_ren        (bank_ren),
      .bank_raddr      (bank_raddr),
      .bank_rdata      (bank_rdata),
      .bank_wen        (bank_wen),
      .bank_waddr      (bank_waddr),
      .bank_wdata      (bank_wdata)
    );

    cov_bank u_bank (
      .clk   (clk),
      .ren   (bank_ren),
      .raddr (bank_raddr),
      .rdata (bank_rdata),
      .wen   (bank_wen),
      .waddr (bank_waddr),
      .wdata (bank_wdata)
    );
  end

  // ---------------------------------------------------------------------------
  // Normalizer
  // ---------------------------------------------------------------------------

  normalizer u_normalizer (
    .clk          (clk),
    .rst          (rst_normalizer),
    .check_enable (rst_n),
    .lane_valid   (norm_take),
    .lane_chain   (norm_chain),
    .lane_last    (norm_last),
    .lane_data    (lane_res_data),
    .write        (norm_write),
    .write_chain  (norm_write_chain),
    .write_index  (norm_write_index),
    .write_data   (norm_write_data),
    .done         (norm_done)
  );

  // ---------------------------------------------------------------------------
  // Quantizer and results
  // ---------------------------------------------------------------------------

  logic                   result_valid;
  logic                   result_chain;
  logic [INDEX_W-1:0]     result_index;
  logic [PHASES_W-1:0]    result_phase;
  logic [GAIN_W-1:0]      result_gain;

  quantizer u_quantizer (
    .clk               (clk),
    .rst               (rst_quantizer),
    .corr_start        (corr_start),
    .corr_chain        (corr_chain),
    .search_start      (search_start),
    .corr_done         (corr_done),
    .step_done         (step_done),
    .search_more       (search_more),
    .search_phase      (search_phase),
    .lane_res_valid    (lane_res_valid[0]),
    .lane_res_data     (lane_res_data),
    .lane_res_codeword (lane_res_codeword),
    .result_valid      (result_valid),
    .result_chain      (result_chain),
    .result_index      (result_index),
    .result_phase      (result_phase),
    .result_gain       (result_gain)
  );

  result_port u_result_port (
    .clk          (clk),
    .rst          (rst_result),
    .result_valid (result_valid),
    .result_chain (result_chain),
    .result_index (result_index),
    .result_phase (result_phase),
    .result_gain  (result_gain),
    .res_valid    (res_valid),
    .res_chain    (res_chain),
    .res_index    (res_index),
    .res_phase    (res_phase),
    .res_gain     (res_gain)
  );

endmodule
