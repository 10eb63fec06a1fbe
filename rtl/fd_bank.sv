module fd_bank
  import fd_pkg::*;
#(
  parameter int WIDTH = 50
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [DEGREE_BITS-1:0] threshold,
  input  logic                  hold,

  // requests, lane 0 ordered first
  input  logic [1:0]            request_valid,
  input  logic [1:0][WIDTH-1:0] request_data,
  output logic [1:0]            request_accept,

  // survivor buffer head
  output logic                  survivor_valid,
  output logic                  survivor_split,
  output logic [WIDTH-1:0]      survivor_data,
  input  logic                  survivor_pop,

  // bitmap sweep
  input  logic                  sweep_active,
  input  logic [7:0]            sweep_address,

  // memory test
  input  logic                  test_active,
  input  logic                  test_read,
  input  logic                  test_write,
  input  logic [7:0]            test_address,
  input  logic [31:0]           test_wdata,
  output logic [31:0]           test_rdata,

  output logic                  decided_survivor,
  output logic                  decided_repeat,
  output logic                  pipeline_busy,
  output logic                  busy,
  output logic                  active
);

  logic             queue_empty;
  logic             queue_room;
  logic [WIDTH-1:0] queue_head;
  logic             push;
  logic [WIDTH-1:0] push_data;

  logic             can_issue;
  logic             issue;
  logic [WIDTH-1:0] issue_data;

  logic             head_word_equal;
  logic             head_bit_equal;
  logic [1:0]       request_word_equal;
  logic [1:0]       request_bit_equal;
  logic             issue_word_equal;
  logic             issue_bit_equal;

  logic             access_valid;
  logic             access_match;
  logic             access_same;
  logic [WIDTH-1:0] access_data;
  logic             access_split;

  logic [31:0]      read_word;
  logic [31:0]      merged_word;
  logic [31:0]      access_bit;
  logic             bit_set;
  logic             survived;

  logic             write_valid;
  logic [7:0]       write_address;
  logic [31:0]      write_word;

  logic [1:0]       survivor_count;

  logic             ram_enable;
  logic             ram_write;
  logic [7:0]       ram_address;
  logic [31:0]      ram_wdata;
  logic             port_taken;

  // issue only with room in the survivor buffer for this read and the one in flight
  assign can_issue = !hold && !write_valid && (survivor_count == 2'd0 || (survivor_count == 2'd1 && !access_valid));

  // The lanes keep the order of arrival of each bank, so at most one lane
  // requests this bank in a cycle and the queue takes one push.
  assign request_accept[0] = request_valid[0] && !hold && queue_room;
  assign request_accept[1] = request_valid[1] && !hold && queue_room;

  lanes_apart: assert property (@(posedge clk) disable iff (reset) !(request_valid[0] && request_valid[1]))
    else $error("both lanes request one bank in the same cycle");

  assign issue = can_issue && (!queue_empty || request_valid[0] || request_valid[1]);
  assign issue_data = !queue_empty ? queue_head : (request_valid[0] ? request_data[0] : request_data[1]);

  // request queue, where a bypass enters and leaves in the same cycle
  assign push = request_accept[0] || request_accept[1];
  assign push_data = request_valid[0] ? request_data[0] : request_data[1];

  fd_bank_queue #(
    .DEPTH(BANK_QUEUE_DEPTH),
    .WIDTH(WIDTH)
  ) u_queue (
    .clk      (clk),
    .reset    (reset),
    .push     (push),
    .push_data(push_data),
    .pop      (issue),
    .empty    (queue_empty),
    .room     (queue_room),
    .head     (queue_head)
  );

  // address matches against the read in flight, one per source ahead of the issue mux
  assign head_word_equal = queue_head[17:10] == access_data[17:10];
  assign head_bit_equal = queue_head[9:5] == access_data[9:5];
  for (genvar l = 0; l < 2; l++) begin : g_match
    assign request_word_equal[l] = request_data[l][17:10] == access_data[17:10];
    assign request_bit_equal[l] = request_data[l][9:5] == access_data[9:5];
  end

  assign issue_word_equal = !queue_empty ? head_word_equal : (request_valid[0] ? request_word_equal[0] : request_word_equal[1]);
  assign issue_bit_equal = !queue_empty ? head_bit_equal : (request_valid[0] ? request_bit_equal[0] : request_bit_equal[1]);

  // access stage, where only the previous read can still have a set in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      access_match <= 1'b0;
      access_same <= 1'b0;
    end else begin
      access_valid <= issue;
      access_match <= issue && access_valid && issue_word_equal;
      access_same <= issue && access_valid && issue_word_equal && issue_bit_equal;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      access_data <= issue_data;
    end
  end

  // merge, bit test and word select
  assign read_word = test_rdata;
  assign merged_word = (access_match && write_valid) ? (read_word | write_word) : read_word;
  assign access_bit = 32'd1 << access_data[9:5];
  assign bit_set = read_word[access_data[9:5]] || (access_same && write_valid);
  assign survived = access_valid && !bit_set;

  // split decision runs beside the memory access
  assign access_split = (access_data[41:18] != '0) && (access_data[41:18] >= threshold);

  // write stage, two cycles after the read
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      decided_repeat <= 1'b0;
    end else begin
      write_valid <= survived;
      decided_repeat <= access_valid && bit_set;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      write_address <= access_data[17:10];
      write_word <= merged_word | access_bit;
    end
  end

  assign decided_survivor = write_valid;

  // survivor buffer
  fd_bank_survivors #(
    .WIDTH(WIDTH + 1)
  ) u_survivors (
    .clk       (clk),
    .reset     (reset),
    .load      (access_valid),
    .load_data ({access_split, access_data}),
    .keep      (survived),
    .head_valid(survivor_valid),
    .head_data ({survivor_split, survivor_data}),
    .pop       (survivor_pop),
    .count     (survivor_count)
  );

  // test, sweep and writes take the port ahead of reads
  assign port_taken = test_active || sweep_active || write_valid;
  assign ram_enable = test_active ? (test_read || test_write) : (sweep_active || write_valid || issue);
  assign ram_write = test_active ? test_write : (sweep_active || write_valid);
  assign ram_address = port_taken ? (test_active ? test_address : (sweep_active ? sweep_address : write_address)) : issue_data[17:10];
  assign ram_wdata = test_active ? test_wdata : (sweep_active ? '0 : write_word);

  fd_ram_256x32 u_ram (
    .clk   (clk),
    .enable(ram_enable),
    .write (ram_write),
    .addr  (ram_address),
    .wdata (ram_wdata),
    .rdata (test_rdata)
  );

  assign pipeline_busy = !queue_empty || access_valid || write_valid;
  assign busy = pipeline_busy || survivor_valid;
  assign active = busy || decided_repeat;

endmodule
