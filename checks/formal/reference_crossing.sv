// ============================================================================
// reference_crossing.sv  Reference words static under the fine correlator
// ============================================================================
// The reference words leave pclk with no synchronizer. This harness proves
// that no word changes while the correlator's enable, running search, held
// result or busy flag is high.
//
// Assumptions, each held by the design's clocks or by the APB3 protocol:
// - pclk and clk_div2 are free, except that at least two clk_div2 rising
//   edges fall strictly between any two pclk rising edges. At 100 MHz and
//   500 MHz there are four or five, and the longest clk_div2 period of
//   3 ns (a divider phase set) still leaves three.
// - A master holds PSEL, PENABLE, PADDR, PWRITE and PWDATA from the first
//   access-phase cycle until PREADY.
// - scan_en is low, as in functional mode.
// - Every other input, both resets included, is free at every step. The
//   scheduler and the capture side are left out, so start, frozen, the
//   window position and the read data are free as well.
// The check starts once each domain has seen its reset.

// ----------------------------------------------------------------------------
// Clock gate cell
// ----------------------------------------------------------------------------
// The reference words are clocked through the gate, so the kit cell is given
// its latch and AND here rather than the empty box of cells.sv.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q <= ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule

// ----------------------------------------------------------------------------
// Harness
// ----------------------------------------------------------------------------
module reference_crossing_check (
  input  logic          pclk,
  input  logic          clk_div2,
  input  logic          rst_pclk,
  input  logic          rst_div2,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic          land_req,
  input  logic [159:0]  held_result,

  input  logic          start,
  input  logic [2:0]    start_sub,
  input  logic [7:0]    frozen,
  input  logic [47:0]   det_addr,
  input  logic [71:0]   det_pos,
  input  logic [255:0]  rd_data,
  input  logic          result_taken,
  input  logic          free_enable
);

  // ==========================================================================
  // Design
  // ==========================================================================
  logic          apb_pready;
  logic          ctrl_enable;
  logic [1023:0] ref_words;
  logic          busy_div2;
  logic          enable_div2;
  logic          fine_enable;

  acq_apb u_apb (
    .clk         (pclk),
    .rst         (rst_pclk),
    .test_enable (1'b0),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (),
    .apb_pready  (apb_pready),
    .apb_pslverr (),
    .ctrl_enable (ctrl_enable),
    .sc_enable   (),
    .thresh      (),
    .ref_words   (ref_words),
    .busy_div2   (busy_div2),
    .land_req    (land_req),
    .held_result (held_result),
    .land_ack    ()
  );

  // The planted fault runs the correlator on a free enable that the write
  // lock never sees.
`ifdef FREE_ENABLE
  assign fine_enable = free_enable;
`else
  assign fine_enable = ctrl_enable;
`endif

  acq_fine u_fine (
    .clk          (clk_div2),
    .rst          (rst_div2),
    .ctrl_enable  (fine_enable),
    .enable_div2  (enable_div2),
    .busy_div2    (busy_div2),
    .start        (start),
    .start_sub    (start_sub),
    .start_ready  (),
    .frozen       (frozen),
    .det_addr     (det_addr),
    .det_pos      (det_pos),
    .rd_req       (),
    .rd_sub       (),
    .rd_addr      (),
    .rd_data      (rd_data),
    .ref_words    (ref_words),
    .result_valid (),
    .result_data  (),
    .result_sub   (),
    .result_taken (result_taken)
  );

  // ==========================================================================
  // pclk monitors
  // ==========================================================================
  logic        pclk_seen   = 1'b0;
  logic        pclk_toggle = 1'b0;
  logic        hold_q;
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge pclk) begin
    pclk_seen   <= pclk_seen | rst_pclk;
    pclk_toggle <= ~pclk_toggle;
    hold_q      <= apb_psel & apb_penable & ~apb_pready;
    psel_q      <= apb_psel;
    penable_q   <= apb_penable;
    pwrite_q    <= apb_pwrite;
    paddr_q     <= apb_paddr;
    pwdata_q    <= apb_pwdata;
  end

  // ==========================================================================
  // clk_div2 monitors
  // ==========================================================================
  // period_edges counts the clk_div2 edges since the last pclk edge, up to 2.
  // enable_low_edges counts the clk_div2 edges since the correlator last
  // sampled its enable high, up to 4, and a reset edge counts as all four.
  logic          div2_seen        = 1'b0;
  logic          toggle_seen      = 1'b0;
  logic [1:0]    edge_count       = 2'd0;
  logic [2:0]    enable_low_edges = 3'd0;
  logic          armed            = 1'b0;
  logic [1023:0] ref_seen;
  logic [1:0]    period_edges;
  logic          checked;

  always_ff @(posedge clk_div2) begin
    div2_seen   <= div2_seen | rst_div2;
    toggle_seen <= pclk_toggle;
    ref_seen    <= ref_words;
    armed       <= checked;

    if (toggle_seen != pclk_toggle) begin
      edge_count <= 2'd1;
    end else if (edge_count < 2'd2) begin
      edge_count <= edge_count + 2'd1;
    end

    if (rst_div2) begin
      enable_low_edges <= 3'd4;
    end else if (fine_enable) begin
      enable_low_edges <= 3'd0;
    end else if (enable_low_edges < 3'd4) begin
      enable_low_edges <= enable_low_edges + 3'd1;
    end
  end

  assign period_edges = (toggle_seen == pclk_toggle) ? edge_count : 2'd0;
  assign checked      = pclk_seen & div2_seen;

  // ==========================================================================
  // Environment
  // ==========================================================================
  always_ff @(posedge pclk) begin
    assume (period_edges >= 2'd2);

    if (hold_q) begin
      assume (apb_psel == psel_q);
      assume (apb_penable == penable_q);
      assume (apb_pwrite == pwrite_q);
      assume (apb_paddr == paddr_q);
      assume (apb_pwdata == pwdata_q);
    end
  end

  // ==========================================================================
  // Property
  // ==========================================================================
  // ref_seen is the value that the last clk_div2 edge sampled. While the
  // guard is high every word must still hold it.
  logic guard;

  assign guard = enable_div2 | busy_div2 | u_fine.running | u_fine.result_valid;

  always_comb begin
    if (checked && armed && guard) begin
      assert (ref_words == ref_seen);
    end
  end

  // ==========================================================================
  // Helpers for the induction
  // ==========================================================================
  // They are left out of the fault run, so that its trace ends at the
  // property itself.
`ifndef FREE_ENABLE

  // Lock and enable
  // A reference write that passed the lock in its first access cycle saw
  // ENABLE low over the pclk cycle before as well, so the correlator has
  // sampled it low at two clk_div2 edges or more by then.
  logic ref_write_held;

  assign ref_write_held = u_apb.pready_q & ~u_apb.pslverr_q & psel_q & penable_q & pwrite_q
                        & (paddr_q[11:7] == 5'd2);

  always_comb begin
    assert (edge_count <= 2'd2);
    assert (enable_low_edges <= 3'd4);

    if (armed) begin
      assert (checked);
    end

    if (!u_apb.enable_q) begin
      assert (enable_low_edges >= 3'(period_edges));
    end

    if (pclk_seen && u_apb.pready_q) begin
      assert (hold_q);
    end

    if (pclk_seen && ref_write_held) begin
      assert (!u_apb.enable_q);
      assert (enable_low_edges >= 3'd2 + 3'(period_edges));
    end
  end

  // Correlator state after a low enable
  always_comb begin
    if (div2_seen) begin
      if (enable_low_edges >= 3'd1) begin
        assert (!u_fine.u_enable_sync.sync_q[0]);
      end
      if (enable_low_edges >= 3'd2) begin
        assert (!enable_div2);
      end
      if (enable_low_edges >= 3'd3) begin
        assert (!u_fine.running);
        assert (!u_fine.result_valid);
        assert (!u_fine.setup);
      end
      if (enable_low_edges >= 3'd4) begin
        assert (!busy_div2);
      end
    end
  end

  // Search pipeline
  // done may rise only inside a search. Offsets are counted at both ends of
  // the pipeline, with the last position of each offset as a token between.
  logic       pos_active;
  logic       pos_valid;
  logic       pos_last;
  logic [5:0] pos_index;
  logic       product_valid;
  logic       product_last;
  logic       snap_valid;
  logic       reduce_active;
  logic [5:0] reduce_count;
  logic       done;
  logic       token_pos;
  logic       token_product;
  logic [5:0] offsets_issued;
  logic [5:0] offsets_reduced;
  logic [2:0] stages_busy;

  assign pos_active    = u_fine.u_fetch.pos_active;
  assign pos_valid     = u_fine.u_fetch.pos_valid;
  assign pos_last      = u_fine.u_fetch.pos_last;
  assign pos_index     = u_fine.u_fetch.pos_index;
  assign product_valid = u_fine.u_mac.product_valid;
  assign product_last  = u_fine.u_mac.product_last;
  assign snap_valid    = u_fine.u_mac.snap_valid;
  assign reduce_active = u_fine.u_select.reduce_active;
  assign reduce_count  = u_fine.u_select.reduce_count;
  assign done          = u_fine.u_select.done;

  assign token_pos     = pos_valid & pos_last;
  assign token_product = product_valid & product_last;

  assign offsets_issued  = pos_active ? 6'(u_fine.u_fetch.pos_offset) : 6'd16;
  assign offsets_reduced = (done ? 6'd16 : 6'(u_fine.u_select.reduce_offset))
                         + 6'(reduce_active) + 6'(token_pos) + 6'(token_product) + 6'(snap_valid);
  assign stages_busy     = 3'(reduce_active) + 3'(token_pos) + 3'(token_product) + 3'(snap_valid);

  always_comb begin
    if (div2_seen) begin
      if (u_fine.setup) begin
        assert (u_fine.running);
      end

      if (!u_fine.running || u_fine.setup) begin
        assert (!pos_active);
        assert (!pos_valid);
        assert (!product_valid);
        assert (!snap_valid);
        assert (!reduce_active);
        assert (!done);
      end

      if (u_fine.running && !u_fine.setup) begin
        assert (offsets_issued == offsets_reduced);
        assert (stages_busy <= 3'd1);
        if (!pos_active) begin
          assert (pos_index == 6'd0);
        end
        if (token_pos) begin
          assert (pos_index == 6'd0);
        end
        if (token_product) begin
          assert (pos_index <= 6'd1);
        end
        if (snap_valid) begin
          assert (pos_index <= 6'd2);
        end
        if (reduce_active) begin
          assert (reduce_count <= 6'd32);
          assert (7'(pos_index) <= 7'(reduce_count) + 7'd3);
        end
        if (pos_valid && !pos_active) begin
          assert (pos_last);
        end
        if (product_valid && !pos_active) begin
          assert (product_last || token_pos);
        end
      end
    end
  end

`endif

endmodule
