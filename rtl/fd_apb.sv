module fd_apb
  import fd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        config_req,
  output logic [41:0] config_data,
  input  logic        config_ack,

  output logic        command_req,
  output logic        command_bist,
  input  logic        command_ack,

  output logic        snapshot_req,
  output logic [2:0]  snapshot_select,
  input  logic        snapshot_ack,
  input  logic [31:0] snapshot_data,

  input  logic [5:0]  core_status
);

  localparam logic [31:0] DESIGN_ID = 32'h4644_0100;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_SNAPSHOT_START,
    ACCESS_SNAPSHOT,
    ACCESS_COMMAND_START,
    ACCESS_COMMAND,
    ACCESS_DROP,
    ACCESS_RESPOND
  } access_state_t;

  access_state_t state;

  logic [DEGREE_BITS-1:0]    threshold;
  logic [CHUNK_LEN_BITS-1:0] chunk_length;
  logic [CREDIT_BITS-1:0]    credit_init;
  logic                      root_gate_enable;
  logic                      clock_on;
  logic                      config_dirty;

  logic                      core_up;
  logic                      config_needed;
  logic                      clear_busy;
  logic                      bist_busy;
  logic                      bist_pass;
  logic                      bist_fail;
  logic                      bist_done;

  logic                      transfer_seen;
  logic [9:0]                word;
  logic                      known;
  logic                      read_only;
  logic                      is_snapshot;
  logic                      is_command;
  logic                      command_write;
  logic                      plain;
  logic                      write_error;
  logic                      plain_write;
  logic                      config_pending;
  logic [31:0]               plain_data;
  logic [2:0]                select;

  logic                      config_idle;
  logic                      config_start;
  logic                      command_idle;
  logic                      command_complete;
  logic                      command_start;
  logic                      command_abort;
  logic                      snapshot_idle;
  logic                      snapshot_complete;
  logic                      snapshot_start;

  // core status, each bit a level of its own
  // The BIST result crosses one-hot as pass and fail, so DONE is their OR.
  fd_sync #(
    .WIDTH(6)
  ) u_status_sync (
    .clk     (clk),
    .async_in(core_status),
    .sync_out({bist_fail, bist_pass, bist_busy, clear_busy, config_needed, core_up})
  );

  assign bist_done = bist_pass || bist_fail;

  // address decode
  // An access phase seen in IDLE is taken as well: its setup phase fell in the
  // cycles in which the reset synchronizer still held this block in reset.
  assign transfer_seen = psel;
  assign word = paddr[11:2];

  always_comb begin
    known = 1'b1;
    read_only = 1'b0;
    is_snapshot = 1'b0;
    select = '0;
    plain_data = '0;
    case (word)
      10'h000: begin
        read_only = 1'b1;
        plain_data = DESIGN_ID;
      end
      10'h001: plain_data = {8'd0, threshold};
      10'h002: plain_data = {20'd0, chunk_length};
      10'h003: plain_data = {28'd0, credit_init};
      10'h004: plain_data = {30'd0, clock_on, root_gate_enable};
      10'h005: plain_data = {31'd0, clear_busy};
      10'h006: plain_data = {29'd0, bist_fail, bist_done, bist_busy};
      10'h007: begin
        read_only = 1'b1;
        is_snapshot = 1'b1;
        select = 3'd0;
      end
      10'h008: begin
        read_only = 1'b1;
        is_snapshot = 1'b1;
        select = 3'd1;
      end
      10'h009: begin
        read_only = 1'b1;
        is_snapshot = 1'b1;
        select = 3'd2;
      end
      10'h010, 10'h011, 10'h012, 10'h013, 10'h014: begin
        read_only = 1'b1;
        is_snapshot = 1'b1;
        select = 3'(word[2:0] + 3'd3);
      end
      default: known = 1'b0;
    endcase
  end

  assign is_command = (word == 10'h005) || (word == 10'h006);
  assign command_write = is_command && pwrite && pwdata[0];
  assign write_error = pwrite && (!known || read_only ||
                                  (word == 10'h002 && pwdata[CHUNK_LEN_BITS-1:0] == '0) ||
                                  (word == 10'h003 && pwdata[CREDIT_BITS-1:0] == '0));
  assign plain = !known || write_error || !(is_snapshot || command_write);

  // The responses leave registers: the bus has 5 ns outside on each side, which
  // leaves no time for a path from the inputs to the outputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (transfer_seen) begin
            if (plain) begin
              state <= ACCESS_RESPOND;
              pready <= 1'b1;
              pslverr <= !known || write_error;
              prdata <= (known && !pwrite) ? plain_data : '0;
            end else if (is_snapshot) begin
              state <= ACCESS_SNAPSHOT_START;
            end else begin
              state <= ACCESS_COMMAND_START;
            end
          end
        end
        ACCESS_SNAPSHOT_START: begin
          if (snapshot_idle) begin
            state <= ACCESS_SNAPSHOT;
          end
        end
        ACCESS_SNAPSHOT: begin
          if (snapshot_complete) begin
            state <= ACCESS_RESPOND;
            pready <= 1'b1;
            prdata <= snapshot_data;
            if (snapshot_select == 3'd0) begin
              prdata[3] <= config_pending;
            end
          end
        end
        ACCESS_COMMAND_START: begin
          if (!core_up) begin
            state <= ACCESS_DROP;
          end else if (command_idle) begin
            state <= ACCESS_COMMAND;
          end
        end
        ACCESS_COMMAND: begin
          if (command_complete || !core_up) begin
            state <= command_complete ? ACCESS_RESPOND : ACCESS_DROP;
            pready <= command_complete;
          end
        end
        ACCESS_DROP: begin
          if (core_up) begin
            state <= ACCESS_RESPOND;
            pready <= 1'b1;
          end
        end
        default: begin
          if (psel && penable) begin
            state <= ACCESS_IDLE;
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= '0;
          end
        end
      endcase
    end
  end

  // a plain write takes effect at the end of its access phase
  assign plain_write = (state == ACCESS_RESPOND) && psel && penable && pwrite && !pslverr;

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= 24'h000040;
      chunk_length <= 12'h010;
      credit_init <= 4'h8;
      root_gate_enable <= 1'b1;
      clock_on <= 1'b0;
    end else if (plain_write) begin
      case (word)
        10'h001: threshold <= pwdata[DEGREE_BITS-1:0];
        10'h002: chunk_length <= pwdata[CHUNK_LEN_BITS-1:0];
        10'h003: credit_init <= pwdata[CREDIT_BITS-1:0];
        10'h004: begin
          root_gate_enable <= pwdata[0];
          clock_on <= pwdata[1];
        end
        default: ;
      endcase
    end
  end

  // configuration transfer
  // A transfer starts after every change, after this reset and whenever the core
  // reports that it lost its copy in a core reset.
  assign config_start = config_idle && (config_dirty || config_needed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_dirty <= 1'b1;
    end else if (plain_write && (
                   (word == 10'h001 && pwdata[DEGREE_BITS-1:0] != threshold) ||
                   (word == 10'h002 && pwdata[CHUNK_LEN_BITS-1:0] != chunk_length) ||
                   (word == 10'h003 && pwdata[CREDIT_BITS-1:0] != credit_init) ||
                   (word == 10'h004 && pwdata[1:0] != {clock_on, root_gate_enable}))) begin
      config_dirty <= 1'b1;
    end else if (config_start) begin
      config_dirty <= 1'b0;
    end
  end

  // The held payloads of the handshakes are left out of reset, so that a reset on
  // this side never changes them while the core samples them.
  always_ff @(posedge clk) begin
    if (config_start) begin
      config_data <= {clock_on, root_gate_enable, credit_init, chunk_length, threshold};
    end
  end

  fd_cdc_source u_config_source (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (config_start),
    .abort    (1'b0),
    .ack_async(config_ack),
    .req      (config_req),
    .idle     (config_idle),
    .complete ()
  );

  assign config_pending = config_dirty || config_req || config_needed;

  // handshakes for commands and snapshots
  assign snapshot_start = (state == ACCESS_SNAPSHOT_START) && snapshot_idle;
  assign command_start = (state == ACCESS_COMMAND_START) && core_up && command_idle;
  assign command_abort = (state == ACCESS_COMMAND) && !command_complete && !core_up;

  always_ff @(posedge clk) begin
    if (snapshot_start) begin
      snapshot_select <= select;
    end
    if (command_start) begin
      command_bist <= word[0] == 1'b0;
    end
  end

  fd_cdc_source u_command_source (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (command_start),
    .abort    (command_abort),
    .ack_async(command_ack),
    .req      (command_req),
    .idle     (command_idle),
    .complete (command_complete)
  );

  fd_cdc_source u_snapshot_source (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (snapshot_start),
    .abort    (1'b0),
    .ack_async(snapshot_ack),
    .req      (snapshot_req),
    .idle     (snapshot_idle),
    .complete (snapshot_complete)
  );

endmodule
