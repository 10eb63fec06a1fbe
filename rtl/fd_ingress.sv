module fd_ingress
  import fd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      open_next,

  input  logic [NUM_PORTS-1:0]      upd_valid,
  input  logic [64*NUM_PORTS-1:0]   upd_data,
  output logic [NUM_PORTS-1:0]      upd_ready,

  output logic [NUM_PORTS-1:0]      head_valid,
  output logic [4*NUM_PORTS-1:0]    head_target,
  output logic [NUM_PORTS-1:0]      second_valid,
  output logic [4*NUM_PORTS-1:0]    second_target,
  input  logic [NUM_PORTS-1:0]      pop_head,
  input  logic [NUM_PORTS-1:0]      take_second,
  output logic [64*NUM_PORTS-1:0]   head_word,
  output logic [64*NUM_PORTS-1:0]   second_word,

  output logic                      not_empty,
  output logic [3:0]                accepted,
  output logic [3:0]                range_errors
);

  logic [NUM_PORTS-1:0] transfer;
  logic [NUM_PORTS-1:0] range_drop;
  logic [NUM_PORTS-1:0] transferred;
  logic [NUM_PORTS-1:0] dropped;
  logic [NUM_PORTS-1:0] port_not_empty;
  logic [3:0]           transfer_count;
  logic [3:0]           drop_count;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    fd_ingress_port u_port (
      .clk                (clk),
      .rst_n              (rst_n),
      .open_next          (open_next),
      .upd_valid          (upd_valid[p]),
      .upd_data           (upd_data[64*p +: 64]),
      .upd_ready          (upd_ready[p]),
      .head_valid         (head_valid[p]),
      .head_target        (head_target[4*p +: 4]),
      .second_valid       (second_valid[p]),
      .second_target      (second_target[4*p +: 4]),
      .pop_head           (pop_head[p]),
      .take_second        (take_second[p]),
      .head_word          (head_word[64*p +: 64]),
      .second_word        (second_word[64*p +: 64]),
      .transfer           (transfer[p]),
      .range_drop         (range_drop[p]),
      .not_empty          (port_not_empty[p])
    );
  end

  assign not_empty = |port_not_empty;

  // transfers and range errors of the cycle, registered straight from the
  // ports, counted a cycle later and added to ACCEPTED and RANGE_ERRORS one
  // cycle after that
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transferred <= '0;
      dropped <= '0;
    end else begin
      transferred <= transfer;
      dropped <= range_drop;
    end
  end

  always_comb begin
    transfer_count = '0;
    drop_count = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      transfer_count = transfer_count + {3'b000, transferred[p]};
      drop_count = drop_count + {3'b000, dropped[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
      range_errors <= '0;
    end else begin
      if (transfer_count != '0 || accepted != '0) begin
        accepted <= transfer_count;
      end
      if (drop_count != '0 || range_errors != '0) begin
        range_errors <= drop_count;
      end
    end
  end

endmodule
