module fd_xbar
  import fd_pkg::*;
(
  input  logic                          trunk_clk,
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [NUM_PORTS-1:0]          head_valid,
  input  logic [4*NUM_PORTS-1:0]        head_target,
  input  logic [NUM_PORTS-1:0]          second_valid,
  input  logic [4*NUM_PORTS-1:0]        second_target,
  output logic [NUM_PORTS-1:0]          pop_head,
  output logic [NUM_PORTS-1:0]          take_second,
  input  logic [64*NUM_PORTS-1:0]       head_word,
  input  logic [64*NUM_PORTS-1:0]       second_word,

  input  logic [NUM_SLICES-1:0]         chunk_read,
  input  logic                          slice_notice,

  output logic [NUM_SLICES-1:0]         xbar_wake,
  output logic [2*NUM_SLICES-1:0]       xbar_valid,
  output logic [128*NUM_SLICES-1:0]     xbar_data,
  input  logic [2*NUM_SLICES-1:0]       xbar_credit,

  output logic                          active,
  output logic                          idle
);

  localparam int SOURCES = 2 * NUM_PORTS;
  localparam logic [2:0] CREDITS_HOME = 3'(LANE_CREDITS);

  logic [NUM_PORTS-1:0]  request_head [NUM_SLICES];
  logic [NUM_PORTS-1:0]  request_second [NUM_SLICES];
  logic [NUM_PORTS-1:0]  head_first [NUM_SLICES];
  logic [NUM_PORTS-1:0]  head_second [NUM_SLICES];
  logic [NUM_PORTS-1:0]  other_first [NUM_SLICES];
  logic [NUM_PORTS-1:0]  other_second [NUM_SLICES];
  logic [SOURCES-1:0]    place_first [NUM_SLICES];
  logic [SOURCES-1:0]    place_second [NUM_SLICES];
  logic [SOURCES-1:0]    lane_select [NUM_SLICES][2];
  logic [NUM_PORTS-1:0]  lane_port [NUM_SLICES][2];
  logic [NUM_PORTS-1:0]  granted_port [NUM_SLICES][2];
  logic [1:0]            head_count [NUM_SLICES];
  logic [1:0]            capacity [NUM_SLICES];
  logic [1:0]            head_grants [NUM_SLICES];
  logic [1:0]            capacity_left [NUM_SLICES];
  logic [1:0]            lane_ready [NUM_SLICES];
  logic [NUM_PORTS-1:0]  priority_mask [NUM_SLICES];
  logic [NUM_SLICES-1:0] wake_next;

  logic [2:0]            credit_count [NUM_SLICES][2];
  logic [2:0]            credit_kept [NUM_SLICES][2];
  logic [2:0]            credit_spent [NUM_SLICES][2];
  logic [1:0]            credit_return [NUM_SLICES];
  logic [1:0]            lane_send [NUM_SLICES];

  logic [NUM_PORTS-1:0]  head_granted;
  logic [NUM_PORTS-1:0]  second_granted;
  logic [63:0]           lane_word [NUM_SLICES][2];

  logic [1:0]            stage_valid [NUM_SLICES];
  logic [SOURCES-1:0]    stage_select [NUM_SLICES][2];
  logic [63:0]           send_head [NUM_PORTS];
  logic [63:0]           send_second [NUM_PORTS];

  // requests
  // Every head asks for its slice, and every second entry asks for its own,
  // another slice than its head's. Seconds take only the lanes that the heads
  // of their slice leave free, which needs the head count and not the head
  // grants, so both arbiters of a slice work side by side.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      head_count[s] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        request_head[s][p] = head_target[4*p + s];
        request_second[s][p] = second_valid[p] && second_target[4*p + s];
        if (request_head[s][p] && head_count[s] != 2'd2) begin
          head_count[s] = head_count[s] + 2'd1;
        end
      end
    end
  end

  // a lane can take one more when its counter or the returning credit is nonzero
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int l = 0; l < 2; l++) begin
        lane_ready[s][l] = (credit_count[s][l] != '0) || credit_return[s][l];
      end
      capacity[s] = {1'b0, lane_ready[s][0]} + {1'b0, lane_ready[s][1]};
      head_grants[s] = (head_count[s] < capacity[s]) ? head_count[s] : capacity[s];
      capacity_left[s] = capacity[s] - head_grants[s];
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_arbiter
    fd_xbar_arbiter u_heads (
      .request       (request_head[s]),
      .priority_mask (priority_mask[s]),
      .capacity      (capacity[s]),
      .first         (head_first[s]),
      .second        (head_second[s])
    );

    fd_xbar_arbiter u_seconds (
      .request       (request_second[s]),
      .priority_mask (priority_mask[s]),
      .capacity      (capacity_left[s]),
      .first         (other_first[s]),
      .second        (other_second[s])
    );
  end

  // grants in order, heads ahead of seconds, the first on lane 0 when lane 0
  // has credit; a source vector holds the heads in its low half
  always_comb begin
    head_granted = '0;
    second_granted = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      head_granted = head_granted | head_first[s] | head_second[s];
      second_granted = second_granted | other_first[s] | other_second[s];
      case (head_grants[s])
        2'd0: begin
          place_first[s] = {other_first[s], {NUM_PORTS{1'b0}}};
          place_second[s] = {other_second[s], {NUM_PORTS{1'b0}}};
        end
        2'd1: begin
          place_first[s] = {{NUM_PORTS{1'b0}}, head_first[s]};
          place_second[s] = {other_first[s], {NUM_PORTS{1'b0}}};
        end
        default: begin
          place_first[s] = {{NUM_PORTS{1'b0}}, head_first[s]};
          place_second[s] = {{NUM_PORTS{1'b0}}, head_second[s]};
        end
      endcase
      lane_select[s][0] = lane_ready[s][0] ? place_first[s] : '0;
      lane_select[s][1] = lane_ready[s][0] ? place_second[s] : place_first[s];
      for (int l = 0; l < 2; l++) begin
        lane_port[s][l] = lane_select[s][l][NUM_PORTS-1:0] | lane_select[s][l][SOURCES-1:NUM_PORTS];
      end
    end
  end

  assign pop_head = head_granted;
  assign take_second = second_granted;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int l = 0; l < 2; l++) begin
        lane_send[s][l] = |lane_select[s][l];
      end
    end
  end

  // round-robin pointers move past the last port granted; each is kept as the
  // mask of the ports at and above it
  // The grants are registered first and the pointer moves a cycle later, which
  // keeps the pointer update off the end of the grant path. A port may then win
  // twice in a row, but the pointer still passes every port granted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        granted_port[s][0] <= '0;
        granted_port[s][1] <= '0;
      end
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        granted_port[s][0] <= lane_port[s][0];
        granted_port[s][1] <= lane_port[s][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        priority_mask[s] <= '1;
      end
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (granted_port[s][1][p] || (granted_port[s][0][p] && !(|granted_port[s][1]))) begin
            priority_mask[s] <= (p == NUM_PORTS - 1) ? '1 : ~((NUM_PORTS)'((2 << p) - 1));
          end
        end
      end
    end
  end

  // stage 1 at the west end
  // The candidate words are held here and the lane multiplexer sits in the
  // crossing cycle, off the end of the grant path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        stage_valid[s] <= '0;
        stage_select[s][0] <= '0;
        stage_select[s][1] <= '0;
      end
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int l = 0; l < 2; l++) begin
          stage_valid[s][l] <= lane_send[s][l];
          stage_select[s][l] <= lane_select[s][l];
        end
      end
    end
  end

  // A candidate word is held whenever it exists, so the enables come from
  // registers and not from the grants; only a granted one is ever selected.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (head_valid[p]) begin
        send_head[p] <= head_word[64*p +: 64];
      end
      if (second_valid[p]) begin
        send_second[p] <= second_word[64*p +: 64];
      end
    end
  end

  // lane data, in the crossing cycle
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int l = 0; l < 2; l++) begin
        lane_word[s][l] = '0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          lane_word[s][l] = lane_word[s][l]
                          | (send_head[p] & {64{stage_select[s][l][p]}})
                          | (send_second[p] & {64{stage_select[s][l][NUM_PORTS + p]}});
        end
      end
    end
  end

  // output registers beside each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_valid <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        xbar_valid[2*s +: 2] <= stage_valid[s];
      end
    end
  end

  // A lane's data loads only with a valid word, which puts it behind a leaf gate.
  // An idle lane keeps its last word. The slice never takes it, because its input
  // register loads only with xbar_valid.
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int l = 0; l < 2; l++) begin
        if (stage_valid[s][l]) begin
          xbar_data[128*s + 64*l +: 64] <= lane_word[s][l];
        end
      end
    end
  end

  // wake, a cycle ahead of any transfer at the slice
  // A request that then loses arbitration still wakes the slice for one cycle;
  // taking the wake from the requests keeps it off the end of the grant path.
  // The register is on the trunk clock because a command or configuration can
  // announce itself while the spine gate is closed.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      wake_next[s] = ((|request_head[s]) || (|request_second[s])) && (capacity[s] != '0);
    end
  end

  always_ff @(posedge trunk_clk) begin
    if (!rst_n) begin
      xbar_wake <= '0;
    end else begin
      xbar_wake <= wake_next | chunk_read | {NUM_SLICES{slice_notice}};
    end
  end

  // lane credits; the count is formed both ways ahead of the late send
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int l = 0; l < 2; l++) begin
        credit_kept[s][l] = credit_count[s][l] + {2'b00, credit_return[s][l]};
        credit_spent[s][l] = credit_kept[s][l] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        credit_return[s] <= '0;
        for (int l = 0; l < 2; l++) begin
          credit_count[s][l] <= CREDITS_HOME;
        end
      end
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        credit_return[s] <= xbar_credit[2*s +: 2];
        for (int l = 0; l < 2; l++) begin
          credit_count[s][l] <= lane_send[s][l] ? credit_spent[s][l] : credit_kept[s][l];
        end
      end
    end
  end

  // activity for the spine gate, and the drain condition for commands
  always_comb begin
    idle = 1'b1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (stage_valid[s] != '0 || credit_return[s] != '0) begin
        idle = 1'b0;
      end
      for (int l = 0; l < 2; l++) begin
        if (credit_count[s][l] != CREDITS_HOME) begin
          idle = 1'b0;
        end
      end
    end
    if (xbar_valid != '0) begin
      idle = 1'b0;
    end
  end

  assign active = !idle || (xbar_wake != '0);

endmodule
