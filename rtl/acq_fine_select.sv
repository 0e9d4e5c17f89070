// ============================================================================
// acq_fine_select.sv  Offset energies and choice of the best offset
// ============================================================================

module acq_fine_select (
    input  logic         clk,
    input  logic         clear,
    input  logic         init,
    input  logic         snap_valid,
    input  logic [351:0] snap,
    output logic         done,
    output logic [127:0] matrix,
    output logic [3:0]   offset,
    output logic         conj,
    output logic         swap
);

    // ------------------------------------------------------------------------
    // Offset schedule
    // ------------------------------------------------------------------------
    // Each snapshot is reduced in 33 cycles, well inside the 64 position cycles
    // of the next offset. Counts 0 to 15 form the 16 entries for the energy,
    // 19 to 21 compare, and 24 to 31 form the chosen matrix again when the
    // offset is the best so far.

    logic        reduce_active;
    logic [5:0]  reduce_count;
    logic [3:0]  reduce_offset;
    logic        better;
    logic        pass_energy;
    logic        pass_matrix;

    assign pass_energy = reduce_active & (reduce_count[5:4] == 2'd0);
    assign pass_matrix = reduce_active & better & (reduce_count[5:3] == 3'd3);

    // ------------------------------------------------------------------------
    // Entry forming
    // ------------------------------------------------------------------------
    // Slot s = 2*pair + part holds the sums (A, B) = (rI*aI, rQ*aQ) for part 0
    // and (rQ*aI, rI*aQ) for part 1. A + B is H real and G imaginary, A - B is
    // G real and H imaginary.

    logic [2:0]         slot;
    logic               minus;
    logic signed [22:0] sum_a;
    logic signed [22:0] sum_b;
    logic signed [22:0] combined;
    logic signed [16:0] shifted;
    logic signed [15:0] entry;

    assign slot     = pass_matrix ? (reduce_count[2:0] ^ 3'd1) : reduce_count[3:1];
    assign minus    = pass_matrix ? (conj ^ slot[0]) : reduce_count[0];
    assign sum_a    = 23'($signed(snap[44*slot +: 22]));
    assign sum_b    = 23'($signed(snap[44*slot + 22 +: 22]));
    assign combined = minus ? (sum_a - sum_b) : (sum_a + sum_b);

    // shift right by 6, saturate to 16 bits
    assign shifted = 17'(combined >>> 6);
    assign entry   = (shifted[16] != shifted[15]) ? {shifted[16], {15{~shifted[16]}}} : shifted[15:0];

    logic signed [15:0] form_entry;
    logic [1:0]         form_kind;
    logic               form_energy;
    logic               form_matrix;

    always_ff @(posedge clk) begin
        if (pass_energy | pass_matrix) begin
            form_entry <= entry;
            form_kind  <= {minus ^ slot[0], slot[2] ^ slot[1]};
        end
    end

    // ------------------------------------------------------------------------
    // Squares
    // ------------------------------------------------------------------------
    // The 16-bit square is split into byte products so that each stage holds
    // one 8x8 multiply or one three-input add.

    logic signed [7:0]  entry_high;
    logic [7:0]         entry_low;
    logic signed [15:0] high_square;
    logic signed [16:0] mixed_product;
    logic [15:0]        low_square;
    logic [1:0]         part_kind;
    logic               part_valid;
    logic [30:0]        square_sum;
    logic [30:0]        square;
    logic [1:0]         square_kind;
    logic               square_valid;

    assign entry_high = form_entry[15:8];
    assign entry_low  = form_entry[7:0];
    assign square_sum = 31'({high_square, 16'd0} + {{6{mixed_product[16]}}, mixed_product, 9'd0} + {16'd0, low_square});

    always_ff @(posedge clk) begin
        high_square   <= entry_high * entry_high;
        mixed_product <= entry_high * $signed({1'b0, entry_low});
        low_square    <= entry_low * entry_low;
        part_kind     <= form_kind;
        square        <= square_sum;
        square_kind   <= part_kind;
    end

    // ------------------------------------------------------------------------
    // Energies
    // ------------------------------------------------------------------------
    // Kind 0 is H diagonal, 1 H cross, 2 G diagonal, 3 G cross.

    logic [32:0] energy [4];
    logic [33:0] energy_h;
    logic [33:0] energy_g;
    logic        swap_h;
    logic        swap_g;
    logic [34:0] total;
    logic        total_conj;
    logic        total_swap;
    logic [34:0] best_energy;

    always_ff @(posedge clk) begin
        for (int kind = 0; kind < 4; kind++) begin
            if (snap_valid) begin
                energy[kind] <= 33'd0;
            end else if (square_valid & (square_kind == 2'(kind))) begin
                energy[kind] <= energy[kind] + 33'(square);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reduce_active & (reduce_count == 6'd19)) begin
            energy_h <= 34'(energy[0]) + 34'(energy[1]);
            energy_g <= 34'(energy[2]) + 34'(energy[3]);
            swap_h   <= energy[1] > energy[0];
            swap_g   <= energy[3] > energy[2];
        end

        if (reduce_active & (reduce_count == 6'd20)) begin
            total      <= 35'(energy_h) + 35'(energy_g);
            total_conj <= energy_g > energy_h;
            total_swap <= (energy_g > energy_h) ? swap_g : swap_h;
        end

        // the lowest offset wins a tie
        if (reduce_active & (reduce_count == 6'd21) & ((reduce_offset == 4'd0) | (total > best_energy))) begin
            best_energy <= total;
            offset      <= reduce_offset;
            conj        <= total_conj;
            swap        <= total_swap;
        end

        // shifted in from the top, so the first entry (M_XX Q) ends in bits 15:0
        if (form_matrix) begin
            matrix <= {form_entry, matrix[127:16]};
        end
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (clear | init) begin
            reduce_active <= 1'b0;
            reduce_count  <= 6'd0;
            reduce_offset <= 4'd0;
            better        <= 1'b0;
            form_energy   <= 1'b0;
            form_matrix   <= 1'b0;
            part_valid    <= 1'b0;
            square_valid  <= 1'b0;
            done          <= 1'b0;
        end else begin
            form_energy  <= pass_energy;
            form_matrix  <= pass_matrix;
            part_valid   <= form_energy;
            square_valid <= part_valid;
            done         <= 1'b0;

            if (snap_valid) begin
                reduce_active <= 1'b1;
                reduce_count  <= 6'd0;
            end else if (reduce_active) begin
                reduce_count <= reduce_count + 6'd1;
                if (reduce_count == 6'd32) begin
                    reduce_active <= 1'b0;
                    reduce_offset <= reduce_offset + 4'd1;
                    done          <= reduce_offset == 4'd15;
                end
            end

            if (reduce_active & (reduce_count == 6'd21)) begin
                better <= (reduce_offset == 4'd0) | (total > best_energy);
            end
        end
    end

endmodule
