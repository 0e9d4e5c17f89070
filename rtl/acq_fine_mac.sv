// ============================================================================
// acq_fine_mac.sv  Products and sums of one search offset
// ============================================================================

module acq_fine_mac (
    input  logic         clk,
    input  logic         clear,
    input  logic         pos_valid,
    input  logic         pos_first,
    input  logic         pos_last,
    input  logic [31:0]  rx_symbol,
    input  logic [31:0]  ref_symbol,
    output logic         snap_valid,
    output logic [351:0] snap
);

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------
    // Pair p = 2*i + j takes received polarization i and reference j. Its four
    // sums are, in this order: rI*aI, rQ*aQ, rQ*aI, rI*aQ. H and G of the pair
    // are formed from them once per offset.

    logic signed [7:0]  rx_i  [2];
    logic signed [7:0]  rx_q  [2];
    logic signed [7:0]  ref_i [2];
    logic signed [7:0]  ref_q [2];

    assign rx_i[0]  = rx_symbol[15:8];
    assign rx_q[0]  = rx_symbol[7:0];
    assign rx_i[1]  = rx_symbol[31:24];
    assign rx_q[1]  = rx_symbol[23:16];
    assign ref_i[0] = ref_symbol[15:8];
    assign ref_q[0] = ref_symbol[7:0];
    assign ref_i[1] = ref_symbol[31:24];
    assign ref_q[1] = ref_symbol[23:16];

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    logic signed [15:0] product [16];
    logic               product_valid;
    logic               product_first;
    logic               product_last;

    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 4; pair++) begin
            product[4*pair]     <= rx_i[pair/2] * ref_i[pair%2];
            product[4*pair + 1] <= rx_q[pair/2] * ref_q[pair%2];
            product[4*pair + 2] <= rx_q[pair/2] * ref_i[pair%2];
            product[4*pair + 3] <= rx_i[pair/2] * ref_q[pair%2];
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= pos_valid;
        end
        product_first <= pos_first;
        product_last  <= pos_last;
    end

    // ------------------------------------------------------------------------
    // Sums
    // ------------------------------------------------------------------------

    logic signed [21:0] sum      [16];
    logic signed [21:0] sum_next [16];
    logic signed [21:0] sum_snap [16];

    always_comb begin
        for (int n = 0; n < 16; n++) begin
            sum_next[n] = (product_first ? 22'sd0 : sum[n]) + 22'(product[n]);
        end
    end

    always_ff @(posedge clk) begin
        for (int n = 0; n < 16; n++) begin
            if (product_valid) begin
                sum[n] <= sum_next[n];
            end
            if (product_valid & product_last) begin
                sum_snap[n] <= sum_next[n];
            end
        end
    end

    for (genvar n = 0; n < 16; n++) begin : g_snap
        assign snap[22*n +: 22] = sum_snap[n];
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            snap_valid <= 1'b0;
        end else begin
            snap_valid <= product_valid & product_last;
        end
    end

endmodule
