// Port activity of the block during the bench's workload run
module workload_vcd;
  string file;

  initial
    if ($value$plusargs("vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, kokopo_pdcch_tb.dut);
    end
endmodule
