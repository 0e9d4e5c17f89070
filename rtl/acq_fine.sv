// ============================================================================
// acq_fine.sv  Fine correlator of a frozen window
// ============================================================================

module acq_fine (
    input  logic          clk,
    input  logic          rst,
    input  logic          ctrl_enable,
    output logic          enable_div2,
    output logic          busy_div2,
    input  logic          start,
    input  logic [2:0]    start_sub,
    output logic          start_ready,
    input  logic [7:0]    frozen,
    input  logic [47:0]   det_addr,
    input  logic [71:0]   det_pos,
    output logic          rd_req,
    output logic [2:0]    rd_sub,
    output logic [5:0]    rd_addr,
    input  logic [255:0]  rd_data,
    input  logic [1023:0] ref_words,
    output logic          result_valid,
    output logic [159:0]  result_data,
    output logic [2:0]    result_sub,
    input  logic          result_taken
);

    // ------------------------------------------------------------------------
    // Enable
    // ------------------------------------------------------------------------

    acq_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_enable_sync (
        .clk (clk),
        .rst (rst),
        .d   (ctrl_enable),
        .q   (enable_div2)
    );

    // ------------------------------------------------------------------------
    // Search control
    // ------------------------------------------------------------------------
    // A search, or a result not yet taken, is abandoned when the enable falls
    // or when its window is no longer frozen. The window can only be released
    // under it by the enable or a reset, and its words may then be rewritten.

    logic        running;
    logic        setup;
    logic        accept;
    logic        abandon;
    logic        clear;
    logic        search_done;
    logic [8:0]  window_pos;
    logic [5:0]  window_addr;
    logic [5:0]  newest;

    assign start_ready = enable_div2 & ~running & ~result_valid;
    assign accept      = start & start_ready;
    assign abandon     = (running | result_valid) & (~enable_div2 | ~frozen[rd_sub]);
    assign clear       = rst | abandon;

    always_ff @(posedge clk) begin
        if (clear) begin
            running      <= 1'b0;
            setup        <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            setup <= accept;
            if (accept) begin
                running <= 1'b1;
            end
            if (search_done) begin
                running      <= 1'b0;
                result_valid <= 1'b1;
            end
            if (result_taken) begin
                result_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rd_sub    <= 3'd0;
            busy_div2 <= 1'b0;
        end else begin
            busy_div2 <= enable_div2 | running;
            if (accept) begin
                rd_sub <= start_sub;
            end
        end
    end

    // window of the chosen subcarrier, static while it is frozen
    always_ff @(posedge clk) begin
        if (accept) begin
            window_pos  <= det_pos[9*start_sub +: 9];
            window_addr <= det_addr[6*start_sub +: 6];
        end
        if (setup) begin
            newest <= 6'(window_pos - 9'd63);
        end
    end

    // ------------------------------------------------------------------------
    // Data path
    // ------------------------------------------------------------------------

    logic         pos_valid;
    logic         pos_first;
    logic         pos_last;
    logic [31:0]  rx_symbol;
    logic [31:0]  ref_symbol;
    logic         snap_valid;
    logic [351:0] snap;
    logic [127:0] matrix;
    logic [3:0]   offset;
    logic         conj;
    logic         swap;

    acq_fine_fetch u_fetch (
        .clk        (clk),
        .clear      (clear),
        .init       (setup),
        .det_pos    (window_pos),
        .det_addr   (window_addr),
        .rd_req     (rd_req),
        .rd_addr    (rd_addr),
        .rd_data    (rd_data),
        .ref_words  (ref_words),
        .pos_valid  (pos_valid),
        .pos_first  (pos_first),
        .pos_last   (pos_last),
        .rx_symbol  (rx_symbol),
        .ref_symbol (ref_symbol)
    );

    acq_fine_mac u_mac (
        .clk        (clk),
        .clear      (clear),
        .pos_valid  (pos_valid),
        .pos_first  (pos_first),
        .pos_last   (pos_last),
        .rx_symbol  (rx_symbol),
        .ref_symbol (ref_symbol),
        .snap_valid (snap_valid),
        .snap       (snap)
    );

    acq_fine_select u_select (
        .clk        (clk),
        .clear      (clear),
        .init       (setup),
        .snap_valid (snap_valid),
        .snap       (snap),
        .done       (search_done),
        .matrix     (matrix),
        .offset     (offset),
        .conj       (conj),
        .swap       (swap)
    );

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    // COARSE is left at zero and filled in by the result port. FINE is the
    // offset index less 8.

    assign result_sub  = rd_sub;
    assign result_data = {newest, 17'd0, rd_sub, swap, conj, ~offset[3], offset[2:0], matrix};

endmodule
