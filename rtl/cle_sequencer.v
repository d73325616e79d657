// Step sequencer
module cle_sequencer #(
  parameter LANES = 2
) (
  input             clk_core,
  input             rst_n,
  input             cfg_hold,
  input      [1:0]  cfg_symbols,
  input      [4:0]  cfg_subbands,
  input             access,
  input             in_abort,
  output            open_idle,
  output            open_run,
  output            dispatch_clear,
  output reg [10:0] samples_last,
  input             start,
  input             input_done,
  input      [1:0]  bank_full,
  output            bank_release,
  output reg        bank_release_index,
  input             tag_pop,
  input             vector_taken,
  input             cov_busy,
  output reg        path_clear,
  input             drain_step_valid,
  input             drain_lane,
  input      [7:0]  drain_row,
  input             drain_half,
  input      [1:0]  drain_group,
  output reg        drain_start,
  input             drain_done,
  input             drain_lost,
  output reg        step_valid,
  output reg [1:0]  step_kind,
  output reg        step_bank,
  output reg [7:0]  step_row,
  output reg [1:0]  step_stream,
  output reg [1:0]  step_group,
  output reg        step_first,
  output reg        step_lane,
  output reg        step_half,
  output reg        step_read,
  output reg [10:0] step_sample,
  output reg        tag_push,
  output reg [11:0] tag_data,
  output reg        busy,
  output reg        aborted,
  output reg        result_lost
);

  localparam [5:0] TAG_DEPTH     = 6'd32;
  localparam [2:0] VECTOR_DEPTH  = 3'd2;
  localparam [2:0] LANE_CREDITS  = LANES;
  localparam [8:0] FLUSH_LAST    = 9'd319;
  localparam [3:0] RELEASE_DELAY = 4'd8;

  localparam [2:0] S_IDLE   = 3'd0;
  localparam [2:0] S_RUN    = 3'd1;
  localparam [2:0] S_FLUSH  = 3'd2;
  localparam [2:0] S_SETTLE = 3'd3;
  localparam [2:0] S_DRAIN  = 3'd4;
  localparam [2:0] S_CLEAN  = 3'd5;

  localparam [1:0] KIND_SAMPLE = 2'd0;
  localparam [1:0] KIND_PAD    = 2'd1;
  localparam [1:0] KIND_FLUSH  = 2'd2;
  localparam [1:0] KIND_DRAIN  = 2'd3;

  reg [2:0] state;
  reg       aborting;

  // Comb samples a stream, less one
  always @(posedge clk_core) begin
    samples_last <= {cfg_subbands, 6'd0} + {1'b0, cfg_subbands, 5'd0} - 11'd1;
  end

  // Open the ingress to a symbol start while idle, and to data while running
  assign open_idle = state == S_IDLE && !cfg_hold && !access && !in_abort;
  assign open_run  = state == S_RUN && !in_abort;

  wire abort = state == S_RUN && in_abort && !input_done;

  assign dispatch_clear = abort;

  // Position of the next step
  reg [1:0] symbol;
  reg [2:0] chunk;
  reg [1:0] group;
  reg [1:0] block;
  reg [5:0] index;
  reg [1:0] stream;
  reg       proc_bank;
  reg [3:0] pair_sample;
  reg [2:0] pair;
  reg [4:0] subband;
  reg [3:0] base_pair_sample;
  reg [2:0] base_pair;
  reg [4:0] base_subband;
  reg [8:0] flush_count;

  wire [10:0] sample      = {chunk, block, index};
  wire        is_sample   = {chunk, block, index[5]} <= samples_last[10:5];
  wire        last_block  = block == 2'd3 || {chunk, block} >= samples_last[10:6];
  wire        last_chunk  = chunk >= samples_last[10:8];
  wire        last_symbol = symbol == cfg_symbols;
  wire        pair_start  = pair_sample == 4'd0;
  wire        pair_end    = pair_sample == 4'd11;
  wire        reserve     = is_sample && pair_end && stream == 2'd0;

  // Withhold steps while the tags or the vector queue could overflow
  // A pair's vectors fill their queue slots stream by stream from the return
  // of its last sample's first stream, so that step reserves the slots.
  reg [5:0] tag_count;
  reg [2:0] vector_credit;

  wire issue_step  = state == S_RUN && bank_full[proc_bank] &&
                     (!is_sample || tag_count != TAG_DEPTH) &&
                     (!reserve || vector_credit >= LANE_CREDITS);
  wire issue_flush = state == S_FLUSH;
  wire group_end   = issue_step && stream == 2'd3 && index == 6'd63 && last_block;
  wire chunk_end   = group_end && group == 2'd3;

  // Advance the PRB-pair position by one comb sample
  reg [3:0] next_pair_sample;
  reg [2:0] next_pair;
  reg [4:0] next_subband;

  always @* begin
    next_pair_sample = pair_sample + 4'd1;
    next_pair        = pair;
    next_subband     = subband;
    if (pair_end) begin
      next_pair_sample = 4'd0;
      next_pair        = pair + 3'd1;
      if (pair == 3'd7) begin
        next_subband = subband + 5'd1;
      end
    end
  end

  always @(posedge clk_core) begin
    if (start) begin
      symbol           <= 2'd0;
      chunk            <= 3'd0;
      group            <= 2'd0;
      block            <= 2'd0;
      index            <= 6'd0;
      stream           <= 2'd0;
      proc_bank        <= 1'b0;
      pair_sample      <= 4'd0;
      pair             <= 3'd0;
      subband          <= 5'd0;
      base_pair_sample <= 4'd0;
      base_pair        <= 3'd0;
      base_subband     <= 5'd0;
    end else if (issue_step) begin
      stream <= stream + 2'd1;
      if (stream == 2'd3) begin
        index       <= index + 6'd1;
        pair_sample <= next_pair_sample;
        pair        <= next_pair;
        subband     <= next_subband;
        if (index == 6'd63) begin
          block <= last_block ? 2'd0 : block + 2'd1;
        end
      end

      // Restart the chunk for the next group
      if (group_end && !chunk_end) begin
        group       <= group + 2'd1;
        pair_sample <= base_pair_sample;
        pair        <= base_pair;
        subband     <= base_subband;
      end

      // Move to the next chunk, or to the next symbol's first
      if (chunk_end) begin
        group     <= 2'd0;
        proc_bank <= !proc_bank;
        if (last_chunk) begin
          chunk            <= 3'd0;
          symbol           <= symbol + 2'd1;
          pair_sample      <= 4'd0;
          pair             <= 3'd0;
          subband          <= 5'd0;
          base_pair_sample <= 4'd0;
          base_pair        <= 3'd0;
          base_subband     <= 5'd0;
        end else begin
          chunk            <= chunk + 3'd1;
          base_pair_sample <= next_pair_sample;
          base_pair        <= next_pair;
          base_subband     <= next_subband;
        end
      end
    end
  end

  // Release a processed bank once its last reads have passed
  reg [3:0] release_count;

  assign bank_release = release_count == 4'd1;

  always @(posedge clk_core) begin
    if (!rst_n || abort) begin
      release_count <= 4'd0;
    end else if (chunk_end) begin
      release_count <= RELEASE_DELAY;
    end else if (release_count != 4'd0) begin
      release_count <= release_count - 4'd1;
    end
    if (chunk_end) begin
      bank_release_index <= proc_bank;
    end
  end

  // Count tags in flight and free vector slots
  wire issue_sample = issue_step && is_sample;
  wire issue_vector = issue_step && reserve;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      tag_count     <= 6'd0;
      vector_credit <= VECTOR_DEPTH;
    end else begin
      tag_count <= tag_count + {5'd0, issue_sample} - {5'd0, tag_pop};
      if (path_clear) begin
        vector_credit <= VECTOR_DEPTH;
      end else begin
        vector_credit <= vector_credit - (issue_vector ? LANE_CREDITS : 3'd0) + {2'd0, vector_taken};
      end
    end
  end

  // Run the occasion
  always @(posedge clk_core) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      aborting    <= 1'b0;
      busy        <= 1'b0;
      aborted     <= 1'b0;
      result_lost <= 1'b0;
      path_clear  <= 1'b0;
      drain_start <= 1'b0;
      flush_count <= 9'd0;
    end else begin
      aborted     <= 1'b0;
      result_lost <= 1'b0;
      path_clear  <= 1'b0;
      drain_start <= 1'b0;
      if (issue_flush) begin
        flush_count <= flush_count + 9'd1;
      end
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_RUN;
            busy  <= 1'b1;
          end
        end
        S_RUN: begin
          if (abort) begin
            state       <= S_FLUSH;
            aborting    <= 1'b1;
            busy        <= 1'b0;
            aborted     <= 1'b1;
            flush_count <= 9'd0;
          end else if (chunk_end && last_chunk && last_symbol) begin
            state       <= S_FLUSH;
            aborting    <= 1'b0;
            flush_count <= 9'd0;
          end
        end
        S_FLUSH: begin
          if (flush_count == FLUSH_LAST) begin
            state <= aborting ? S_CLEAN : S_SETTLE;
          end
        end
        S_SETTLE: begin
          if (tag_count == 6'd0 && vector_credit == VECTOR_DEPTH && !cov_busy) begin
            state       <= S_DRAIN;
            drain_start <= 1'b1;
          end
        end
        S_DRAIN: begin
          if (drain_done || drain_lost) begin
            state       <= S_IDLE;
            busy        <= 1'b0;
            result_lost <= drain_lost;
          end
        end
        default: begin
          if (tag_count == 6'd0) begin
            state      <= S_IDLE;
            path_clear <= 1'b1;
          end
        end
      endcase
    end
  end

  // Register the step
  always @(posedge clk_core) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      tag_push   <= 1'b0;
    end else begin
      step_valid <= issue_step || issue_flush || drain_step_valid;
      tag_push   <= issue_sample;
    end
    step_lane   <= 1'b0;
    step_half   <= 1'b0;
    step_read   <= 1'b0;
    step_bank   <= proc_bank;
    step_first  <= 1'b0;
    step_sample <= sample;
    step_stream <= stream;
    step_group  <= group;
    if (issue_flush) begin
      step_kind   <= KIND_FLUSH;
      step_row    <= {2'd0, flush_count[7:2]};
      step_stream <= flush_count[1:0];
      step_group  <= 2'd0;
    end else if (drain_step_valid) begin
      step_kind  <= KIND_DRAIN;
      step_row   <= drain_row;
      step_group <= drain_group;
      step_lane  <= drain_lane;
      step_half  <= drain_half;
    end else begin
      step_kind  <= is_sample ? KIND_SAMPLE : KIND_PAD;
      step_row   <= {block, index};
      step_first <= symbol == 2'd0 && chunk == 3'd0 && block == 2'd0;
      step_read  <= is_sample && index[3:0] == 4'd0 && stream == 2'd0;
    end
    tag_data <= {symbol == 2'd0 && pair == 3'd0 && group == 2'd0, subband, pair_end, pair_start, stream, group};
  end

  // Arm the checks once a reset has acted
  // A random start leaves state unreset for the first edges. The flag
  // serves the assertions alone, so synthesis drops it.
  reg checks_armed;
  initial checks_armed = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // Check the counters against their limits
  always @(posedge clk_core) begin
    if (rst_n && checks_armed) begin
      assert (!(issue_step && (issue_flush || drain_step_valid)));
      assert (!(drain_step_valid && state != S_DRAIN));
      assert (vector_credit <= VECTOR_DEPTH);
      assert (!(tag_pop && tag_count == 6'd0));
    end
  end

endmodule
