// Ring node reference for the ECO 2 cones
module ring_reference #(
    parameter PATCHED = 1,
    parameter [15:0] MULT_LOW = 15'h0300,
    parameter [15:0] MULT_HIGH = 15'h0B80
) (
    input wire n__007396_, n__007397_, n__007398_, n__007399_, n__007400_, n__007401_, n__007402_, n__007403_,
    input wire n__007404_, n__007405_, n__007406_, n__007407_, n__007408_, n__007409_, n__007410_, n__007411_,
    input wire n__007688_, n__007689_, n__007690_, n__007691_, n__007692_, n__007693_, n__007694_,
    input wire n__007695_, n__007696_, n__007697_, n__007698_, n__007699_, n__007700_, n__007701_, n__007702_,
    input wire n__014594_, n__014595_, n__014596_, n__014597_, n__014600_, n__014601_,
    input wire n__014615_, n__014616_, n__014617_, n__014642_, n__014643_,
    input wire n__014869_, n__014870_, n__014871_, n__014872_, n__014873_, n__014881_, n__014884_,
    input wire n_ring_in_valid, n_ring_rst_n,
    input wire n_ring_in_data_0_, n_ring_in_data_1_, n_ring_in_data_2_, n_ring_in_data_3_,
    input wire n_ring_in_data_4_, n_ring_in_data_5_, n_ring_in_data_6_, n_ring_in_data_7_,
    input wire n_ring_in_data_8_, n_ring_in_data_9_, n_ring_in_data_10_, n_ring_in_data_11_,
    input wire n_ring_in_data_12_, n_ring_in_data_13_, n_ring_in_data_14_, n_ring_in_data_15_,
    input wire busy_seen, lock_seen,
    output wire [6:0] mult_int_d,
    output wire [7:0] mult_frac_d,
    output wire status2_d,
    output wire version8_d,
    output wire mult_write_ok,
    output wire mult_out_of_range
);

    // Invert the QN leaves
    // Every ring register is an SDFH flop that offers only QN, so a register's
    // value is its leaf inverted.
    wire [15:0] address = ~{n__007411_, n__007410_, n__007409_, n__007408_, n__007407_, n__007406_, n__007405_, n__007404_,
                            n__007403_, n__007402_, n__007401_, n__007400_, n__007399_, n__007398_, n__007397_, n__007396_};
    wire [6:0]  pll_mult_int = ~{n__007694_, n__007693_, n__007692_, n__007691_, n__007690_, n__007689_, n__007688_};
    wire [7:0]  pll_mult_frac = ~{n__007702_, n__007701_, n__007700_, n__007699_, n__007698_, n__007697_, n__007696_, n__007695_};
    wire [3:0]  header_node = ~{n__014597_, n__014596_, n__014595_, n__014594_};
    wire        header_status2 = ~n__014600_;
    wire        is_write = ~n__014601_;
    wire [2:0]  spacing = ~{n__014617_, n__014616_, n__014615_};
    wire [1:0]  word_count = ~{n__014643_, n__014642_};
    wire        ack_seen = ~n__014869_;
    wire        acc_req = ~n__014870_;
    wire        core_up_delayed = ~n__014871_;
    wire        core_up = ~n__014873_ & ~n__014872_;
    wire        pll_en = ~n__014881_;
    wire        pll_reset_n = ~n__014884_;
    wire        reset_n = n_ring_rst_n;
    wire [15:0] value = {n_ring_in_data_15_, n_ring_in_data_14_, n_ring_in_data_13_, n_ring_in_data_12_,
                         n_ring_in_data_11_, n_ring_in_data_10_, n_ring_in_data_9_, n_ring_in_data_8_,
                         n_ring_in_data_7_, n_ring_in_data_6_, n_ring_in_data_5_, n_ring_in_data_4_,
                         n_ring_in_data_3_, n_ring_in_data_2_, n_ring_in_data_1_, n_ring_in_data_0_};

    // Frame decode, as in the ring node
    wire core_ready = core_up & core_up_delayed;
    wire link_idle = ~acc_req & ~ack_seen & (spacing == 3'd0);
    wire frame_end = reset_n & n_ring_in_valid & (word_count == 2'd2);
    wire served = frame_end & (header_node == 4'd1);
    wire at_version = (address == 16'h0000);
    wire at_pll_ctrl = (address == 16'h0001);
    wire at_pll_mult = (address == 16'h0002);
    wire at_pll_status = (address == 16'h0003);
    wire at_ctrl = (address == 16'h0010);
    wire at_occasion = (address == 16'h0011);
    wire at_status = (address == 16'h0012);
    wire at_clear = (address == 16'h0013);
    wire at_records = (address == 16'h0014);
    wire at_hyp = (address[15:3] == 13'h0004);
    wire at_store = (address[15:13] == 3'b001);
    wire row_last = (address[2:0] == 3'd7);
    wire core_register = at_ctrl | at_occasion | at_hyp | (at_status & ~is_write) | (at_clear & is_write) |
        (at_records & ~is_write);
    wire core_row = at_store & is_write & row_last;
    wire row_part = at_store & is_write & ~row_last;
    wire needs_core = core_register | core_row;

    wire [14:0] mult_requested = {value[6:0], value[15:8]};
    wire mult_in_range = PATCHED ? (mult_requested >= MULT_LOW) & (mult_requested <= MULT_HIGH) : 1'b1;
    wire [15:0] version = PATCHED ? 16'h0302 : 16'h0202;

    reg [2:0] local_status;
    reg local_read;
    reg [15:0] local_data;

    always @(*) begin
        local_status = 3'd5;
        local_read = 1'b0;
        local_data = 16'd0;
        if (at_version & ~is_write) begin
            local_status = 3'd1;
            local_read = 1'b1;
            local_data = version;
        end else if (at_pll_ctrl) begin
            local_status = 3'd1;
            local_read = ~is_write;
            local_data = {15'd0, pll_en};
        end else if (at_pll_mult) begin
            if (is_write & pll_en) local_status = 3'd4;
            else if (is_write & ~mult_in_range) local_status = 3'd5;
            else local_status = 3'd1;
            local_read = ~is_write;
            local_data = {pll_mult_frac, 1'b0, pll_mult_int};
        end else if (at_pll_status & ~is_write) begin
            local_status = 3'd1;
            local_read = 1'b1;
            local_data = {14'd0, core_ready, lock_seen};
        end else if (row_part) begin
            if (!core_ready) local_status = 3'd3;
            else if (busy_seen) local_status = 3'd2;
            else local_status = 3'd1;
        end else if (needs_core) begin
            if (!core_ready) local_status = 3'd3;
            else local_status = 3'd7;
        end
    end

    wire start = served & needs_core & core_ready & link_idle;
    wire answer_now = served & ~start;
    wire fill_now = answer_now & local_read;

    // Register inputs that the ECO changes
    assign status2_d = answer_now ? local_status[2] : header_status2;
    assign version8_d = fill_now ? local_data[8] : value[8];

    wire mult_load = served & is_write & at_pll_mult & ~pll_en & mult_in_range;
    wire [14:0] mult_next = !pll_reset_n ? (!pll_en ? {8'h80, 7'd11} : {pll_mult_frac, pll_mult_int})
                          : mult_load ? {value[15:8], value[6:0]} : {pll_mult_frac, pll_mult_int};
    assign mult_int_d = mult_next[6:0];
    assign mult_frac_d = mult_next[14:7];

    // Spare network outputs
    assign mult_write_ok = at_pll_mult & mult_in_range;
    assign mult_out_of_range = ~mult_in_range;

endmodule
