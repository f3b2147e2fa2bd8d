// -----------------------------------------------------------------------------
// reg_bridge.sv: register request handshake from cfg_clk to clk
// -----------------------------------------------------------------------------
module reg_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst,
  output logic        access_start,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // ---------------------------------------------------------------------------
  // cfg_clk side
  // ---------------------------------------------------------------------------

  logic        port_req;
  logic        port_write;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;
  logic        request_level;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_level;
  logic        ack_seen;
  logic        accept;
  logic        acknowledge;
  logic [31:0] transfer_rdata;

  // Port registers
  always_ff @(posedge cfg_clk) begin
    port_req   <= reg_req;
    port_write <= reg_write;
    port_addr  <= reg_addr;
    port_wdata <= reg_wdata;
  end

  sync_bit u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // A request is taken only once the previous acknowledge level has fallen.
  // ack_seen is still high in the cycle after reg_ack, so the sample taken
  // in the acknowledge cycle is never taken as a new request.
  assign accept      = port_req & !request_level & !ack_seen;
  assign acknowledge = request_level & ack_seen;

  // Request level and acknowledge
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      reg_ack <= acknowledge;
      if (acknowledge) begin
        reg_rdata <= transfer_rdata;
      end else begin
        reg_rdata <= '0;
      end
      if (accept) begin
        request_level <= 1'b1;
      end else if (acknowledge) begin
        request_level <= 1'b0;
      end
    end
  end

  // Held request fields carry no reset: the clk side may still copy them
  // while the cfg_clk side is in reset.
  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      hold_write <= port_write;
      hold_addr  <= port_addr;
      hold_wdata <= port_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // clk side
  // ---------------------------------------------------------------------------

  logic request_seen;
  logic busy;
  logic abandoned;
  logic start;

  sync_bit u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
  );

  assign start = request_seen & !ack_level & !busy;

  // Field copy
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= hold_write;
      access_addr  <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // Access tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      access_start <= 1'b0;
      busy         <= 1'b0;
      abandoned    <= 1'b0;
    end else begin
      access_start <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (start) begin
        abandoned <= 1'b0;
      end else if (busy & !request_seen) begin
        abandoned <= 1'b1;
      end
    end
  end

  // The acknowledge level and read data ignore rst. During reset the level
  // can only fall, so an access finished before the reset keeps its
  // acknowledge and an unfinished one runs again afterwards. An access whose
  // request level fell meanwhile (cfg_rst) completes without raising it.
  always_ff @(posedge clk) begin
    if (access_done & !rst) begin
      ack_level <= request_seen & !abandoned;
    end else begin
      ack_level <= ack_level & request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (access_done) begin
      transfer_rdata <= access_rdata;
    end
  end

endmodule
