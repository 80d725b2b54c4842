// Unit bench of the channel estimator against vectors from gen_chest_vectors.py
module tb_chest;
  import pdcch_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CASES = 64;
  localparam int MAX_BEATS = 40000;
  localparam int MAX_WRITES = 16000;
  localparam int MAX_RECORDS = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic go = 1'b0;
  cfg_t cfg = '0;
  geom_t geom = '0;
  logic fft_valid = 1'b0;
  logic fft_ready;
  logic [63:0] fft_data = '0;
  logic fft_first = 1'b0;
  logic fft_last = 1'b0;
  logic input_busy;
  logic stream_error;
  logic raw_wr_valid;
  logic [1:0] raw_wr_macro;
  logic [7:0] raw_wr_addr;
  logic [127:0] raw_wr_data;
  logic reg_valid;
  reg_est_t reg_est;

  pdcch_chest dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .go(go),
    .cfg(cfg),
    .geom(geom),
    .fft_valid(fft_valid),
    .fft_ready(fft_ready),
    .fft_data(fft_data),
    .fft_first(fft_first),
    .fft_last(fft_last),
    .input_busy(input_busy),
    .stream_error(stream_error),
    .raw_wr_valid(raw_wr_valid),
    .raw_wr_macro(raw_wr_macro),
    .raw_wr_addr(raw_wr_addr),
    .raw_wr_data(raw_wr_data),
    .reg_valid(reg_valid),
    .reg_est(reg_est)
  );

  always #5 clk = ~clk;

  // vectors
  logic [229:0] cases [MAX_CASES];
  logic [75:0] stim [MAX_BEATS];
  logic [139:0] writes [MAX_WRITES];
  logic [295:0] records [MAX_RECORDS];
  int case_count;
  int beat_count;
  int write_count;
  int record_count;
  int errors = 0;

  initial begin
    int fd;
    int got;
    fd = $fopen({`VEC_DIR, "/counts.txt"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: no vectors");
      $finish;
    end
    got = $fscanf(fd, "%d %d %d %d", case_count, beat_count, write_count, record_count);
    $fclose(fd);
    if (got != 4) begin
      $display("BENCH FAIL: bad counts file");
      $finish;
    end
    $readmemh({`VEC_DIR, "/cases.hex"}, cases);
    $readmemh({`VEC_DIR, "/stim.hex"}, stim);
    $readmemh({`VEC_DIR, "/writes.hex"}, writes);
    $readmemh({`VEC_DIR, "/records.hex"}, records);
  end

  // FFT source: every beat waits its idle cycles, then holds until taken. Ready is
  // sampled between edges, where the transfer at the next edge is already decided.
  int beat_index = 0;
  int beat_stop = 0;
  bit source_busy = 1'b0;
  bit source_abort = 1'b0;

  task automatic send_beats();
    source_busy = 1'b1;
    while (beat_index < beat_stop) begin
      logic [75:0] beat;
      beat = stim[beat_index];
      @(negedge clk);
      fft_valid = 1'b0;
      repeat (int'(beat[73:66])) @(negedge clk);
      fft_valid = 1'b1;
      fft_first = beat[65];
      fft_last = beat[64];
      fft_data = beat[63:0];
      while (!fft_ready && !source_abort) @(negedge clk);
      if (source_abort) break;
      beat_index++;
    end
    @(negedge clk);
    fft_valid = 1'b0;
    source_busy = 1'b0;
  endtask

  // monitors
  int taken = 0;
  int write_index = 0;
  int record_index = 0;
  int error_pulses = 0;
  int outputs_seen = 0;

  always @(negedge clk) begin
    if (fft_valid && fft_ready) begin
      taken++;
    end
    if (stream_error) begin
      error_pulses++;
    end
    if (raw_wr_valid || reg_valid) begin
      outputs_seen++;
    end
    if (raw_wr_valid) begin
      if (write_index >= write_count) begin
        $display("[%0t] MISMATCH extra raw write", $time);
        errors++;
      end else if ({raw_wr_macro, raw_wr_addr, raw_wr_data} != writes[write_index][137:0]) begin
        $display("[%0t] MISMATCH raw write %0d: got %0d/%0d %h expected %0d/%0d %h", $time, write_index,
                 raw_wr_macro, raw_wr_addr, raw_wr_data, writes[write_index][137:136],
                 writes[write_index][135:128], writes[write_index][127:0]);
        errors++;
      end
      write_index++;
    end
    if (reg_valid) begin
      if (record_index >= record_count) begin
        $display("[%0t] MISMATCH extra record", $time);
        errors++;
      end else if (reg_est != records[record_index][294:0]) begin
        $display("[%0t] MISMATCH record %0d: got %h expected %h", $time, record_index, reg_est,
                 records[record_index][294:0]);
        errors++;
      end
      record_index++;
    end
  end

  // one CORESET: go, then wait for every write and record and check what was taken
  int beats_done = 0;
  int writes_done = 0;
  int records_done = 0;
  int worst_latency = 0;

  task automatic run_case(input int c);
    logic [229:0] entry;
    int beats;
    int case_writes;
    int case_records;
    int expected_errors;
    int errors_before;
    int timeout;
    int latency;
    entry = cases[c];
    beats = int'(entry[224:209]);
    case_writes = int'(entry[208:193]);
    case_records = int'(entry[192:177]);
    expected_errors = int'(entry[176:169]);
    errors_before = error_pulses;

    @(negedge clk);
    cfg = entry[168:35];
    geom = entry[34:0];
    go = 1'b1;
    @(negedge clk);
    go = 1'b0;
    latency = 1;
    while (!fft_ready) begin
      @(negedge clk);
      latency++;
    end
    if (latency > worst_latency) begin
      worst_latency = latency;
    end

    beats_done += beats;
    writes_done += case_writes;
    records_done += case_records;
    timeout = 0;
    while ((write_index < writes_done || record_index < records_done || input_busy) && timeout < 200000) begin
      @(negedge clk);
      timeout++;
    end
    if (timeout >= 200000) begin
      $display("[%0t] MISMATCH case %0d timed out: writes %0d/%0d records %0d/%0d", $time, c,
               write_index, writes_done, record_index, records_done);
      errors++;
    end
    repeat (40) @(negedge clk);
    if (taken != beats_done - 1) begin
      $display("[%0t] MISMATCH case %0d: %0d REs taken, expected %0d", $time, c, taken, beats_done - 1);
      errors++;
    end
    if (error_pulses - errors_before != expected_errors) begin
      $display("[%0t] MISMATCH case %0d: %0d stream errors, expected %0d", $time, c,
               error_pulses - errors_before, expected_errors);
      errors++;
    end
    if (write_index != writes_done || record_index != records_done) begin
      $display("[%0t] MISMATCH case %0d: writes %0d/%0d records %0d/%0d", $time, c,
               write_index, writes_done, record_index, records_done);
      errors++;
    end
    $display("case %0d: %0d REs, %0d writes, %0d records, go to fft_ready %0d cycles", c, beats - 1,
             case_writes, case_records, latency);
  endtask

  // cases, then a core reset in the middle of a CORESET and the same CORESET again
  initial begin
    int seen_before;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    beat_stop = beat_count;
    fork
      send_beats();
    join_none
    for (int c = 0; c < case_count; c++) begin
      run_case(c);
    end
    $display("worst go to fft_ready latency %0d cycles", worst_latency);

    // The last case leaves one RE waiting, which the next start drops. We then reset
    // after a few REGs of case 0 and run case 0 again from its first beat.
    @(negedge clk);
    cfg = cases[0][168:35];
    geom = cases[0][34:0];
    go = 1'b1;
    @(negedge clk);
    go = 1'b0;
    wait (!source_busy);
    beat_index = 0;
    write_index = 0;
    record_index = 0;
    records_done = 0;
    beat_stop = int'(cases[0][224:209]) - 1;
    fork
      send_beats();
    join_none
    while (record_index < records_done + 2) @(negedge clk);
    rst_n = 1'b0;
    repeat (16) begin
      @(negedge clk);
      if (fft_ready || input_busy) begin
        $display("[%0t] MISMATCH fft_ready or input_busy in reset", $time);
        errors++;
      end
    end
    rst_n = 1'b1;
    seen_before = outputs_seen;
    repeat (60) @(negedge clk);
    if (fft_ready || input_busy || outputs_seen != seen_before) begin
      $display("[%0t] MISMATCH estimator active after a core reset", $time);
      errors++;
    end
    source_abort = 1'b1;
    wait (!source_busy);
    source_abort = 1'b0;
    beat_index = 0;
    write_index = 0;
    record_index = 0;
    taken = 0;
    beats_done = 0;
    writes_done = 0;
    records_done = 0;
    beat_stop = int'(cases[0][224:209]);
    fork
      send_beats();
    join_none
    run_case(0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
