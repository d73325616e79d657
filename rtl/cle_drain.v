// Result drain
module cle_drain #(
  parameter LANES = 2
) (
  input              clk_core,
  input              rst_n,
  input              start,
  input      [4:0]   cfg_subbands,
  input      [4:0]   out_free,
  input              out_empty,
  input              out_abort,
  input              tap_return,
  input      [255:0] return_data,
  input      [255:0] cov_data,
  input              cov_valid,
  output             step_valid,
  output             step_lane,
  output     [7:0]   step_row,
  output             step_half,
  output     [1:0]   step_group,
  output             cov_read,
  output reg [4:0]   cov_subband,
  output reg [1:0]   cov_macro,
  output reg [3:0]   cov_line,
  output reg         out_valid,
  output reg [63:0]  out_data,
  output reg         out_user,
  output reg         out_last,
  output reg         done,
  output reg         lost
);

  // Tap beats: stream group, hypothesis, lag and stream pair
  localparam TAP_BITS = LANES + 10;
  localparam [TAP_BITS-1:0] TAP_LAST = {TAP_BITS{1'b1}};
  localparam [5:0] LAST_WORD = 6'd33;

  localparam [2:0] S_IDLE  = 3'd0;
  localparam [2:0] S_TAPS  = 3'd1;
  localparam [2:0] S_COV   = 3'd2;
  localparam [2:0] S_EMPTY = 3'd3;
  localparam [2:0] S_DROP  = 3'd4;

  reg [2:0]          state;
  reg [TAP_BITS-1:0] tap_issued;
  reg                tap_issued_all;
  reg [TAP_BITS-1:0] tap_returned;
  reg                tap_returned_all;
  reg [5:0]          cov_word;
  reg                cov_issued_all;
  reg [1:0]          cov_wait;
  reg [5:0]          outstanding;
  reg [2:0]          cov_last_delay;
  reg                serial_active;
  reg [1:0]          serial_lane;
  reg                serial_last;

  wire sending = (state == S_TAPS || state == S_COV || state == S_EMPTY) && !out_abort;

  // Issue a tap step or a covariance read within the results FIFO's free entries
  assign step_valid = sending && state == S_TAPS && !tap_issued_all && outstanding < {1'b0, out_free};
  assign cov_read   = sending && state == S_COV && !cov_issued_all && cov_wait == 2'd0 &&
                      outstanding + 6'd4 <= {1'b0, out_free};

  wire [LANES:0] tap_hyp = tap_issued[LANES+7:7];

  generate
    if (LANES == 2) begin : g_two_lanes
      assign step_lane = tap_hyp[0];
      assign step_row  = {tap_hyp[2:1], tap_issued[6:1]};
    end else begin : g_one_lane
      assign step_lane = 1'b0;
      assign step_row  = {tap_hyp, tap_issued[6:1]};
    end
  endgenerate

  assign step_half  = tap_issued[0];
  assign step_group = tap_issued[TAP_BITS-1:TAP_BITS-2];

  wire last_read = cov_subband == cfg_subbands - 5'd1 && cov_word == LAST_WORD;

  // Beats leaving this cycle, sent or dropped
  wire tap_beat    = tap_return && (state != S_IDLE);
  wire serial_beat = serial_active || cov_valid;
  wire beat        = tap_beat || serial_beat;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      state            <= S_IDLE;
      tap_issued       <= {TAP_BITS{1'b0}};
      tap_issued_all   <= 1'b0;
      tap_returned     <= {TAP_BITS{1'b0}};
      tap_returned_all <= 1'b0;
      cov_issued_all   <= 1'b0;
      cov_wait         <= 2'd0;
      outstanding      <= 6'd0;
      done             <= 1'b0;
      lost             <= 1'b0;
    end else begin
      done <= 1'b0;
      lost <= 1'b0;

      // Count beats owed to the results FIFO until pushed or dropped
      outstanding <= outstanding + (step_valid ? 6'd1 : 6'd0) + (cov_read ? 6'd4 : 6'd0)
                   - (out_valid ? 6'd1 : 6'd0) - (beat && !sending ? 6'd1 : 6'd0);

      if (step_valid) begin
        tap_issued <= tap_issued + 1'b1;
        if (tap_issued == TAP_LAST) begin
          tap_issued_all <= 1'b1;
        end
      end
      if (tap_beat) begin
        tap_returned <= tap_returned + 1'b1;
        if (tap_returned == TAP_LAST) begin
          tap_returned_all <= 1'b1;
        end
      end
      if (cov_read) begin
        cov_wait <= 2'd3;
        if (last_read) begin
          cov_issued_all <= 1'b1;
        end
      end else if (cov_wait != 2'd0) begin
        cov_wait <= cov_wait - 2'd1;
      end

      case (state)
        S_IDLE: begin
          if (start) begin
            state            <= S_TAPS;
            tap_issued       <= {TAP_BITS{1'b0}};
            tap_issued_all   <= 1'b0;
            tap_returned     <= {TAP_BITS{1'b0}};
            tap_returned_all <= 1'b0;
            cov_issued_all   <= 1'b0;
          end
        end
        S_TAPS: begin
          if (out_abort) begin
            state <= S_DROP;
          end else if (tap_returned_all) begin
            state <= S_COV;
          end
        end
        S_COV: begin
          if (out_abort) begin
            state <= S_DROP;
          end else if (cov_issued_all && outstanding == 6'd0) begin
            state <= S_EMPTY;
          end
        end
        S_EMPTY: begin
          if (out_abort) begin
            state <= S_DROP;
          end else if (out_empty) begin
            state <= S_IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          if (tap_issued == tap_returned && !(tap_issued_all && !tap_returned_all) &&
              !serial_beat && cov_wait == 2'd0) begin
            state <= S_IDLE;
            lost  <= 1'b1;
          end
        end
      endcase
    end
  end

  // Walk the covariance words, subband by subband
  always @(posedge clk_core) begin
    if (start) begin
      cov_subband <= 5'd0;
      cov_word    <= 6'd0;
      cov_macro   <= 2'd0;
      cov_line    <= 4'd0;
    end else if (cov_read) begin
      if (cov_word == LAST_WORD) begin
        cov_subband <= cov_subband + 5'd1;
        cov_word    <= 6'd0;
        cov_macro   <= 2'd0;
        cov_line    <= 4'd0;
      end else begin
        cov_word <= cov_word + 6'd1;
        if (cov_macro == 2'd2) begin
          cov_macro <= 2'd0;
          cov_line  <= cov_line + 4'd1;
        end else begin
          cov_macro <= cov_macro + 2'd1;
        end
      end
    end
  end

  // Send the four entries of each covariance word
  always @(posedge clk_core) begin
    if (!rst_n) begin
      cov_last_delay <= 3'd0;
      serial_active  <= 1'b0;
      serial_lane    <= 2'd0;
    end else begin
      cov_last_delay <= {cov_last_delay[1:0], cov_read && last_read};
      if (cov_valid) begin
        serial_active <= 1'b1;
        serial_lane   <= 2'd1;
      end else if (serial_active) begin
        serial_lane <= serial_lane + 2'd1;
        if (serial_lane == 2'd3) begin
          serial_active <= 1'b0;
        end
      end
    end
    if (cov_valid) begin
      serial_last <= cov_last_delay[2];
    end
  end

  // Register the result beat
  wire [1:0] tap_group = tap_returned[TAP_BITS-1:TAP_BITS-2];
  wire [1:0] cov_lane  = cov_valid ? 2'd0 : serial_lane;
  wire       cov_last  = cov_valid ? cov_last_delay[2] : serial_last;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sending && beat;
    end
    if (tap_beat) begin
      out_data <= return_data[64*tap_group +: 64];
      out_user <= tap_returned == {TAP_BITS{1'b0}};
      out_last <= 1'b0;
    end else begin
      out_data <= cov_data[64*cov_lane +: 64];
      out_user <= 1'b0;
      out_last <= cov_last && cov_lane == 2'd3;
    end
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

  // Check that taps and covariance words never meet, and the FIFO never overflows
  always @(posedge clk_core) begin
    if (rst_n && checks_armed) begin
      assert (!(tap_beat && serial_beat));
      assert (!(cov_valid && serial_active));
      assert (!(out_valid && outstanding == 6'd0));
    end
  end

endmodule
