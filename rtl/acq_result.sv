// ============================================================================
// acq_result.sv  Result port and landing in the APB registers
// ============================================================================

module acq_result (
    input  logic         clk,
    input  logic         rst,
    input  logic         result_valid,
    input  logic [159:0] result_data,
    input  logic [2:0]   result_sub,
    output logic         result_taken,
    input  logic [135:0] coarse,
    input  logic [7:0]   frozen,
    output logic         res_valid,
    output logic [159:0] res_data,
    input  logic         res_ready,
    output logic [159:0] held_result,
    output logic         land_req,
    input  logic         land_ack,
    output logic [7:0]   window_release
);

    // ------------------------------------------------------------------------
    // Acknowledge
    // ------------------------------------------------------------------------

    logic ack;

    acq_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_ack_sync (
        .clk (clk),
        .rst (rst),
        .d   (land_ack),
        .q   (ack)
    );

    // ------------------------------------------------------------------------
    // Result port
    // ------------------------------------------------------------------------
    // An accepted result stays in the port register, pending, until the
    // landing register is free. The port is therefore not held up by a landing
    // that is still running, and takes a new result once the pending one moves.

    logic [159:0] port_result;
    logic [2:0]   port_window;
    logic         port_keep;
    logic         pending;
    logic         take;
    logic         transfer;

    assign port_window = port_result[136:134];
    assign take        = result_valid & ~res_valid & ~pending;
    assign transfer    = res_valid & res_ready;
    assign res_data    = port_result;

    // COARSE is sampled at the edge at which res_valid rises
    always_ff @(posedge clk) begin
        if (take) begin
            port_result          <= result_data;
            port_result[153:137] <= coarse[17*result_sub +: 17];
        end
    end

    // ------------------------------------------------------------------------
    // Landing
    // ------------------------------------------------------------------------
    // The landing register has no reset, so a landing that the pclk side has
    // already seen completes across a reset. It changes only between two
    // handshakes, with the acknowledge seen low.

    logic [159:0] land_result;
    logic [2:0]   land_window;
    logic         land_keep;
    logic         land_wait;
    logic         move;

    assign land_window = land_result[136:134];
    assign move        = pending & ~land_req & ~land_wait & ~ack;
    assign held_result = land_result;

    always_ff @(posedge clk) begin
        if (move) begin
            land_result <= port_result;
        end
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    // A window is released only if it stayed frozen while its result was held.
    // A window released by a low enable may freeze again on new data before a
    // late landing, and must not be released by the old result.

    always_ff @(posedge clk) begin
        if (rst) begin
            result_taken   <= 1'b0;
            res_valid      <= 1'b0;
            pending        <= 1'b0;
            port_keep      <= 1'b0;
            land_req       <= 1'b0;
            land_wait      <= 1'b0;
            land_keep      <= 1'b0;
            window_release <= 8'd0;
        end else begin
            result_taken   <= take;
            window_release <= 8'd0;

            if (~frozen[port_window]) begin
                port_keep <= 1'b0;
            end

            if (~frozen[land_window]) begin
                land_keep <= 1'b0;
            end

            if (take) begin
                res_valid <= 1'b1;
                port_keep <= 1'b1;
            end

            if (transfer) begin
                res_valid <= 1'b0;
                pending   <= 1'b1;
            end

            if (move) begin
                pending   <= 1'b0;
                land_req  <= 1'b1;
                land_keep <= port_keep & frozen[port_window];
            end

            if (land_req & ack) begin
                land_req  <= 1'b0;
                land_wait <= 1'b1;
            end

            if (land_wait & ~ack) begin
                land_wait                   <= 1'b0;
                window_release[land_window] <= land_keep;
            end
        end
    end

endmodule
