// ============================================================================
// tfu_slice_texel.sv  Fill buffer, texel banks and crossbar
// ============================================================================

module tfu_slice_texel (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         head_valid,
  output logic         head_pop,
  input  logic [31:0]  head_ray,
  input  logic [7:0]   head_fx,
  input  logic [7:0]   head_fy,
  input  logic [7:0]   head_frac,
  input  logic [1:0]   head_kind,
  input  logic         head_x0_odd,
  input  logic         head_y0_odd,
  input  logic         head_same_x,
  input  logic         head_same_y,
  input  logic         head_parity,
  input  logic [31:0]  head_bank_address,
  input  logic [23:0]  head_line,
  input  logic [3:0]   head_owner,

  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  output logic         fill_release,

  output logic         tap_valid,
  input  logic         tap_ready,
  output logic [31:0]  tap_texel00,
  output logic [31:0]  tap_texel10,
  output logic [31:0]  tap_texel01,
  output logic [31:0]  tap_texel11,
  output logic [7:0]   tap_fx,
  output logic [7:0]   tap_fy,
  output logic [7:0]   tap_frac,
  output logic [1:0]   tap_kind,
  output logic [31:0]  tap_ray
);

  localparam int TAP_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Fill buffer
  // --------------------------------------------------------------------------

  logic         fill_clock;
  logic [511:0] fill_q;
  logic         fill_full_q;
  logic         writing_q;
  logic [1:0]   write_word_q;
  logic         last_write;

  tfu_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_q <= fill_data;
  end

  assign last_write = writing_q && write_word_q == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_full_q <= 1'b0;
    end else if (fill_valid) begin
      fill_full_q <= 1'b1;
    end else if (last_write) begin
      fill_full_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Head sequencing
  // --------------------------------------------------------------------------

  logic [3:0]   done_q;
  logic [3:0]   pending;
  logic [1:0]   pending_lookup;
  logic [5:0]   pending_line;
  logic         start_fill;
  logic         fill_command;
  logic         issue_read;
  logic         tap_slot_free;
  logic [1:0]   command_word;

  assign pending = head_owner & ~done_q;

  always_comb begin
    pending_lookup = 2'd0;
    for (int lookup = 3; lookup >= 0; lookup--) begin
      if (pending[lookup]) begin
        pending_lookup = 2'(lookup);
      end
    end
  end

  assign pending_line = head_line[6*pending_lookup +: 6];

  // The head owns a fill until its line is in the banks, and reads only after
  // all of its own lines are written, so older taps have read every victim.
  assign start_fill   = head_valid && (pending != 4'd0) && !writing_q && fill_full_q;
  assign fill_command = start_fill || writing_q;
  assign issue_read   = head_valid && (pending == 4'd0) && !writing_q && tap_slot_free;
  assign head_pop     = issue_read;
  assign command_word = writing_q ? write_word_q : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      writing_q    <= 1'b0;
      write_word_q <= 2'd0;
      done_q       <= 4'd0;
    end else begin
      if (start_fill) begin
        writing_q    <= 1'b1;
        write_word_q <= 2'd1;
      end else if (writing_q) begin
        write_word_q <= write_word_q + 1'b1;
        if (write_word_q == 2'd3) begin
          writing_q <= 1'b0;
        end
      end
      if (issue_read) begin
        done_q <= 4'd0;
      end else if (last_write) begin
        done_q[pending_lookup] <= 1'b1;
      end
    end
  end

  // The credit is returned after the edge that writes the last word, because
  // a new fill must not replace the buffer before that write.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_release <= 1'b0;
    end else begin
      fill_release <= last_write;
    end
  end

  // --------------------------------------------------------------------------
  // Bank command register
  // --------------------------------------------------------------------------

  logic [7:0]   bank_enable_q;
  logic         bank_write_q;
  logic [1:0]   bank_word_q;
  logic [7:0]   bank_address_q [4];
  logic [4:0]   crossbar_b_q;
  logic         read_b_q;
  logic         command_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable_q <= 8'd0;
      bank_write_q  <= 1'b0;
      read_b_q      <= 1'b0;
    end else begin
      bank_enable_q <= (fill_command || issue_read) ? (head_parity ? 8'hf0 : 8'h0f) : 8'h00;
      bank_write_q  <= fill_command;
      read_b_q      <= issue_read;
    end
  end

  tfu_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (fill_command || issue_read),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    bank_word_q  <= command_word;
    crossbar_b_q <= {head_parity, head_x0_odd, head_y0_odd, head_same_x, head_same_y};
    for (int bank = 0; bank < 4; bank++) begin
      bank_address_q[bank] <= fill_command ? {pending_line, command_word}
                                           : head_bank_address[8*bank +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Texel banks
  // --------------------------------------------------------------------------
  // Bank j = {parity, x & 1, y & 1}. Word w of bank {xp, yp} holds the texel
  // at x = xp + 2 * w[0], y = yp + 2 * w[1], which is line texel
  // 4 * y + x = {w[1], yp, w[0], xp}.

  logic [31:0]  bank_read_data [8];
  logic [31:0]  bank_write_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_write_data
    logic [3:0] texel_index;

    assign texel_index           = {bank_word_q[1], 1'(bank & 1), bank_word_q[0], 1'(bank >> 1)};
    assign bank_write_data[bank] = fill_q[32*texel_index +: 32];
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    tfu_ram_256x32 u_bank (
      .clk        (clk),
      .enable     (bank_enable_q[bank]),
      .write      (bank_write_q),
      .address    (bank_address_q[bank % 4]),
      .write_data (bank_write_data[bank % 4]),
      .read_data  (bank_read_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  logic [7:0]   capture_enable_q;
  logic         read_c_q;
  logic         captured_q;
  logic [4:0]   crossbar_c_q;
  logic [4:0]   crossbar_d_q;
  logic [31:0]  captured [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_enable_q <= 8'd0;
      read_c_q         <= 1'b0;
      captured_q       <= 1'b0;
    end else begin
      capture_enable_q <= bank_write_q ? 8'd0 : bank_enable_q;
      read_c_q         <= read_b_q;
      captured_q       <= read_c_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_b_q) begin
      crossbar_c_q <= crossbar_b_q;
    end
    if (read_c_q) begin
      crossbar_d_q <= crossbar_c_q;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_capture
    logic        capture_clock;
    logic [31:0] capture_q;

    tfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_enable_q[bank]),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      capture_q <= bank_read_data[bank];
    end

    assign captured[bank] = capture_q;
  end

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  logic         parity_d;
  logic         x0_odd_d;
  logic         y0_odd_d;
  logic         x1_odd_d;
  logic         y1_odd_d;
  logic [127:0] crossbar_texels;

  assign parity_d = crossbar_d_q[4];
  assign x0_odd_d = crossbar_d_q[3];
  assign y0_odd_d = crossbar_d_q[2];
  assign x1_odd_d = crossbar_d_q[1] ? x0_odd_d : !x0_odd_d;
  assign y1_odd_d = crossbar_d_q[0] ? y0_odd_d : !y0_odd_d;

  assign crossbar_texels = {captured[{parity_d, x1_odd_d, y1_odd_d}],
                            captured[{parity_d, x0_odd_d, y1_odd_d}],
                            captured[{parity_d, x1_odd_d, y0_odd_d}],
                            captured[{parity_d, x0_odd_d, y0_odd_d}]};

  // --------------------------------------------------------------------------
  // Tap FIFO
  // --------------------------------------------------------------------------
  // A slot is taken when the read is issued and its tap fields are written
  // then. The texels follow three cycles later into the same slot.

  logic [2:0]   tap_used_q;
  logic [2:0]   tap_complete_q;
  logic [1:0]   field_pointer_q;
  logic [1:0]   texel_pointer_q;
  logic [1:0]   output_pointer_q;
  logic         tap_pop;
  logic [57:0]  tap_fields [TAP_DEPTH];
  logic [127:0] tap_texels [TAP_DEPTH];

  assign tap_pop       = tap_valid && tap_ready;
  assign tap_slot_free = (tap_used_q != 3'(TAP_DEPTH)) || tap_pop;
  assign tap_valid     = (tap_complete_q != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_used_q       <= 3'd0;
      tap_complete_q   <= 3'd0;
      field_pointer_q  <= 2'd0;
      texel_pointer_q  <= 2'd0;
      output_pointer_q <= 2'd0;
    end else begin
      tap_used_q       <= tap_used_q + 3'(issue_read) - 3'(tap_pop);
      tap_complete_q   <= tap_complete_q + 3'(captured_q) - 3'(tap_pop);
      field_pointer_q  <= field_pointer_q + 2'(issue_read);
      texel_pointer_q  <= texel_pointer_q + 2'(captured_q);
      output_pointer_q <= output_pointer_q + 2'(tap_pop);
    end
  end

  for (genvar slot = 0; slot < TAP_DEPTH; slot++) begin : g_tap_slot
    logic         field_clock;
    logic         texel_clock;
    logic [57:0]  fields_q;
    logic [127:0] texels_q;

    tfu_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (issue_read && field_pointer_q == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (field_clock)
    );

    tfu_clock_gate u_texel_gate (
      .clk         (clk),
      .enable      (captured_q && texel_pointer_q == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (texel_clock)
    );

    always_ff @(posedge field_clock) begin
      fields_q <= {head_kind, head_frac, head_fy, head_fx, head_ray};
    end

    always_ff @(posedge texel_clock) begin
      texels_q <= crossbar_texels;
    end

    assign tap_fields[slot] = fields_q;
    assign tap_texels[slot] = texels_q;
  end

  assign tap_ray     = tap_fields[output_pointer_q][31:0];
  assign tap_fx      = tap_fields[output_pointer_q][39:32];
  assign tap_fy      = tap_fields[output_pointer_q][47:40];
  assign tap_frac    = tap_fields[output_pointer_q][55:48];
  assign tap_kind    = tap_fields[output_pointer_q][57:56];
  assign tap_texel00 = tap_texels[output_pointer_q][31:0];
  assign tap_texel10 = tap_texels[output_pointer_q][63:32];
  assign tap_texel01 = tap_texels[output_pointer_q][95:64];
  assign tap_texel11 = tap_texels[output_pointer_q][127:96];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Assertion enable
  // The checks start after five cycles of reset. From a random start state
  // the reset pipeline itself holds random values for its first four cycles.
  bit [2:0] reset_cycles = 3'd0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd5)
      reset_cycles <= reset_cycles + 3'd1;
  end

  always_ff @(posedge clk)
    if (reset_cycles == 3'd5)
      checks_armed <= 1'b1;

  fill_into_full_buffer : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(fill_valid && fill_full_q));

  tap_slot_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    tap_used_q <= 3'(TAP_DEPTH));

  tap_fifo_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    tap_complete_q <= tap_used_q);

endmodule
