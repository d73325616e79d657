// Register ring monitor
`timescale 1ns/1ps
module cle_ring_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  int          in_id,
  input  logic        out_valid,
  input  logic [15:0] out_data,
  output logic        result_valid,
  output int          result_id,
  output logic [2:0]  result_status,
  output logic [15:0] result_data,
  output logic        result_lost,
  output int          errors,
  output longint      words_checked
);

  localparam longint DELAY = 8;
  localparam longint DEPTH = 32;
  localparam logic [2:0] ST_NONE_CODE = 3'd0;
  localparam logic [2:0] ST_DONE_CODE = 3'd1;

  // Input history, one entry an edge
  logic        hist_valid [DEPTH];
  logic [15:0] hist_data  [DEPTH];
  int          hist_id    [DEPTH];
  int          hist_pos   [DEPTH];
  logic        hist_rst_n [DEPTH];

  longint      edge_count;
  logic        armed;
  logic        last_accepted;
  int          last_pos;

  // Frame for node 1 being returned
  logic [2:0]  frame_status;
  logic [15:0] frame_rdata;
  logic        frame_lost;

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      hist_valid[i] = 1'b0;
      hist_data[i] = 16'd0;
      hist_id[i] = 0;
      hist_pos[i] = 0;
      hist_rst_n[i] = 1'b0;
    end
    edge_count = 0;
    armed = 1'b0;
    last_accepted = 1'b0;
    last_pos = 0;
    errors = 0;
    words_checked = 0;
    result_valid = 1'b0;
    result_id = 0;
    result_status = ST_NONE_CODE;
    result_data = 16'd0;
    result_lost = 1'b0;
    frame_status = 3'd0;
    frame_rdata = 16'd0;
    frame_lost = 1'b0;
  end

  function automatic int slot(input longint edge_number);
    return int'(edge_number % DEPTH);
  endfunction

  task automatic report(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("%t ERROR ring monitor: %s", $realtime, message);
  endtask

  // Check that the outputs change only after a rising edge of the clock
  always @(out_valid or out_data) begin
    if (armed && clk === 1'b0)
      report("ring_out_valid or ring_out_data changed while ring_clk was low");
  end

  always @(posedge clk) begin
    logic        accepted;
    logic        expect_valid;
    longint      source;
    longint      pos;
    int          header;
    logic        complete;
    logic        node1;
    logic [15:0] head_word;

    edge_count = edge_count + 1;
    result_valid <= 1'b0;

    // Record the word entering at this edge
    accepted = in_valid && rst_n;
    hist_valid[slot(edge_count)] = accepted;
    hist_data[slot(edge_count)] = in_data;
    hist_id[slot(edge_count)] = in_id;
    hist_rst_n[slot(edge_count)] = rst_n;
    if (accepted)
      hist_pos[slot(edge_count)] = last_accepted ? (last_pos + 1) % 3 : 0;
    else
      hist_pos[slot(edge_count)] = 0;
    last_accepted = accepted;
    last_pos = hist_pos[slot(edge_count)];

    // Check the word leaving at this edge
    source = edge_count - DELAY;
    if (armed) begin
      expect_valid = source > 0 ? hist_valid[slot(source)] : 1'b0;
      for (longint e = source + 1; e < edge_count; e++)
        expect_valid = expect_valid && e > 0 && hist_rst_n[slot(e)];

      if (out_valid !== expect_valid) begin
        report($sformatf("ring_out_valid = %b, expected %b for the word that entered %0d cycles earlier",
                         out_valid, expect_valid, DELAY));
      end

      // Find the frame of an accepted word
      if (source > 0 && hist_valid[slot(source)]) begin
        pos = hist_pos[slot(source)];
        header = slot(source - pos);
        complete = 1'b1;
        for (longint k = 0; k < 3; k++) begin
          complete = complete && hist_valid[slot(source - pos + k)]
                     && hist_pos[slot(source - pos + k)] == k;
        end
        head_word = hist_data[header];
        node1 = complete && head_word[11:8] == 4'd1;

        if (expect_valid && out_valid === 1'b1) begin
          words_checked = words_checked + 1;
          if (!node1) begin
            if (out_data !== hist_data[slot(source)])
              report($sformatf("word %0d of a frame for node %0d changed from %04h to %04h",
                               pos, head_word[11:8], hist_data[slot(source)], out_data));
          end else begin
            case (pos)
              0: begin
                if (out_data[15] !== head_word[15] || out_data[11:0] !== head_word[11:0])
                  report($sformatf("header %04h left as %04h", head_word, out_data));
                if (out_data[14:12] == ST_NONE_CODE)
                  report($sformatf("header %04h left with STATUS 0", head_word));
                frame_status = out_data[14:12];
              end
              1: begin
                if (out_data !== hist_data[slot(source)])
                  report($sformatf("address word %04h left as %04h", hist_data[slot(source)], out_data));
              end
              default: begin
                frame_rdata = out_data;
                if ((head_word[15] || frame_status != ST_DONE_CODE) && out_data !== hist_data[slot(source)])
                  report($sformatf("data word %04h of a %s frame with STATUS %0d left as %04h",
                                   hist_data[slot(source)], head_word[15] ? "write" : "read",
                                   frame_status, out_data));
              end
            endcase
          end
        end

        // Return the outcome of a frame for node 1
        if (node1) begin
          if (pos == 0)
            frame_lost = 1'b0;
          if (!(expect_valid && out_valid === 1'b1))
            frame_lost = 1'b1;
          if (pos == 2) begin
            result_valid <= 1'b1;
            result_id <= hist_id[header];
            result_status <= frame_status;
            result_data <= frame_rdata;
            result_lost <= frame_lost;
          end
        end
      end
    end

    // Judge nothing before the first reset has acted
    if (rst_n === 1'b0)
      armed = 1'b1;
  end

endmodule
