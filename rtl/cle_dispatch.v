// Beat dispatch and framing
module cle_dispatch (
  input              clk_core,
  input              rst_n,
  input              clear,
  input              open_idle,
  input              open_run,
  input      [1:0]   cfg_symbols,
  input      [10:0]  samples_last,
  input              in_valid,
  input      [127:0] in_data,
  input              in_user,
  input              in_last,
  output             in_ready,
  input              bank_release,
  input              bank_release_index,
  output reg [1:0]   bank_full,
  output             start,
  output reg         input_done,
  output reg         frame_error,
  output reg [3:0]   smp_valid,
  output reg [8:0]   smp_addr,
  output reg [127:0] smp_data
);

  // Position of the next beat
  reg        filling;
  reg [1:0]  symbol;
  reg [10:0] sample;
  reg [1:0]  part;
  reg        fill_bank;

  assign in_ready = open_idle || (open_run && filling && !bank_full[fill_bank]);

  wire pop          = in_valid && in_ready;
  wire symbol_start = sample == 11'd0 && part == 2'd0;
  wire last_beat    = sample == samples_last && part == 2'd3;
  wire chunk_end    = part == 2'd3 && (sample[7:0] == 8'hff || sample == samples_last);

  assign start = pop && open_idle && in_user;

  // Take a beat as data, or discard it at a symbol start without tuser
  wire take = (start || (pop && filling && !(symbol_start && !in_user)));

  always @(posedge clk_core) begin
    if (!rst_n || clear) begin
      filling    <= 1'b0;
      input_done <= 1'b0;
      symbol     <= 2'd0;
      sample     <= 11'd0;
      part       <= 2'd0;
      fill_bank  <= 1'b0;
    end else begin
      if (start) begin
        filling    <= 1'b1;
        input_done <= 1'b0;
        symbol     <= 2'd0;
      end
      if (take) begin
        part <= part + 2'd1;
        if (part == 2'd3) begin
          sample <= last_beat ? 11'd0 : sample + 11'd1;
        end
        if (chunk_end) begin
          fill_bank <= !fill_bank;
        end
        if (last_beat) begin
          symbol <= symbol + 2'd1;
        end

        // End the input, and restart the banks at 0 for the next occasion
        if (last_beat && symbol == cfg_symbols) begin
          filling    <= 1'b0;
          input_done <= 1'b1;
          fill_bank  <= 1'b0;
        end
      end
    end
  end

  // Mark the banks holding unprocessed samples
  always @(posedge clk_core) begin
    if (!rst_n || clear) begin
      bank_full <= 2'b00;
    end else begin
      if (take && chunk_end) begin
        bank_full[fill_bank] <= 1'b1;
      end
      if (bank_release) begin
        bank_full[bank_release_index] <= 1'b0;
      end
    end
  end

  // Flag malformed beats
  always @(posedge clk_core) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= (pop && open_idle && !in_user) ||
                     (pop && filling && symbol_start && !in_user) ||
                     (take && in_user && !symbol_start) ||
                     (take && in_last != last_beat);
    end
  end

  // Write the beat to its partition's chunk buffer
  always @(posedge clk_core) begin
    if (!rst_n) begin
      smp_valid <= 4'd0;
    end else begin
      smp_valid <= take ? 4'b0001 << part : 4'd0;
    end
    smp_addr <= {fill_bank, sample[7:0]};
    smp_data <= in_data;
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

  // Check that a full bank is never written
  always @(posedge clk_core) begin
    if (rst_n && checks_armed && !clear) begin
      assert (!(take && bank_full[fill_bank]));
      assert (!(bank_release && take && chunk_end && bank_release_index == fill_bank));
    end
  end

endmodule
