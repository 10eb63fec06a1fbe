module fd_slice_clocks (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       scan_mode,
  input  logic       xbar_wake,

  output logic       reset,
  output logic       wake_arrival,

  // root gate
  input  logic       slice_active,
  input  logic       root_gate_en,
  input  logic       clock_on,
  output logic       root_clk,

  // unit gates
  input  logic       initializing,
  input  logic       lane_enable,
  input  logic [7:0] bank_enable,
  input  logic [3:0] queue_enable,
  input  logic       chunk_enable,
  input  logic       bist_enable,
  output logic       lane_clk,
  output logic [7:0] bank_clk,
  output logic [3:0] queue_clk,
  output logic       chunk_clk,
  output logic       bist_clk
);

  logic root_enable;
  logic open_all;

  // The enable's terms other than xbar_wake form one net ahead of the last
  // OR, so that xbar_wake, which arrives half a period into the cycle, takes
  // one gate to the register and not the deep end of a merged OR tree.
  (* keep *) logic root_hold;
  assign root_hold = wake_arrival || slice_active || !root_gate_en || clock_on;

  // reset boundary register
  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
  end

  // free-running enable registers, loaded one cycle ahead
  always_ff @(posedge core_clk) begin
    if (reset) begin
      root_enable <= 1'b1;
      wake_arrival <= 1'b1;
    end else begin
      root_enable <= xbar_wake || root_hold;
      wake_arrival <= xbar_wake;
    end
  end

  fd_clock_gate u_root_gate (
    .clk        (core_clk),
    .enable     (root_enable || reset),
    .test_enable(scan_mode),
    .gated_clk  (root_clk)
  );

  // every unit gate stays open through reset and the reset sweep
  assign open_all = reset || clock_on || initializing;

  fd_clock_gate u_lane_gate (
    .clk        (root_clk),
    .enable     (lane_enable || open_all),
    .test_enable(scan_mode),
    .gated_clk  (lane_clk)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    fd_clock_gate u_gate (
      .clk        (root_clk),
      .enable     (bank_enable[b] || open_all),
      .test_enable(scan_mode),
      .gated_clk  (bank_clk[b])
    );
  end

  for (genvar q = 0; q < 4; q++) begin : g_queue
    fd_clock_gate u_gate (
      .clk        (root_clk),
      .enable     (queue_enable[q] || open_all),
      .test_enable(scan_mode),
      .gated_clk  (queue_clk[q])
    );
  end

  fd_clock_gate u_chunk_gate (
    .clk        (root_clk),
    .enable     (chunk_enable || open_all),
    .test_enable(scan_mode),
    .gated_clk  (chunk_clk)
  );

  fd_clock_gate u_bist_gate (
    .clk        (root_clk),
    .enable     (bist_enable || open_all),
    .test_enable(scan_mode),
    .gated_clk  (bist_clk)
  );

endmodule
