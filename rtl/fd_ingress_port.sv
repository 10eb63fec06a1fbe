module fd_ingress_port
  import fd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open_next,

  input  logic        upd_valid,
  input  logic [63:0] upd_data,
  output logic        upd_ready,

  output logic        head_valid,
  output logic [3:0]  head_target,
  output logic        second_valid,
  output logic [3:0]  second_target,
  input  logic        pop_head,
  input  logic        take_second,
  output logic [63:0] head_word,
  output logic [63:0] second_word,

  output logic        transfer,
  output logic        range_drop,
  output logic        not_empty
);

  localparam int DEPTH = 4;
  localparam int CASES = 4;

  logic [63:0]      entry [DEPTH];
  logic [1:0]       order [DEPTH];
  logic [2:0]       count;

  logic             range_error;
  logic             keep;
  logic [1:0]       write_slot;
  logic [DEPTH-1:0] head_select;
  logic [DEPTH-1:0] second_select;
  logic [CASES-1:0] leave_select;
  logic [1:0]       order_after [CASES][DEPTH];
  logic [2:0]       kept [CASES];
  logic [2:0]       count_after [CASES];
  logic             ready_after [CASES];
  logic [3:0]       head_after [CASES];
  logic [3:0]       second_after [CASES];
  logic [1:0]       order_next [DEPTH];
  logic [2:0]       count_next;
  logic             ready_next;
  logic [3:0]       head_next;
  logic [3:0]       second_next;
  logic             control_enable;

  // range errors are dropped at the transfer and take no place in the buffer
  assign transfer = upd_valid && upd_ready;
  assign range_error = |upd_data[31:VERTEX_BITS];
  assign keep = transfer && !range_error;
  assign range_drop = transfer && range_error;
  assign not_empty = (count != '0);

  // The entries stay where they were written, and order lists their slots from
  // the head back, so an entry that leaves from behind the head leaves no gap.
  // A transfer goes into the first free slot in that list.
  assign write_slot = order[count[1:0]];

  // buffer write
  // The entries are on the trunk clock and load on the transfer itself, so the
  // first activation after idle is held before the spine gate has opened.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (transfer && write_slot == e[1:0]) begin
        entry[e] <= upd_data;
      end
    end
  end

  // head and the entry behind it
  // Their owning slices are kept one-hot in registers of their own, so that
  // arbitration starts from flip-flops.
  assign head_valid = (count != '0);

  // a second entry is offered only to another slice than the head's, which keeps
  // the order of activations to one slice and so to one vertex
  assign second_valid = (count >= 3'd2) && (second_target != head_target);

  // both candidate words come from the registered order, so neither depends on
  // this cycle's grants
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      head_select[e] = (order[0] == e[1:0]);
      second_select[e] = (order[1] == e[1:0]);
    end
    head_word = '0;
    second_word = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_word = head_word | (entry[e] & {64{head_select[e]}});
      second_word = second_word | (entry[e] & {64{second_select[e]}});
    end
  end

  // the owning slice as a one-hot target
  function automatic logic [3:0] owner(logic [1:0] slice);
    return 4'b0001 << slice;
  endfunction

  // order, count and owner targets
  // The grants arrive late in the cycle, so every next value is formed for
  // each case (nothing leaves, the head, the second entry, or both) and the
  // grants only pick one. Head and second can leave together, since they go to
  // different slices. The slots that leave go to the back of the list.
  assign leave_select[0] = !pop_head && !take_second;
  assign leave_select[1] = pop_head && !take_second;
  assign leave_select[2] = !pop_head && take_second;
  assign leave_select[3] = pop_head && take_second;

  always_comb begin
    order_after[0] = order;
    order_after[1] = '{order[1], order[2], order[3], order[0]};
    order_after[2] = '{order[0], order[2], order[3], order[1]};
    order_after[3] = '{order[2], order[3], order[0], order[1]};
    for (int c = 0; c < CASES; c++) begin
      kept[c] = count - ((c == 0) ? 3'd0 : (c == 3) ? 3'd2 : 3'd1);
      count_after[c] = kept[c] + {2'b00, keep};
      ready_after[c] = open_next && (count_after[c] < DEPTH[2:0]);
      head_after[c] = (kept[c] == 3'd0) ? (keep ? owner(upd_data[1:0]) : 4'd0) : owner(entry[order_after[c][0]][1:0]);
      second_after[c] = (kept[c] == 3'd1) ? owner(upd_data[1:0]) : owner(entry[order_after[c][1]][1:0]);
    end
  end

  always_comb begin
    count_next = '0;
    ready_next = 1'b0;
    head_next = '0;
    second_next = '0;
    order_next = '{default: '0};
    for (int c = 0; c < CASES; c++) begin
      count_next = count_next | (count_after[c] & {3{leave_select[c]}});
      ready_next = ready_next | (ready_after[c] & leave_select[c]);
      head_next = head_next | (head_after[c] & {4{leave_select[c]}});
      second_next = second_next | (second_after[c] & {4{leave_select[c]}});
      for (int k = 0; k < DEPTH; k++) begin
        order_next[k] = order_next[k] | (order_after[c][k] & {2{leave_select[c]}});
      end
    end
  end

  // The control registers load only on a transfer, while the buffer holds an
  // entry, or when upd_ready changes, so they share one leaf gate. An empty
  // buffer gets no grant. Next values are written out in full, because an inner
  // condition would give a register an enable of its own and leave it ungated.
  assign control_enable = transfer || (count != '0) || (open_next != upd_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        order[k] <= 2'(k);
      end
      count <= '0;
      upd_ready <= 1'b0;
      head_target <= '0;
      second_target <= '0;
    end else if (control_enable) begin
      order <= order_next;
      count <= count_next;
      upd_ready <= ready_next;
      head_target <= head_next;
      second_target <= second_next;
    end
  end

endmodule
