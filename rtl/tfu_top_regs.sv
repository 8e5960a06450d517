// ============================================================================
// tfu_top_regs.sv  Core registers, counters and descriptor commands
// ============================================================================

module tfu_top_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         check_off,

  input  logic         access_start,
  input  logic         access_write,
  input  logic [9:0]   access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         engine_idle,

  input  logic         hit_event,
  input  logic         result_event,
  input  logic         request_event,
  input  logic         drop_event,

  output logic         intake_open,
  output logic [7:0]   lod_bias,
  input  logic         intake_empty,
  output logic         clear_request,
  input  logic         clear_complete,

  output logic         ram_request,
  output logic         ram_request_next,
  output logic         ram_write,
  output logic [7:0]   ram_index,
  output logic [127:0] ram_write_data,
  input  logic [127:0] descriptor
);

  // Register map
  localparam logic [9:0]  AddrId             = 10'h000;
  localparam logic [9:0]  AddrControl        = 10'h001;
  localparam logic [9:0]  AddrLodBias        = 10'h002;
  localparam logic [9:0]  AddrStatus         = 10'h003;
  localparam logic [9:0]  AddrDescIndex      = 10'h004;
  localparam logic [9:0]  AddrDescData0      = 10'h005;
  localparam logic [9:0]  AddrDescData1      = 10'h006;
  localparam logic [9:0]  AddrDescData2      = 10'h007;
  localparam logic [9:0]  AddrDescData3      = 10'h008;
  localparam logic [9:0]  AddrDescCommand    = 10'h009;
  localparam logic [9:0]  AddrHitCount       = 10'h010;
  localparam logic [9:0]  AddrResultCount    = 10'h011;
  localparam logic [9:0]  AddrRequestCount   = 10'h012;
  localparam logic [9:0]  AddrFillDropCount  = 10'h013;
  localparam logic [31:0] UnitId             = 32'h5446_5501;

  typedef enum logic [2:0] {
    Idle,
    Drain,
    Clear,
    Write,
    ReadIssue,
    ReadWait,
    ReadLoad
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic        intake_enable_q;
  logic [7:0]  lod_bias_q;
  logic        desc_error_q;
  logic        index_loaded_q;
  logic [3:0]  data_written_q;
  logic [7:0]  desc_index_q;
  logic [31:0] desc_data_q [4];
  logic [31:0] hit_count_q;
  logic [31:0] result_count_q;
  logic [31:0] request_count_q;
  logic [31:0] drop_count_q;
  logic [3:0]  event_q;

  // Access decode
  logic command_access;
  logic write_command;
  logic read_command;
  logic simple_access;
  logic data_loaded;
  logic legal;
  logic accepted_write;
  logic hold;

  assign command_access = access_write && access_addr == AddrDescCommand;
  assign write_command  = command_access && access_wdata[0];
  assign read_command   = command_access && !access_wdata[0] && access_wdata[1];
  assign simple_access  = !write_command && !read_command;
  assign data_loaded    = &data_written_q;

  // Descriptor legality
  logic [3:0] width_log2;
  logic [3:0] height_log2;
  logic [3:0] max_level;
  logic [3:0] larger_side;

  assign width_log2  = desc_data_q[1][19:16];
  assign height_log2 = desc_data_q[1][23:20];
  assign max_level   = desc_data_q[1][27:24];
  assign larger_side = (width_log2 > height_log2) ? width_log2 : height_log2;
  assign legal       = width_log2 <= 4'd11
                    && height_log2 <= 4'd11
                    && {1'b0, width_log2} + {1'b0, height_log2} <= 5'd21
                    && max_level <= larger_side;

  assign accepted_write = write_command && index_loaded_q && data_loaded && legal;

  // Command sequence
  // An accepted write holds the intake, lets every accepted hit pass, sends
  // a clear token to each slice, and writes the RAM once all tags are empty.
  always_comb begin
    state_d = state_q;
    case (state_q)
      Idle: begin
        if (access_start && accepted_write)
          state_d = Drain;
        else if (access_start && read_command)
          state_d = ReadIssue;
      end
      Drain: begin
        if (intake_empty)
          state_d = Clear;
      end
      Clear: begin
        if (clear_complete)
          state_d = Write;
      end
      Write:     state_d = Idle;
      ReadIssue: state_d = ReadWait;
      ReadWait:  state_d = ReadLoad;
      ReadLoad:  state_d = Idle;
      default:   state_d = Idle;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q      <= Idle;
      desc_error_q <= 1'b0;
    end else begin
      state_q <= state_d;
      if (access_start && write_command)
        desc_error_q <= !accepted_write;
    end
  end

  assign engine_idle      = state_q == Idle;
  assign hold             = state_q == Drain || state_q == Clear || state_q == Write;
  assign access_done      = (access_start && !accepted_write && !read_command)
                         || state_q == Write
                         || state_q == ReadLoad;
  assign clear_request    = state_q == Clear;
  assign ram_request      = state_q == Write || state_q == ReadIssue;
  assign ram_request_next = state_d == Write || state_d == ReadIssue;
  assign ram_write        = state_q == Write;
  assign ram_index        = desc_index_q;
  assign ram_write_data   = {desc_data_q[3], desc_data_q[2], desc_data_q[1], desc_data_q[0]};
  assign intake_open      = intake_enable_q && !hold;
  assign lod_bias         = lod_bias_q;

  // Register writes
  logic simple_write;

  assign simple_write = access_start && access_write && simple_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_enable_q <= 1'b1;
      lod_bias_q      <= 8'd0;
      index_loaded_q  <= 1'b0;
      data_written_q  <= 4'b0000;
      desc_index_q    <= 8'd0;
      desc_data_q[0]  <= 32'd0;
      desc_data_q[1]  <= 32'd0;
      desc_data_q[2]  <= 32'd0;
      desc_data_q[3]  <= 32'd0;
    end else if (state_q == ReadLoad) begin
      desc_data_q[0] <= descriptor[31:0];
      desc_data_q[1] <= descriptor[63:32];
      desc_data_q[2] <= descriptor[95:64];
      desc_data_q[3] <= descriptor[127:96];
    end else if (simple_write) begin
      case (access_addr)
        AddrControl:   intake_enable_q <= access_wdata[0];
        AddrLodBias:   lod_bias_q <= access_wdata[7:0];
        AddrDescIndex: begin
          desc_index_q   <= access_wdata[7:0];
          index_loaded_q <= 1'b1;
        end
        AddrDescData0: begin
          desc_data_q[0]    <= access_wdata;
          data_written_q[0] <= 1'b1;
        end
        AddrDescData1: begin
          desc_data_q[1]    <= access_wdata;
          data_written_q[1] <= 1'b1;
        end
        AddrDescData2: begin
          desc_data_q[2]    <= access_wdata;
          data_written_q[2] <= 1'b1;
        end
        AddrDescData3: begin
          desc_data_q[3]    <= access_wdata;
          data_written_q[3] <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  // Event counters
  // Events are registered first, because three of them come straight from
  // port handshakes.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_q         <= 4'b0000;
      hit_count_q     <= 32'd0;
      result_count_q  <= 32'd0;
      request_count_q <= 32'd0;
      drop_count_q    <= 32'd0;
    end else begin
      event_q         <= {drop_event, request_event, result_event, hit_event};
      hit_count_q     <= hit_count_q + {31'd0, event_q[0]};
      result_count_q  <= result_count_q + {31'd0, event_q[1]};
      request_count_q <= request_count_q + {31'd0, event_q[2]};
      drop_count_q    <= drop_count_q + {31'd0, event_q[3]};
    end
  end

  // Read data
  always_comb begin
    case (access_addr)
      AddrId:            access_rdata = UnitId;
      AddrControl:       access_rdata = {31'd0, intake_enable_q};
      AddrLodBias:       access_rdata = {24'd0, lod_bias_q};
      AddrStatus:        access_rdata = {29'd0, data_loaded, index_loaded_q, desc_error_q};
      AddrDescIndex:     access_rdata = {24'd0, desc_index_q};
      AddrDescData0:     access_rdata = desc_data_q[0];
      AddrDescData1:     access_rdata = desc_data_q[1];
      AddrDescData2:     access_rdata = desc_data_q[2];
      AddrDescData3:     access_rdata = desc_data_q[3];
      AddrHitCount:      access_rdata = hit_count_q;
      AddrResultCount:   access_rdata = result_count_q;
      AddrRequestCount:  access_rdata = request_count_q;
      AddrFillDropCount: access_rdata = drop_count_q;
      default:           access_rdata = 32'd0;
    endcase
  end

  // Commands start only from idle
  regs_start_idle: assert property (@(posedge clk) disable iff (check_off !== 1'b0)
                                    access_start |-> state_q == Idle);

endmodule
