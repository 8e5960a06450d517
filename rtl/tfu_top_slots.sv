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
  logic [5:0]  next_q [64];
  logic [5:0]  head_q [4];
  logic [5:0]  tail_q [4];
  logic [6:0]  count_q [4];
  logic [5:0]  alloc_slot_q;
  logic        alloc_ready_q;

  logic [63:0] alloc_mask;
  logic [63:0] free_mask;
  logic [5:0]  first_free;
  logic [6:0]  remaining [4];
  logic [5:0]  forward_next;

  // Slot state
  // A slot is busy from allocation until its line is forwarded, and
  // outstanding until its fill arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q        <= '0;
      outstanding_q <= '0;
    end else begin
      if (allocate) begin
        busy_q[alloc_slot_q]        <= 1'b1;
        outstanding_q[alloc_slot_q] <= 1'b1;
      end
      if (fill_check && outstanding_q[fill_slot])
        outstanding_q[fill_slot] <= 1'b0;
      if (|forward_pop)
        busy_q[forward_slot] <= 1'b0;
    end
  end

  assign fill_outstanding = outstanding_q[fill_slot];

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
  // One slice is served per cycle, so one link read serves all four heads.
  assign forward_next = next_q[forward_slot];

  for (genvar s = 0; s < 4; s++) begin : g_list
    logic add;

    assign add          = allocate && allocate_slice == 2'(s);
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
        head_q[s] <= forward_next;
      if (add)
        tail_q[s] <= alloc_slot_q;
    end

    assign head_slot[s]     = head_q[s];
    assign forward_ready[s] = count_q[s] != 7'd0 && !outstanding_q[head_q[s]];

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
  slot_lists_complete: assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                        listed == 9'($countones(busy_q)));
  slot_one_pop:        assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                        $onehot0(forward_pop));

endmodule
