// ============================================================================
// acq_sched.sv  Round-robin choice of the next frozen window
// ============================================================================

module acq_sched (
    input  logic       clk,
    input  logic       rst,
    input  logic       enable_div2,
    input  logic [7:0] frozen,
    input  logic       start_ready,
    output logic       start,
    output logic [2:0] start_sub
);

    // ------------------------------------------------------------------------
    // Choice
    // ------------------------------------------------------------------------
    // A window is served from its start until it is seen unfrozen, which
    // follows its release, a low enable or a reset. Clearing on the frozen bit
    // rather than on the release pulse keeps a window that the capture unit
    // has not yet unfrozen from being searched twice. The search after the one
    // for subcarrier j goes to the first waiting window after j.

    logic [7:0] served;
    logic [2:0] last;
    logic [7:0] waiting;
    logic       found;
    logic [2:0] choice;
    logic       launch;

    assign waiting = frozen & ~served;

    always_comb begin
        found  = 1'b0;
        choice = last;
        for (int step = 1; step <= 8; step++) begin
            if (~found & waiting[3'(last + step)]) begin
                found  = 1'b1;
                choice = 3'(last + step);
            end
        end
    end

    // start is held off for one cycle, until start_ready has seen it
    assign launch = enable_div2 & start_ready & ~start & found;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    // A low enable clears the order, so it starts again at subcarrier 0.

    always_ff @(posedge clk) begin
        if (rst | ~enable_div2) begin
            start     <= 1'b0;
            start_sub <= 3'd0;
            served    <= 8'd0;
            last      <= 3'd7;
        end else begin
            start  <= launch;
            served <= served & frozen;
            if (launch) begin
                start_sub      <= choice;
                last           <= choice;
                served[choice] <= 1'b1;
            end
        end
    end

endmodule
