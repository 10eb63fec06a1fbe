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

  logic [63:0]      entry [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;

  logic             range_error;
  logic             keep;
  logic             move_head;
  logic [63:0]      moved_word;
  logic [DEPTH-1:0] entry_load;
  logic [1:0]       second_pointer;
  logic [DEPTH-1:0] head_select;
  logic [DEPTH-1:0] second_select;
  logic [2:0]       pop_select;
  logic [2:0]       kept [3];
  logic [2:0]       count_after [3];
  logic             ready_after [3];
  logic [1:0]       pointer_after [3];
  logic [3:0]       head_after [3];
  logic [3:0]       second_after [3];
  logic [2:0]       count_next;
  logic             ready_next;
  logic [1:0]       read_pointer_next;
  logic [3:0]       head_next;
  logic [3:0]       second_next;
  logic             control_enable;

  // range errors are dropped at the transfer and take no place in the buffer
  assign transfer = upd_valid && upd_ready;
  assign range_error = |upd_data[31:VERTEX_BITS];
  assign keep = transfer && !range_error;
  assign range_drop = transfer && range_error;
  assign not_empty = (count != '0);

  // head and the entry behind it
  // Their owning slices are kept one-hot in registers of their own, so that
  // arbitration starts from flip-flops.
  assign second_pointer = read_pointer + 2'd1;
  assign head_valid = (count != '0);

  // a second entry is offered only to another slice than the head's, which keeps
  // the order of activations to one slice and so to one vertex
  assign second_valid = (count >= 3'd2) && (second_target != head_target);

  // buffer write
  // The entries are on the trunk clock and load on the transfer itself, so the
  // first activation after idle is held before the spine gate has opened. When
  // the second entry leaves ahead of its head, the head moves into its place and
  // the buffer stays in order without a gap. The entry behind the head loads
  // whenever a second is offered, so the late grant selects only the data and
  // never reaches the entry's clock gate; without the move it reloads its own
  // word.
  assign move_head = take_second && !pop_head;
  assign moved_word = move_head ? head_word : second_word;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_load[e] = (transfer && write_pointer == e[1:0]) || (second_valid && second_pointer == e[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_load[e]) begin
        entry[e] <= (transfer && write_pointer == e[1:0]) ? upd_data : moved_word;
      end
    end
  end

  // both candidate words come from the registered read pointer, so neither
  // depends on this cycle's grants
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      head_select[e] = (read_pointer == e[1:0]);
      second_select[e] = (second_pointer == e[1:0]);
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

  // pointers and owner targets
  // The grants arrive late in the cycle, so every next value is formed for
  // each count of entries leaving (none, one or two) and the grants only pick
  // one. Head and second can leave together, since they go to different slices.
  // A second that leaves alone takes the head's place, so the head's owner stays.
  assign pop_select[0] = !pop_head && !take_second;
  assign pop_select[1] = pop_head != take_second;
  assign pop_select[2] = pop_head && take_second;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      kept[n] = count - 3'(n);
      count_after[n] = kept[n] + {2'b00, keep};
      ready_after[n] = open_next && (count_after[n] < DEPTH[2:0]);
      pointer_after[n] = read_pointer + 2'(n);
      head_after[n] = (kept[n] == 3'd0) ? (keep ? owner(upd_data[1:0]) : 4'd0) : owner(entry[pointer_after[n]][1:0]);
      second_after[n] = (kept[n] == 3'd1) ? owner(upd_data[1:0]) : owner(entry[pointer_after[n] + 2'd1][1:0]);
    end
    head_after[1] = move_head ? head_target : head_after[1];
  end

  always_comb begin
    count_next = '0;
    ready_next = 1'b0;
    read_pointer_next = '0;
    head_next = '0;
    second_next = '0;
    for (int n = 0; n < 3; n++) begin
      count_next = count_next | (count_after[n] & {3{pop_select[n]}});
      ready_next = ready_next | (ready_after[n] & pop_select[n]);
      read_pointer_next = read_pointer_next | (pointer_after[n] & {2{pop_select[n]}});
      head_next = head_next | (head_after[n] & {4{pop_select[n]}});
      second_next = second_next | (second_after[n] & {4{pop_select[n]}});
    end
  end

  // The control registers load only on a transfer, while the buffer holds an
  // entry, or when upd_ready changes, so they share one leaf gate. An empty
  // buffer gets no grant. Next values are written out in full, because an inner
  // condition would give a register an enable of its own and leave it ungated.
  assign control_enable = transfer || (count != '0) || (open_next != upd_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      upd_ready <= 1'b0;
      head_target <= '0;
      second_target <= '0;
    end else if (control_enable) begin
      write_pointer <= write_pointer + {1'b0, keep};
      read_pointer <= read_pointer_next;
      count <= count_next;
      upd_ready <= ready_next;
      head_target <= head_next;
      second_target <= second_next;
    end
  end

endmodule
