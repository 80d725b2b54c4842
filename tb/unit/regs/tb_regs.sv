// Unit bench of the register file and the control unit, with a stand-in for the core units
module tb_regs;
  import pdcch_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clk, and axi_clk on every second clk edge
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  bit phase = 1'b0;

  initial begin
    forever begin
      #5;
      clk = 1'b1;
      if (phase) begin
        axi_clk = 1'b1;
      end
      phase = !phase;
      #5;
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // AXI master side
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic coreset_start = 1'b0;
  logic coreset_done;

  // core side
  cfg_t cfg_regs;
  cand_table_t cand_table;
  cfg_t cfg;
  geom_t geom;
  logic go;
  logic bank;
  logic start_tgl;
  logic start_tgl_seen;
  logic start_pending;
  logic [5:0] status;
  logic [7:0] count_accepted;
  logic [7:0] count_done;
  logic done_tgl;
  logic stream_error_tgl;
  logic tag_mismatch_tgl;
  logic [31:0] nbr0_mask_q;
  logic [31:0] nbr1_mask_q;
  logic input_busy = 1'b0;
  logic demod_done = 1'b0;
  logic [1:0] bank_free = 2'b11;
  logic coreset_issued = 1'b0;
  logic nbr_mask_valid = 1'b0;
  logic [31:0] nbr0_mask = '0;
  logic [31:0] nbr1_mask = '0;
  logic stream_error = 1'b0;
  logic tag_mismatch = 1'b0;

  pdcch_axi_regs u_regs (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .core_rst_active(!rst_n),
    .test_en(1'b0),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .coreset_start(coreset_start),
    .coreset_done(coreset_done),
    .cfg_regs(cfg_regs),
    .cand_table(cand_table),
    .start_tgl(start_tgl),
    .start_tgl_seen(start_tgl_seen),
    .start_pending(start_pending),
    .status(status),
    .count_accepted(count_accepted),
    .count_done(count_done),
    .done_tgl(done_tgl),
    .stream_error_tgl(stream_error_tgl),
    .tag_mismatch_tgl(tag_mismatch_tgl),
    .nbr0_mask_q(nbr0_mask_q),
    .nbr1_mask_q(nbr1_mask_q)
  );

  pdcch_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .start_tgl(start_tgl),
    .start_tgl_seen(start_tgl_seen),
    .cfg_regs(cfg_regs),
    .cfg(cfg),
    .geom(geom),
    .go(go),
    .bank(bank),
    .input_busy(input_busy),
    .demod_done(demod_done),
    .bank_free(bank_free),
    .coreset_issued(coreset_issued),
    .nbr_mask_valid(nbr_mask_valid),
    .nbr0_mask(nbr0_mask),
    .nbr1_mask(nbr1_mask),
    .stream_error(stream_error),
    .tag_mismatch(tag_mismatch),
    .start_pending(start_pending),
    .status(status),
    .count_accepted(count_accepted),
    .count_done(count_done),
    .done_tgl(done_tgl),
    .stream_error_tgl(stream_error_tgl),
    .tag_mismatch_tgl(tag_mismatch_tgl),
    .nbr0_mask_q(nbr0_mask_q),
    .nbr1_mask_q(nbr1_mask_q)
  );

  // results
  int errors = 0;
  int checks = 0;

  function automatic void expect_true(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("[%0t] MISMATCH %s", $time, message);
    end
  endfunction

  // stand-in for the core units: input busy, demodulation, then the bank's issue
  int busy_cycles = 30;
  int demod_cycles = 20;
  int issue_cycles = 40;
  bit hold_input = 1'b0;
  int core_generation = 0;
  int go_count = 0;
  int demod_count = 0;
  int issued_count = 0;
  logic expected_bank = 1'b0;
  bit check_go = 1'b0;
  cfg_t expected_cfg;
  geom_t expected_geom;

  task automatic run_coreset(input logic which);
    int generation;
    generation = core_generation;
    input_busy = 1'b1;
    bank_free[which] = 1'b0;
    repeat (busy_cycles) @(negedge clk);
    while (hold_input) @(negedge clk);
    if (generation != core_generation) return;
    input_busy = 1'b0;
    repeat (demod_cycles) @(negedge clk);
    if (generation != core_generation) return;
    demod_done = 1'b1;
    demod_count++;
    @(negedge clk);
    demod_done = 1'b0;
    repeat (issue_cycles) @(negedge clk);
    if (generation != core_generation) return;
    coreset_issued = 1'b1;
    issued_count++;
    bank_free[which] = 1'b1;
    @(negedge clk);
    coreset_issued = 1'b0;
  endtask


  // monitors sample between edges, where every flop output is settled
  always @(negedge clk) begin
    if (go) begin
      go_count++;
      expect_true(bank == expected_bank, $sformatf("go %0d on bank %0d", go_count, bank));
      expect_true(!input_busy && bank_free[bank], "go while the estimator or the bank was busy");
      expect_true(demod_count >= go_count - 1, "go before the lanes finished");
      if (check_go) begin
        expect_true(cfg == expected_cfg, $sformatf("cfg %h, expected %h", cfg, expected_cfg));
        expect_true(geom == expected_geom, $sformatf("geom %h, expected %h", geom, expected_geom));
      end
      expected_bank = !expected_bank;
      fork
        run_coreset(bank);
      join_none
    end
  end

  // coreset_done pulses, one axi_clk cycle each
  int done_pulses = 0;
  logic done_before = 1'b0;

  always @(negedge axi_clk) begin
    if (coreset_done) begin
      done_pulses++;
      expect_true(!done_before, "coreset_done high for two axi_clk cycles");
    end
    done_before = coreset_done;
  end


  // AXI master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int bready_delay);
    bit address_done;
    bit data_done;
    int cycle;
    address_done = 1'b0;
    data_done = 1'b0;
    cycle = 0;
    @(posedge axi_clk);
    #1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    while (!(address_done && data_done)) begin
      s_axi_awvalid = !address_done && cycle >= (order == 2 ? 2 : 0);
      s_axi_wvalid = !data_done && cycle >= (order == 1 ? 2 : 0);
      #18;
      expect_true(!s_axi_bvalid, "bvalid before the write was taken");
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
      end
      @(posedge axi_clk);
      #1;
      cycle++;
      if (cycle > 50) begin
        expect_true(1'b0, "write not taken");
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    @(posedge axi_clk);
    #1;
    expect_true(s_axi_bvalid && s_axi_bresp == 2'b00, "bvalid not one edge after the write");
    repeat (bready_delay) begin
      @(posedge axi_clk);
      #1;
      expect_true(s_axi_bvalid && !s_axi_awready && !s_axi_wready, "bvalid dropped or ready raised early");
    end
    s_axi_bready = 1'b1;
    @(posedge axi_clk);
    #1;
    s_axi_bready = 1'b0;
    expect_true(!s_axi_bvalid, "bvalid held after bready");
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input int rready_delay);
    int cycle;
    cycle = 0;
    @(posedge axi_clk);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      bit taken;
      #18;
      taken = s_axi_arready;
      @(posedge axi_clk);
      #1;
      cycle++;
      if (taken || cycle >= 50) break;
    end
    expect_true(cycle < 50, "read not taken");
    s_axi_arvalid = 1'b0;
    expect_true(!s_axi_rvalid, "rvalid at the edge of the read");
    @(posedge axi_clk);
    #1;
    expect_true(s_axi_rvalid && s_axi_rresp == 2'b00, "rvalid not one edge after the read");
    data = s_axi_rdata;
    repeat (rready_delay) begin
      @(posedge axi_clk);
      #1;
      expect_true(s_axi_rvalid && s_axi_rdata == data && !s_axi_arready, "read data not held");
    end
    s_axi_rready = 1'b1;
    @(posedge axi_clk);
    #1;
    s_axi_rready = 1'b0;
    expect_true(!s_axi_rvalid, "rvalid held after rready");
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    axi_read(address, data, 0);
    expect_true(data == value, $sformatf("%s: read %h from %h, expected %h", what, data, address, value));
  endtask

  task automatic pulse_start();
    @(posedge axi_clk);
    #1;
    coreset_start = 1'b1;
    @(posedge axi_clk);
    #1;
    coreset_start = 1'b0;
  endtask

  task automatic pulse_core(ref logic signal_to_pulse, input int cycles);
    @(negedge clk);
    signal_to_pulse = 1'b1;
    repeat (cycles) @(negedge clk);
    signal_to_pulse = 1'b0;
  endtask

  task automatic wait_axi(input int cycles);
    repeat (cycles) @(posedge axi_clk);
    #1;
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while ((go_count != issued_count || start_pending || start_tgl != start_tgl_seen || input_busy
            || u_ctrl.phase != 2'd0) && cycles < 100000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (20) @(negedge clk);
    expect_true(cycles < 100000, "block did not go idle");
  endtask

  // resets: the core reset on a clk edge, the AXI reset on an axi_clk edge
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_generation++;
    demod_count = go_count;
    issued_count = go_count;
    input_busy = 1'b0;
    bank_free = 2'b11;
    demod_done = 1'b0;
    coreset_issued = 1'b0;
    expected_bank = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int cycles);
    @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b0;
    repeat (cycles) @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b1;
  endtask

  // vector files
  task automatic run_traffic(input string path);
    int fd;
    int got;
    string kind;
    int address;
    int data;
    int strobe;
    int order;
    int delay;
    logic [31:0] value;
    int count;
    count = 0;
    fd = $fopen(path, "r");
    expect_true(fd != 0, {"no file ", path});
    if (fd == 0) return;
    forever begin
      got = $fscanf(fd, "%s", kind);
      if (got != 1 || kind == "E") break;
      if (kind == "W") begin
        got = $fscanf(fd, "%h %h %h %d %d", address, data, strobe, order, delay);
        axi_write(12'(address), 32'(data), 4'(strobe), order, delay);
      end else begin
        got = $fscanf(fd, "%h %h %d", address, data, delay);
        axi_read(12'(address), value, delay);
        expect_true(value == 32'(data), $sformatf("traffic read %0d of %h: %h, expected %h", count, address,
                                                  value, data));
      end
      count++;
    end
    $fclose(fd);
    $display("traffic: %0d accesses", count);
  endtask

  task automatic run_starts(input string path);
    int fd;
    int got;
    string kind;
    int address;
    int data;
    int strobe;
    int order;
    int delay;
    logic [133:0] cfg_value;
    logic [34:0] geom_value;
    int starts;
    starts = 0;
    fd = $fopen(path, "r");
    expect_true(fd != 0, {"no file ", path});
    if (fd == 0) return;
    forever begin
      got = $fscanf(fd, "%s", kind);
      if (got != 1 || kind == "E") break;
      if (kind == "W") begin
        got = $fscanf(fd, "%h %h %h %d %d", address, data, strobe, order, delay);
        axi_write(12'(address), 32'(data), 4'(strobe), order, delay);
      end else begin
        logic [31:0] status_value;
        int gos_at_start;
        got = $fscanf(fd, "%h %h", cfg_value, geom_value);
        busy_cycles = 5 + 40 * (starts % 3);
        demod_cycles = 10 + 30 * (starts % 4);
        issue_cycles = 5 + 300 * (starts % 2);
        gos_at_start = go_count;
        pulse_start();
        expected_cfg = cfg_value;
        expected_geom = geom_value;
        check_go = 1'b1;
        // the next settings may be written once this start is accepted
        do begin
          axi_read(12'h004, status_value, 0);
        end while (status_value[0]);
        while (go_count == gos_at_start) @(posedge clk);
        starts++;
      end
    end
    $fclose(fd);
    wait_idle();
    check_go = 1'b0;
    $display("starts: %0d CORESETs", starts);
  endtask

  // directed tests
  logic [31:0] value;
  int pulses_before;
  int gos_before;

  initial begin
    // power-up: both resets together, nothing ready
    repeat (20) @(posedge clk);
    expect_true(!s_axi_awready && !s_axi_wready && !s_axi_arready && !coreset_done, "ready in reset");
    expect_true(status[5], "STATUS core reset bit low in reset");
    @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    @(posedge axi_clk);
    #1;
    expect_true(s_axi_awready && s_axi_wready && s_axi_arready, "ready not up in the first cycle after reset");
    expect_read(12'h000, 32'h4B50_0001, "ID");
    expect_read(12'h004, 32'd0, "STATUS after reset");
    expect_read(12'h00C, 32'd0, "COUNT after reset");

    // random accesses against the register model
    run_traffic({`VEC_DIR, "/traffic.txt"});

    // a read taken at the edge of a write's last handshake gets the old value
    axi_write(12'h018, 32'h0000_1234, 4'hf, 0, 0);
    @(posedge axi_clk);
    #1;
    s_axi_awaddr = 12'h018;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0000_beef;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = 12'h018;
    s_axi_arvalid = 1'b1;
    #18;
    expect_true(s_axi_awready && s_axi_wready && s_axi_arready, "same-edge access not taken at once");
    @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    @(posedge axi_clk);
    #1;
    expect_true(s_axi_rvalid && s_axi_rdata == 32'h0000_1234, $sformatf("same-edge read gave %h", s_axi_rdata));
    expect_true(s_axi_bvalid, "same-edge write not answered");
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    @(posedge axi_clk);
    #1;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    expect_read(12'h018, 32'h0000_beef, "SERV after the same-edge write");

    // a read taken one edge after the write's last handshake gets the new value
    @(posedge axi_clk);
    #1;
    s_axi_awaddr = 12'h018;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0000_5a5a;
    s_axi_wvalid = 1'b1;
    @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_araddr = 12'h018;
    s_axi_arvalid = 1'b1;
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    @(posedge axi_clk);
    #1;
    s_axi_bready = 1'b0;
    expect_true(s_axi_rvalid && s_axi_rdata == 32'h0000_5a5a, $sformatf("next-edge read gave %h", s_axi_rdata));
    s_axi_rready = 1'b1;
    @(posedge axi_clk);
    #1;
    s_axi_rready = 1'b0;

    // CORESETs: configuration copy, sizes, banks, counters and done pulses
    pulses_before = done_pulses;
    run_starts({`VEC_DIR, "/starts.txt"});
    expect_true(done_pulses - pulses_before == issued_count, $sformatf("%0d done pulses for %0d CORESETs",
                                                                   done_pulses - pulses_before, issued_count));
    expect_read(12'h00C, {16'd0, 8'(issued_count), 8'(go_count)}, "COUNT after the CORESETs");

    // a second start while one is pending is an overrun; FLAGS clear on 1
    hold_input = 1'b1;
    gos_before = go_count;
    pulse_start();
    wait_axi(100);
    axi_read(12'h004, value, 0);
    expect_true(value[2:0] == 3'b110, $sformatf("STATUS %h with a CORESET entering", value));
    pulse_start();
    wait_axi(2);
    axi_read(12'h004, value, 0);
    expect_true(value[2:0] == 3'b111, $sformatf("STATUS %h with a start pending", value));
    pulse_start();
    wait_axi(2);
    expect_read(12'h008, 32'h0000_0001, "FLAGS after an overrun");
    axi_write(12'h008, 32'h0000_0001, 4'h0, 0, 0);
    expect_read(12'h008, 32'h0000_0001, "FLAGS after a write without strobes");
    axi_write(12'h008, 32'h0000_0001, 4'h1, 0, 0);
    expect_read(12'h008, 32'h0000_0000, "FLAGS after the clear");
    hold_input = 1'b0;
    wait_idle();
    expect_true(go_count == gos_before + 2, $sformatf("%0d CORESETs from three starts", go_count - gos_before));

    // back-to-back issue ends give two done pulses
    pulses_before = done_pulses;
    pulse_core(coreset_issued, 2);
    wait_axi(20);
    expect_true(done_pulses - pulses_before == 2, $sformatf("%0d done pulses for two issue ends",
                                                          done_pulses - pulses_before));

    // error flags and neighbor masks
    pulse_core(stream_error, 2);
    pulse_core(tag_mismatch, 1);
    @(negedge clk);
    nbr0_mask = 32'h8000_0001;
    nbr1_mask = 32'h1234_5678;
    nbr_mask_valid = 1'b1;
    @(negedge clk);
    nbr_mask_valid = 1'b0;
    nbr0_mask = '0;
    nbr1_mask = '0;
    wait_axi(10);
    expect_read(12'h008, 32'h0000_000c, "FLAGS after stream and tag errors");
    axi_write(12'h008, 32'h0000_0004, 4'h1, 0, 0);
    expect_read(12'h008, 32'h0000_0008, "FLAGS after clearing stream_error");
    axi_write(12'h008, 32'h0000_00ff, 4'hf, 0, 0);
    expect_read(12'h030, 32'h8000_0001, "NBR0_MASK");
    expect_read(12'h034, 32'h1234_5678, "NBR1_MASK");

    // a start while the core is in reset is ignored and flagged
    axi_write(12'h018, 32'h0000_5a5a, 4'hf, 1, 0);
    gos_before = go_count;
    fork
      core_reset(40);
    join_none
    wait_axi(6);
    expect_read(12'h004, 32'h0000_0020, "STATUS in a core reset");
    pulse_start();
    wait_axi(40);
    expect_read(12'h008, 32'h0000_0002, "FLAGS after a start in core reset");
    expect_read(12'h00C, 32'd0, "COUNT after a core reset");
    expect_read(12'h018, 32'h0000_5a5a, "SERV kept through a core reset");
    axi_write(12'h008, 32'h0000_0002, 4'h1, 0, 0);
    wait_axi(50);
    expect_true(go_count == gos_before, "a start in core reset was accepted");

    // a core reset drops a pending start
    hold_input = 1'b1;
    pulse_start();
    wait_axi(60);
    pulse_start();
    wait_axi(4);
    axi_read(12'h004, value, 0);
    expect_true(value[2:0] == 3'b111, $sformatf("STATUS %h before the core reset", value));
    gos_before = go_count;
    core_reset(20);
    hold_input = 1'b0;
    wait_axi(200);
    expect_true(go_count == gos_before, "a pending start survived the core reset");
    expect_read(12'h004, 32'h0000_0000, "STATUS after the core reset");

    // an AXI reset cancels a pending start and clears the registers
    hold_input = 1'b1;
    pulse_start();
    wait_axi(60);
    pulse_start();
    wait_axi(4);
    gos_before = go_count;
    axi_reset(8);
    wait_axi(1);
    expect_true(s_axi_awready && s_axi_wready && s_axi_arready, "ready not up after the AXI reset");
    axi_write(12'h014, 32'h0102_0003, 4'hf, 0, 0);
    expect_read(12'h014, 32'h0102_0003, "CORESET1 written in the first cycle after the AXI reset");
    expect_read(12'h018, 32'd0, "SERV after the AXI reset");
    hold_input = 1'b0;
    wait_idle();
    expect_true(go_count == gos_before, "a pending start survived the AXI reset");

    // a CORESET accepted before an AXI reset still gives its done afterwards
    issue_cycles = 200;
    busy_cycles = 10;
    demod_cycles = 10;
    pulses_before = done_pulses;
    gos_before = go_count;
    pulse_start();
    while (go_count == gos_before) @(posedge clk);
    repeat (150) @(posedge clk);
    axi_reset(60);
    wait_idle();
    wait_axi(10);
    expect_true(done_pulses - pulses_before == 1, $sformatf("%0d done pulses across the AXI reset",
                                                          done_pulses - pulses_before));

    // two issue ends during one AXI reset give two done pulses after it
    pulses_before = done_pulses;
    fork
      axi_reset(30);
    join_none
    wait_axi(4);
    pulse_core(coreset_issued, 1);
    repeat (8) @(negedge clk);
    pulse_core(coreset_issued, 1);
    wait_axi(60);
    expect_true(done_pulses - pulses_before == 2, $sformatf("%0d done pulses for two ends in an AXI reset",
                                                          done_pulses - pulses_before));

    // resets make no done pulse of their own, with the done toggle at 1 or 0
    pulses_before = done_pulses;
    core_reset(16);
    wait_axi(20);
    axi_reset(8);
    wait_axi(20);
    pulse_core(coreset_issued, 1);
    wait_axi(10);
    core_reset(16);
    wait_axi(20);
    axi_reset(8);
    wait_axi(20);
    expect_true(done_pulses - pulses_before == 1, $sformatf("%0d done pulses around resets",
                                                          done_pulses - pulses_before));

    // a start in AXI reset is ignored without a flag, and both resets together
    gos_before = go_count;
    fork
      axi_reset(12);
    join_none
    wait_axi(4);
    @(negedge clk);
    coreset_start = 1'b1;
    wait_axi(2);
    coreset_start = 1'b0;
    wait_axi(20);
    expect_read(12'h008, 32'd0, "FLAGS after a start in AXI reset");
    fork
      core_reset(20);
      axi_reset(10);
    join
    wait_axi(2);
    expect_read(12'h00C, 32'd0, "COUNT after both resets");
    wait_axi(50);
    expect_true(go_count == gos_before, "a start in AXI reset was accepted");

    // a normal CORESET after everything
    busy_cycles = 10;
    demod_cycles = 10;
    issue_cycles = 10;
    pulses_before = done_pulses;
    pulse_start();
    wait_idle();
    wait_axi(10);
    expect_true(done_pulses - pulses_before == 1, "no done after the resets");
    expect_read(12'h00C, 32'h0000_0101, "COUNT after one CORESET");

    $display("%0d checks", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule


