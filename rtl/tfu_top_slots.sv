// ============================================================================
// tfu_top_slots.sv  Staging slot table and per-slice slot lists
// ============================================================================

module tfu_top_slots (
  input  logic            clk,
  input  logic            rst,
  input  logic            check_off,

  input  logic            allocate,
  input  logic [1:0]      allocate_slice,
  output logic            alloc_ready,
  output logic [5:0]      alloc_slot,

  input  logic            request_accepted,
  input  logic [5:0]      request_slot,

  input  logic            fill_check,
  input  logic [5:0]      fill_slot,
  output logic            fill_outstanding,

  output logic [3:0]      forward_ready,
  output logic [3:0][5:0] head_slot,
  input  logic [3:0]      forward_pop,
  input  logic [5:0]      forward_slot
);

  logic [63:0] busy_q;
  logic [63:0] outstanding_q;
  logic [63:0] filled_q;
  logic        accepted_q;
  logic [5:0]  accepted_slot_q;
  logic [5:0]  next_q [64];
  logic [5:0]  head_q [4];
  logic [5:0]  tail_q [4];
  logic [6:0]  count_q [4];
  logic [3:0]  head_filled_q;
  logic [5:0]  alloc_slot_q;
  logic        alloc_ready_q;

  logic [63:0] alloc_mask;
  logic [63:0] free_mask;
  logic [5:0]  first_free;
  logic [6:0]  remaining [4];
  logic [5:0]  head_next [4];
  logic        fill_taken;

  // Request acceptance
  // A fill sampled at the edge of its request transfer must be dropped, so
  // the outstanding bit is set one edge after the transfer.
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_q      <= 1'b0;
      accepted_slot_q <= 6'd0;
    end else begin
      accepted_q      <= request_accepted;
      accepted_slot_q <= request_slot;
    end
  end

  // Slot state
  // A slot is busy from allocation until its line is forwarded, outstanding
  // from its request transfer until its fill is taken, and filled from then
  // until it is forwarded.
  assign fill_outstanding = outstanding_q[fill_slot];
  assign fill_taken       = fill_check && fill_outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q        <= '0;
      outstanding_q <= '0;
      filled_q      <= '0;
    end else begin
      if (allocate)
        busy_q[alloc_slot_q] <= 1'b1;
      if (accepted_q)
        outstanding_q[accepted_slot_q] <= 1'b1;
      if (fill_taken) begin
        outstanding_q[fill_slot] <= 1'b0;
        filled_q[fill_slot]      <= 1'b1;
      end
      if (|forward_pop) begin
        busy_q[forward_slot]   <= 1'b0;
        filled_q[forward_slot] <= 1'b0;
      end
    end
  end

  // Next free slot
  // Chosen a cycle ahead. A slot freed in this cycle waits one more cycle
  // for reuse.
  assign alloc_mask = allocate ? (64'd1 << alloc_slot_q) : 64'd0;
  assign free_mask  = ~busy_q & ~alloc_mask;

  always_comb begin
    first_free = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (free_mask[i])
        first_free = 6'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_slot_q  <= 6'd0;
      alloc_ready_q <= 1'b1;
    end else begin
      alloc_slot_q  <= first_free;
      alloc_ready_q <= |free_mask;
    end
  end

  assign alloc_ready = alloc_ready_q;
  assign alloc_slot  = alloc_slot_q;

  // Slot lists in request order
  // Each list reads the link behind its own head, which keeps the forward
  // choice out of the link read.
  for (genvar s = 0; s < 4; s++) begin : g_list
    logic add;

    assign add          = allocate && allocate_slice == 2'(s);
    assign head_next[s] = next_q[head_q[s]];
    assign remaining[s] = count_q[s] - {6'd0, forward_pop[s]};

    always_ff @(posedge clk) begin
      if (rst)
        count_q[s] <= 7'd0;
      else
        count_q[s] <= remaining[s] + {6'd0, add};
    end

    always_ff @(posedge clk) begin
      if (add && remaining[s] == 7'd0)
        head_q[s] <= alloc_slot_q;
      else if (forward_pop[s])
        head_q[s] <= head_next[s];
      if (add)
        tail_q[s] <= alloc_slot_q;
    end

    // Head fill flag
    // Registered to keep the slot table lookup and the list count out of the
    // loop from the head through the forward choice and back. It reads 0 for
    // one cycle after a pop, when the slice holds no fill credit and cannot be
    // served anyway.
    always_ff @(posedge clk) begin
      if (rst)
        head_filled_q[s] <= 1'b0;
      else if (forward_pop[s] || (add && remaining[s] == 7'd0))
        head_filled_q[s] <= 1'b0;
      else
        head_filled_q[s] <= count_q[s] != 7'd0
                            && (filled_q[head_q[s]] || (fill_taken && fill_slot == head_q[s]));
    end

    assign head_slot[s]     = head_q[s];
    assign forward_ready[s] = head_filled_q[s];

    head_flag_exact: assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                      !$past(forward_pop[s])
                                      |-> head_filled_q[s] == (count_q[s] != 7'd0 && filled_q[head_q[s]]));

    list_pop_filled: assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                      forward_pop[s] |-> forward_ready[s] && busy_q[head_q[s]]
                                                         && forward_slot == head_q[s]);
  end

  // Link writes
  always_ff @(posedge clk) begin
    if (allocate && remaining[allocate_slice] != 7'd0)
      next_q[tail_q[allocate_slice]] <= alloc_slot_q;
  end

  // Table consistency
  logic [8:0] listed;

  assign listed = 9'(count_q[0]) + 9'(count_q[1]) + 9'(count_q[2]) + 9'(count_q[3]);

  slot_alloc_free:     assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                        allocate |-> alloc_ready_q && !busy_q[alloc_slot_q]);
  slot_outstanding:    assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                        (outstanding_q & ~busy_q) == 64'd0);
  slot_filled:         assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                        (filled_q & (outstanding_q | ~busy_q)) == 64'd0);
  slot_lists_complete: assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                        listed == 9'($countones(busy_q)));
  slot_one_pop:        assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                        $onehot0(forward_pop));

endmodule
