// ============================================================================
// scan_shift_tb.sv  Shift-mode flush of every scan chain
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam real HALF_PERIOD = 5.0;

  logic              core_clk;
  logic              reg_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [31:0] pattern [CHAINS];
  int          cycles;
  int          log_file;
  string       log_name;

`ifdef SCAN_REG_CLK
  `SCAN_DUT dut (
    .core_clk (core_clk),
    .reg_clk  (reg_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `SCAN_DUT dut (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Both clocks at the shift period, in phase
  initial begin
    core_clk = 1'b0;
    reg_clk  = 1'b0;
    forever begin
      #HALF_PERIOD;
      core_clk = ~core_clk;
      reg_clk  = ~reg_clk;
    end
  end

  function automatic logic [31:0] next_word(logic [31:0] word);
    word ^= word << 13;
    word ^= word >> 17;
    word ^= word << 5;
    return word;
  endfunction

  // Flush
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "+cycles=N is required");
    if (!$value$plusargs("log=%s", log_name))
      $fatal(1, "+log=FILE is required");
    log_file = $fopen(log_name, "w");
    if (log_file == 0)
      $fatal(1, "cannot write %s", log_name);

    for (int chain = 0; chain < CHAINS; chain++)
      pattern[chain] = 32'h9e3779b9 * (chain + 1);
    scan_en = 1'b1;
    scan_in = '0;

    // Line t holds each chain's output after edge t + 1 and its input for
    // edge t + 2, so a chain of n flops shows the input of line t on line
    // t + n, inverted once a flop.
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = next_word(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
      end
      $fwrite(log_file, "%0d", t);
      for (int chain = 0; chain < CHAINS; chain++)
        $fwrite(log_file, " %b%b", scan_out[chain], scan_in[chain]);
      $fwrite(log_file, "\n");
    end

    $fclose(log_file);
    $display("scan flush: %0d cycles on %0d chains", cycles, CHAINS);
    $finish;
  end

endmodule
