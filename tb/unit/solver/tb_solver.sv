// Unit bench of the interference estimator and the solver with the whitening arbiter and macro
module tb_solver;
  import pdcch_pkg::*;

  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_RECORDS = 4096;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_CONFIG = 4'd1;
  localparam logic [3:0] OP_REG = 4'd2;
  localparam logic [3:0] OP_COV = 4'd3;
  localparam logic [3:0] OP_DRAIN = 4'd4;
  localparam logic [3:0] OP_RESET = 4'd5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // stimulus and expected records
  logic [511:0] commands [MAX_COMMANDS];
  logic [255:0] expected_cov [MAX_RECORDS];
  logic [191:0] expected_solved [MAX_RECORDS];
  logic [63:0] expected_mask [MAX_RECORDS];

  int cov_count = 0;
  int solved_count = 0;
  int mask_count = 0;
  int errors = 0;

  // units under test
  cfg_t cfg;
  geom_t geom;
  logic go;
  logic reg_valid;
  reg_est_t reg_est;
  logic intf_cov_valid;
  cov_t intf_cov;
  logic bench_cov_valid;
  cov_t bench_cov;
  logic solver_cov_valid;
  cov_t solver_cov;
  logic solved_valid;
  logic [4:0] solved_cce;
  logic solved_ready;
  logic nbr_mask_valid;
  logic [31:0] nbr0_mask;
  logic [31:0] nbr1_mask;

  logic [2:0] arb_req;
  logic [2:0] arb_we;
  logic [2:0][6:0] arb_addr;
  logic [2:0][63:0] arb_wdata;
  logic [2:0] arb_gnt;
  logic [2:0] arb_rvalid;
  logic [63:0] arb_rdata;
  logic mem_req;
  logic mem_we;
  logic [6:0] mem_addr;
  logic [63:0] mem_wdata;
  logic mem_rvalid;
  logic [63:0] mem_rdata;

  assign solver_cov_valid = intf_cov_valid | bench_cov_valid;
  assign solver_cov = bench_cov_valid ? bench_cov : intf_cov;

  pdcch_intf u_intf (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .go(go),
    .cfg(cfg),
    .geom(geom),
    .reg_valid(reg_valid),
    .reg_est(reg_est),
    .cov_valid(intf_cov_valid),
    .cov(intf_cov),
    .wht_req(arb_req[0]),
    .wht_we(arb_we[0]),
    .wht_addr(arb_addr[0]),
    .wht_wdata(arb_wdata[0]),
    .wht_gnt(arb_gnt[0]),
    .wht_rvalid(arb_rvalid[0]),
    .wht_rdata(arb_rdata)
  );

  pdcch_solver u_solver (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .go(go),
    .cfg(cfg),
    .geom(geom),
    .cov_valid(solver_cov_valid),
    .cov(solver_cov),
    .wht_req(arb_req[1]),
    .wht_we(arb_we[1]),
    .wht_addr(arb_addr[1]),
    .wht_wdata(arb_wdata[1]),
    .wht_gnt(arb_gnt[1]),
    .wht_rvalid(arb_rvalid[1]),
    .wht_rdata(arb_rdata),
    .solved_valid(solved_valid),
    .solved_cce(solved_cce),
    .solved_ready(solved_ready),
    .nbr_mask_valid(nbr_mask_valid),
    .nbr0_mask(nbr0_mask),
    .nbr1_mask(nbr1_mask)
  );

  pdcch_wht_arb u_arb (
    .clk(clk),
    .rst_n(rst_n),
    .req(arb_req),
    .we(arb_we),
    .addr(arb_addr),
    .wdata(arb_wdata),
    .gnt(arb_gnt),
    .rvalid(arb_rvalid),
    .rdata(arb_rdata),
    .mem_req(mem_req),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_rvalid(mem_rvalid),
    .mem_rdata(mem_rdata)
  );

  pdcch_sram_128x64 u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .req(mem_req),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(mem_wdata),
    .rvalid(mem_rvalid),
    .rdata(mem_rdata)
  );

  // command player
  int drain_solved = 0;
  int drain_masks = 0;
  int drain_covs = 0;

  initial begin
    string folder;
    logic [511:0] line;
    int gap;
    int waited;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    $readmemh({folder, "/commands.hex"}, commands);
    $readmemh({folder, "/covs.hex"}, expected_cov);
    $readmemh({folder, "/solved.hex"}, expected_solved);
    $readmemh({folder, "/masks.hex"}, expected_mask);

    cfg = '0;
    geom = '0;
    go = 1'b0;
    reg_valid = 1'b0;
    reg_est = '0;
    bench_cov_valid = 1'b0;
    bench_cov = '0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int index = 0; index < MAX_COMMANDS; index++) begin
      line = commands[index];
      gap = int'(line[507:492]);
      if (gap > 1) begin
        repeat (gap - 1) @(negedge clk);
      end
      case (line[511:508])
        OP_CONFIG: begin
          cfg.diag_load = line[15:0];
          cfg.nbr_thr = line[23:16];
          cfg.nbr_en = line[25:24];
          geom.n_cce = line[31:26];
          go = 1'b1;
          @(negedge clk);
          go = 1'b0;
        end
        OP_REG: begin
          reg_valid = 1'b1;
          reg_est = line[$bits(reg_est_t)-1:0];
          @(negedge clk);
          reg_valid = 1'b0;
          reg_est = 'x;
        end
        OP_COV: begin
          bench_cov_valid = 1'b1;
          bench_cov = line[$bits(cov_t)-1:0];
          @(negedge clk);
          bench_cov_valid = 1'b0;
          bench_cov = 'x;
        end
        OP_RESET: begin
          rst_n = 1'b0;
          repeat (3) @(negedge clk);
          rst_n = 1'b1;
          if (solved_valid || nbr_mask_valid || intf_cov_valid || arb_req[0] || arb_req[1]
              || u_intf.flush_active || u_intf.open_valid || u_intf.cce_count != '0) begin
            $display("FAIL state left after reset");
            errors++;
            $error("reset");
          end
        end
        OP_DRAIN: begin
          drain_solved = int'(line[15:0]);
          drain_masks = int'(line[31:16]);
          drain_covs = int'(line[47:32]);
          waited = 0;
          while ((solved_count < drain_solved || mask_count < drain_masks || cov_count < drain_covs)
                 && waited < 4000) begin
            @(negedge clk);
            waited++;
          end
          if (waited >= 4000) begin
            $display("FAIL drain at command %0d: solved %0d of %0d, masks %0d of %0d, covs %0d of %0d",
                     index, solved_count, drain_solved, mask_count, drain_masks, cov_count, drain_covs);
            $error("drain timed out");
          end
          repeat (30) @(negedge clk);
          if (solved_count != drain_solved || mask_count != drain_masks || cov_count != drain_covs) begin
            $display("FAIL extra records at command %0d: solved %0d of %0d, masks %0d of %0d, covs %0d of %0d",
                     index, solved_count, drain_solved, mask_count, drain_masks, cov_count, drain_covs);
            errors++;
            $error("extra records");
          end
        end
        default: begin
          repeat (50) @(negedge clk);
          if (solved_valid || u_solver.wht_req || u_intf.wht_req) begin
            $display("FAIL units not idle at the end");
            errors++;
          end
          if (errors == 0) begin
            $display("PASS commands %0d covs %0d solved %0d masks %0d", index, cov_count, solved_count,
                     mask_count);
          end else begin
            $display("FAIL %0d errors", errors);
            $error("unit bench failed");
          end
          $finish;
        end
      endcase
    end
  end

  // covariance records of the interference estimator
  always @(posedge clk) begin
    if (rst_n && intf_cov_valid) begin
      if (256'(intf_cov) !== expected_cov[cov_count]) begin
        $display("FAIL cov %0d: got %h expected %h", cov_count, intf_cov, expected_cov[cov_count]);
        errors++;
        $error("covariance mismatch");
      end
      cov_count <= cov_count + 1;
    end
  end

  // neighbor masks
  always @(posedge clk) begin
    if (rst_n && nbr_mask_valid) begin
      if ({nbr1_mask, nbr0_mask} !== expected_mask[mask_count]) begin
        $display("FAIL mask %0d: got %h %h expected %h", mask_count, nbr1_mask, nbr0_mask,
                 expected_mask[mask_count]);
        errors++;
        $error("mask mismatch");
      end
      mask_count <= mask_count + 1;
    end
  end

  // lane side: pop a CCE, read words 4c+2 and 4c+3 like a lane, compare
  typedef enum logic [1:0] {LANE_IDLE, LANE_EXP, LANE_W, LANE_WAIT} lane_state_t;
  lane_state_t lane_state = LANE_IDLE;
  logic [4:0] lane_cce;
  logic [63:0] lane_words [2];
  int lane_words_seen = 0;

  logic lane_willing;

  always @(negedge clk) begin
    lane_willing <= ($urandom % 4) != 0;
  end

  assign solved_ready = lane_willing && (lane_state == LANE_IDLE);

  assign arb_req[2] = (lane_state == LANE_EXP) || (lane_state == LANE_W);
  assign arb_we[2] = 1'b0;
  assign arb_addr[2] = {lane_cce, 1'b1, lane_state == LANE_W};
  assign arb_wdata[2] = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_state <= LANE_IDLE;
      lane_words_seen <= 0;
    end else begin
      if (arb_rvalid[2]) begin
        lane_words[lane_words_seen] <= arb_rdata;
        lane_words_seen <= lane_words_seen + 1;
      end
      case (lane_state)
        LANE_IDLE: begin
          if (solved_valid && solved_ready) begin
            lane_cce <= solved_cce;
            lane_state <= LANE_EXP;
          end
        end
        LANE_EXP: begin
          if (arb_gnt[2]) begin
            lane_state <= LANE_W;
          end
        end
        LANE_W: begin
          if (arb_gnt[2]) begin
            lane_state <= LANE_WAIT;
          end
        end
        default: begin
          if (lane_words_seen == 2) begin
            if ({59'd0, lane_cce, lane_words[0], lane_words[1]} !== expected_solved[solved_count]) begin
              $display("FAIL solved %0d: got cce %0d words %h %h expected %h", solved_count, lane_cce,
                       lane_words[0], lane_words[1], expected_solved[solved_count]);
              errors++;
              $error("whitening mismatch");
            end
            solved_count <= solved_count + 1;
            lane_words_seen <= 0;
            lane_state <= LANE_IDLE;
          end
        end
      endcase
    end
  end

  // corner coverage
  int hits_r00_clip = 0;
  int hits_r11_clip = 0;
  int hits_det_one = 0;
  int hits_det_wide = 0;
  int hits_y_long = 0;
  int hits_row_sat = 0;
  int hits_flags = 0;
  int hits_exp_top = 0;
  int hits_exp_zero = 0;
  int hits_solver_wait = 0;
  int hits_intf_read = 0;
  int hits_intf_write = 0;
  int hits_drop = 0;
  int hits_flush = 0;
  longint cov_times [$];
  int latency_min = 1000;
  int latency_max = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    if (solver_cov_valid && u_solver.r00_sum[32]) hits_r00_clip++;
    if (solver_cov_valid && u_solver.r11_sum[32]) hits_r11_clip++;
    if (u_solver.phase[10] && u_solver.det_small) hits_det_one++;
    if (u_solver.phase[10] && u_solver.root_exp > 6'd30) hits_det_wide++;
    if (u_solver.phase[12] && (u_solver.y_long || u_solver.y_wide)) hits_y_long++;
    if ((|u_solver.phase[15:13]) && (u_solver.row_rnd > 32767 || u_solver.row_rnd < -32768)) hits_row_sat++;
    if (u_solver.phase[10] && u_solver.flags != 2'b00) hits_flags++;
    if (u_solver.phase[12] && u_solver.top_exp > $signed({3'd0, u_solver.exp_a})) hits_exp_top++;
    if (u_solver.phase[12] && u_solver.top_exp < 0) hits_exp_zero++;
    if (arb_req[1] && !arb_gnt[1]) hits_solver_wait++;
    if (arb_req[0] && !arb_we[0]) hits_intf_read++;
    if (arb_req[0] && arb_we[0]) hits_intf_write++;
    if (u_intf.phase[1] && u_intf.drop) hits_drop++;
    if (u_intf.flush_emit) hits_flush++;
    cycle <= cycle + 1;
    if (!rst_n) begin
      cov_times.delete();
    end else begin
      if (solver_cov_valid) begin
        cov_times.push_back(cycle);
      end
      // cycles from cov_valid to solved_valid
      if (u_solver.push && cov_times.size() > 0) begin
        if (int'(cycle - cov_times[0]) + 1 < latency_min) latency_min = int'(cycle - cov_times[0]) + 1;
        if (int'(cycle - cov_times[0]) + 1 > latency_max) latency_max = int'(cycle - cov_times[0]) + 1;
        void'(cov_times.pop_front());
      end
    end
  end

  final begin
    $display("COVER r00_clip %0d r11_clip %0d det_one %0d det_wide %0d y_long %0d row_sat %0d flags %0d",
             hits_r00_clip, hits_r11_clip, hits_det_one, hits_det_wide, hits_y_long, hits_row_sat, hits_flags);
    $display("COVER exp_at_ea %0d exp_zero %0d", hits_exp_top, hits_exp_zero);
    $display("COVER solver_wait %0d intf_read %0d intf_write %0d drop %0d flush %0d", hits_solver_wait,
             hits_intf_read, hits_intf_write, hits_drop, hits_flush);
    $display("LATENCY cov_valid to solved_valid: %0d to %0d cycles", latency_min, latency_max);
  end

  // protocol checks
  int reg_gap = 100;
  int cov_gap = 100;
  logic [2:0] intf_read_pipe;

  always @(posedge clk) begin
    reg_gap <= reg_valid ? 1 : reg_gap + 1;
    cov_gap <= solver_cov_valid ? 1 : cov_gap + 1;
    intf_read_pipe <= {intf_read_pipe[1:0], arb_req[0] && !arb_we[0] && arb_gnt[0]};
    if (rst_n) begin
      if (reg_valid && reg_gap < 12) begin
        $display("FAIL REGs %0d cycles apart", reg_gap);
        $error("REG spacing");
      end
      if (solver_cov_valid && cov_gap < 12) begin
        $display("FAIL covariance records %0d cycles apart", cov_gap);
        errors++;
        $error("covariance spacing");
      end
      if ($isunknown({solved_valid, nbr_mask_valid, intf_cov_valid, arb_req[1:0], arb_we[1:0], arb_addr[0],
                      arb_addr[1]}) || (solved_valid && $isunknown(solved_cce))) begin
        $display("FAIL unknown control output");
        errors++;
        $error("unknown output");
      end
      if (arb_req[0] && !arb_gnt[0]) begin
        $display("FAIL interference estimator request not granted");
        errors++;
        $error("grant");
      end
      if (arb_rvalid[0] !== intf_read_pipe[2]) begin
        $display("FAIL interference estimator read data out of step");
        errors++;
        $error("read latency");
      end
      if (u_solver.phase[12] && (u_solver.pend_exp || u_solver.pend_w)) begin
        $display("FAIL solver record overwritten before its writes were granted");
        errors++;
        $error("solver write overrun");
      end
      if (u_solver.queue_wr - u_solver.queue_rd > 6'd32) begin
        $display("FAIL solved queue overflow");
        errors++;
        $error("queue overflow");
      end
    end
  end

endmodule
