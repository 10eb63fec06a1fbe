module fd_tb_update (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  longint       cycle,
  output logic [7:0]   upd_valid,
  output logic [511:0] upd_data,
  input  logic [7:0]   upd_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] script [8][$];
  bit random_on [8] = '{default: 0};
  bit hold [8] = '{default: 0};

  bit busy [8] = '{default: 0};
  logic [63:0] offer [8] = '{default: '0};
  longint last_transfer [8] = '{default: -1};
  longint taken [8] = '{default: 0};
  longint lost = 0;

  initial begin
    upd_valid = '0;
    upd_data = '0;
  end

  function automatic void push(int port, logic [63:0] word);
    script[port].push_back(word);
  endfunction

  function automatic bit idle();
    for (int p = 0; p < 8; p++) begin
      if (busy[p] || script[p].size() != 0 || random_on[p]) return 0;
    end
    return 1;
  endfunction

  function automatic void stop_random();
    foreach (random_on[p]) random_on[p] = 0;
  endfunction

  // the offer can still transfer at the next edge, where upd_valid falls
  function automatic void withdraw(int port);
    script[port].delete();
    busy[port] = 0;
  endfunction

  function automatic bit port_idle(int port);
    return !busy[port] && script[port].size() == 0 && !random_on[port];
  endfunction

  always @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (upd_valid[p] && upd_ready[p]) begin
        if (core_rst_n) begin
          fd_tb_model::transfer(p, upd_data[64*p +: 64], cycle);
          taken[p]++;
        end else begin
          lost++;
        end
        last_transfer[p] = cycle;
        busy[p] = 0;
      end
      if (!busy[p] && !hold[p]) begin
        if (script[p].size() != 0) begin
          offer[p] = script[p].pop_front();
          busy[p] = 1;
        end else if (random_on[p]) begin
          offer[p] = fd_tb_model::random_activation();
          busy[p] = 1;
        end
      end
      upd_valid[p] <= busy[p];
      upd_data[64*p +: 64] <= offer[p];
    end
  end

endmodule
