// AXI4-Stream protocol checker
`timescale 1ns/1ps
module cle_axis_checker #(
  parameter int    WIDTH = 64,
  parameter string NAME = "m_axis"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tvalid,
  input  logic             tready,
  input  logic [WIDTH-1:0] tdata,
  input  logic             tuser,
  input  logic             tlast,
  output int               errors,
  output longint           beats
);

  logic             armed;
  logic             last_rst_n;
  logic             held;
  logic [WIDTH-1:0] held_data;
  logic             held_user;
  logic             held_last;

  initial begin
    armed = 1'b0;
    last_rst_n = 1'b0;
    held = 1'b0;
    held_data = '0;
    held_user = 1'b0;
    held_last = 1'b0;
    errors = 0;
    beats = 0;
  end

  task automatic report(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("%t ERROR %s protocol: %s", $realtime, NAME, message);
  endtask

  // Check that the outputs change only after a rising edge of their clock
  always @(tvalid or tuser or tlast or tdata) begin
    if (armed && clk === 1'b0)
      report("outputs changed while the clock was low");
  end

  always @(posedge clk) begin
    if (armed) begin
      // Check that a reset cleared tvalid
      if (!last_rst_n && tvalid !== 1'b0)
        report("tvalid high after a reset was sampled");

      // Check that an offered beat holds until accepted
      if (held) begin
        if (tvalid !== 1'b1)
          report("tvalid fell before tready");
        else if (tdata !== held_data || tuser !== held_user || tlast !== held_last)
          report($sformatf("beat changed before tready: %h/%b/%b became %h/%b/%b",
                           held_data, held_user, held_last, tdata, tuser, tlast));
      end
      if (tvalid === 1'b1 && tready === 1'b1 && rst_n === 1'b1)
        beats = beats + 1;
    end

    // Remember an offered beat
    held = armed && rst_n === 1'b1 && tvalid === 1'b1 && tready !== 1'b1;
    held_data = tdata;
    held_user = tuser;
    held_last = tlast;
    last_rst_n = rst_n;
    if (rst_n === 1'b0)
      armed = 1'b1;
  end

endmodule
