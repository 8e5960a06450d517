// ============================================================================
// ram_gates.sv  Frozen against gated single-port memory wrapper
// ============================================================================

// The frozen wrapper is elaborated as frozen_memory and the patched one as
// patched_memory, from copies that differ from rtl/ and build/e0/rtl/ only in
// the module name. Both hold the memory model of macros/ at full size.
module ram_gates #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS    = 32
) (
  input  logic                    step_clock,
  input  logic                    test_enable,
  input  logic                    enable,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [DATA_BITS-1:0]    write_data
);

  localparam int WORDS = 1 << ADDRESS_BITS;

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  // One solver step is one clock phase. The script moves the registers on
  // step_clock to the solver's own step, so clk toggles on every step.
  logic clk = 1'b0;

  always_ff @(posedge step_clock)
    clk <= !clk;

  // --------------------------------------------------------------------------
  // Wrappers
  // --------------------------------------------------------------------------

  logic [DATA_BITS-1:0] frozen_data;
  logic [DATA_BITS-1:0] patched_data;

  frozen_memory frozen (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (frozen_data)
  );

  patched_memory patched (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (enable),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (patched_data)
  );

  // --------------------------------------------------------------------------
  // Equal start
  // --------------------------------------------------------------------------

  logic first_step = 1'b1;

  always_ff @(posedge step_clock)
    first_step <= 1'b0;

  for (genvar word = 0; word < WORDS; word++) begin : g_start
    always_comb
      if (first_step)
        assume (frozen.u_macro.mem[word] == patched.u_macro.mem[word]);
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The frozen model reads X after a cycle without enable, so the outputs
  // are compared only after an enabled cycle.
  logic                 defined_q   = 1'b0;
  logic                 collision_q = 1'b0;
  logic                 changed_q;
  logic [DATA_BITS-1:0] old_word_q;

  always_ff @(posedge clk) begin
    defined_q   <= enable;
    collision_q <= enable && write;
    changed_q   <= write_data != frozen.u_macro.mem[address];
    old_word_q  <= frozen.u_macro.mem[address];
  end

  always_comb begin
    if (defined_q)
      read_data_equal : assert (patched_data == frozen_data);
    if (collision_q)
      old_word_read : assert (frozen_data == old_word_q && patched_data == old_word_q);
  end

  // Every stored word is compared, not one at a symbolic address. The
  // solver then takes equal arrays into each step, which keeps the depth
  // affordable.
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    always_comb
      stored_word_equal : assert (patched.u_macro.mem[word] == frozen.u_macro.mem[word]);
  end

  // A write of a new word that is read in the same cycle
  always_comb
    write_read_collision : cover (collision_q && changed_q);

endmodule
