module fd_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import fd_pkg::*;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] THRESHOLD = 12'h004;
  localparam logic [11:0] CHUNK_LEN = 12'h008;
  localparam logic [11:0] CREDIT_INIT = 12'h00C;
  localparam logic [11:0] POWER_CTRL = 12'h010;
  localparam logic [11:0] CLEAR = 12'h014;
  localparam logic [11:0] BIST_CTRL = 12'h018;
  localparam logic [11:0] STATUS = 12'h01C;
  localparam logic [11:0] BIST_FAIL_LO = 12'h020;
  localparam logic [11:0] BIST_FAIL_HI = 12'h024;
  localparam logic [11:0] ACCEPTED = 12'h040;
  localparam logic [11:0] SURVIVORS = 12'h044;
  localparam logic [11:0] REPEATS = 12'h048;
  localparam logic [11:0] CHUNKS = 12'h04C;
  localparam logic [11:0] RANGE_ERRORS = 12'h050;
  localparam logic [31:0] ID_VALUE = 32'h4644_0100;

  // stuck bit for the fault run: FAULT_PATH is matched against the path of
  // every macro model and must pick exactly one instance, whose index in
  // BIST_FAIL is FAULT_MACRO (12s + b for bank b of slice s)
  localparam string FAULT_PATH = "u_slice1.*g_bank[5].u_bank.u_ram.";
  localparam int FAULT_MACRO = 17;
  localparam int FAULT_BIT = 7;

  localparam real RESET_NS = 40.0;

  // March C- takes 10 operations on each of the 256 words of a bitmap bank,
  // one per cycle. The command write ends a few cycles after the test starts
  // and the ports reopen a few cycles after it ends.
  localparam int MARCH_CYCLES = 2560;
  localparam int MARCH_MARGIN = 64;

  // clocks and resets
  logic core_clk = 0;
  logic apb_pclk = 0;
  logic core_rst_n = 0;
  logic apb_presetn = 0;
  logic scan_mode = 0;
  real period_ns = 0.833;
  longint cycle = 0;

  // ports
  logic [7:0] upd_valid;
  logic [511:0] upd_data;
  logic [7:0] upd_ready;
  logic [15:0] eng_valid;
  logic [1023:0] eng_data;
  logic [15:0] eng_credit;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;
  logic apb_master_clk;

  fd_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .upd_valid   (upd_valid),
    .upd_data    (upd_data),
    .upd_ready   (upd_ready),
    .eng_valid   (eng_valid),
    .eng_data    (eng_data),
    .eng_credit  (eng_credit),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (scan_mode),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  fd_tb_update u_upd (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cycle      (cycle),
    .upd_valid  (upd_valid),
    .upd_data   (upd_data),
    .upd_ready  (upd_ready)
  );

  fd_tb_engine u_eng (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cycle      (cycle),
    .eng_valid  (eng_valid),
    .eng_data   (eng_data),
    .eng_credit (eng_credit)
  );

  // scan mode runs the APB domain on core_clk, and the master follows it
  assign apb_master_clk = scan_mode ? core_clk : apb_pclk;

  fd_tb_apb u_apb (
    .apb_pclk    (apb_master_clk),
    .apb_presetn (apb_presetn),
    .cycle       (cycle),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  fd_tb_checker u_check (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cycle      (cycle),
    .upd_ready  (upd_ready),
    .eng_valid  (eng_valid)
  );

  // core clock at the period given last on the command line
  initial begin
    realtime high;
    realtime low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = period_ns / 2.0;
    low = period_ns - high;
    forever begin
      #(low) core_clk = 1;
      #(high) core_clk = 0;
    end
  end

  // APB clock with an offset that never meets a core edge
  initial begin
    #(3.7071067);
    forever #(5.0) apb_pclk = ~apb_pclk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // transfers seen at the ports, the last time they opened, and the macro
  // accesses counted by then
  longint last_transfer = -1;
  longint last_opened = -1;
  logic ports_open = 0;
  longint opened_accesses [fd_sram_fault_pkg::MOST_WATCHED];
  always @(posedge core_clk) begin
    if (core_rst_n && (upd_valid & upd_ready) != 0) last_transfer <= cycle;
    if (upd_ready != 0 && !ports_open) begin
      last_opened <= cycle;
      opened_accesses = fd_sram_fault_pkg::accesses;
    end
    ports_open <= upd_ready != 0;
  end

  // watchdog
  longint watchdog = 200_000;
  initial begin
    forever begin
      @(negedge core_clk);
      if (cycle > watchdog) begin
        $display("ERROR watchdog at cycle %0d", cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ingress buffer of one port
  // An activation leaves the buffer at least eight cycles ahead of its word at
  // an engine, so the port's words seen up to seven cycles after a cycle had
  // all left by then. Fewer than four held by that count must show as
  // upd_ready, and the first miss is reported alone.
  localparam int INGRESS_DEPTH = 4;
  localparam int BUFFER_LAG = 7;

  int watch_port = -1;
  logic [7:0] watch_tag = '0;
  longint watch_from = 0;
  longint watch_taken = 0;
  longint watch_delivered = 0;
  int watch_checked = 0;
  longint taken_before [16];
  logic ready_seen [16];

  always @(posedge core_clk) begin
    longint past;
    longint held;
    if (watch_port >= 0 && core_rst_n) begin
      taken_before[cycle % 16] = watch_taken;
      ready_seen[cycle % 16] = upd_ready[watch_port];
      if (upd_valid[watch_port] && upd_ready[watch_port]) watch_taken++;
      for (int e = 0; e < 16; e++) begin
        if (eng_valid[e] && !eng_data[64*e + 31] && eng_data[64*e + 56 +: 8] == watch_tag) watch_delivered++;
      end
      if (cycle - BUFFER_LAG >= watch_from) begin
        past = cycle - BUFFER_LAG;
        held = taken_before[past % 16] - watch_delivered;
        if (held < INGRESS_DEPTH) watch_checked++;
        if (held < INGRESS_DEPTH && !ready_seen[past % 16]) begin
          fd_tb_model::fail($sformatf("port %0d: upd_ready low at cycle %0d with at most %0d activations in its buffer",
                                      watch_port, past, held));
          watch_port = -1;
        end
      end
    end
  end

  function automatic void watch(int port, logic [7:0] tag);
    watch_from = cycle;
    watch_taken = 0;
    watch_delivered = 0;
    watch_checked = 0;
    watch_tag = tag;
    watch_port = port;
  endfunction

  // basic steps

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    u_apb.access(0, addr, '0);
    data = u_apb.response_data;
    if (u_apb.response_abandoned) fd_tb_model::fail($sformatf("read of %h abandoned", addr));
    if (u_apb.response_error) fd_tb_model::fail($sformatf("read of %h answered with pslverr", addr));
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    u_apb.access(1, addr, data);
    if (u_apb.response_abandoned) fd_tb_model::fail($sformatf("write of %h abandoned", addr));
    if (u_apb.response_error) fd_tb_model::fail($sformatf("write of %h to %h answered with pslverr", data, addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read(addr, data);
    if (data !== expected) fd_tb_model::fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
  endtask

  task automatic expect_error(input bit write_access, input logic [11:0] addr, input logic [31:0] data);
    u_apb.access(write_access, addr, data);
    if (u_apb.response_abandoned || !u_apb.response_error) begin
      fd_tb_model::fail($sformatf("%s of %h completed without pslverr", write_access ? "write" : "read", addr));
    end
  endtask

  // CFG_PENDING is defined against a write, so after an APB reset twenty
  // APB cycles pass before a low read is trusted
  realtime apb_released = 0;

  task automatic confirm_config();
    logic [31:0] status;
    if ($realtime < apb_released + 200.0) #(apb_released + 200.0 - $realtime);
    for (int i = 0; i < 40; i++) begin
      read(STATUS, status);
      if (!status[3]) begin
        fd_tb_model::config_confirmed(u_apb.response_end);
        return;
      end
      cycles(24);
    end
    fd_tb_model::fail("STATUS.CFG_PENDING stays high");
  endtask

  task automatic set_threshold(int value);
    fd_tb_model::write_threshold(value, cycle);
    write(THRESHOLD, value);
  endtask

  task automatic set_chunk_len(int value);
    fd_tb_model::write_chunk_len(value, cycle);
    write(CHUNK_LEN, value);
  endtask

  task automatic set_credit_init(int value);
    write(CREDIT_INIT, value);
    fd_tb_model::credit_register = value & 32'hF;
  endtask

  task automatic wait_open(int limit = 2000);
    for (int i = 0; i < limit; i++) begin
      @(negedge core_clk);
      if (upd_ready != 0) return;
    end
    fd_tb_model::fail($sformatf("update ports still closed after %0d cycles", limit));
  endtask

  task automatic wait_ports_idle(int limit = 20000);
    for (int i = 0; i < limit; i++) begin
      @(negedge core_clk);
      if (u_upd.idle()) return;
    end
    fd_tb_model::fail("update ports never took their last activations");
  endtask

  task automatic drain(int limit = 20000);
    u_upd.stop_random();
    wait_ports_idle(limit);
    for (int i = 0; i < limit; i += 8) begin
      if (fd_tb_model::drained()) break;
      cycles(8);
    end
    if (!fd_tb_model::drained()) fd_tb_model::report_missing();
    cycles(64);
  endtask

  task automatic check_counters();
    expect_read(ACCEPTED, 32'(fd_tb_model::accepted_count));
    expect_read(SURVIVORS, 32'(fd_tb_model::survivor_count));
    expect_read(REPEATS, 32'(fd_tb_model::repeat_count));
    expect_read(CHUNKS, 32'(fd_tb_model::chunk_count));
    expect_read(RANGE_ERRORS, 32'(fd_tb_model::range_count));
  endtask

  task automatic core_reset(realtime length = RESET_NS);
    #(0.1234);
    core_rst_n = 0;
    #(length);
    core_rst_n = 1;
  endtask

  // a read posted during the reset starts in the first APB cycle after it
  task automatic apb_reset(bit with_core, logic [11:0] addr, logic [31:0] expected);
    #(0.3141);
    apb_presetn = 0;
    if (with_core) core_rst_n = 0;
    u_apb.drop_pending();
    fd_tb_model::apb_reset(cycle);
    u_apb.post(0, addr, '0);
    #(RESET_NS);
    apb_presetn = 1;
    apb_released = $realtime;
    #(0.577);
    core_rst_n = 1;
    u_apb.complete();
    if (u_apb.response_abandoned || u_apb.response_error || u_apb.response_data != expected) begin
      fd_tb_model::fail($sformatf("first read of %h after an APB reset gave %h", addr, u_apb.response_data));
    end
  endtask

  task automatic bring_up(int threshold, int chunk_len);
    expect_read(ID, ID_VALUE);
    if (threshold != 32'h40) set_threshold(threshold);
    if (chunk_len != 32'h10) set_chunk_len(chunk_len);
    confirm_config();
    wait_open();
  endtask

  task automatic clear_bitmap();
    write(CLEAR, 1);
    fd_tb_model::bitmap_cleared();
  endtask

  // the ports stay closed from the end of a command write until the
  // command ends, which takes at least span cycles
  task automatic expect_closed(longint from, int span);
    if (cycle < from + span) cycles(int'(from + span - cycle));
    if (last_transfer > from + 1 && last_transfer < from + span) begin
      fd_tb_model::fail($sformatf("transfer at cycle %0d, %0d cycles after a command write ended", last_transfer, last_transfer - from));
    end
  endtask

  // macro pins, as the macro models count them

  longint marked_edges [fd_sram_fault_pkg::MOST_WATCHED];
  longint marked_accesses [fd_sram_fault_pkg::MOST_WATCHED];

  function automatic void expect_macro_models();
    if (fd_sram_fault_pkg::watched != NUM_MACROS) begin
      fd_tb_model::fail($sformatf("%0d macro models count their pins, expected %0d", fd_sram_fault_pkg::watched, NUM_MACROS));
    end
  endfunction

  function automatic void mark_macros();
    expect_macro_models();
    marked_edges = fd_sram_fault_pkg::clock_edges;
    marked_accesses = fd_sram_fault_pkg::accesses;
  endfunction

  // no macro clock has risen and no macro was enabled since the mark
  function automatic void expect_macros_quiet(string stretch);
    int moved = 0;
    int first = -1;
    for (int m = 0; m < fd_sram_fault_pkg::watched; m++) begin
      if (fd_sram_fault_pkg::clock_edges[m] != marked_edges[m] || fd_sram_fault_pkg::accesses[m] != marked_accesses[m]) begin
        if (first < 0) first = m;
        moved++;
      end
    end
    if (moved != 0) begin
      fd_tb_model::fail($sformatf("%s: %0d of %0d macros clocked or enabled, %s with %0d clock edges and %0d accesses", stretch, moved,
                                  fd_sram_fault_pkg::watched, fd_sram_fault_pkg::watched_path[first],
                                  fd_sram_fault_pkg::clock_edges[first] - marked_edges[first], fd_sram_fault_pkg::accesses[first] - marked_accesses[first]));
    end
  endfunction

  // March C- makes ten operations on each word, one access each
  function automatic void expect_march_accesses();
    int wrong = 0;
    int first = -1;
    for (int m = 0; m < fd_sram_fault_pkg::watched; m++) begin
      if (opened_accesses[m] - marked_accesses[m] != 10 * fd_sram_fault_pkg::watched_words[m]) begin
        if (first < 0) first = m;
        wrong++;
      end
    end
    if (wrong != 0) begin
      fd_tb_model::fail($sformatf("BIST: %0d of %0d macros not accessed ten times a word, %s with %0d accesses to %0d words", wrong,
                                  fd_sram_fault_pkg::watched, fd_sram_fault_pkg::watched_path[first],
                                  opened_accesses[first] - marked_accesses[first], fd_sram_fault_pkg::watched_words[first]));
    end
  endfunction

  // From a start with nothing in flight, every macro access up to the
  // reopening of the ports is the test's own. Words in flight would reach
  // the macros during the drain, so a start behind traffic is not counted.
  task automatic run_bist(logic [52:0] expected_fail, bit count_accesses = 1);
    logic [31:0] data;
    longint written;
    longint started;
    if (count_accesses) begin
      if (!fd_tb_model::drained() || !u_upd.idle()) fd_tb_model::fail("BIST access count asked for with activations in flight");
      mark_macros();
    end
    write(BIST_CTRL, 1);
    fd_tb_model::bitmap_cleared();
    written = u_apb.response_end;
    u_upd.push(3, fd_tb_model::activation(32'h2_0003, 24'd5, 8'hB1));
    read(BIST_CTRL, data);
    if (data[1:0] != 2'b01) fd_tb_model::fail($sformatf("BIST_CTRL reads %h after a start", data));
    read(STATUS, data);
    if (data[2:0] != 3'b100) fd_tb_model::fail($sformatf("STATUS reads %h while BIST runs", data));
    expect_closed(written, MARCH_CYCLES - MARCH_MARGIN);

    // every queue was emptied before the macros were tested, so the test
    // itself starts after the last owed word
    if (!fd_tb_model::drained()) fd_tb_model::report_missing();
    started = (u_eng.last_word > written) ? u_eng.last_word : written;
    for (int i = 0; i < 400; i++) begin
      read(BIST_CTRL, data);
      if (data[1]) break;
      cycles(48);
    end
    if (data[1:0] != 2'b10) fd_tb_model::fail($sformatf("BIST_CTRL reads %h, expected DONE and not BUSY", data));
    if (data[2] != (expected_fail != 0)) fd_tb_model::fail($sformatf("BIST_CTRL.FAIL is %b", data[2]));
    expect_read(BIST_FAIL_LO, expected_fail[31:0]);
    expect_read(BIST_FAIL_HI, 32'(expected_fail[52:32]));
    read(STATUS, data);
    if (data[2]) fd_tb_model::fail("STATUS.BIST_BUSY high after DONE");
    wait_open();
    if (last_opened - started > MARCH_CYCLES + MARCH_MARGIN) begin
      fd_tb_model::fail($sformatf("ports reopened %0d cycles after the BIST started, limit %0d", last_opened - started, MARCH_CYCLES + MARCH_MARGIN));
    end
    $display("BIST closed the ports for %0d cycles after the last owed word", last_opened - started);
    if (count_accesses) expect_march_accesses();
  endtask

  task automatic print_figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endtask

  function automatic logic [63:0] whole_for(int engine, int index, logic [7:0] tag);
    int vertex = (index << 4) | ((engine % 4) << 2) | (engine / 4);
    return fd_tb_model::activation(vertex & 32'h3FFFF, 24'(index % 8), tag);
  endfunction

  task automatic wait_taken(int port, longint count, int limit);
    for (int i = 0; i < limit && u_upd.taken[port] < count; i++) @(negedge core_clk);
  endtask

  task automatic wait_port_idle(int port, int limit);
    for (int i = 0; i < limit && !u_upd.port_idle(port); i++) @(negedge core_clk);
  endtask

  task automatic expect_delivered(string what, int vertices [$], int limit);
    int missing;
    for (int i = 0; i <= limit; i += 4) begin
      missing = 0;
      foreach (vertices[v]) begin
        if (!fd_tb_model::delivered(vertices[v])) missing++;
      end
      if (missing == 0) return;
      cycles(4);
    end
    fd_tb_model::fail($sformatf("%s: %0d of %0d vertices not delivered after %0d cycles", what, missing, vertices.size(), limit));
  endtask

  // runs

  task automatic test_workload();
    longint start_count;
    longint start_cycle;
    real rate;
    real floor;
    watchdog = 20_000;
    bring_up(48, 24);
    for (int p = 0; p < 8; p++) u_upd.random_on[p] = 1;
    cycles(400);
    start_count = fd_tb_model::transfers_total;
    start_cycle = cycle;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    cycles(3000);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    rate = real'(fd_tb_model::transfers_total - start_count) / real'(cycle - start_cycle);
    drain();
    check_counters();
    print_figure("sustained_rate", rate);
    $display("FIGURE bank_queue_depth %0d", BANK_QUEUE_DEPTH);
    if (fd_tb_model::survivor_count != 0) begin
      $display("split share %0.3f, chunks per split vertex %0.2f", real'(fd_tb_model::split_count) / real'(fd_tb_model::survivor_count),
               real'(fd_tb_model::chunk_count) / real'(fd_tb_model::split_count > 0 ? fd_tb_model::split_count : 1));
    end
    floor = 4.5 + 0.5 * BANK_QUEUE_DEPTH;
    if (floor > 6.0) floor = 6.0;
    if (rate < floor) fd_tb_model::fail($sformatf("sustained rate %0.3f below %0.2f", rate, floor));
  endtask

  task automatic test_idle();
    longint words;
    watchdog = 12_000;
    bring_up(48, 24);
    words = fd_tb_model::words_total;
    mark_macros();
    $display("FIGURE window_start_ns %0.1f", $realtime);
    for (int i = 0; i < 4000; i++) begin
      @(negedge core_clk);
      if (upd_ready != 8'hFF) fd_tb_model::fail($sformatf("upd_ready %b while idle", upd_ready));
    end
    $display("FIGURE window_end_ns %0.1f", $realtime);
    expect_macros_quiet("idle");
    if (fd_tb_model::words_total != words) fd_tb_model::fail("engine word while idle");
    expect_read(STATUS, 32'h1);

    // root gates held open by ROOT_GATE_EN low, unit gates still closing
    write(POWER_CTRL, 32'h0);
    confirm_config();
    mark_macros();
    cycles(500);
    expect_macros_quiet("idle with POWER_CTRL at 0");
    write(POWER_CTRL, 32'h1);
    confirm_config();
    check_counters();
  endtask

  task automatic test_two_ports();
    longint start_count;
    longint start_cycle;
    watchdog = 12_000;
    bring_up(48, 24);
    u_upd.random_on[2] = 1;
    u_upd.random_on[5] = 1;
    cycles(200);
    start_count = fd_tb_model::transfers_total;
    start_cycle = cycle;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    cycles(3000);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    print_figure("two_port_rate", real'(fd_tb_model::transfers_total - start_count) / real'(cycle - start_cycle));
    drain();
    check_counters();
  endtask

  task automatic test_latency();
    watchdog = 6_000;
    bring_up(64, 16);
    fd_tb_model::track_latency = 1;
    for (int i = 0; i < 32; i++) begin
      int engine = (5 * i) % 16;
      u_upd.push(i % 8, whole_for(engine, 100 + i, 8'(i)));
      cycles(40 + i % 7);
    end
    drain();
    check_counters();
    if (fd_tb_model::latency_samples != 32) fd_tb_model::fail($sformatf("%0d latency samples", fd_tb_model::latency_samples));
    $display("FIGURE update_to_queue_cycles %0d", fd_tb_model::latency_max);
    if (fd_tb_model::latency_max > 8) fd_tb_model::fail($sformatf("update to queue latency %0d above 8", fd_tb_model::latency_max));
  endtask

  task automatic test_isolated();
    watchdog = 30_000;
    bring_up(64, 16);
    u_eng.set_delay(6, 150, 250);
    u_eng.set_delay(11, 60, 400);
    for (int i = 0; i < 40; i++) begin
      int vertex = fd_tb_model::below(1 << 18);
      logic [23:0] degree = 24'(fd_tb_model::below(64));
      if (i % 8 == 3) degree = 24'(fd_tb_model::between(2000, 3000));
      if (i % 8 == 6) vertex = (vertex & 32'h3FFF0) | 32'h9;
      u_upd.push(i % 8, fd_tb_model::activation(vertex, degree, 8'(i)));
      cycles(fd_tb_model::between(60, 300));
    end

    // three activations for one slice in one cycle after idle; the third is
    // granted a cycle after the other two, when no upd_valid is high
    cycles(400);
    for (int p = 0; p < 3; p++) begin
      u_upd.push(p, fd_tb_model::activation(32'h2_C000 | (p << 2), 24'(p + 1), 8'(8'h60 + p)));
    end
    cycles(400);

    // a last chunk tail with every port idle
    u_upd.push(7, fd_tb_model::activation(32'h0_1234, 24'd4000, 8'h77));
    drain(30_000);
    check_counters();
  endtask

  // every port offers nothing but range errors, which take no place in the
  // buffers and must pass at close to the peak of eight a cycle
  task automatic range_error_rate();
    longint start_count;
    longint start_cycle;
    real rate;
    fd_tb_model::mix_range_per_mille = 1000;
    for (int p = 0; p < 8; p++) u_upd.random_on[p] = 1;
    cycles(50);
    start_count = fd_tb_model::transfers_total;
    start_cycle = cycle;
    cycles(400);
    rate = real'(fd_tb_model::transfers_total - start_count) / real'(cycle - start_cycle);
    drain();
    fd_tb_model::mix_range_per_mille = 0;
    expect_read(ACCEPTED, 32'(fd_tb_model::accepted_count));
    expect_read(RANGE_ERRORS, 32'(fd_tb_model::range_count));
    $display("range errors taken at %0.3f a cycle", rate);
    if (rate < 7.9) fd_tb_model::fail($sformatf("range errors taken at %0.3f a cycle, below 7.9", rate));
  endtask

  task automatic test_hazards();
    watchdog = 30_000;
    bring_up(64, 16);

    // banks 0 and 4 of slice 0 in one cycle, one engine queue
    u_upd.push(0, fd_tb_model::activation(32'h0_0000, 24'd5, 8'h01));
    u_upd.push(1, fd_tb_model::activation(32'h0_0010, 24'd6, 8'h02));
    cycles(40);
    u_upd.push(4, fd_tb_model::activation(32'h1_0000, 24'd100, 8'h03));
    u_upd.push(6, fd_tb_model::activation(32'h1_0010, 24'd7, 8'h04));
    drain();

    // one vertex on two ports in one cycle, and back to back on one port
    u_upd.push(2, fd_tb_model::activation(32'h0_ABC4, 24'd3, 8'h11));
    u_upd.push(6, fd_tb_model::activation(32'h0_ABC4, 24'd3, 8'h12));
    for (int p = 0; p < 8; p++) u_upd.push(p, fd_tb_model::activation(32'h2_2226, 24'd80, 8'(8'h20 + p)));
    for (int i = 0; i < 4; i++) u_upd.push(3, fd_tb_model::activation(32'h1_2345, 24'd9, 8'(8'h30 + i)));
    for (int i = 0; i < 4; i++) u_upd.push(5, fd_tb_model::activation(32'h1_2349, 24'd70, 8'(8'h40 + i)));
    drain();

    // sets to one bitmap word in consecutive cycles, from one port and from all
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      u_upd.push(4, fd_tb_model::activation((32'h37 << 10) | (bit_index << 5) | (5 << 2) | 2, 24'(bit_index), 8'h50));
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      u_upd.push(bit_index % 8, fd_tb_model::activation((32'h38 << 10) | (bit_index << 5) | (3 << 2) | 1, 24'(bit_index + 50), 8'h51));
    end
    cycles(20);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      u_upd.push((bit_index + 3) % 8, fd_tb_model::activation((32'h37 << 10) | (bit_index << 5) | (5 << 2) | 2, 24'(bit_index), 8'h52));
      u_upd.push(bit_index % 8, fd_tb_model::activation((32'h38 << 10) | (bit_index << 5) | (3 << 2) | 1, 24'(bit_index + 50), 8'h53));
    end
    drain();

    // range errors
    u_upd.push(0, {8'h60, 24'd3, 32'h0004_0000});
    u_upd.push(1, {8'h61, 24'd3, 32'hFFFF_FFFF});
    u_upd.push(2, {8'h62, 24'd3, 32'h8000_0001});
    u_upd.push(3, {8'h63, 24'd3, 32'h0002_0001});
    drain();
    range_error_rate();

    // threshold and degree edges
    u_upd.push(0, fd_tb_model::activation(32'h3_0001, 24'd63, 8'h70));
    u_upd.push(1, fd_tb_model::activation(32'h3_0002, 24'd64, 8'h71));
    u_upd.push(2, fd_tb_model::activation(32'h3_0003, 24'd65, 8'h72));
    u_upd.push(3, fd_tb_model::activation(32'h3_0004, 24'd128, 8'h73));
    u_upd.push(4, fd_tb_model::activation(32'h3_0005, 24'd0, 8'h74));
    drain();
    set_threshold(0);
    confirm_config();
    u_upd.push(0, fd_tb_model::activation(32'h3_1001, 24'd0, 8'h75));
    u_upd.push(1, fd_tb_model::activation(32'h3_1002, 24'd1, 8'h76));
    u_upd.push(2, fd_tb_model::activation(32'h3_1003, 24'd17, 8'h77));
    u_upd.push(3, fd_tb_model::activation(32'h3_1004, 24'd0, 8'h78));
    drain();
    set_threshold(32'hFF_FFFF);
    set_chunk_len(4095);
    confirm_config();
    u_upd.push(4, fd_tb_model::activation(32'h3_2001, 24'hFF_FFFE, 8'h79));
    u_upd.push(5, fd_tb_model::activation(32'h3_2002, 24'hFF_FFFF, 8'h7A));
    drain();
    set_threshold(64);
    confirm_config();
    u_upd.push(6, fd_tb_model::activation(32'h3_3001, 24'd4095, 8'h7B));
    u_upd.push(7, fd_tb_model::activation(32'h3_3002, 24'd8190, 8'h7C));
    drain();
    set_chunk_len(1);
    confirm_config();
    u_upd.push(0, fd_tb_model::activation(32'h3_4001, 24'd70, 8'h7D));
    drain();
    set_chunk_len(16);
    confirm_config();
    check_counters();
  endtask

  // Slice 2 filled from port 0 with engines 8 to 11 withholding their
  // credits, until port 0 has been held off for 200 cycles
  task automatic fill_slice_two();
    int held_off = 0;
    for (int e = 8; e < 12; e++) u_eng.withhold[e] = 1;
    for (int i = 0; i < 2000; i++) begin
      u_upd.push(0, fd_tb_model::activation(32'h2_0002 | (i << 2), 24'(i % 8), 8'hB0));
    end
    for (int i = 0; i < 5000 && held_off < 200; i++) begin
      @(negedge core_clk);
      if (upd_valid[0] && !upd_ready[0]) held_off++;
      else held_off = 0;
    end
    if (held_off < 200) fd_tb_model::fail("port 0 never held off behind slice 2");
    u_upd.withdraw(0);
    cycles(10);
  endtask

  // A range error naming the full slice 2 is dropped at port 6 and must be
  // counted by a read that starts five cycles later. Twenty vertices of
  // slice 3 follow it on the same port.
  task automatic range_error_for_full_slice();
    longint base = u_upd.taken[6];
    longint errors = fd_tb_model::range_count + 1;
    longint dropped;
    logic [31:0] data;
    int behind [$];
    u_upd.push(6, {8'hB6, 24'd1, 32'h8000_0002});
    for (int i = 0; i < 20; i++) begin
      behind.push_back(32'h3_0003 | (i << 2));
      u_upd.push(6, fd_tb_model::activation(behind[i], 24'd1, 8'hB7));
    end
    wait_taken(6, base + 1, 100);
    dropped = u_upd.last_transfer[6];
    cycles(5);
    read(RANGE_ERRORS, data);
    if (data != 32'(errors)) begin
      fd_tb_model::fail($sformatf("RANGE_ERRORS reads %0d in a read from cycle %0d, expected %0d with the range error of cycle %0d",
                                  data, u_apb.response_start, errors, dropped));
    end
    wait_port_idle(6, 300);
    if (!u_upd.port_idle(6)) begin
      fd_tb_model::fail($sformatf("port 6 took %0d of 21 activations behind a range error for a full slice", u_upd.taken[6] - base));
    end else if (u_upd.last_transfer[6] - dropped > 40) begin
      fd_tb_model::fail($sformatf("port 6 took %0d cycles for 20 activations after a range error", u_upd.last_transfer[6] - dropped));
    end
    expect_delivered("slice 3 behind a range error on port 6", behind, 100);
    $display("port 6 took %0d activations in %0d cycles after a range error for a full slice",
             u_upd.taken[6] - base, u_upd.last_transfer[6] - dropped + 1);
  endtask

  // Port 3 sends the full slice 2 a vertex, which waits as its head, and
  // then ten vertices of slice 3. Each must pass the head at up to one a
  // cycle, with the port watched against its buffer depth.
  task automatic pass_waiting_head();
    longint base = u_upd.taken[3];
    longint head_taken;
    int passing [$];
    u_upd.push(3, fd_tb_model::activation(32'h2_F002, 24'd1, 8'hC3));
    for (int i = 0; i < 10; i++) begin
      passing.push_back(32'h3_1003 | (i << 2));
      u_upd.push(3, fd_tb_model::activation(passing[i], 24'd1, 8'hC3));
    end
    watch(3, 8'hC3);
    wait_taken(3, base + 1, 100);
    head_taken = u_upd.last_transfer[3];
    wait_port_idle(3, 300);
    if (!u_upd.port_idle(3)) begin
      fd_tb_model::fail($sformatf("port 3 took %0d of 11 activations behind a waiting head", u_upd.taken[3] - base));
    end else if (u_upd.last_transfer[3] - head_taken > 20) begin
      fd_tb_model::fail($sformatf("port 3 took %0d cycles for 10 activations behind a waiting head, limit 20",
                                  u_upd.last_transfer[3] - head_taken));
    end
    expect_delivered("slice 3 behind a waiting head on port 3", passing, 100);
    cycles(BUFFER_LAG + 1);
    $display("port 3 took %0d activations in %0d cycles behind a waiting head, upd_ready checked in %0d cycles",
             u_upd.taken[3] - base, u_upd.last_transfer[3] - head_taken + 1, watch_checked);
    watch_port = -1;
  endtask

  // Port 0 sends slice 0, whose engines withhold their credits, new vertices
  // with a range error as every second to fifth activation. Once the port is
  // held off, both counters must be exact while its head waits. The range
  // errors name slice 0 too, so that none can leave the buffer as a second
  // entry before it is dropped.
  task automatic range_errors_behind_waiting_head();
    int held_off = 0;
    int gap = 0;
    for (int e = 0; e < 4; e++) u_eng.withhold[e] = 1;
    for (int i = 0; i < 1500; i++) begin
      if (gap == 0) begin
        u_upd.push(0, {8'hB8, 24'd2, 1'b1, 29'(fd_tb_model::random64()), 2'b00});
        gap = fd_tb_model::between(1, 4);
      end else begin
        u_upd.push(0, fd_tb_model::activation(32'h3_8000 | (i << 2), 24'(i % 8), 8'hB9));
        gap--;
      end
    end
    for (int i = 0; i < 5000 && held_off < 100; i++) begin
      @(negedge core_clk);
      if (upd_valid[0] && !upd_ready[0]) held_off++;
      else held_off = 0;
    end
    if (held_off < 100) fd_tb_model::fail("port 0 never held off behind slice 0");
    u_upd.withdraw(0);
    cycles(20);
    $display("port 0 held off behind slice 0 with %0d range errors and %0d transfers since the core reset",
             fd_tb_model::range_count, fd_tb_model::accepted_count);
    expect_read(RANGE_ERRORS, 32'(fd_tb_model::range_count));
    expect_read(ACCEPTED, 32'(fd_tb_model::accepted_count));
    if (upd_ready[0]) fd_tb_model::fail("port 0 open again before slice 0 moved");
    for (int e = 0; e < 4; e++) u_eng.withhold[e] = 0;
  endtask

  // Port s sends slice s one activation for bank 1, whose engine withholds
  // its credits, and then a run of one vertex for bank 2, over and over.
  // Once bank 1 has backed up, lane 0 stops with part of a run behind its
  // head and the rest of the run goes to lane 1, where it must wait.
  task automatic lane_order();
    int blocked = 0;
    for (int s = 0; s < 4; s++) u_eng.withhold[4 * s + 1] = 1;
    for (int group = 0; group < 110; group++) begin
      for (int s = 0; s < 4; s++) begin
        u_upd.push(s, fd_tb_model::activation((group << 5) | (1 << 2) | s, 24'(group % 40), 8'hE0));
        for (int i = 0; i < 9; i++) begin
          u_upd.push(s, fd_tb_model::activation((group << 5) | (2 << 2) | s, 24'(group % 40), 8'(i)));
        end
      end
    end
    for (int i = 0; i < 6000 && blocked < 100; i++) begin
      @(negedge core_clk);
      if (upd_valid[3:0] == 4'hF && upd_ready[3:0] == 4'h0) blocked++;
      else blocked = 0;
    end
    if (blocked < 100) fd_tb_model::fail("ports 0 to 3 never held off behind bank 1");
    for (int s = 0; s < 4; s++) u_eng.withhold[4 * s + 1] = 0;
    drain();
    check_counters();
  endtask

  task automatic test_backpressure();
    int blocked = 0;
    watchdog = 30_000;
    bring_up(48, 24);

    // slice 2 full, then range errors and passing entries on other ports
    set_threshold(32'hFF_FFFF);
    confirm_config();
    fill_slice_two();
    range_error_for_full_slice();
    pass_waiting_head();
    for (int e = 8; e < 12; e++) u_eng.withhold[e] = 0;
    drain();
    range_errors_behind_waiting_head();
    drain();
    set_threshold(48);
    confirm_config();
    check_counters();

    lane_order();

    // engine 0 only, every credit withheld
    u_eng.set_all(1, 1, 1);
    fd_tb_model::mix_vertex_mask = 18'h3FFF0;
    for (int p = 0; p < 8; p++) u_upd.random_on[p] = 1;
    for (int i = 0; i < 6000 && blocked < 200; i++) begin
      @(negedge core_clk);
      if (upd_valid == 8'hFF && upd_ready == 8'h00) blocked++;
      else blocked = 0;
    end
    if (blocked < 200) fd_tb_model::fail("update ports never held off with every engine credit withheld");
    if (u_eng.held(0) != fd_tb_model::credit_limit) begin
      fd_tb_model::fail($sformatf("engine 0 holds %0d words, credit setting %0d", u_eng.held(0), fd_tb_model::credit_limit));
    end
    u_eng.set_all(1, 1, 0);
    cycles(600);

    // all engines with slow and bursty credits
    fd_tb_model::mix_vertex_mask = 18'h3FFFF;
    for (int round = 0; round < 6; round++) begin
      u_eng.set_all(1, 40, 0);
      for (int e = round; e < 16; e += 3) u_eng.withhold[e] = 1;
      cycles(500);
    end
    u_eng.set_all(1, 3, 0);
    drain();
    check_counters();
  endtask

  task automatic test_clear();
    longint written;
    logic [31:0] data;
    watchdog = 30_000;
    bring_up(48, 24);
    fd_tb_model::mix_vertex_mask = 18'h00FFF;
    fd_tb_model::mix_repeat_per_mille = 300;
    for (int p = 0; p < 8; p++) u_upd.random_on[p] = 1;
    cycles(900);

    // clears in mid-traffic
    for (int i = 0; i < 2; i++) begin
      clear_bitmap();
      written = u_apb.response_end;
      expect_read(CLEAR, 1);
      expect_closed(written, 180);
      cycles(700);
      expect_read(CLEAR, 0);
    end
    drain();
    check_counters();

    // a clear while idle, then the same vertices again
    cycles(300);
    clear_bitmap();
    cycles(400);
    expect_read(CLEAR, 0);
    for (int p = 0; p < 8; p++) u_upd.random_on[p] = 1;
    cycles(800);
    drain();
    check_counters();
  endtask

  task automatic test_apb();
    logic [31:0] data;
    longint count_before;
    watchdog = 60_000;

    // reset values
    expect_read(ID, ID_VALUE);
    expect_read(THRESHOLD, 32'h40);
    expect_read(CHUNK_LEN, 32'h10);
    expect_read(CREDIT_INIT, 32'h8);
    expect_read(POWER_CTRL, 32'h1);
    expect_read(CLEAR, 32'h0);
    expect_read(BIST_CTRL, 32'h0);
    confirm_config();
    wait_open();
    expect_read(STATUS, 32'h1);
    expect_read(BIST_FAIL_LO, 32'h0);
    expect_read(BIST_FAIL_HI, 32'h0);
    check_counters();

    // address decode
    expect_read(ID | 12'h3, ID_VALUE);
    for (int i = 0; i < 10; i++) begin
      logic [11:0] addr;
      case (i)
        0: addr = 12'h028;
        1: addr = 12'h02C;
        2: addr = 12'h030;
        3: addr = 12'h03C;
        4: addr = 12'h054;
        5: addr = 12'h058;
        6: addr = 12'h080;
        7: addr = 12'h100;
        8: addr = 12'h7FC;
        default: addr = 12'hFFC;
      endcase
      expect_error(0, addr, '0);
      expect_error(1, addr, 32'hFFFF_FFFF);
    end

    // writable fields
    set_threshold(32'hFFFF_FFFF);
    expect_read(THRESHOLD, 32'h00FF_FFFF);
    set_threshold(32'h5A_A5A5);
    expect_read(THRESHOLD | 12'h2, 32'h5A_A5A5);
    set_chunk_len(32'hFFFF_FFFF);
    expect_read(CHUNK_LEN, 32'hFFF);
    set_chunk_len(32'h0000_0A5A);
    expect_read(CHUNK_LEN, 32'hA5A);
    set_credit_init(32'hFFFF_FFF5);
    expect_read(CREDIT_INIT, 32'h5);
    set_credit_init(32'h8);
    write(POWER_CTRL, 32'hFFFF_FFFE);
    expect_read(POWER_CTRL, 32'h2);
    write(POWER_CTRL, 32'h1);
    confirm_config();

    // zero chunk length and credit setting, read-only registers
    expect_error(1, CHUNK_LEN, 32'h0);
    expect_error(1, CHUNK_LEN, 32'h7000);
    expect_read(CHUNK_LEN, 32'hA5A);
    expect_error(1, CREDIT_INIT, 32'h0);
    expect_error(1, CREDIT_INIT, 32'hF0);
    expect_read(CREDIT_INIT, 32'h8);
    expect_error(1, ID, 32'h0);
    expect_error(1, STATUS, 32'hFFFF_FFFF);
    expect_error(1, BIST_FAIL_LO, 32'hFFFF_FFFF);
    expect_error(1, BIST_FAIL_HI, 32'hFFFF_FFFF);
    expect_error(1, ACCEPTED, 32'h1234);
    expect_error(1, SURVIVORS, 32'h1234);
    expect_error(1, REPEATS, 32'h1234);
    expect_error(1, CHUNKS, 32'h1234);
    expect_error(1, RANGE_ERRORS, 32'h1234);
    expect_read(ID, ID_VALUE);
    expect_read(THRESHOLD, 32'h5A_A5A5);
    check_counters();

    // writes of 0 to the command registers complete at once and do nothing
    set_threshold(40);
    set_chunk_len(8);
    confirm_config();
    fd_tb_model::mix_vertex_mask = 18'h003FF;
    fd_tb_model::mix_split_low = 20;
    fd_tb_model::mix_split_high = 100;
    fd_tb_model::mix_whole_high = 100;
    fd_tb_model::mix_range_per_mille = 20;
    for (int p = 0; p < 8; p++) u_upd.random_on[p] = 1;
    cycles(300);
    write(CLEAR, 0);
    if (u_apb.response_waits != 0) fd_tb_model::fail("write of 0 to CLEAR inserted wait states");
    write(BIST_CTRL, 0);
    if (u_apb.response_waits != 0) fd_tb_model::fail("write of 0 to BIST_CTRL inserted wait states");
    expect_read(BIST_CTRL, 0);

    // configuration against traffic
    set_threshold(80);
    cycles(150);
    set_chunk_len(32);
    confirm_config();
    write(POWER_CTRL, 32'h0);
    cycles(200);
    set_threshold(30);
    set_chunk_len(13);
    write(POWER_CTRL, 32'h2);
    cycles(100);
    confirm_config();
    write(POWER_CTRL, 32'h3);
    cycles(300);

    // counter snapshots lie inside the access; the counter may trail the
    // ports by a few cycles, so the lower bound allows four cycles of
    // transfers
    for (int i = 0; i < 4; i++) begin
      count_before = fd_tb_model::accepted_count - 32;
      read(ACCEPTED, data);
      if (longint'(data) < count_before || longint'(data) > fd_tb_model::accepted_count) begin
        fd_tb_model::fail($sformatf("ACCEPTED reads %0d outside %0d to %0d", data, count_before, fd_tb_model::accepted_count));
      end
    end
    write(POWER_CTRL, 32'h1);
    confirm_config();
    drain();
    check_counters();

    // a new credit setting waits for the next core reset
    fd_tb_model::mix_range_per_mille = 0;
    set_credit_init(4);
    u_eng.withhold[5] = 1;
    for (int i = 0; i < 12; i++) u_upd.push(i % 8, whole_for(5, 200 + i, 8'h90));
    cycles(300);
    if (u_eng.held(5) != 8) fd_tb_model::fail($sformatf("engine 5 holds %0d words before the core reset, expected 8", u_eng.held(5)));
    core_reset();
    u_eng.withhold[5] = 0;
    wait_open();
    expect_read(CREDIT_INIT, 32'h4);
    expect_read(THRESHOLD, 32'd30);
    u_eng.withhold[5] = 1;
    u_eng.clear_max();
    for (int i = 0; i < 12; i++) u_upd.push(i % 8, whole_for(5, 300 + i, 8'h91));
    cycles(300);
    if (u_eng.held(5) != 4) fd_tb_model::fail($sformatf("engine 5 holds %0d words after the core reset, expected 4", u_eng.held(5)));
    u_eng.withhold[5] = 0;
    drain();
    check_counters();
  endtask

  task automatic traffic_burst(int span);
    for (int p = 0; p < 8; p++) u_upd.random_on[p] = 1;
    cycles(span);
  endtask

  task automatic probe_after_reset(int tag);
    for (int p = 0; p < 8; p++) u_upd.push(p, whole_for(p * 2, 400 + tag, 8'(tag)));
  endtask

  // one pass of known vertices, then the same again: the second pass must
  // be all repeats, so a phantom clear shows as a second survivor
  task automatic repeat_check(int tag);
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 16; i++) begin
        u_upd.push(i % 8, fd_tb_model::activation(32'h2_0000 + 32'(tag * 64 + i * 3), 24'(i * 9), 8'(tag + pass)));
      end
      drain();
    end
  endtask

  // A core reset starts at every core cycle over 40 ns of an ACCEPTED read
  // that should give 47. A read that completes before the release had its
  // snapshot acknowledged before the reset and must give 47. One that
  // completes later gives the value then (0) or the snapshot.
  task automatic snapshot_across_reset();
    logic [31:0] data;
    realtime reset_from;
    realtime reset_to;
    realtime completed;
    int early = 0;
    int during = 0;
    int late = 0;
    core_reset();
    wait_open();
    for (int k = 0; k < 48; k++) begin
      for (int i = 0; i < 47; i++) u_upd.push(i % 8, whole_for(i % 16, 600 + i, 8'hE7));
      drain();
      expect_read(ACCEPTED, 32'd47);
      @(negedge apb_pclk);
      u_apb.post(0, ACCEPTED, '0);
      @(posedge apb_pclk);
      fork
        begin
          #(15.0 + k * period_ns);
          core_rst_n = 0;
          reset_from = $realtime;
          #(RESET_NS);
          core_rst_n = 1;
          reset_to = $realtime;
        end
        begin
          u_apb.complete();
          completed = $realtime;
        end
      join
      data = u_apb.response_data;
      if (u_apb.response_abandoned || u_apb.response_error) begin
        fd_tb_model::fail("ACCEPTED read across a core reset abandoned or answered with pslverr");
      end else if (completed < reset_from) begin
        early++;
        if (data != 32'd47) fd_tb_model::fail($sformatf("ACCEPTED reads %0d before a core reset, expected 47", data));
      end else if (completed < reset_to) begin
        during++;
        if (data != 32'd47) begin
          fd_tb_model::fail($sformatf("ACCEPTED read completed %0.1f ns into a core reset that began %0.1f ns into the access with %0d, expected the snapshot 47",
                                      completed - reset_from, 15.0 + k * period_ns, data));
        end
      end else begin
        late++;
        if (data != 32'd47 && data != 32'd0) begin
          fd_tb_model::fail($sformatf("ACCEPTED reads %0d after a core reset, neither 47 nor 0", data));
        end
      end
      wait_open();
    end
    $display("ACCEPTED reads across a core reset: %0d completed before it, %0d inside it, %0d after the release", early, during, late);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    watchdog = 120_000;
    fd_tb_model::mix_vertex_mask = 18'h00FFF;
    fd_tb_model::mix_repeat_per_mille = 300;
    bring_up(48, 24);

    // each reset alone in mid-traffic, after a BIST and after one clear
    run_bist('0);
    traffic_burst(500);
    apb_reset(0, ID, ID_VALUE);
    expect_read(THRESHOLD, 32'h40);
    expect_read(CHUNK_LEN, 32'h10);
    confirm_config();
    traffic_burst(600);
    u_apb.post(0, ACCEPTED, '0);
    core_reset();
    u_apb.complete();
    if (u_apb.response_end <= u_check.released) fd_tb_model::fail("counter read completed inside a core reset");
    wait_open();
    expect_read(THRESHOLD, 32'h40);
    traffic_burst(600);
    clear_bitmap();
    traffic_burst(600);
    apb_reset(0, CHUNK_LEN, 32'h10);
    confirm_config();
    traffic_burst(600);
    set_threshold(48);
    set_chunk_len(24);
    confirm_config();
    clear_bitmap();
    traffic_burst(600);
    core_reset();
    wait_open();
    traffic_burst(600);
    apb_reset(1, THRESHOLD, 32'h40);
    wait_open();
    confirm_config();
    traffic_burst(600);
    drain();
    check_counters();

    // core reset across a configuration transfer
    for (int k = 0; k < 12; k++) begin
      @(negedge apb_pclk);
      fd_tb_model::write_threshold(50 + k, cycle);
      u_apb.post(1, THRESHOLD, 50 + k);
      cycles(5 * k);
      probe_after_reset(k);
      core_reset();
      u_apb.complete();
      wait_open();
      confirm_config();
      expect_read(THRESHOLD, 50 + k);
      u_upd.push(k % 8, fd_tb_model::activation(32'h3_0100 + 32'(k * 16), 24'(50 + k), 8'hC0));
      u_upd.push((k + 1) % 8, fd_tb_model::activation(32'h3_0104 + 32'(k * 16), 24'(49 + k), 8'hC1));
      drain();
    end
    check_counters();

    // core reset across a clear
    for (int k = 0; k < 12; k++) begin
      @(negedge apb_pclk);
      u_apb.post(1, CLEAR, 1);
      cycles(5 * k);
      probe_after_reset(k + 16);
      core_reset();
      u_apb.complete();
      wait_open(800);
      repeat_check(k);
    end
    check_counters();

    // core reset across a BIST start
    for (int k = 0; k < 6; k++) begin
      @(negedge apb_pclk);
      u_apb.post(1, BIST_CTRL, 1);
      cycles(7 * k);
      core_reset();
      u_apb.complete();
      wait_open(800);
      read(STATUS, data);
      if (data[2]) fd_tb_model::fail("BIST runs after a core reset dropped its start");
      repeat_check(k + 32);
    end
    check_counters();

    // APB reset across a configuration transfer
    for (int k = 0; k < 6; k++) begin
      @(negedge apb_pclk);
      fd_tb_model::write_threshold(90, cycle);
      u_apb.post(1, THRESHOLD, 90);
      cycles(9 * k);
      apb_reset(0, THRESHOLD, 32'h40);
      confirm_config();
      u_upd.push(k % 8, fd_tb_model::activation(32'h3_1100 + 32'(k * 16), 24'd64, 8'hC2));
      u_upd.push((k + 1) % 8, fd_tb_model::activation(32'h3_1104 + 32'(k * 16), 24'd63, 8'hC3));
      drain();
    end

    // APB reset across a clear: the clear may run or not, so a clear
    // follows before the next traffic
    for (int k = 0; k < 6; k++) begin
      @(negedge apb_pclk);
      u_apb.post(1, CLEAR, 1);
      cycles(9 * k);
      apb_reset(0, ID, ID_VALUE);
      confirm_config();
      clear_bitmap();
      wait_open(800);
      repeat_check(k + 48);
    end
    check_counters();

    snapshot_across_reset();
    check_counters();

    // a core reset in scan mode, where the synchronizers are bypassed and
    // the APB domain runs on core_clk
    scan_mode = 1'b1;
    cycles(8);
    core_reset();
    wait_open(800);
    for (int p = 0; p < 8; p++) begin
      u_upd.push(p, fd_tb_model::activation(32'h3_2200 + 32'(p * 4), 24'(p), 8'hD0));
    end
    drain();

    // on core_clk the acknowledge of a handshake is still high when the next
    // access begins: snapshots and two clears back to back
    check_counters();
    clear_bitmap();
    clear_bitmap();
    wait_open(800);
    repeat_check(60);
    check_counters();
  endtask

  task automatic test_bist();
    watchdog = 30_000;
    bring_up(48, 24);
    fd_tb_model::mix_vertex_mask = 18'h00FFF;
    for (int p = 0; p < 8; p++) u_upd.random_on[p] = 1;
    cycles(800);
    u_upd.stop_random();
    wait_ports_idle();
    run_bist('0, 0);
    expect_read(BIST_CTRL, 32'h2);
    for (int p = 0; p < 8; p++) u_upd.random_on[p] = 1;
    cycles(800);
    drain();
    check_counters();
  endtask

  // one more macro with a stuck bit; the activation that run_bist posts
  // passes engine queue 0 of slice 3 after the test, so a fault there must
  // leave that word as it is
  task automatic run_faulty_bist(string path, int macro, int bit_index, bit value);
    logic [52:0] expected = '0;
    expected[macro] = 1;
    drain();
    fd_sram_fault_pkg::stuck_match = path;
    fd_sram_fault_pkg::stuck_bit = bit_index;
    fd_sram_fault_pkg::stuck_value = value;
    run_bist(expected);
  endtask

  // After a failed BIST, BIST_CTRL is read back to back while a core reset
  // starts at the given offset. Each read shows DONE and FAIL, or neither.
  task automatic reset_after_failed_bist(realtime offset);
    logic [31:0] data;
    bit released = 0;
    int tail = 0;
    int both_set = 0;
    int both_clear = 0;
    drain();
    fork
      begin
        @(posedge apb_pclk);
        #(40.0 + offset);
        core_rst_n = 0;
        #(RESET_NS);
        core_rst_n = 1;
        released = 1;
      end
      begin
        while (!released || tail < 4) begin
          if (released) tail++;
          read(BIST_CTRL, data);
          if (data == 32'h6) both_set++;
          else if (data == 32'h0) both_clear++;
          else fd_tb_model::fail($sformatf("BIST_CTRL reads %h across a core reset after a failed BIST", data));
        end
      end
    join
    $display("BIST_CTRL read with a core reset %0.1f ns after the first read began: DONE and FAIL %0d times, then 0 %0d times",
             40.0 + offset, both_set, both_clear);
    expect_read(BIST_CTRL, 32'h0);
    wait_open();
  endtask

  task automatic test_bist_fault();
    logic [52:0] expected = '0;
    watchdog = 30_000;
    expected[FAULT_MACRO] = 1;
    fd_sram_fault_pkg::stuck_match = FAULT_PATH;
    fd_sram_fault_pkg::stuck_bit = FAULT_BIT;
    fd_sram_fault_pkg::stuck_value = 1'b1;
    bring_up(48, 24);
    run_bist(expected);
    reset_after_failed_bist(0.0);
    run_faulty_bist("u_slice3.*g_queue[0].u_queue.u_regfile.", 44, 0, 1'b1);
    reset_after_failed_bist(7.9);
    run_faulty_bist("u_slice0.*g_queue[2].u_queue.u_regfile.", 10, 9, 1'b0);
    reset_after_failed_bist(15.8);
    run_faulty_bist("u_slice0.*g_bank[2].u_bank.u_ram.", 2, 30, 1'b0);
    reset_after_failed_bist(23.7);
    fd_sram_fault_pkg::stuck_match = "";
    drain();
    run_bist('0);
    for (int p = 0; p < 8; p++) u_upd.random_on[p] = 1;
    cycles(400);
    drain();
    check_counters();
  endtask

  // sequence
  initial begin
    string test = "workload";
    int seed_value = 1;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed_value));
    fd_tb_model::seed(seed_value);
    fd_tb_model::config_reset();
    fd_tb_model::reset_state();
    fd_tb_model::generator_reset();
    $display("test %s seed %0d period %0.3f ns", test, seed_value, period_ns);

    // both resets from power-up, at the minimum length in the reset run
    if (test == "resets") begin
      probe_after_reset(255);
      #(RESET_NS);
    end else begin
      #(60.0);
    end
    apb_presetn = 1;
    apb_released = $realtime;
    #(0.577);
    core_rst_n = 1;

    case (test)
      "workload": test_workload();
      "idle": test_idle();
      "two_ports": test_two_ports();
      "latency": test_latency();
      "isolated": test_isolated();
      "hazards": test_hazards();
      "backpressure": test_backpressure();
      "clear": test_clear();
      "apb": test_apb();
      "resets": test_resets();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      default: fd_tb_model::fail($sformatf("unknown test %s", test));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (fd_tb_model::errors != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
