module fd_top_control
  import fd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       config_req,
  input  logic [41:0]                config_data,
  output logic                       config_ack,
  input  logic                       command_req,
  input  logic                       command_bist,
  output logic                       command_ack,
  input  logic                       snapshot_req,
  input  logic [2:0]                 snapshot_select,
  output logic                       snapshot_ack,
  output logic [31:0]                snapshot_data,
  output logic [5:0]                 core_status,

  output logic [CHUNK_LEN_BITS-1:0]  chunk_length,
  output logic                       root_gate_enable,
  output logic                       clock_on,

  output logic                       cfg_valid,
  output logic [DEGREE_BITS-1:0]     cfg_threshold,
  output logic [CREDIT_BITS-1:0]     cfg_credit_init,
  output logic                       cfg_clear,
  output logic                       cfg_bist,
  output logic                       slice_notice,

  input  logic [NUM_SLICES-1:0]      stat_busy,
  input  logic [NUM_SLICES-1:0]      stat_sweep,
  input  logic [NUM_SLICES-1:0]      stat_bist_done,
  input  logic [12*NUM_SLICES-1:0]   stat_bist_fail,

  input  logic                       clear_drained,
  input  logic                       bist_drained,
  output logic                       bist_start,
  input  logic                       bist_done,
  input  logic [4:0]                 bist_fail,

  input  logic [31:0]                accepted,
  input  logic [31:0]                survivors,
  input  logic [31:0]                repeats,
  input  logic [31:0]                chunks,
  input  logic [31:0]                range_errors,

  output logic                       open_next,
  output logic                       busy
);

  typedef enum logic [2:0] {
    CONTROL_START,
    CONTROL_OPEN,
    CONTROL_DRAIN,
    CONTROL_RUN,
    CONTROL_RESULT,
    CONTROL_REPORT,
    CONTROL_REOPEN
  } control_state_t;

  // drain must hold for this many cycles, to cover the registered status of the slices
  localparam logic [3:0] DRAIN_HOLD = 4'd4;
  // status of the slices is ignored for this many cycles after a command is sent
  localparam logic [3:0] COMMAND_SETTLE = 4'd8;

  control_state_t state;

  logic [3:0]                  wait_count;
  logic                        open;
  logic                        config_loaded;
  logic                        core_up;
  logic                        command_is_bist;
  logic                        clear_busy;
  logic                        bist_busy;
  logic                        bist_passed;
  logic                        bist_failed;
  logic                        bist_finished;
  logic                        send_stage;
  logic                        config_stage;

  logic [NUM_SLICES-1:0]       slice_busy;
  logic [NUM_SLICES-1:0]       slice_sweep;
  logic [NUM_SLICES-1:0]       slice_bist_done;
  logic [12*NUM_SLICES-1:0]    slice_bist_fail;

  logic                        config_seen;
  logic                        config_take;
  logic                        command_seen;
  logic                        command_take;
  logic                        snapshot_take;
  logic                        drained;
  logic                        send;
  logic                        start_ready;
  logic                        run_over;
  logic [NUM_MACROS-1:0]       macro_fail;
  logic [31:0]                 selected;

  // slice status enters a register at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_busy <= '1;
      slice_sweep <= '1;
      slice_bist_done <= '0;
    end else begin
      slice_busy <= stat_busy;
      slice_sweep <= stat_sweep;
      slice_bist_done <= stat_bist_done;
    end
  end

  // A slice changes its fail flags only between cfg_bist and its done flag, all
  // while bist_busy is high, so they load only then, behind a leaf gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_bist_fail <= '0;
    end else if (bist_busy) begin
      slice_bist_fail <= stat_bist_fail;
    end
  end

  // bist_busy is checked in the sample that first shows a change, because that
  // edge is the one that would load it. The slices take rst_n two cycles late
  // (the reset stage in fd_clock_reset and their own boundary register), so a
  // change up to three samples after rst_n was low is left to reset.
  bist_fail_steady: assert property (@(posedge clk) disable iff (!rst_n)
    !bist_busy && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) |-> $stable(stat_bist_fail))
    else $error("stat_bist_fail changed while bist_busy was low, so slice_bist_fail missed it");

  // handshakes from the APB domain
  fd_cdc_sink u_config_sink (
    .clk      (clk),
    .rst_n    (rst_n),
    .req_async(config_req),
    .accept   (1'b1),
    .req_seen (config_seen),
    .ack      (config_ack),
    .take     (config_take)
  );

  fd_cdc_sink u_command_sink (
    .clk      (clk),
    .rst_n    (rst_n),
    .req_async(command_req),
    .accept   (state == CONTROL_OPEN),
    .req_seen (command_seen),
    .ack      (command_ack),
    .take     (command_take)
  );

  // The snapshot is taken only out of reset. A reset holds the acknowledge low
  // under a high request, and the word must not change while an acknowledge
  // raised before the reset is still crossing.
  fd_cdc_sink u_snapshot_sink (
    .clk      (clk),
    .rst_n    (rst_n),
    .req_async(snapshot_req),
    .accept   (rst_n),
    .req_seen (),
    .ack      (snapshot_ack),
    .take     (snapshot_take)
  );

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_threshold <= 24'h000040;
      chunk_length <= 12'h010;
      cfg_credit_init <= 4'h8;
      root_gate_enable <= 1'b1;
      clock_on <= 1'b0;
      config_loaded <= 1'b0;
    end else if (config_take) begin
      {clock_on, root_gate_enable, cfg_credit_init, chunk_length, cfg_threshold} <= config_data;
      config_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // commands
  assign drained = (command_is_bist ? bist_drained : clear_drained) && (slice_busy == '0);
  assign send = (state == CONTROL_DRAIN) && drained && (wait_count == DRAIN_HOLD);
  assign start_ready = config_loaded && (slice_sweep == '0);
  assign run_over = command_is_bist ? ((slice_bist_done == '1) && bist_done) : (slice_sweep == '0);

  always_comb begin
    open_next = open;
    case (state)
      CONTROL_START: open_next = start_ready && (wait_count == DRAIN_HOLD);
      CONTROL_OPEN: open_next = !command_take;
      CONTROL_REOPEN: open_next = 1'b1;
      default: open_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CONTROL_START;
      wait_count <= '0;
      open <= 1'b0;
      command_is_bist <= 1'b0;
      clear_busy <= 1'b0;
      bist_busy <= 1'b0;
      bist_passed <= 1'b0;
      bist_failed <= 1'b0;
    end else begin
      open <= open_next;
      case (state)
        CONTROL_START: begin
          if (!start_ready) begin
            wait_count <= '0;
          end else if (wait_count == DRAIN_HOLD) begin
            state <= CONTROL_OPEN;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end
        CONTROL_OPEN: begin
          wait_count <= '0;
          if (command_take) begin
            state <= CONTROL_DRAIN;
            command_is_bist <= command_bist;
            clear_busy <= !command_bist;
            bist_busy <= command_bist;
            if (command_bist) begin
              bist_passed <= 1'b0;
              bist_failed <= 1'b0;
            end
          end
        end
        CONTROL_DRAIN: begin
          if (!drained) begin
            wait_count <= '0;
          end else if (send) begin
            state <= CONTROL_RUN;
            wait_count <= '0;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end
        CONTROL_RUN: begin
          if (wait_count != COMMAND_SETTLE) begin
            wait_count <= wait_count + 1'b1;
          end else if (run_over) begin
            state <= command_is_bist ? CONTROL_RESULT : CONTROL_REOPEN;
          end
        end
        // The result is kept one-hot, passed or failed, so that a start, a result
        // and a reset each change one synchronizer bit and the APB side never
        // pairs done with a stale fail. Done leads busy by two cycles, more than
        // the crossing's set_max_delay.
        CONTROL_RESULT: begin
          bist_passed <= !(|macro_fail);
          bist_failed <= |macro_fail;
          state <= CONTROL_REPORT;
        end
        CONTROL_REPORT: begin
          state <= CONTROL_REOPEN;
        end
        default: begin
          clear_busy <= 1'b0;
          bist_busy <= 1'b0;
          state <= CONTROL_OPEN;
        end
      endcase
    end
  end

  // transfers to the slices, announced one cycle ahead on xbar_wake
  assign slice_notice = config_take || send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_stage <= 1'b0;
      send_stage <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_clear <= 1'b0;
      cfg_bist <= 1'b0;
    end else begin
      config_stage <= config_take;
      send_stage <= send;
      cfg_valid <= config_stage;
      cfg_clear <= send_stage && !command_is_bist;
      cfg_bist <= send_stage && command_is_bist;
    end
  end

  assign bist_start = send_stage && command_is_bist;

  // snapshots
  assign macro_fail = {bist_fail, slice_bist_fail};
  assign bist_finished = bist_passed || bist_failed;

  always_comb begin
    case (snapshot_select)
      3'd0: selected = {29'd0, bist_busy, clear_busy, open};
      3'd1: selected = bist_finished ? macro_fail[31:0] : '0;
      3'd2: selected = bist_finished ? {11'd0, macro_fail[NUM_MACROS-1:32]} : '0;
      3'd3: selected = accepted;
      3'd4: selected = survivors;
      3'd5: selected = repeats;
      3'd6: selected = chunks;
      default: selected = range_errors;
    endcase
  end

  // The snapshot is left out of reset, so that a core reset never changes it while
  // the APB side samples it.
  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      snapshot_data <= selected;
    end
  end

  assign core_status = {bist_failed, bist_passed, bist_busy, clear_busy, !config_loaded, core_up};

  assign busy = (state != CONTROL_OPEN) || config_seen || command_seen || config_stage || send_stage ||
                cfg_valid || cfg_clear || cfg_bist;

endmodule
