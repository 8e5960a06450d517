// ============================================================================
// regfile_gates.sv  Frozen against gated register file wrapper
// ============================================================================

// The frozen wrapper is elaborated as frozen_memory and the patched one as
// patched_memory, from copies that differ from rtl/ and build/e0/rtl/ only in
// the module name. Both hold the memory model of macros/ at full size.
// WRITE_CLOCK_ENABLE is defined for the tag array, whose write clock has an
// enable of its own.
module regfile_gates #(
  parameter int ADDRESS_BITS = 6,
  parameter int DATA_BITS    = 64
) (
  input  logic                    step_clock,
  input  logic                    test_enable,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    write_enable,
  input  logic                    write_clock_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [DATA_BITS-1:0]    write_mask,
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
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (frozen_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask),
    .write_data    (write_data)
  );

  patched_memory patched (
    .clk                (clk),
    .test_enable        (test_enable),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (patched_data),
    .write_enable       (write_enable),
`ifdef WRITE_CLOCK_ENABLE
    .write_clock_enable (write_clock_enable),
`endif
    .write_address      (write_address),
    .write_mask         (write_mask),
    .write_data         (write_data)
  );

  // The tag stage enables the write clock on every lookup of the parity,
  // which includes every write.
`ifdef WRITE_CLOCK_ENABLE
  always_comb
    assume (!write_enable || write_clock_enable);
`endif

  // --------------------------------------------------------------------------
  // Equal start
  // --------------------------------------------------------------------------

  logic first_step = 1'b1;

  always_ff @(posedge step_clock)
    first_step <= 1'b0;

  always_comb
    if (first_step)
      assume (frozen_data == patched_data);

  for (genvar word = 0; word < WORDS; word++) begin : g_start
    always_comb
      if (first_step)
        assume (frozen.u_macro.mem[word] == patched.u_macro.mem[word]);
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic                 collision_q = 1'b0;
  logic                 changed_q;
  logic [DATA_BITS-1:0] old_word_q;
  logic [DATA_BITS-1:0] new_word;

  assign new_word = (frozen.u_macro.mem[write_address] & ~write_mask) | (write_data & write_mask);

  always_ff @(posedge clk) begin
    collision_q <= read_enable && write_enable && read_address == write_address;
    changed_q   <= new_word != frozen.u_macro.mem[write_address];
    old_word_q  <= frozen.u_macro.mem[read_address];
  end

  always_comb begin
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
