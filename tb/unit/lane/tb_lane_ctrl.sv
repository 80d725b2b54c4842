// Unit bench of the demodulator lanes against vectors from lane_vectors.py
module tb_lane_ctrl;
  import pdcch_pkg::*;

  logic clk;
  logic rst_n;
  logic go;
  logic bank;
  cfg_t cfg;
  geom_t geom;

  logic solved_valid;
  logic [4:0] solved_cce;
  logic solved_ready;

  logic wht_req;
  logic wht_we;
  logic [6:0] wht_addr;
  logic [63:0] wht_wdata;
  logic wht_gnt;
  logic wht_rvalid;
  logic [63:0] wht_rdata;

  logic [LANES-1:0] rd_req;
  logic [LANES-1:0][1:0] rd_macro;
  logic [LANES-1:0][7:0] rd_addr;
  logic [LANES-1:0] rd_gnt;
  logic [LANES-1:0] rd_valid;
  logic [LANES-1:0][127:0] rd_data;

  logic llr_wr_valid;
  logic llr_wr_bank;
  logic [7:0] llr_wr_addr;
  logic [127:0] llr_wr_data;
  logic metric_valid;
  cce_metric_t metric;
  logic demod_done;
  logic demod_busy;

  pdcch_lane_ctrl dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .go(go),
    .cfg(cfg),
    .geom(geom),
    .bank(bank),
    .solved_valid(solved_valid),
    .solved_cce(solved_cce),
    .solved_ready(solved_ready),
    .wht_req(wht_req),
    .wht_we(wht_we),
    .wht_addr(wht_addr),
    .wht_wdata(wht_wdata),
    .wht_gnt(wht_gnt),
    .wht_rvalid(wht_rvalid),
    .wht_rdata(wht_rdata),
    .rd_req(rd_req),
    .rd_macro(rd_macro),
    .rd_addr(rd_addr),
    .rd_gnt(rd_gnt),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .llr_wr_valid(llr_wr_valid),
    .llr_wr_bank(llr_wr_bank),
    .llr_wr_addr(llr_wr_addr),
    .llr_wr_data(llr_wr_data),
    .metric_valid(metric_valid),
    .metric(metric),
    .demod_done(demod_done),
    .demod_busy(demod_busy)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // settings
  string folder;
  int raw_refuse;
  int wht_refuse;
  int solver_gap;
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // images of one CORESET
  logic [15:0] cfg_fields [12];
  logic [127:0] raw_image [1024];
  logic [63:0] wht_image [128];
  logic [7:0] order [32];
  logic [127:0] llr_expected [256];
  logic [23:0] metric_expected [32];

  int errors;
  int set_errors;
  int n_reg;
  int n_cce;
  bit running;
  bit [255:0] written;
  bit [31:0] reported;
  int writes;
  int metrics;
  longint cycle;

  task automatic fail(string text);
    errors++;
    set_errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // raw arbiter: writes from the channel estimator take a macro at random
  logic [3:0] macro_taken;
  logic [2:0][LANES-1:0] raw_pipe_valid;
  logic [2:0][LANES-1:0][9:0] raw_pipe_index;
  logic [LANES-1:0] held_req;
  logic [LANES-1:0][9:0] held_index;

  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      macro_taken[m] <= chance(raw_refuse);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_raw
    assign rd_gnt[l] = rd_req[l] & ~macro_taken[rd_macro[l]];
    assign rd_valid[l] = raw_pipe_valid[2][l];
    assign rd_data[l] = raw_image[raw_pipe_index[2][l]];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      raw_pipe_valid <= '0;
      held_req <= '0;
    end else begin
      raw_pipe_valid <= {raw_pipe_valid[1:0], rd_req & rd_gnt};
      raw_pipe_index[2] <= raw_pipe_index[1];
      raw_pipe_index[1] <= raw_pipe_index[0];
      for (int l = 0; l < LANES; l++) begin
        raw_pipe_index[0][l] <= {rd_macro[l], rd_addr[l]};
        if (held_req[l] && !(rd_req[l] && {rd_macro[l], rd_addr[l]} == held_index[l])) begin
          fail($sformatf("lane %0d dropped or changed a refused raw read", l));
        end
        for (int k = l + 1; k < LANES; k++) begin
          if (rd_req[l] && rd_req[k] && rd_macro[l] == rd_macro[k]) begin
            fail($sformatf("lanes %0d and %0d read macro %0d together", l, k, rd_macro[l]));
          end
        end
      end
      held_req <= rd_req & ~rd_gnt;
      for (int l = 0; l < LANES; l++) begin
        held_index[l] <= {rd_macro[l], rd_addr[l]};
      end
    end
  end

  // whitening arbiter: the estimators take the macro at random
  logic wht_blocked;
  logic [2:0] wht_pipe_valid;
  logic [2:0][6:0] wht_pipe_addr;

  assign wht_gnt = wht_req & ~wht_blocked;
  assign wht_rvalid = wht_pipe_valid[2];
  assign wht_rdata = wht_image[wht_pipe_addr[2]];

  always @(posedge clk) begin
    wht_blocked <= chance(wht_refuse);
    if (!rst_n) begin
      wht_pipe_valid <= '0;
    end else begin
      wht_pipe_valid <= {wht_pipe_valid[1:0], wht_req & wht_gnt};
      wht_pipe_addr <= {wht_pipe_addr[1:0], wht_addr};
      if (wht_req && wht_we) begin
        fail("lane control wrote the whitening macro");
      end
    end
  end

  // solver queue
  int solver_index;
  int solver_wait;
  longint first_pop;
  longint last_pop;

  always @(posedge clk) begin
    if (!rst_n) begin
      solved_valid <= 1'b0;
      solver_index <= 0;
      solver_wait <= 0;
    end else if (go) begin
      solver_index <= 0;
      solver_wait <= 2;
      solved_valid <= 1'b0;
    end else if (solved_valid) begin
      if (solved_ready) begin
        if (solver_index == 0) begin
          first_pop <= cycle;
        end
        last_pop <= cycle;
        solved_valid <= 1'b0;
        solver_index <= solver_index + 1;
        solver_wait <= (solver_gap > 0) ? int'(next_random() % solver_gap) : 0;
      end
    end else if (running && solver_index < n_cce) begin
      if (solver_wait == 0) begin
        solved_valid <= 1'b1;
        solved_cce <= order[solver_index][4:0];
      end else begin
        solver_wait <= solver_wait - 1;
      end
    end
  end

  // LLR words and metrics
  always @(posedge clk) begin
    if (rst_n && llr_wr_valid) begin
      if (!running) begin
        fail("LLR write outside a CORESET");
      end else if (llr_wr_bank != bank) begin
        fail($sformatf("LLR write to bank %0d, expected %0d", llr_wr_bank, bank));
      end else if (int'(llr_wr_addr) >= n_reg) begin
        fail($sformatf("LLR write to address %0d beyond %0d REGs", llr_wr_addr, n_reg));
      end else if (written[llr_wr_addr]) begin
        fail($sformatf("second LLR write to address %0d", llr_wr_addr));
      end else begin
        written[llr_wr_addr] <= 1'b1;
        writes <= writes + 1;
        if (llr_wr_data !== llr_expected[llr_wr_addr]) begin
          fail($sformatf("LLR word %0d is %h, expected %h", llr_wr_addr, llr_wr_data, llr_expected[llr_wr_addr]));
        end
      end
    end
    if (rst_n && metric_valid) begin
      if (!running) begin
        fail("metric outside a CORESET");
      end else if (int'(metric.cce) >= n_cce || reported[metric.cce]) begin
        fail($sformatf("unexpected metric for CCE %0d", metric.cce));
      end else begin
        reported[metric.cce] <= 1'b1;
        metrics <= metrics + 1;
        if (metric.metric !== metric_expected[metric.cce]) begin
          fail($sformatf("metric of CCE %0d is %h, expected %h", metric.cce, metric.metric, metric_expected[metric.cce]));
        end
      end
    end
  end

  task automatic load_coreset(int index);
    string prefix;
    prefix = $sformatf("%s/cs%0d_", folder, index);
    $readmemh({prefix, "cfg.hex"}, cfg_fields);
    $readmemh({prefix, "raw.hex"}, raw_image);
    $readmemh({prefix, "wht.hex"}, wht_image);
    $readmemh({prefix, "order.hex"}, order);
    $readmemh({prefix, "llr.hex"}, llr_expected);
    $readmemh({prefix, "metric.hex"}, metric_expected);
    cfg = '0;
    cfg.n_rb = cfg_fields[0][7:0];
    cfg.n_sym = cfg_fields[1][1:0];
    cfg.interleaved = cfg_fields[2][0];
    cfg.bundle_size = cfg_fields[3][2:0];
    cfg.inter_size = cfg_fields[4][2:0];
    cfg.shift = cfg_fields[5][8:0];
    cfg.llr_shift = cfg_fields[6][5:0];
    geom.n_reg = cfg_fields[7][7:0];
    geom.n_cce = cfg_fields[8][5:0];
    geom.n_bundle = cfg_fields[9][6:0];
    geom.columns = cfg_fields[10][6:0];
    geom.shift_mod = cfg_fields[11][6:0];
    n_reg = int'(cfg_fields[7]);
    n_cce = int'(cfg_fields[8]);
  endtask

  int sets;
  int passed;
  logic [15:0] case_count [1];
  longint go_cycle;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "vectors";
    if (!$value$plusargs("raw_refuse=%d", raw_refuse)) raw_refuse = 0;
    if (!$value$plusargs("wht_refuse=%d", wht_refuse)) wht_refuse = 0;
    if (!$value$plusargs("solver_gap=%d", solver_gap)) solver_gap = 0;
    if (!$value$plusargs("seed=%d", random_state)) random_state = 1;
    random_state = random_state * 32'h9e3779b9 + 1;
    $readmemh({folder, "/case.hex"}, case_count);
    sets = int'(case_count[0]);
    errors = 0;
    passed = 0;
    running = 1'b0;
    go = 1'b0;
    bank = 1'b0;
    cfg = '0;
    geom = '0;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int k = 0; k < sets; k++) begin
      int timeout;
      load_coreset(k);
      set_errors = 0;
      written = '0;
      reported = '0;
      writes = 0;
      metrics = 0;
      @(posedge clk);
      go <= 1'b1;
      bank <= k[0];
      running <= 1'b1;
      go_cycle = cycle;
      @(posedge clk);
      go <= 1'b0;
      timeout = 0;
      @(posedge clk);
      while (!demod_done && timeout < 40000) begin
        if (!demod_busy) begin
          fail("demod_busy low before demod_done");
        end
        @(posedge clk);
        timeout++;
      end
      if (!demod_done) begin
        fail("no demod_done");
      end
      @(posedge clk);
      if (writes != n_reg) begin
        fail($sformatf("%0d LLR words written of %0d", writes, n_reg));
      end
      if (metrics != n_cce) begin
        fail($sformatf("%0d metrics of %0d", metrics, n_cce));
      end
      if (demod_busy) begin
        fail("demod_busy high after demod_done");
      end
      $display("CORESET %0d: %0d CCEs, %0d REGs, llr_shift %0d, lanes %0d: %0d cycles from the first solved CCE to demod_done, %0d errors",
               k, n_cce, n_reg, cfg.llr_shift, LANES, cycle - first_pop - 1, set_errors);
      running <= 1'b0;
      if (set_errors == 0) begin
        passed++;
      end
      repeat (int'(next_random() % 20)) @(posedge clk);
    end

    $display("%0d passed, %0d failed", passed, sets - passed);
    if (errors != 0) begin
      $fatal(1, "lane bench failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
