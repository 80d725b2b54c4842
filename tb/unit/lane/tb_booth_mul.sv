// Unit bench of the Booth multiplier, direct and with a held operand: corner pairs and random
// pairs with random stalls
module tb_booth_mul;

  logic clk;
  logic rst_n;
  logic en;
  logic in_valid;
  logic signed [15:0] a;
  logic signed [15:0] b;
  logic a_load;
  logic out_valid;
  logic signed [31:0] product;
  logic held_valid;
  logic signed [31:0] held_product;

  pdcch_booth_mul dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .en(en),
    .in_valid(in_valid),
    .a_load(1'b0),
    .a(a),
    .b(b),
    .out_valid(out_valid),
    .product(product)
  );

  pdcch_booth_mul #(
    .HELD_A(1'b1)
  ) dut_held (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .en(en),
    .in_valid(in_valid),
    .a_load(a_load),
    .a(a),
    .b(b),
    .out_valid(held_valid),
    .product(held_product)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // reference pipeline with the same hold rule
  logic ref_valid1;
  logic ref_valid2;
  logic signed [31:0] ref_product1;
  logic signed [31:0] ref_product2;
  logic signed [15:0] ref_held_a;
  logic signed [31:0] ref_held1;
  logic signed [31:0] ref_held2;
  int bad;
  int errors;
  int checked;
  int held_checked;

  always @(posedge clk) begin
    if (!rst_n) begin
      ref_valid1 <= 1'b0;
      ref_valid2 <= 1'b0;
    end else begin
      if (a_load) begin
        ref_held_a <= a;
      end
      if (en) begin
        ref_valid1 <= in_valid;
        ref_product1 <= 32'(a) * 32'(b);
        ref_valid2 <= ref_valid1;
        ref_product2 <= ref_product1 ^ 32'(bad);
        ref_held1 <= 32'(ref_held_a) * 32'(b);
        ref_held2 <= ref_held1 ^ 32'(bad);
      end
      if (out_valid !== ref_valid2) begin
        errors++;
      end else if (out_valid && en) begin
        checked++;
        if (product !== ref_product2) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR: product %0d, expected %0d", product, ref_product2);
          end
        end
      end
      if (held_valid !== ref_valid2) begin
        errors++;
      end else if (held_valid && en) begin
        held_checked++;
        if (held_product !== ref_held2) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR: held product %0d, expected %0d", held_product, ref_held2);
          end
        end
      end
    end
  end

  logic signed [15:0] corners [44];

  initial begin
    int count;
    if (!$value$plusargs("bad=%d", bad)) bad = 0;
    random_state = 32'h1234_5678;
    count = 0;
    for (int k = 0; k < 15; k++) begin
      corners[count++] = 16'(1 << k);
      corners[count++] = -16'(1 << k);
    end
    corners[count++] = 16'sh7fff;
    corners[count++] = -16'sh7fff;
    corners[count++] = 16'sh8000;
    corners[count++] = 16'sh0000;
    corners[count++] = 16'sh5555;
    corners[count++] = 16'shaaaa;
    corners[count++] = 16'sh3333;
    corners[count++] = 16'shcccc;
    corners[count++] = 16'sh7ffe;
    corners[count++] = 16'sh8001;
    corners[count++] = 16'sh3fff;
    corners[count++] = 16'shc000;
    corners[count++] = 16'sh00ff;
    corners[count++] = 16'shff00;
    errors = 0;
    checked = 0;
    held_checked = 0;
    rst_n = 1'b0;
    en = 1'b0;
    in_valid = 1'b0;
    a = '0;
    b = '0;
    a_load = 1'b1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Inputs change on the falling edge, away from the gated clocks of the two stages. The held
    // operand follows a one cycle late over the corners and loads at random afterwards.
    for (int i = 0; i < 44; i++) begin
      for (int j = 0; j < 44; j++) begin
        @(negedge clk);
        a <= corners[i];
        b <= corners[j];
        in_valid <= 1'b1;
        en <= (next_random() % 4) != 0;
      end
    end
    for (int n = 0; n < 300000; n++) begin
      @(negedge clk);
      a <= 16'(next_random());
      b <= 16'(next_random());
      a_load <= (next_random() % 4) == 0;
      in_valid <= (next_random() % 8) != 0;
      en <= (next_random() % 4) != 0;
    end
    @(posedge clk);
    en <= 1'b1;
    in_valid <= 1'b0;
    repeat (4) @(posedge clk);

    $display("booth multiplier: %0d direct and %0d held products checked", checked, held_checked);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "booth multiplier bench failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
