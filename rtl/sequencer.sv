// -----------------------------------------------------------------------------
// sequencer.sv: phase control and lane command issue
// -----------------------------------------------------------------------------

module sequencer
  import beam_refine_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // Register port
  input  logic                                control_enable,
  input  logic [ITER_W-1:0]                   control_iterations,
  input  logic [SNAP_COUNT_W-1:0]             control_snapshots,
  output logic                                status_busy,
  output logic [7:0]                          status_sets_done,
  output logic [SHIFT_W-1:0]                  shift_chain0,
  output logic [SHIFT_W-1:0]                  shift_chain1,

  // Snapshot receiver
  output logic                                accept_enable,
  input  logic                                buffer_valid,
  output logic                                buffer_release,
  input  logic                                snapshot_done,

  // Vector file
  output logic                                vf_source,
  output logic                                vf_chain,
  output logic [ELEM_W-1:0]                   vf_column,
  output logic [1:0]                          vf_group,
  output logic                                vf_init,
  output logic                                vf_init_chain,
  output logic [ELEM_W-1:0]                   vf_init_index,

  // Normalizer, with one copy of the take strobe per slice of its
  // narrowed results
  output logic [TAKE_COPIES-1:0]              norm_take,
  output logic                                norm_chain,
  output logic                                norm_last,
  input  logic [CHAINS-1:0]                   norm_done,

  // Lanes, one registered copy each
  output logic [LANES-1:0]                    lane_cmd_valid,
  output logic [LANES-1:0][2:0]               lane_cmd_mode,
  output logic [LANES-1:0][BANK_ADDR_W-1:0]   lane_cmd_addr,
  output logic [LANES-1:0]                    lane_cmd_first,
  output logic [LANES-1:0]                    lane_cmd_clear,
  output logic [LANES-1:0]                    lane_cmd_last,
  output logic [LANES-1:0]                    lane_cmd_diag,
  output logic [LANES-1:0][ELEM_W-1:0]        lane_cmd_elem,
  output logic [LANES-1:0][PHASE_W-1:0]       lane_cmd_phase,
  output logic [LANES-1:0][SHIFT_W-1:0]       lane_shift,
  output logic [LANES-1:0]                    lane_cw_load,
  output logic [LANES-1:0]                    lane_cw_swap,
  input  logic [LANES-1:0]                    lane_diag_valid,
  input  logic [LANES-1:0][COV_W-1:0]         lane_diag_value,

  // Codebooks
  output logic [CHAINS-1:0]                   cb_read,
  output logic [CB_ADDR_W-1:0]                cb_read_addr,

  // Quantizer
  output logic                                corr_start,
  output logic                                corr_chain,
  output logic [CW_COPIES-1:0]                cw_chain,
  output logic                                search_start,
  input  logic                                corr_done,
  input  logic                                step_done,
  input  logic                                search_more,
  input  logic [PHASES_W-1:0]                 search_phase
);

  // ---------------------------------------------------------------------------
  // Schedule offsets
  // ---------------------------------------------------------------------------

  // Codeword 4m + l is read at corr_time 16m + 4l. A lane swaps its next
  // codeword in with the last element of the previous group, which must come
  // after lane 3's load of its group and before lane 0's load of the group
  // after it.
  localparam int CORR_ISSUE_OFFSET = 14 + CB_LAT - VF_LAT;
  localparam int CORR_CYCLES       = CORR_ISSUE_OFFSET + 16 * (CODEWORDS / LANES);
  localparam int CMD_DELAY         = VF_LAT - 1;
  localparam int LOAD_DELAY        = CB_LAT - 1;
  localparam int TAG_DELAY         = VF_LAT + LANE_RES_LAT;

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_ACCUMULATE,
    PHASE_SHIFT,
    PHASE_START,
    PHASE_ITERATE,
    PHASE_DRAIN,
    PHASE_CORRELATE,
    PHASE_CORR_WAIT,
    PHASE_SEARCH,
    PHASE_STEP_WAIT,
    PHASE_CLOSE
  } phase_t;

  phase_t                   phase;
  logic                     set_open;
  logic [SNAP_COUNT_W:0]    set_count;
  logic [ITER_W-1:0]        set_iterations;
  logic [SNAP_COUNT_W:0]    received_count;
  logic [SNAP_COUNT_W:0]    issued_count;
  logic [SNAP_COUNT_W:0]    diag_count;
  logic [6:0]               position;
  logic                     chain;
  logic [ITER_W:0]          iteration;
  logic [CHAINS-1:0]        vector_ready;
  logic [10:0]              corr_time;
  logic                     start_step;
  logic                     set_start;

  // ---------------------------------------------------------------------------
  // Snapshot set
  // ---------------------------------------------------------------------------

  // The set opens with the first snapshot received while idle, which is when
  // the CONTROL counts are copied.
  assign set_start = snapshot_done & ~set_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_open         <= 1'b0;
      set_count        <= '0;
      set_iterations   <= '0;
      received_count   <= '0;
      status_sets_done <= '0;
    end else begin
      if (set_start) begin
        set_open       <= 1'b1;
        set_count      <= {1'b0, control_snapshots} + 7'd1;
        set_iterations <= control_iterations;
        received_count <= 7'd1;
      end else if (snapshot_done) begin
        received_count <= received_count + 7'd1;
      end

      if (phase == PHASE_CLOSE) begin
        set_open         <= 1'b0;
        status_sets_done <= status_sets_done + 8'd1;
      end
    end
  end

  // Accepting stops as soon as the last snapshot of the set is reported.
  always_comb begin
    if (!set_open) begin
      accept_enable = control_enable & ~(snapshot_done & (control_snapshots == '0));
    end else begin
      accept_enable = (received_count + 7'(snapshot_done)) < set_count;
    end
  end

  assign status_busy = set_open;

  // ---------------------------------------------------------------------------
  // Snapshot buffers
  // ---------------------------------------------------------------------------

  // The receiver shows the next buffer only in the cycle after a release, so
  // while a release is on its way the count of full buffers decides whether
  // the next snapshot can start without a gap.
  logic                    buffer_ready;
  logic [1:0]              full_count;
  logic [1:0]              full_now;
  logic                    release_now;
  logic [VF_READ_LAT-1:0]  release_line;

  assign full_now     = full_count + 2'(snapshot_done);
  assign buffer_ready = (release_now | (|release_line)) ? (full_now == 2'd2) : buffer_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      full_count <= '0;
    end else begin
      full_count <= full_now - 2'(buffer_release);
    end
  end

  // ---------------------------------------------------------------------------
  // Issue stage
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                  valid;
    logic [2:0]            mode;
    logic                  chain;
    logic [1:0]            group;
    logic [ELEM_W-1:0]     column;
    logic                  first;
    logic                  clear;
    logic                  last;
    logic                  swap;
    logic [PHASE_W-1:0]    phase;
  } command_t;

  command_t    issue;
  command_t    issue_next;
  logic        acc_advance;
  logic        iter_go;
  logic        corr_issue;
  logic        corr_read;
  logic [3:0]  corr_slot;
  logic [3:0]  corr_swap_slot;
  logic [9:0]  read_slot;
  logic        corr_active;
  logic        iter_active;

  assign acc_advance    = (phase == PHASE_ACCUMULATE) & (issued_count != set_count)
                        & ((position != 7'd0) | buffer_ready);
  assign iter_go        = iter_active & ((position != 7'd0) | vector_ready[chain]);
  assign corr_slot      = 4'(corr_time - 11'(CORR_ISSUE_OFFSET));
  assign corr_swap_slot = 4'(corr_time - 11'(CORR_ISSUE_OFFSET - 1));
  assign corr_issue     = corr_active & (corr_time >= 11'(CORR_ISSUE_OFFSET))
                        & (corr_time < 11'(CORR_ISSUE_OFFSET + 1024));
  assign read_slot      = corr_time[9:0];
  assign corr_read      = corr_active & (corr_time < 11'd1024) & (read_slot[1:0] == 2'd0);

  // The search phase is selected by a one-hot copy of the element bits of
  // position, decoded from its next value, so that no register of the
  // select drives more than 24 loads.
  logic [6:0]         position_next;
  logic [PHASE_W-1:0] search_element_phase;
  (* keep *) logic [15:0] search_element;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_element <= 16'd1;
    end else begin
      search_element <= 16'd1 << position_next[4:1];
    end
  end

  always_comb begin
    search_element_phase = '0;
    for (int e = 0; e < 16; e++) begin
      search_element_phase = search_element_phase
                           | (search_element[e] ? search_phase[PHASE_W*e +: PHASE_W] : '0);
    end
  end

  always_comb begin
    issue_next = '0;
    case (phase)
      PHASE_ACCUMULATE: begin
        issue_next.valid  = acc_advance;
        issue_next.mode   = MODE_COV;
        issue_next.chain  = position[6];
        issue_next.group  = position[5:4];
        issue_next.column = position[3:0];
        issue_next.first  = issued_count == '0;
      end
      PHASE_ITERATE: begin
        issue_next.valid  = iter_go;
        issue_next.mode   = MODE_ITER;
        issue_next.chain  = chain;
        issue_next.group  = position[5:4];
        issue_next.column = position[3:0];
        issue_next.clear  = position[3:0] == 4'd0;
        issue_next.last   = position[3:0] == 4'd15;
      end
      PHASE_CORRELATE: begin
        issue_next.valid  = corr_issue;
        issue_next.mode   = MODE_CORR;
        issue_next.chain  = chain;
        issue_next.column = corr_slot;
        issue_next.clear  = corr_slot == 4'd0;
        issue_next.last   = corr_slot == 4'd15;
        issue_next.swap   = (corr_swap_slot == 4'd0) & (corr_time >= 11'(CORR_ISSUE_OFFSET - 1))
                          & (corr_time < 11'(CORR_CYCLES - 16));
      end
      PHASE_SEARCH: begin
        issue_next.valid  = ~position[0];
        issue_next.mode   = MODE_SRCH;
        issue_next.chain  = chain;
        issue_next.column = position[4:1];
        issue_next.clear  = 1'b1;
        issue_next.last   = 1'b1;
        issue_next.phase  = search_element_phase;
      end
      default: begin
        issue_next = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= '0;
    end else begin
      issue <= issue_next;
    end
  end

  // Vector file select
  assign vf_source = (issue.mode == MODE_COV) ? SOURCE_SNAPSHOT : SOURCE_VECTOR;
  assign vf_chain  = issue.chain;
  assign vf_column = issue.column;
  assign vf_group  = issue.group;

  // Release after the vector file's last read of the buffer
  assign release_now = issue.valid & (issue.mode == MODE_COV) & issue.chain & (&issue.group) & (&issue.column);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_line <= '0;
    end else begin
      release_line[0] <= release_now;
      for (int d = 1; d < VF_READ_LAT; d++) begin
        release_line[d] <= release_line[d-1];
      end
    end
  end

  assign buffer_release = release_line[VF_READ_LAT-1];

  // ---------------------------------------------------------------------------
  // Command delay and per-lane copies
  // ---------------------------------------------------------------------------

  command_t  command_line [CMD_DELAY];
  command_t  command;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < CMD_DELAY; d++) begin
        command_line[d] <= '0;
      end
    end else begin
      command_line[0] <= issue;
      for (int d = 1; d < CMD_DELAY; d++) begin
        command_line[d] <= command_line[d-1];
      end
    end
  end

  assign command = command_line[CMD_DELAY-1];

  // Each lane gets its own copy of every command field, so that no register
  // here drives more than one lane.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_copy
    (* keep *) logic                    copy_valid;
    (* keep *) logic [2:0]              copy_mode;
    (* keep *) logic [BANK_ADDR_W-1:0]  copy_addr;
    (* keep *) logic                    copy_first;
    (* keep *) logic                    copy_clear;
    (* keep *) logic                    copy_last;
    (* keep *) logic                    copy_diag;
    (* keep *) logic [ELEM_W-1:0]       copy_elem;
    (* keep *) logic [PHASE_W-1:0]      copy_phase;
    (* keep *) logic [SHIFT_W-1:0]      copy_shift;
    (* keep *) logic                    copy_swap;

    always_ff @(posedge clk) begin
      if (rst) begin
        copy_valid <= 1'b0;
        copy_mode  <= MODE_IDLE;
        copy_swap  <= 1'b0;
      end else begin
        copy_valid <= command.valid;
        copy_mode  <= command.valid ? command.mode : MODE_IDLE;
        copy_swap  <= command.swap;
      end
    end

    always_ff @(posedge clk) begin
      copy_addr  <= {command.chain, command.group, command.column};
      copy_first <= command.first;
      copy_clear <= command.clear;
      copy_last  <= command.last;
      copy_diag  <= command.column == {command.group, 2'(l)};
      copy_elem  <= command.column;
      copy_phase <= command.phase;
      copy_shift <= command.chain ? shift_chain1 : shift_chain0;
    end

    assign lane_cmd_valid[l] = copy_valid;
    assign lane_cmd_mode[l]  = copy_mode;
    assign lane_cmd_addr[l]  = copy_addr;
    assign lane_cmd_first[l] = copy_first;
    assign lane_cmd_clear[l] = copy_clear;
    assign lane_cmd_last[l]  = copy_last;
    assign lane_cmd_diag[l]  = copy_diag;
    assign lane_cmd_elem[l]  = copy_elem;
    assign lane_cmd_phase[l] = copy_phase;
    assign lane_shift[l]     = copy_shift;
    assign lane_cw_swap[l]   = copy_swap;
  end

  // ---------------------------------------------------------------------------
  // Codebook reads
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] load_now;
  logic [LANES-1:0] load_line [LOAD_DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      cb_read      <= '0;
      cb_read_addr <= '0;
    end else begin
      cb_read[0]   <= corr_read & ~chain;
      cb_read[1]   <= corr_read & chain;
      cb_read_addr <= read_slot[9:2];
    end
  end

  // A lane's load flag leads the codeword by one cycle at its inputs.
  for (genvar l = 0; l < LANES; l++) begin : g_load
    assign load_now[l] = corr_read & (read_slot[3:2] == 2'(l));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < LOAD_DELAY; d++) begin
        load_line[d] <= '0;
      end
    end else begin
      load_line[0] <= load_now;
      for (int d = 1; d < LOAD_DELAY; d++) begin
        load_line[d] <= load_line[d-1];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_load_copy
    (* keep *) logic copy_load;

    always_ff @(posedge clk) begin
      if (rst) begin
        copy_load <= 1'b0;
      end else begin
        copy_load <= load_line[LOAD_DELAY-1][l];
      end
    end

    assign lane_cw_load[l] = copy_load;
  end

  // ---------------------------------------------------------------------------
  // Normalizer tags
  // ---------------------------------------------------------------------------

  // Lane results of iteration row groups, with their chain and last group
  logic [TAG_DELAY-1:0] tag_line;
  logic [TAG_DELAY-1:0] last_line;
  logic [TAG_DELAY-2:0] take_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_line <= '0;
    end else begin
      take_line <= {take_line[TAG_DELAY-3:0], issue.valid & (issue.mode == MODE_ITER) & issue.last};
    end
    tag_line  <= {tag_line[TAG_DELAY-2:0], issue.chain};
    last_line <= {last_line[TAG_DELAY-2:0], &issue.group};
  end

  // The last stage of the take line is one register copy per slice of the
  // normalizer's narrowed results, each made from the stage before, so the
  // strobe keeps its cycle and no copy drives more than 24 loads.
  for (genvar k = 0; k < TAKE_COPIES; k++) begin : g_take_copy
    (* keep *) logic copy_take;

    always_ff @(posedge clk) begin
      if (rst) begin
        copy_take <= 1'b0;
      end else begin
        copy_take <= take_line[TAG_DELAY-2];
      end
    end

    assign norm_take[k] = copy_take;
  end

  assign norm_chain = tag_line[TAG_DELAY-1];
  assign norm_last  = last_line[TAG_DELAY-1];

  // ---------------------------------------------------------------------------
  // Largest diagonal
  // ---------------------------------------------------------------------------

  // Diagonal writes arrive one at a time in index order, chain 0 first, so a
  // strict comparison keeps the lowest index on ties.
  logic                 diag_any;
  logic [COV_W-1:0]     diag_value;
  logic [4:0]           diag_event;
  logic [CHAINS-1:0][COV_W-1:0]  largest;
  logic [CHAINS-1:0][ELEM_W-1:0] largest_index;
  logic [COV_W-1:0]     diag_select;

  always_comb begin
    diag_select = '0;
    for (int l = 0; l < LANES; l++) begin
      diag_select = diag_select | (lane_diag_valid[l] ? lane_diag_value[l] : '0);
    end
  end

  // The lanes are far away, so their diagonal writes are registered first.
  always_ff @(posedge clk) begin
    if (rst) begin
      diag_any <= 1'b0;
    end else begin
      diag_any <= |lane_diag_valid;
    end
  end

  always_ff @(posedge clk) begin
    diag_value <= diag_select;
  end

  logic [4:0] diag_event_next;

  always_comb begin
    diag_event_next = diag_event;
    if (set_start) begin
      diag_event_next = '0;
    end else if (diag_any) begin
      diag_event_next = diag_event + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      diag_event <= '0;
      diag_count <= '0;
    end else begin
      diag_event <= diag_event_next;
      if (set_start) begin
        diag_count <= '0;
      end else if (diag_any & (diag_event == 5'd31)) begin
        diag_count <= diag_count + 7'd1;
      end
    end
  end

  // A running maximum over the events of one chain needs no chain select.
  // Chain 0's maximum is kept when chain 1's first event arrives, and chain
  // 1's is the running maximum itself once the set's last event is in.
  logic [COV_W-1:0]  run_value;
  logic [ELEM_W-1:0] run_index;
  logic [COV_W-1:0]  chain0_value;
  logic [ELEM_W-1:0] chain0_index;

  always_ff @(posedge clk) begin
    if (diag_any) begin
      if ((diag_event[3:0] == 4'd0) | (diag_value > run_value)) begin
        run_value <= diag_value;
        run_index <= diag_event[3:0];
      end
      if (diag_event == 5'd16) begin
        chain0_value <= run_value;
        chain0_index <= run_index;
      end
    end
  end

  assign largest       = {run_value, chain0_value};
  assign largest_index = {run_index, chain0_index};

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  function automatic logic [SHIFT_W-1:0] shift_of(input logic [COV_W-1:0] value);
    logic [SHIFT_W-1:0] result;
    result = '0;
    for (int b = 0; b < COV_W; b++) begin
      if (value[b]) begin
        result = SHIFT_W'(b + 1 - 15);
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_chain0 <= '0;
      shift_chain1 <= '0;
    end else if (phase == PHASE_SHIFT && diag_count == set_count) begin
      shift_chain0 <= shift_of(largest[0]);
      shift_chain1 <= shift_of(largest[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Phase control
  // ---------------------------------------------------------------------------

  // position is written from its next value, which the copies of its
  // element bits for the search phase select also take.

  always_comb begin
    position_next = position;
    case (phase)
      PHASE_IDLE: begin
        position_next = '0;
      end
      PHASE_ACCUMULATE: begin
        if (acc_advance) begin
          position_next = position + 7'd1;
        end
      end
      PHASE_START: begin
        if (start_step) begin
          position_next = '0;
        end
      end
      PHASE_ITERATE: begin
        if (iter_go) begin
          position_next = (position == 7'd63) ? 7'd0 : position + 7'd1;
        end
      end
      PHASE_CORR_WAIT: begin
        if (corr_done) begin
          position_next = '0;
        end
      end
      PHASE_SEARCH: begin
        position_next = position + 7'd1;
      end
      PHASE_STEP_WAIT: begin
        position_next = '0;
      end
      default: begin
        position_next = position;
      end
    endcase
  end

  // corr_active is 1 exactly while phase is PHASE_CORRELATE. It is a
  // register of its own, set and cleared on the transitions of phase, so
  // that the codebook reads and issues do not load the phase register.
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_active <= 1'b0;
    end else if ((phase == PHASE_DRAIN && (&vector_ready))
                 || (phase == PHASE_STEP_WAIT && step_done && !search_more && !chain)) begin
      corr_active <= 1'b1;
    end else if (phase == PHASE_CORRELATE && corr_time == 11'(CORR_CYCLES - 1)) begin
      corr_active <= 1'b0;
    end
  end

  // iter_active is 1 exactly while phase is PHASE_ITERATE, for the same
  // reason.
  always_ff @(posedge clk) begin
    if (rst) begin
      iter_active <= 1'b0;
    end else if (phase == PHASE_START && start_step) begin
      iter_active <= 1'b1;
    end else if (iter_go && position == 7'd63 && chain && iteration == {1'b0, set_iterations}) begin
      iter_active <= 1'b0;
    end
  end

  // The copies agree with phase in every cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (corr_active == (phase == PHASE_CORRELATE));
      assert (iter_active == (phase == PHASE_ITERATE));
    end
  end

  // corr_chain names the chain being correlated. cw_chain holds copies of
  // it, made from the same next value, one per slice of the codeword bus
  // that it selects for the lanes, so that no copy drives more than 24
  // loads.
  logic corr_chain_next;

  always_comb begin
    corr_chain_next = corr_chain;
    if (phase == PHASE_DRAIN && (&vector_ready)) begin
      corr_chain_next = 1'b0;
    end else if (phase == PHASE_STEP_WAIT && step_done && !search_more && !chain) begin
      corr_chain_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_chain <= 1'b0;
    end else begin
      corr_chain <= corr_chain_next;
    end
  end

  for (genvar k = 0; k < CW_COPIES; k++) begin : g_cw_copy
    (* keep *) logic copy_chain;

    always_ff @(posedge clk) begin
      if (rst) begin
        copy_chain <= 1'b0;
      end else begin
        copy_chain <= corr_chain_next;
      end
    end

    assign cw_chain[k] = copy_chain;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase         <= PHASE_IDLE;
      issued_count  <= '0;
      position      <= '0;
      chain         <= 1'b0;
      iteration     <= '0;
      vector_ready  <= '0;
      corr_time     <= '0;
      vf_init       <= 1'b0;
      vf_init_chain <= 1'b0;
      vf_init_index <= '0;
      corr_start    <= 1'b0;
      search_start  <= 1'b0;
      start_step    <= 1'b0;
    end else begin
      vf_init      <= 1'b0;
      corr_start   <= 1'b0;
      position     <= position_next;
      search_start <= 1'b0;

      for (int c = 0; c < CHAINS; c++) begin
        if (norm_done[c]) begin
          vector_ready[c] <= 1'b1;
        end
      end

      // corr_active stands for phase == PHASE_CORRELATE here
      if (corr_active) begin
        corr_time <= corr_time + 11'd1;
      end

      case (phase)
        PHASE_IDLE: begin
          issued_count <= '0;
          if (set_start) begin
            phase <= PHASE_ACCUMULATE;
          end
        end

        PHASE_ACCUMULATE: begin
          if (acc_advance) begin
            if (position == 7'd127) begin
              issued_count <= issued_count + 7'd1;
            end
          end
          if (issued_count == set_count) begin
            phase <= PHASE_SHIFT;
          end
        end

        // Wait for the last diagonal write of the set
        PHASE_SHIFT: begin
          if (diag_count == set_count) begin
            phase <= PHASE_START;
          end
        end

        PHASE_START: begin
          vf_init       <= 1'b1;
          vf_init_chain <= start_step;
          vf_init_index <= largest_index[start_step];
          start_step    <= ~start_step;
          if (start_step) begin
            phase        <= PHASE_ITERATE;
            chain        <= 1'b0;
            iteration    <= '0;
            vector_ready <= '1;
          end
        end

        // Chains alternate, and a chain's next iteration waits for its
        // normalized vector.
        PHASE_ITERATE: begin
          if (iter_go) begin
            if (position == 7'd0) begin
              vector_ready[chain] <= 1'b0;
            end
            if (position == 7'd63) begin
              chain    <= ~chain;
              if (chain) begin
                iteration <= iteration + 5'd1;
                if (iteration == {1'b0, set_iterations}) begin
                  phase <= PHASE_DRAIN;
                end
              end
            end
          end
        end

        PHASE_DRAIN: begin
          if (&vector_ready) begin
            phase      <= PHASE_CORRELATE;
            chain      <= 1'b0;
            corr_time  <= '0;
            corr_start <= 1'b1;
          end
        end

        PHASE_CORRELATE: begin
          if (corr_time == 11'(CORR_CYCLES - 1)) begin
            phase <= PHASE_CORR_WAIT;
          end
        end

        PHASE_CORR_WAIT: begin
          if (corr_done) begin
            phase        <= PHASE_SEARCH;
            search_start <= 1'b1;
          end
        end

        // One element every other cycle, the rate of the quantizer's single
        // magnitude unit
        PHASE_SEARCH: begin
          if (position == 7'd30) begin
            phase <= PHASE_STEP_WAIT;
          end
        end

        PHASE_STEP_WAIT: begin
          if (step_done & search_more) begin
            phase <= PHASE_SEARCH;
          end else if (step_done & ~chain) begin
            phase      <= PHASE_CORRELATE;
            chain      <= 1'b1;
            corr_time  <= '0;
            corr_start <= 1'b1;
          end else if (step_done) begin
            phase <= PHASE_CLOSE;
          end
        end

        PHASE_CLOSE: begin
          phase <= PHASE_IDLE;
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

endmodule
