// -----------------------------------------------------------------------------
// snapshot_rx.sv: snapshot stream receiver and double buffer
// -----------------------------------------------------------------------------
module snapshot_rx (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [95:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         accept_enable,
  output logic         buffer_valid,
  output logic [767:0] buffer_data,
  input  logic         buffer_release,
  output logic         snapshot_done,
  output logic [7:0]   frame_errors
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [95:0] port_data;
  logic        port_last;
  logic        port_valid;

  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic [96:0] skid_entry [2];
  logic        skid_head;
  logic        skid_tail;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;
  logic        beat_present;
  logic        beat_take;
  logic        beat_last;
  logic [95:0] beat_data;
  logic        dropping;
  logic        write_buffer;
  logic [1:0]  buffer_full;

  assign beat_present = (skid_count != 2'd0) | port_valid;
  assign beat_take    = beat_present & (dropping | !buffer_full[write_buffer]);
  assign skid_pop     = beat_take & (skid_count != 2'd0);
  assign skid_push    = port_valid & !(beat_take & (skid_count == 2'd0));

  // The oldest beat comes from the skid buffer, else straight from the port
  // register.
  always_comb begin
    if (skid_count != 2'd0) begin
      beat_last = skid_entry[skid_head][96];
      beat_data = skid_entry[skid_head][95:0];
    end else begin
      beat_last = port_last;
      beat_data = port_data;
    end
  end

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end
    if (skid_pop & !skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_entry[skid_tail] <= {port_last, port_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_tail <= !skid_tail;
      end
      if (skid_pop) begin
        skid_head <= !skid_head;
      end
    end
  end

  // Ready is raised only when the skid buffer can still hold every beat
  // that may arrive if the consumer stops now: those it holds, the one in
  // the port register and one more taken while ready is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= accept_enable & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & !s_axis_tready));
    end
  end

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  logic [2:0]  beat_index;
  logic        beat_final;
  logic        early_last;
  logic        missing_last;
  logic        beat_store;
  logic        snapshot_end;

  assign beat_final   = beat_index == 3'd7;
  assign early_last   = beat_last & !beat_final;
  assign missing_last = beat_final & !beat_last;
  assign beat_store   = beat_take & !dropping & !early_last & !missing_last;
  assign snapshot_end = beat_store & beat_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index   <= '0;
      dropping     <= 1'b0;
      write_buffer <= 1'b0;
      frame_errors <= '0;
    end else if (beat_take) begin
      if (dropping) begin
        if (beat_last) begin
          dropping <= 1'b0;
        end
      end else if (early_last) begin
        beat_index   <= '0;
        frame_errors <= frame_errors + 8'd1;
      end else if (missing_last) begin
        beat_index   <= '0;
        dropping     <= 1'b1;
        frame_errors <= frame_errors + 8'd1;
      end else begin
        beat_index <= beat_index + 3'd1;
        if (beat_final) begin
          write_buffer <= !write_buffer;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot buffers
  // ---------------------------------------------------------------------------

  logic [15:0] write_enable;
  logic [95:0] write_data;
  logic [1:0]  write_complete;
  logic        read_buffer;
  logic [95:0] slot_data [16];
  logic [15:0] slot_clk;
  logic        release_taken;

  assign release_taken = buffer_release & buffer_valid;

  // Write stage
  always_ff @(posedge clk) begin
    write_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable   <= '0;
      write_complete <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        write_enable[s] <= beat_store & ({write_buffer, beat_index} == 4'(s));
      end
      write_complete[0] <= snapshot_end & !write_buffer;
      write_complete[1] <= snapshot_end & write_buffer;
    end
  end

  // Slot s holds beat s mod 8 of buffer s / 8, one clock gate per slot
  for (genvar s = 0; s < 16; s++) begin : g_slot
    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[s])
    );

    logic [95:0] data;

    always_ff @(posedge slot_clk[s]) begin
      data <= write_data;
    end

    assign slot_data[s] = data;
  end

  // Full flags and presentation
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full   <= '0;
      read_buffer   <= 1'b0;
      snapshot_done <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_complete[b]) begin
          buffer_full[b] <= 1'b1;
        end else if (release_taken & (read_buffer == 1'(b))) begin
          buffer_full[b] <= 1'b0;
        end
      end
      if (release_taken) begin
        read_buffer <= !read_buffer;
      end
      snapshot_done <= |write_complete;
    end
  end

  assign buffer_valid = buffer_full[read_buffer];

  // One copy of the read select per element keeps the 768-bit output mux
  // off a single high-fanout net.
  (* keep *) logic [31:0] read_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
    end else if (release_taken) begin
      read_select <= {32{!read_buffer}};
    end
  end

  for (genvar element = 0; element < 32; element++) begin : g_present
    assign buffer_data[24*element +: 24] = read_select[element] ? slot_data[8 + element / 4][24*(element % 4) +: 24] : slot_data[element / 4][24*(element % 4) +: 24];
  end

endmodule
