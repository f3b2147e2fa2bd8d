// -----------------------------------------------------------------------------
// reg_port.sv: register port, control registers and codebook access
// -----------------------------------------------------------------------------
module reg_port (
  input  logic         cfg_clk,
  input  logic         cfg_rst,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         clk,
  input  logic         rst,

  output logic         control_enable,
  output logic [3:0]   control_iterations,
  output logic [5:0]   control_snapshots,
  input  logic         status_busy,
  input  logic [7:0]   status_frame_errors,
  input  logic [7:0]   status_sets_done,
  input  logic [5:0]   shift_chain0,
  input  logic [5:0]   shift_chain1,

  output logic         cb_req,
  output logic         cb_write,
  output logic         cb_chain,
  output logic [7:0]   cb_addr,
  output logic [127:0] cb_wdata,
  input  logic         cb_grant,
  input  logic         cb_rvalid,
  input  logic [127:0] cb_rdata
);

  // ---------------------------------------------------------------------------
  // Bridge
  // ---------------------------------------------------------------------------

  logic        access_start;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  reg_bridge u_bridge (
    .cfg_clk      (cfg_clk),
    .cfg_rst      (cfg_rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst          (rst),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h001;
  localparam logic [11:0] ADDR_SHIFT   = 12'h002;

  logic       select_control;
  logic       select_status;
  logic       select_shift;
  logic       select_codebook;
  logic [1:0] quarter;

  assign select_control  = access_addr == ADDR_CONTROL;
  assign select_status   = access_addr == ADDR_STATUS;
  assign select_shift    = access_addr == ADDR_SHIFT;
  assign select_codebook = access_addr[11] ^ access_addr[10];
  assign quarter         = access_addr[1:0];

  // ---------------------------------------------------------------------------
  // Status inputs
  // ---------------------------------------------------------------------------

  logic       status_busy_q;
  logic [7:0] status_frame_errors_q;
  logic [7:0] status_sets_done_q;
  logic [5:0] shift_chain0_q;
  logic [5:0] shift_chain1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_busy_q         <= 1'b0;
      status_frame_errors_q <= '0;
      status_sets_done_q    <= '0;
      shift_chain0_q        <= '0;
      shift_chain1_q        <= '0;
    end else begin
      status_busy_q         <= status_busy;
      status_frame_errors_q <= status_frame_errors;
      status_sets_done_q    <= status_sets_done;
      shift_chain0_q        <= shift_chain0;
      shift_chain1_q        <= shift_chain1;
    end
  end

  // ---------------------------------------------------------------------------
  // CONTROL
  // ---------------------------------------------------------------------------

  logic register_access;

  assign register_access = access_start & !select_codebook;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_enable     <= 1'b0;
      control_iterations <= 4'd7;
      control_snapshots  <= 6'd63;
    end else if (register_access & access_write & select_control) begin
      control_enable     <= access_wdata[0];
      control_iterations <= access_wdata[11:8];
      control_snapshots  <= access_wdata[21:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Register read data
  // ---------------------------------------------------------------------------

  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    if (!access_write) begin
      if (select_control) begin
        register_rdata[0]     = control_enable;
        register_rdata[11:8]  = control_iterations;
        register_rdata[21:16] = control_snapshots;
      end
      if (select_status) begin
        register_rdata[0]     = status_busy_q;
        register_rdata[15:8]  = status_frame_errors_q;
        register_rdata[23:16] = status_sets_done_q;
      end
      if (select_shift) begin
        register_rdata[5:0]   = shift_chain0_q;
        register_rdata[13:8]  = shift_chain1_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Codebook access engine
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_WAIT,
    ENGINE_RETURN,
    ENGINE_WRITE
  } engine_state_t;

  engine_state_t engine_state;
  logic          codebook_start;
  logic          write_issued;
  logic [31:0]   codebook_rdata;

  assign codebook_start = access_start & select_codebook;
  assign write_issued   = (engine_state == ENGINE_WRITE) & cb_grant;

  // Read request, returned word, then for a write the merged word. The
  // default arm is the idle state.
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_state <= ENGINE_IDLE;
      cb_req       <= 1'b0;
      cb_write     <= 1'b0;
      cb_chain     <= 1'b0;
      cb_addr      <= '0;
    end else begin
      case (engine_state)
        ENGINE_READ: begin
          if (cb_grant) begin
            engine_state <= ENGINE_WAIT;
            cb_req       <= 1'b0;
          end
        end
        ENGINE_WAIT: begin
          if (cb_rvalid & access_write) begin
            engine_state <= ENGINE_WRITE;
            cb_req       <= 1'b1;
            cb_write     <= 1'b1;
          end else if (cb_rvalid) begin
            engine_state <= ENGINE_RETURN;
          end
        end
        ENGINE_RETURN: begin
          engine_state <= ENGINE_IDLE;
        end
        ENGINE_WRITE: begin
          if (cb_grant) begin
            engine_state <= ENGINE_IDLE;
            cb_req       <= 1'b0;
            cb_write     <= 1'b0;
          end
        end
        default: begin
          if (codebook_start) begin
            engine_state <= ENGINE_READ;
            cb_req       <= 1'b1;
            cb_write     <= 1'b0;
            cb_chain     <= access_addr[11];
            cb_addr      <= access_addr[9:2];
          end
        end
      endcase
    end
  end

  // Returned word, with the written quarter merged in
  always_ff @(posedge clk) begin
    if ((engine_state == ENGINE_WAIT) & cb_rvalid) begin
      for (int q = 0; q < 4; q++) begin
        if (access_write & (quarter == 2'(q))) begin
          cb_wdata[32*q +: 32] <= access_wdata;
        end else begin
          cb_wdata[32*q +: 32] <= cb_rdata[32*q +: 32];
        end
      end
    end
  end

  always_comb begin
    codebook_rdata = '0;
    for (int q = 0; q < 4; q++) begin
      if (quarter == 2'(q)) begin
        codebook_rdata = cb_wdata[32*q +: 32];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  assign access_done  = register_access | (engine_state == ENGINE_RETURN) | write_issued;
  assign access_rdata = (engine_state == ENGINE_RETURN) ? codebook_rdata : register_rdata;

endmodule
