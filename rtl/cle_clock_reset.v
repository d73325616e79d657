// Clocks and resets
module cle_clock_reset (
    input  wire       pll_clk,
    input  wire       pll_lock,
    input  wire       scan_clk,
    input  wire       scan_mode,
    input  wire       s_axis_aclk,
    input  wire       m_axis_aclk,
    input  wire       ring_clk,
    input  wire       core_rst_n,
    input  wire       s_axis_aresetn,
    input  wire       m_axis_aresetn,
    output wire       clk_core,
    output wire       s_clk,
    output wire       m_clk,
    output wire       r_clk,
    output wire       core_reset_n,
    output wire       engine_rst_n,
    output wire [3:0] part_rst_n,
    output reg        s_reset_n,
    output wire       s_core_up,
    output reg        m_reset_n,
    output wire       m_core_up,
    output wire       r_core_up,
    output wire       r_pll_reset_n
);

    wire core_arst_n;
    wire core_sync_n;
    wire s_core_sync_n;
    wire m_core_sync_n;
    wire r_core_sync_n;
    wire r_core_arst_n;
    wire m_core_arst_n;

    // Clock selection for scan
    cle_clock_mux u_core_clock_mux (
        .clk_a(pll_clk),
        .clk_b(scan_clk),
        .sel(scan_mode),
        .clk_out(clk_core)
    );

    cle_clock_mux u_s_clock_mux (
        .clk_a(s_axis_aclk),
        .clk_b(scan_clk),
        .sel(scan_mode),
        .clk_out(s_clk)
    );

    cle_clock_mux u_m_clock_mux (
        .clk_a(m_axis_aclk),
        .clk_b(scan_clk),
        .sel(scan_mode),
        .clk_out(m_clk)
    );

    cle_clock_mux u_ring_clock_mux (
        .clk_a(ring_clk),
        .clk_b(scan_clk),
        .sel(scan_mode),
        .clk_out(r_clk)
    );

    // Core reset source
    assign core_arst_n = core_rst_n & (pll_lock | scan_mode);

    cle_reset_sync u_core_reset_sync (
        .clk(clk_core),
        .arst_n(core_arst_n),
        .rst_n(core_sync_n)
    );

    // Core reset tree
    // Every stage asserts at once, so no unit runs unreset while the release
    // travels to it, and releases on clk_core.
    cle_reset_sync u_core_tree (
        .clk(clk_core),
        .arst_n(core_sync_n),
        .rst_n(core_reset_n)
    );

    cle_reset_sync u_engine_reset (
        .clk(clk_core),
        .arst_n(core_reset_n),
        .rst_n(engine_rst_n)
    );

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_part_reset
            cle_reset_sync u_part_reset (
                .clk(clk_core),
                .arst_n(core_reset_n),
                .rst_n(part_rst_n[part])
            );
        end
    endgenerate

    // Core reset seen from the AXI sides. The m side is stopped at once by the
    // core reset source, so that no further result beat is loaded. The s side
    // sees only the synchronizer output, because a direct term would make a
    // port-to-port path from core_rst_n to s_axis_tready, and beats taken in
    // the meantime are dropped by the FIFO hand-over. The hand-over then keeps
    // each side stopped until the core side has come back.
    cle_sync u_s_core_sync (
        .clk(s_clk),
        .d(core_sync_n),
        .q(s_core_sync_n)
    );

    cle_sync u_m_core_sync (
        .clk(m_clk),
        .d(core_sync_n),
        .q(m_core_sync_n)
    );

    // The m side takes the core reset source through a reset synchronizer, so
    // that it still stops at once but releases on its own clock.
    cle_reset_sync u_m_core_reset (
        .clk(m_clk),
        .arst_n(core_arst_n),
        .rst_n(m_core_arst_n)
    );

    assign s_core_up = s_core_sync_n;
    assign m_core_up = m_core_sync_n & m_core_arst_n;

    // Core state seen from the ring
    // The core synchronizer holds its last value while clk_core is stopped, so
    // the ring also takes the core reset source through a reset synchronizer
    // of its own, which clears on the running ring clock.
    cle_sync u_ring_core_sync (
        .clk(r_clk),
        .d(core_sync_n),
        .q(r_core_sync_n)
    );

    cle_reset_sync u_ring_core_reset (
        .clk(r_clk),
        .arst_n(core_arst_n),
        .rst_n(r_core_arst_n)
    );

    assign r_core_up = r_core_sync_n & r_core_arst_n;

    // PLL register reset from core_rst_n alone
    cle_reset_sync u_pll_reset_sync (
        .clk(r_clk),
        .arst_n(core_rst_n),
        .rst_n(r_pll_reset_n)
    );

    // Port resets for the FIFO hand-over
    always @(posedge s_clk) begin
        s_reset_n <= s_axis_aresetn;
    end

    always @(posedge m_clk) begin
        m_reset_n <= m_axis_aresetn;
    end

endmodule
