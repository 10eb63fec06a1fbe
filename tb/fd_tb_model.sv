package fd_tb_model;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam logic [23:0] SATURATED = 24'hFF_FFFF;

  // failures
  int errors = 0;
  int error_limit = 3;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed(int value);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(unsigned'(value)) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    if (limit == 0) return 0;
    return int'(random64() >> 32) % limit;
  endfunction

  function automatic int unsigned between(int unsigned low, int unsigned high);
    return low + below(high - low + 1);
  endfunction

  // engine of a vertex and of a chunk
  // chunk n goes to slice n mod 4 as that slice's chunk n div 4, so to its
  // queue (n div 4) mod 4; the i-th chunk at engine e is therefore chunk
  // 16 i + 4 (e mod 4) + e div 4, and the engines' chunk streams interleave
  // back into the order in which the chunks were cut
  function automatic int vertex_engine(logic [31:0] vertex);
    return 4 * vertex[1:0] + vertex[3:2];
  endfunction

  function automatic longint chunk_index(int engine, longint nth);
    return 16 * nth + 4 * (engine % 4) + engine / 4;
  endfunction

  // configuration history
  // a value stays possible from the start of its write until the read of
  // CFG_PENDING low that follows the next write
  int threshold_value[$];
  longint threshold_from[$];
  longint threshold_until[$];
  int chunk_len_value[$];
  longint chunk_len_from[$];
  longint chunk_len_until[$];

  int credit_register = 8;
  int credit_limit = 8;

  function automatic void config_reset();
    threshold_value = '{32'h40};
    threshold_from = '{0};
    threshold_until = '{NEVER};
    chunk_len_value = '{32'h10};
    chunk_len_from = '{0};
    chunk_len_until = '{NEVER};
    credit_register = 8;
    credit_limit = 8;
  endfunction

  function automatic void write_threshold(int value, longint t);
    threshold_value.push_back(value & 32'hFF_FFFF);
    threshold_from.push_back(t);
    threshold_until.push_back(NEVER);
  endfunction

  function automatic void write_chunk_len(int value, longint t);
    chunk_len_value.push_back(value & 32'hFFF);
    chunk_len_from.push_back(t);
    chunk_len_until.push_back(NEVER);
  endfunction

  function automatic void apb_reset(longint t);
    write_threshold(32'h40, t);
    write_chunk_len(32'h10, t);
    credit_register = 8;
  endfunction

  function automatic void config_confirmed(longint t);
    for (int i = 0; i + 1 < threshold_value.size(); i++) begin
      if (threshold_until[i] == NEVER) threshold_until[i] = t;
    end
    for (int i = 0; i + 1 < chunk_len_value.size(); i++) begin
      if (chunk_len_until[i] == NEVER) chunk_len_until[i] = t;
    end
  endfunction

  function automatic bit may_split(logic [23:0] degree, longint accepted, longint seen);
    if (degree == 0) return 0;
    foreach (threshold_value[i]) begin
      if (threshold_from[i] <= seen && threshold_until[i] >= accepted && degree >= threshold_value[i]) return 1;
    end
    return 0;
  endfunction

  function automatic bit may_go_whole(logic [23:0] degree, longint accepted, longint seen);
    if (degree == 0) return 1;
    foreach (threshold_value[i]) begin
      if (threshold_from[i] <= seen && threshold_until[i] >= accepted && degree < threshold_value[i]) return 1;
    end
    return 0;
  endfunction

  // chunk length used for the first chunk, or 0 when no length in force fits
  function automatic int first_chunk_len(logic [23:0] degree, int count, longint accepted, longint seen);
    foreach (chunk_len_value[i]) begin
      if (chunk_len_from[i] <= seen && chunk_len_until[i] >= accepted) begin
        if (count < degree && chunk_len_value[i] == count) return count;
        if (count == degree && chunk_len_value[i] >= count) return chunk_len_value[i];
      end
    end
    return 0;
  endfunction

  // survivors still owed
  // one entry stands for one vertex between two clears and holds the first
  // activation of that vertex from each port, since any of them may survive
  class Entry;
    int vertex;
    logic [63:0] word [8];
    longint accepted [8];
    bit present [8];
    bit done;
  endclass

  Entry owed [int][$];
  Entry current [int];
  int owed_count = 0;

  // totals since the last core reset
  longint accepted_count = 0;
  longint range_count = 0;
  longint survivor_count = 0;
  longint repeat_count = 0;
  longint chunk_count = 0;
  longint word_count = 0;
  longint split_count = 0;

  // totals over the run
  longint transfers_total = 0;
  longint words_total = 0;

  // chunk stream
  logic [63:0] chunk_word [longint];
  longint chunk_seen [longint];
  longint engine_chunks [16];
  longint parse_next = 0;
  bit in_vertex = 0;
  int vertex_now;
  logic [23:0] degree_now;
  int length_now;
  int offset_now;
  logic [7:0] tag_now;

  // latency of whole words
  bit track_latency = 0;
  int latency_max = 0;
  int latency_samples = 0;

  function automatic void reset_state();
    owed.delete();
    current.delete();
    owed_count = 0;
    accepted_count = 0;
    range_count = 0;
    survivor_count = 0;
    repeat_count = 0;
    chunk_count = 0;
    word_count = 0;
    split_count = 0;
    chunk_word.delete();
    chunk_seen.delete();
    foreach (engine_chunks[e]) engine_chunks[e] = 0;
    parse_next = 0;
    in_vertex = 0;
  endfunction

  function automatic void core_reset();
    reset_state();
    credit_limit = credit_register;
  endfunction

  function automatic void bitmap_cleared();
    current.delete();
  endfunction

  function automatic void transfer(int port, logic [63:0] word, longint t);
    Entry entry;
    int vertex;
    accepted_count++;
    transfers_total++;
    if (word[31:18] != 0) begin
      range_count++;
      return;
    end
    vertex = int'(word[17:0]);
    if (current.exists(vertex)) begin
      entry = current[vertex];
      repeat_count++;
      if (!entry.present[port]) begin
        entry.present[port] = 1;
        entry.word[port] = word;
        entry.accepted[port] = t;
      end
      return;
    end
    entry = new();
    entry.vertex = vertex;
    foreach (entry.present[p]) entry.present[p] = 0;
    entry.present[port] = 1;
    entry.word[port] = word;
    entry.accepted[port] = t;
    entry.done = 0;
    current[vertex] = entry;
    owed[vertex].push_back(entry);
    owed_count++;
    survivor_count++;
  endfunction

  function automatic void settle(Entry entry);
    int vertex = entry.vertex;
    Entry list [$] = owed[vertex];
    entry.done = 1;
    owed_count--;
    foreach (list[i]) begin
      if (list[i] == entry) begin
        list.delete(i);
        break;
      end
    end
    if (list.size() == 0) begin
      owed.delete(vertex);
    end else begin
      owed[vertex] = list;
    end
  endfunction

  function automatic void whole_word(int engine, logic [63:0] word, longint t);
    int vertex = int'(word[17:0]);
    if (word[31:18] != 0) begin
      fail($sformatf("engine %0d: whole word %h with vertex bits 31:18 set", engine, word));
      return;
    end
    if (vertex_engine(word[31:0]) != engine) begin
      fail($sformatf("engine %0d: whole word %h belongs to engine %0d", engine, word, vertex_engine(word[31:0])));
      return;
    end
    if (owed.exists(vertex)) begin
      Entry list [$] = owed[vertex];
      foreach (list[i]) begin
        Entry entry = list[i];
        for (int p = 0; p < 8; p++) begin
          if (entry.present[p] && entry.word[p] == word && may_go_whole(word[55:32], entry.accepted[p], t)) begin
            if (track_latency) begin
              int latency = int'(t - entry.accepted[p]) - 2;
              if (latency > latency_max) latency_max = latency;
              latency_samples++;
            end
            settle(entry);
            return;
          end
        end
      end
    end
    fail($sformatf("engine %0d: whole word %h is not owed (repeat, lost reset or wrong split decision)", engine, word));
  endfunction

  function automatic void first_chunk(longint n, logic [63:0] word, longint t);
    int vertex = int'(word[17:0]);
    int count = int'(word[29:18]);
    if (word[55:32] != 0) begin
      fail($sformatf("chunk %0d %h: offset %0d where a new vertex must start", n, word, word[55:32]));
      return;
    end
    if (owed.exists(vertex)) begin
      Entry list [$] = owed[vertex];
      foreach (list[i]) begin
        Entry entry = list[i];
        for (int p = 0; p < 8; p++) begin
          logic [23:0] degree = entry.word[p][55:32];
          int length;
          if (!entry.present[p] || entry.word[p][63:56] != word[63:56]) continue;
          if (!may_split(degree, entry.accepted[p], t)) continue;
          length = first_chunk_len(degree, count, entry.accepted[p], t);
          if (length == 0) continue;
          settle(entry);
          split_count++;
          vertex_now = vertex;
          degree_now = degree;
          length_now = length;
          offset_now = count;
          tag_now = word[63:56];
          in_vertex = (count < degree);
          if (word[30] != (!in_vertex && degree == SATURATED)) begin
            fail($sformatf("chunk %0d %h: bit 30 wrong", n, word));
          end
          return;
        end
      end
    end
    fail($sformatf("chunk %0d %h: vertex %h with this tag and count is not owed as a split survivor", n, word, vertex));
  endfunction

  function automatic void next_chunk(longint n, logic [63:0] word);
    int count = int'(word[29:18]);
    int expected = (int'(degree_now) - offset_now < length_now) ? int'(degree_now) - offset_now : length_now;
    bit last;
    if (word[17:0] != vertex_now[17:0] || word[63:56] != tag_now || int'(word[55:32]) != offset_now || count != expected) begin
      fail($sformatf("chunk %0d %h: expected vertex %h tag %h offset %0d count %0d", n, word, vertex_now, tag_now, offset_now, expected));
    end
    offset_now += count;
    last = (offset_now >= int'(degree_now));
    if (word[30] != (last && degree_now == SATURATED)) begin
      fail($sformatf("chunk %0d %h: bit 30 wrong", n, word));
    end
    if (last) in_vertex = 0;
  endfunction

  function automatic void chunk(int engine, logic [63:0] word, longint t);
    longint n = chunk_index(engine, engine_chunks[engine]);
    engine_chunks[engine]++;
    chunk_word[n] = word;
    chunk_seen[n] = t;
    while (chunk_word.exists(parse_next)) begin
      logic [63:0] next_word = chunk_word[parse_next];
      longint next_seen = chunk_seen[parse_next];
      chunk_word.delete(parse_next);
      chunk_seen.delete(parse_next);
      chunk_count++;
      if (in_vertex) begin
        next_chunk(parse_next, next_word);
      end else begin
        first_chunk(parse_next, next_word, next_seen);
      end
      parse_next++;
    end
  endfunction

  function automatic void engine_word(int engine, logic [63:0] word, longint t);
    word_count++;
    words_total++;
    if (word[31]) begin
      chunk(engine, word, t);
    end else begin
      whole_word(engine, word, t);
    end
  endfunction

  // accepted since the last clear and settled
  function automatic bit delivered(int vertex);
    return current.exists(vertex) && !owed.exists(vertex);
  endfunction

  function automatic bit drained();
    return owed_count == 0 && !in_vertex && chunk_word.size() == 0;
  endfunction

  function automatic void report_missing();
    int shown = 0;
    foreach (owed[v]) begin
      Entry list [$] = owed[v];
      foreach (list[i]) begin
        if (shown < 8) begin
          for (int p = 0; p < 8; p++) begin
            if (list[i].present[p]) begin
              $display("  missing vertex %h, first activation %h from port %0d at cycle %0d", v, list[i].word[p], p, list[i].accepted[p]);
              break;
            end
          end
        end
        shown++;
      end
    end
    if (in_vertex) $display("  vertex %h cut up to offset %0d of %0d", vertex_now, offset_now, degree_now);
    if (chunk_word.size() != 0) $display("  chunk %0d not seen, %0d later chunks waiting", parse_next, chunk_word.size());
    fail($sformatf("%0d survivors missing after drain", owed_count));
  endfunction

  // activation generator
  // a vertex keeps one degree, so its activations differ by their tag only
  logic [23:0] degree_of [int];
  int recent [64];
  int recent_next = 0;
  int recent_fill = 0;

  int mix_split_per_mille = 125;
  int mix_split_low = 48;
  int mix_split_high = 96;
  int mix_whole_high = 47;
  int mix_repeat_per_mille = 100;
  int mix_range_per_mille = 0;
  logic [17:0] mix_vertex_mask = 18'h3FFFF;
  logic [17:0] mix_vertex_fixed = 18'h0;

  function automatic void generator_reset();
    degree_of.delete();
    recent_next = 0;
    recent_fill = 0;
  endfunction

  function automatic logic [63:0] activation(int vertex, logic [23:0] degree, logic [7:0] tag);
    return {tag, degree, 32'(vertex)};
  endfunction

  function automatic logic [63:0] random_activation();
    int vertex;
    logic [23:0] degree;
    if (mix_range_per_mille != 0 && below(1000) < mix_range_per_mille) begin
      return {8'(random64()), 24'(random64()), 14'(between(1, 16383)), 18'(random64())};
    end
    if (recent_fill != 0 && below(1000) < mix_repeat_per_mille) begin
      vertex = recent[below(recent_fill)];
    end else begin
      vertex = int'((18'(random64()) & mix_vertex_mask) | mix_vertex_fixed);
      recent[recent_next] = vertex;
      recent_next = (recent_next + 1) % 64;
      if (recent_fill < 64) recent_fill++;
    end
    if (!degree_of.exists(vertex)) begin
      if (below(1000) < mix_split_per_mille) begin
        degree_of[vertex] = 24'(between(mix_split_low, mix_split_high));
      end else begin
        degree_of[vertex] = 24'(between(0, mix_whole_high));
      end
    end
    degree = degree_of[vertex];
    return activation(vertex, degree, 8'(random64()));
  endfunction

endpackage
