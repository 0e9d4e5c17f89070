// ============================================================================
// acq_fine_fetch.sv  Window reads and search position sequence
// ============================================================================

module acq_fine_fetch (
    input  logic          clk,
    input  logic          clear,
    input  logic          init,
    input  logic [8:0]    det_pos,
    input  logic [5:0]    det_addr,
    output logic          rd_req,
    output logic [5:0]    rd_addr,
    input  logic [255:0]  rd_data,
    input  logic [1023:0] ref_words,
    output logic          pos_valid,
    output logic          pos_first,
    output logic          pos_last,
    output logic [31:0]   rx_symbol,
    output logic [31:0]   ref_symbol
);

    // ------------------------------------------------------------------------
    // Window indexing
    // ------------------------------------------------------------------------
    // Symbol index q counts from the first symbol of the oldest window word,
    // which is W - 504 with W = c + det_pos. Offset -8, position 0 is symbol
    // c - 8, so q = 496 - det_pos there. The oldest word is at det_addr + 1.

    logic [8:0]   first_symbol;

    assign first_symbol = 9'd496 - det_pos;

    // ------------------------------------------------------------------------
    // Read sequence
    // ------------------------------------------------------------------------

    logic         fetch_active;
    logic [3:0]   fetch_offset;
    logic [8:0]   fetch_base;
    logic [5:0]   fetch_word;
    logic [5:0]   fetch_end;
    logic [8:0]   fetch_next_base;
    logic         fetch_offset_end;
    logic         read_issue;
    logic         read_wait;

    assign fetch_end        = fetch_base[8:3] + 6'd7 + 6'(fetch_base[2:0] != 3'd0);
    assign fetch_next_base  = fetch_base + 9'd1;
    assign fetch_offset_end = fetch_word == fetch_end;

    // ------------------------------------------------------------------------
    // Word buffers
    // ------------------------------------------------------------------------
    // The capture register takes rd_data every cycle with no logic in front,
    // because the path from the clk_dsp read register has half a cycle. A
    // request is issued only when the capture register is empty or hands its
    // word on in that cycle, so a word is never overwritten before it moves.

    logic [255:0] capture_word;
    logic [255:0] next_word;
    logic [255:0] current_word;
    logic         capture_full;
    logic         next_valid;
    logic         current_valid;
    logic         current_take;
    logic         current_load;
    logic         next_load;

    // ------------------------------------------------------------------------
    // Position sequence
    // ------------------------------------------------------------------------

    logic         pos_active;
    logic [3:0]   pos_offset;
    logic [5:0]   pos_index;
    logic [2:0]   pos_symbol;
    logic         issue;
    logic         word_end;

    assign issue        = pos_active & current_valid;
    assign word_end     = (pos_symbol == 3'd7) | (pos_index == 6'd63);
    assign current_take = ~current_valid | (issue & word_end);
    assign current_load = current_take & next_valid;
    assign next_load    = capture_full & (~next_valid | current_load);
    assign read_issue   = fetch_active & ~rd_req & ~read_wait & (~capture_full | next_load);

    // ------------------------------------------------------------------------
    // Control state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (clear) begin
            fetch_active  <= 1'b0;
            rd_req        <= 1'b0;
            rd_addr       <= 6'd0;
            read_wait     <= 1'b0;
            capture_full  <= 1'b0;
            next_valid    <= 1'b0;
            current_valid <= 1'b0;
            pos_active    <= 1'b0;
            pos_valid     <= 1'b0;
        end else if (init) begin
            fetch_active  <= 1'b1;
            rd_req        <= 1'b0;
            read_wait     <= 1'b0;
            fetch_offset  <= 4'd0;
            fetch_base    <= first_symbol;
            fetch_word    <= first_symbol[8:3];
            capture_full  <= 1'b0;
            next_valid    <= 1'b0;
            current_valid <= 1'b0;
            pos_active    <= 1'b1;
            pos_offset    <= 4'd0;
            pos_index     <= 6'd0;
            pos_symbol    <= first_symbol[2:0];
            pos_valid     <= 1'b0;
        end else begin
            rd_req        <= read_issue;
            read_wait     <= rd_req;
            capture_full  <= read_wait | (capture_full & ~next_load);
            next_valid    <= next_load | (next_valid & ~current_load);
            pos_valid     <= issue;

            if (current_take) begin
                current_valid <= next_valid;
            end

            // next read address
            if (read_issue) begin
                rd_addr <= det_addr + 6'd1 + fetch_word;
                if (fetch_offset_end) begin
                    fetch_active <= fetch_offset != 4'd15;
                    fetch_offset <= fetch_offset + 4'd1;
                    fetch_base   <= fetch_next_base;
                    fetch_word   <= fetch_next_base[8:3];
                end else begin
                    fetch_word   <= fetch_word + 6'd1;
                end
            end

            // next position; the next offset starts 62 symbols back, +2 modulo 8
            if (issue) begin
                pos_index <= pos_index + 6'd1;
                if (pos_index == 6'd63) begin
                    pos_active <= pos_offset != 4'd15;
                    pos_offset <= pos_offset + 4'd1;
                    pos_symbol <= pos_symbol + 3'd2;
                end else begin
                    pos_symbol <= pos_symbol + 3'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Data path
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        capture_word <= rd_data;

        if (next_load) begin
            next_word <= capture_word;
        end

        if (current_load) begin
            current_word <= next_word;
        end

        if (issue) begin
            rx_symbol  <= current_word[32*pos_symbol +: 32];
            ref_symbol <= ref_words[32*pos_index[4:0] +: 32];
            pos_first  <= pos_index == 6'd0;
            pos_last   <= pos_index == 6'd63;
        end
    end

endmodule
