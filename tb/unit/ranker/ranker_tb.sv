// Unit bench of the ranker: CORESETs from the vector file, a decoder with random
// back-pressure, and core and port resets at chosen points of a candidate
module ranker_tb;
  import pdcch_pkg::*;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic rst_n;
  logic port_rst_n;
  logic go;
  cfg_t cfg;
  geom_t geom;
  logic bank;
  cand_table_t cand_table;
  logic metric_valid;
  cce_metric_t metric;
  logic demod_done;
  logic llr_rd_valid;
  logic llr_rd_bank;
  logic [7:0] llr_rd_addr;
  logic llr_rd_data_valid;
  logic [127:0] llr_rd_data;
  logic dec_req_valid;
  logic dec_req_ready;
  logic [63:0] dec_req_data;
  logic dec_llr_valid;
  logic dec_llr_ready;
  logic [127:0] dec_llr_data;
  logic dec_llr_last;
  logic dec_res_valid;
  logic dec_res_ready;
  logic dec_res_pass;
  logic [7:0] dec_res_tag;
  logic [1:0] bank_free;
  logic coreset_issued;
  logic tag_mismatch;
  logic wr_valid;
  logic wr_bank;
  logic [7:0] wr_addr;
  logic [127:0] wr_data;

  pdcch_ranker dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_en(1'b0),
    .go(go),
    .cfg(cfg),
    .geom(geom),
    .bank(bank),
    .cand_table(cand_table),
    .metric_valid(metric_valid),
    .metric(metric),
    .demod_done(demod_done),
    .llr_rd_valid(llr_rd_valid),
    .llr_rd_bank(llr_rd_bank),
    .llr_rd_addr(llr_rd_addr),
    .llr_rd_data_valid(llr_rd_data_valid),
    .llr_rd_data(llr_rd_data),
    .dec_req_valid(dec_req_valid),
    .dec_req_ready(dec_req_ready),
    .dec_req_data(dec_req_data),
    .dec_llr_valid(dec_llr_valid),
    .dec_llr_ready(dec_llr_ready),
    .dec_llr_data(dec_llr_data),
    .dec_llr_last(dec_llr_last),
    .dec_res_valid(dec_res_valid),
    .dec_res_ready(dec_res_ready),
    .dec_res_pass(dec_res_pass),
    .dec_res_tag(dec_res_tag),
    .bank_free(bank_free),
    .coreset_issued(coreset_issued),
    .tag_mismatch(tag_mismatch)
  );

  // the memory keeps running through a core reset of the ranker
  pdcch_llr_mem u_mem (
    .clk(clk),
    .rst_n(port_rst_n),
    .test_en(1'b0),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_valid(llr_rd_valid),
    .rd_bank(llr_rd_bank),
    .rd_addr(llr_rd_addr),
    .rd_data_valid(llr_rd_data_valid),
    .rd_data(llr_rd_data)
  );

  // ---------------------------------------------------------------- vectors
  localparam int VEC_WORDS = 1 << 17;
  localparam int TABLE_AT = 12;
  logic [31:0] vec [VEC_WORDS];
  int coreset_at [$];
  int errors = 0;
  longint unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int load_vectors(string file);
    int at;
    int count;
    for (int i = 0; i < VEC_WORDS; i++)
      vec[i] = 32'hDEAD_BEEF;
    $readmemh(file, vec);
    if (vec[0] != 32'h52414E4B) begin
      fail($sformatf("%s: not a vector file", file));
      return 0;
    end
    count = int'(vec[1]);
    at = 2;
    coreset_at.delete();
    for (int k = 0; k < count; k++) begin
      int metrics;
      int issues;
      coreset_at.push_back(at);
      at += TABLE_AT + MAX_CAND;
      metrics = int'(vec[at]);
      at += 1 + 3 * metrics + 1 + 4;
      issues = int'(vec[at]);
      at++;
      for (int i = 0; i < issues; i++)
        at += 3 + int'(vec[at + 2]);
    end
    if (vec[at] != 32'h454E_4421)
      fail($sformatf("%s: vector stream ends at word %0d without its end mark", file, at));
    return count;
  endfunction

  function automatic int metric_at(int k);
    return coreset_at[k] + TABLE_AT + MAX_CAND;
  endfunction

  function automatic int issue_at(int k);
    return metric_at(k) + 1 + 3 * int'(vec[metric_at(k)]) + 1 + 4;
  endfunction

  // LLR word of an address, unique to each CORESET
  function automatic logic [127:0] llr_word(int serial, int addr);
    logic [31:0] mixed;
    mixed = 32'(addr) * 32'h9E37_79B1 ^ 32'(serial) * 32'h85EB_CA6B;
    return {8'hA5, 24'(serial), mixed, 32'(serial * 256 + addr), 32'(addr) ^ 32'hC3C3_C3C3};
  endfunction

  // ---------------------------------------------------------------- expected issue
  typedef struct {
    int serial;
    int coreset;
    logic [63:0] header;
    int words;
    int word_at;
    bit pass;
    bit bad_tag;
  } expect_t;

  expect_t expected [$];
  int serial_count = 0;
  int seq_since_reset = 0;
  int bank_next = 0;
  bit gen_now = 1'b0;
  int issued_pulses = 0;
  int issued_expected = 0;
  int mismatch_pulses = 0;
  int mismatch_expected = 0;

  // ---------------------------------------------------------------- decoder
  int ready_percent = 70;
  int result_delay_max = 6;
  bit hold_req = 1'b0;
  int hold_words_after = -1;
  bit hold_result = 1'b0;

  bit cand_open = 1'b0;
  bit header_taken = 1'b0;
  expect_t current;
  int words_seen = 0;
  bit owed = 1'b0;
  int result_wait = 0;
  bit flushing = 1'b0;
  bit flush_zero_seen = 1'b0;
  int flush_real_left = 0;
  int flush_zero_words = 0;
  int flush_real_words = 0;
  int dropped_results = 0;
  bit dropping = 1'b0;
  longint unsigned result_cycle = 0;
  bit result_recent = 1'b0;
  int turnaround_worst = 0;
  int turnaround_count = 0;
  int headers_taken = 0;
  int queued_starts = 0;
  longint unsigned last_word_cycle = 0;
  int word_gap_worst = 0;
  longint unsigned select_cycle = 0;
  int first_word_worst = 0;
  longint unsigned last_metric_cycle = 0;
  longint unsigned demod_done_cycle = 0;
  longint unsigned first_header_cycle = 0;
  longint unsigned issued_cycle = 0;
  int candidates_done = 0;
  logic [63:0] last_req_data;
  logic [127:0] last_llr_data;
  bit last_llr_last;
  bit req_held = 1'b0;
  bit llr_held = 1'b0;
  bit req_seen = 1'b0;

  always @(posedge clk) begin
    // a valid that is not taken must stay, with its data
    if (req_held && (!dec_req_valid || dec_req_data !== last_req_data))
      fail("header withdrawn or changed before it was taken");
    if (llr_held && (!dec_llr_valid || dec_llr_data !== last_llr_data || dec_llr_last !== last_llr_last))
      fail("LLR word withdrawn or changed before it was taken");
    // both resets clear the port, and only then may a valid drop
    req_held <= port_rst_n && dec_req_valid && !dec_req_ready;
    llr_held <= port_rst_n && dec_llr_valid && !dec_llr_ready;
    last_req_data <= dec_req_data;
    last_llr_data <= dec_llr_data;
    last_llr_last <= dec_llr_last;

    // owed result
    if (port_rst_n && (dec_res_ready !== owed))
      fail($sformatf("dec_res_ready %0b while a result is %0sowed", dec_res_ready, owed ? "" : "not "));

    // turnaround from the result to the next header of the same CORESET
    if (dec_req_valid && !req_seen) begin
      if (result_recent && expected.size() > 0 && expected[0].serial == current.serial) begin
        int turnaround;
        turnaround = int'(cycle - result_cycle);
        turnaround_count++;
        if (turnaround > turnaround_worst)
          turnaround_worst = turnaround;
      end
      result_recent = 1'b0;
    end
    req_seen <= dec_req_valid && !dec_req_ready;

    // header
    if (dec_req_valid && dec_req_ready) begin
      headers_taken++;
      select_cycle = cycle;
      if (cand_open)
        fail("header while a candidate is open");
      else if (expected.size() == 0)
        fail($sformatf("unexpected header %016h", dec_req_data));
      else begin
        current = expected.pop_front();
        if (dec_req_data !== current.header)
          fail($sformatf("CORESET %0d: header %016h, expected %016h", current.coreset, dec_req_data,
                         current.header));
      end
      cand_open <= 1'b1;
      header_taken <= 1'b1;
      words_seen <= 0;
      result_recent = 1'b0;
    end

    // words
    if (dec_llr_valid && dec_llr_ready) begin
      if (!header_taken)
        fail("LLR word before the header");
      else begin
        logic [127:0] want;
        want = llr_word(current.serial, int'(vec[current.word_at + words_seen]));
        if (flushing) begin
          if (dec_llr_data == '0) begin
            flush_zero_seen = 1'b1;
            flush_zero_words++;
          end else
            flush_real_words++;
          if (dec_llr_data != '0 && (flush_zero_seen || flush_real_left == 0 || dec_llr_data !== want))
            fail($sformatf("word %0d after a core reset: %032h", words_seen, dec_llr_data));
          if (flush_real_left > 0)
            flush_real_left--;
        end else if (dec_llr_data !== want)
          fail($sformatf("CORESET %0d cand %0d word %0d: %032h, expected %032h (address %0d)",
                         current.coreset, current.header[5:0], words_seen, dec_llr_data, want,
                         vec[current.word_at + words_seen]));
        if (dec_llr_last !== (words_seen == current.words - 1))
          fail($sformatf("dec_llr_last %0b on word %0d of %0d", dec_llr_last, words_seen, current.words));
        if (words_seen >= current.words)
          fail("more words than the header announced");
        if (words_seen == current.words - 1) begin
          owed <= 1'b1;
          header_taken <= 1'b0;
          result_wait <= $urandom_range(result_delay_max, 0);
        end
        words_seen <= words_seen + 1;
        if (words_seen > 0 && int'(cycle - last_word_cycle) > word_gap_worst)
          word_gap_worst = int'(cycle - last_word_cycle);
        if (words_seen == 0 && int'(cycle - select_cycle) > first_word_worst)
          first_word_worst = int'(cycle - select_cycle);
        last_word_cycle = cycle;
      end
    end else if (dec_llr_valid && !header_taken)
      fail("LLR word offered before the header was taken");

    // result
    if (dec_res_valid && dec_res_ready) begin
      dec_res_valid <= #1 1'b0;
      owed <= 1'b0;
      cand_open <= 1'b0;
      flushing <= 1'b0;
      candidates_done++;
      result_cycle = cycle;
      result_recent = !flushing;
      if (dropping)
        dropped_results++;
      dropping = 1'b0;
    end else if (owed && !dec_res_valid && !hold_result) begin
      if (result_wait == 0) begin
        dec_res_valid <= #1 1'b1;
        dec_res_pass <= #1 current.pass;
        dec_res_tag <= #1 current.bad_tag ? (current.header[7:0] ^ 8'h01) : current.header[7:0];
      end else
        result_wait <= result_wait - 1;
    end

    if (go && dut.u_score.open && !dut.u_score.closing)
      queued_starts++;
    if (coreset_issued) begin
      issued_pulses++;
      issued_cycle = cycle;
    end
    if (metric_valid)
      last_metric_cycle = cycle;
    if (demod_done)
      demod_done_cycle = cycle;
    if (dec_req_valid && first_header_cycle == 0)
      first_header_cycle = cycle;
    if (tag_mismatch)
      mismatch_pulses++;

    // ready for the next edge
    dec_req_ready <= #1 !hold_req && ($urandom_range(99, 0) < ready_percent);
    dec_llr_ready <= #1 (hold_words_after < 0 || words_seen < hold_words_after)
                     && ($urandom_range(99, 0) < ready_percent);
  end

  // ---------------------------------------------------------------- CORESET driver
  // Inputs change a step after the edge: the simulator can otherwise let a gated
  // register see a value driven at its own edge.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic idle_inputs();
    go <= 1'b0;
    metric_valid <= 1'b0;
    demod_done <= 1'b0;
    wr_valid <= 1'b0;
  endtask

  task automatic start_coreset(int k, bit queue_expected);
    int at;
    int n_reg;
    int this_bank;
    int serial;
    at = coreset_at[k];
    this_bank = bank_next;
    while (!bank_free[this_bank])
      tick();
    serial = serial_count;
    serial_count++;

    // go with the configuration and the table
    cfg <= '0;
    geom <= '0;
    tick();
    cfg.n_rb <= 8'(vec[at]);
    cfg.n_sym <= 2'(vec[at + 1]);
    cfg.interleaved <= 1'(vec[at + 2]);
    cfg.bundle_size <= 3'(vec[at + 3]);
    cfg.inter_size <= 3'(vec[at + 4]);
    cfg.shift <= 9'(vec[at + 5]);
    cfg.n_cand <= 6'(vec[at + 6]);
    geom.n_reg <= 8'(vec[at + 7]);
    geom.n_cce <= 6'(vec[at + 8]);
    geom.n_bundle <= 7'(vec[at + 9]);
    geom.columns <= 7'(vec[at + 10]);
    geom.shift_mod <= 7'(vec[at + 11]);
    for (int i = 0; i < MAX_CAND; i++) begin
      cand_table[i].first_cce <= 5'(vec[at + TABLE_AT + i]);
      cand_table[i].al_code <= 3'(vec[at + TABLE_AT + i] >> 8);
    end
    bank <= 1'(this_bank);
    go <= 1'b1;
    tick();
    go <= 1'b0;
    // the table is only held at go
    for (int i = 0; i < MAX_CAND; i++)
      cand_table[i] <= 8'($urandom);
    cfg.n_cand <= 6'($urandom);

    // LLR bank contents, written as the lanes would before the metrics
    n_reg = int'(vec[at + 7]);
    for (int addr = 0; addr < n_reg; addr++) begin
      wr_valid <= 1'b1;
      wr_bank <= 1'(this_bank);
      wr_addr <= 8'(addr);
      wr_data <= llr_word(serial, addr);
      tick();
    end
    wr_valid <= 1'b0;

    if (queue_expected) begin
      int issues;
      int p;
      logic [63:0] pass_mask;
      logic [63:0] bad_mask;
      p = issue_at(k);
      pass_mask = {vec[p - 3], vec[p - 4]};
      bad_mask = {vec[p - 1], vec[p - 2]};
      issues = int'(vec[p]);
      p++;
      for (int i = 0; i < issues; i++) begin
        expect_t e;
        e.serial = serial;
        e.coreset = k;
        e.header = {vec[p + 1], vec[p]};
        e.header[6] = 1'(this_bank);
        e.header[7] = gen_now;
        e.header[58:51] = 8'(seq_since_reset);
        e.words = int'(vec[p + 2]);
        e.word_at = p + 3;
        e.pass = pass_mask[e.header[5:0]];
        e.bad_tag = bad_mask[e.header[5:0]];
        if (e.bad_tag)
          mismatch_expected++;
        expected.push_back(e);
        p += 3 + e.words;
      end
      issued_expected++;
    end
    seq_since_reset++;
    bank_next = 1 - bank_next;
  endtask

  task automatic send_metrics(int k, int stop_after);
    int at;
    int count;
    at = metric_at(k);
    count = int'(vec[at]);

    // the lanes cannot finish a CCE this early after a start, so wait for the
    // scoring of the previous CORESET as they would
    while (dut.u_score.go_queued)
      tick();
    for (int i = 0; i < count && i != stop_after; i++) begin
      repeat (int'(vec[at + 3 + 3 * i])) tick();
      metric_valid <= 1'b1;
      metric.cce <= 5'(vec[at + 1 + 3 * i]);
      metric.metric <= 24'(vec[at + 2 + 3 * i]);
      tick();
      metric_valid <= 1'b0;
      metric <= cce_metric_t'($urandom);
    end
    if (stop_after < 0) begin
      repeat (int'(vec[at + 1 + 3 * count])) tick();
      demod_done <= 1'b1;
      tick();
      demod_done <= 1'b0;
    end
  endtask

  task automatic run_coreset(int k);
    start_coreset(k, 1'b1);
    send_metrics(k, -1);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic wait_drained(int limit);
    int spent;
    spent = 0;
    while ((expected.size() != 0 || cand_open || bank_free != 2'b11) && spent < limit) begin
      tick();
      spent++;
    end
    if (spent >= limit)
      fail($sformatf("issue did not drain: %0d candidates left, open %0b, banks free %b",
                     expected.size(), cand_open, bank_free));
    wait_cycles(4);
  endtask

  // core reset alone: the open candidate finishes from the port, the rest is dropped
  task automatic core_reset(int length);
    rst_n <= 1'b0;
    tick();
    gen_now = !gen_now;
    seq_since_reset = 0;
    bank_next = 0;
    dropping = cand_open || dec_req_valid;
    if (dec_req_valid && !cand_open) begin
      // the waiting header stays and is followed by zero words only
      while (expected.size() > 1)
        void'(expected.pop_back());
      flushing <= 1'b1;
      flush_zero_seen = 1'b0;
      flush_real_left = 0;
    end else begin
      expected.delete();
      if (cand_open && !owed) begin
        flushing <= 1'b1;
        flush_zero_seen = 1'b0;
        flush_real_left = dec_llr_valid ? 1 : 0;
      end
    end
    wait_cycles(length - 1);
    issued_expected = issued_pulses;
    mismatch_expected = mismatch_pulses;
    rst_n <= 1'b1;
    tick();
  endtask

  task automatic both_resets(int length);
    rst_n <= 1'b0;
    port_rst_n <= 1'b0;
    wait_cycles(length);
    gen_now = 1'b0;
    seq_since_reset = 0;
    bank_next = 0;
    expected.delete();
    cand_open = 1'b0;
    header_taken = 1'b0;
    owed = 1'b0;
    flushing = 1'b0;
    dec_res_valid <= 1'b0;
    rst_n <= 1'b1;
    port_rst_n <= 1'b1;
    tick();
    if (dec_req_valid || dec_llr_valid || dec_res_ready)
      fail("decoder port not idle after both resets");
  endtask

  function automatic void report_reset(string phase);
    $display("%s: %0d real and %0d zero words after the core reset, %0d results dropped", phase,
             flush_real_words, flush_zero_words, dropped_results);
    flush_real_words = 0;
    flush_zero_words = 0;
    dropped_results = 0;
  endfunction

  function automatic void check_counts(string phase);
    if (issued_pulses != issued_expected)
      fail($sformatf("%s: %0d coreset_issued pulses, expected %0d", phase, issued_pulses, issued_expected));
    if (mismatch_pulses != mismatch_expected)
      fail($sformatf("%s: %0d tag_mismatch pulses, expected %0d", phase, mismatch_pulses,
                     mismatch_expected));
  endfunction

  // ---------------------------------------------------------------- tests
  int latency_cases [] = '{4, 5, 0, 1, 2, 3, 6};
  string vector_file;
  string reset_file;
  int coresets;
  int seed;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "vectors.hex";
    if (!$value$plusargs("resets=%s", reset_file))
      reset_file = "vectors_reset.hex";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    idle_inputs();
    cfg = '0;
    geom = '0;
    bank = 1'b0;
    cand_table = '0;
    metric = '0;
    dec_res_valid = 1'b0;
    dec_res_pass = 1'b0;
    dec_res_tag = '0;
    dec_req_ready = 1'b0;
    dec_llr_ready = 1'b0;
    rst_n = 1'b0;
    port_rst_n = 1'b0;
    wait_cycles(20);
    rst_n <= 1'b1;
    port_rst_n <= 1'b1;
    wait_cycles(5);
    if (bank_free != 2'b11)
      fail("banks not free after reset");

    // main stream: back-to-back CORESETs, a slow decoder now and then
    coresets = load_vectors(vector_file);
    for (int k = 0; k < coresets; k++) begin
      ready_percent = (k % 5 == 4) ? 15 : 70;
      result_delay_max = (k % 7 == 3) ? 80 : 6;
      run_coreset(k);
    end
    wait_drained(200000);
    check_counts("main stream");
    $display("main stream: %0d CORESETs, %0d candidates, worst turnaround %0d cycles over %0d samples",
             coresets, candidates_done, turnaround_worst, turnaround_count);
    $display("main stream: %0d starts came while the previous CORESET was still being scored", queued_starts);

    // turnaround with the decoder always ready
    ready_percent = 100;
    result_delay_max = 0;
    turnaround_worst = 0;
    turnaround_count = 0;
    word_gap_worst = 0;
    first_word_worst = 0;
    for (int k = 0; k < 6; k++)
      run_coreset(k);
    wait_drained(200000);
    check_counts("ready decoder");
    $display("ready decoder: worst turnaround %0d cycles over %0d samples", turnaround_worst, turnaround_count);
    $display("ready decoder: first word at most %0d cycles after the header, words at most %0d cycles apart",
             first_word_worst, word_gap_worst);

    // latency of the ranker: last metric to the first header, and demod_done to the
    // end of issue of a CORESET without candidates
    foreach (latency_cases[i]) begin
      wait_drained(20000);
      first_header_cycle = 0;
      run_coreset(latency_cases[i]);
      wait_drained(20000);
      if (first_header_cycle != 0)
        $display("CORESET %0d: first header %0d cycles after the last metric", latency_cases[i],
                 first_header_cycle - last_metric_cycle);
      else
        $display("CORESET %0d: issue ended %0d cycles after demod_done", latency_cases[i],
                 issued_cycle - demod_done_cycle);
    end
    check_counts("latency");

    // reset cases
    coresets = load_vectors(reset_file);
    ready_percent = 80;
    result_delay_max = 4;

    // 1: core reset with a header waiting, then zero words and a dropped result
    wait_drained(1000);
    hold_req = 1'b1;
    run_coreset(0);
    while (!dec_req_valid)
      tick();
    wait_cycles(3);
    core_reset(20);
    if (!dec_req_valid)
      fail("reset 1: header withdrawn by the core reset");
    if (bank_free != 2'b11)
      fail("reset 1: banks not free after the core reset");
    hold_req = 1'b0;
    wait_drained(2000);
    report_reset("reset 1");
    run_coreset(1);
    wait_drained(20000);
    check_counts("reset 1");

    // 2: core reset in the middle of the words, a word left in the port register
    hold_words_after = 10;
    run_coreset(2);
    while (!(words_seen == 10 && dec_llr_valid))
      tick();
    wait_cycles(5);
    core_reset(16);
    hold_words_after = -1;
    wait_drained(2000);
    report_reset("reset 2");
    run_coreset(3);
    wait_drained(20000);
    check_counts("reset 2");

    // 3: core reset while the result is owed; the result is taken and dropped
    hold_result = 1'b1;
    run_coreset(4);
    while (!owed)
      tick();
    wait_cycles(3);
    core_reset(16);
    wait_cycles(5);
    hold_result = 1'b0;
    wait_drained(2000);
    if (tag_mismatch || mismatch_pulses != mismatch_expected)
      fail("reset 3: the dropped result raised tag_mismatch");
    report_reset("reset 3");
    run_coreset(5);
    wait_drained(20000);
    check_counts("reset 3");

    // 4: core reset in the middle of scoring
    start_coreset(0, 1'b0);
    send_metrics(0, 5);
    core_reset(16);
    if (bank_free != 2'b11)
      fail("reset 4: banks not free after the core reset");
    run_coreset(1);
    wait_drained(20000);
    check_counts("reset 4");

    // 5: both resets with a candidate open: nothing is left open
    hold_words_after = 4;
    run_coreset(2);
    while (!(words_seen == 4))
      tick();
    wait_cycles(3);
    both_resets(20);
    hold_words_after = -1;
    wait_cycles(20);
    if (dec_req_valid || dec_llr_valid || dec_res_ready)
      fail("reset 5: decoder port active after both resets");
    issued_pulses = 0;
    issued_expected = 0;
    mismatch_pulses = 0;
    mismatch_expected = 0;
    run_coreset(3);
    wait_drained(20000);
    check_counts("reset 5");

    // 6: core reset with nothing open flips the generation only
    core_reset(16);
    run_coreset(4);
    wait_drained(20000);
    check_counts("reset 6");

    if (errors == 0)
      $display("PASS ranker unit bench, %0d candidates checked", candidates_done);
    else
      $display("FAIL ranker unit bench, %0d errors", errors);
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL ranker unit bench: time-out");
    $finish;
  end

endmodule
