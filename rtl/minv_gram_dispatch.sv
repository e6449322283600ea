// ============================================================================
// minv_gram_dispatch.sv -- Gram link, lane select, credits and broadcast
// ============================================================================

module minv_gram_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         spine_rst_n,
  input  logic         lanes_ready,
  input  logic         scan_en,
  input  logic [11:0]  tones,

  input  logic         gram_valid,
  output logic         gram_ready,
  input  logic [95:0]  gram_data,
  input  logic         gram_sof,

  output logic [7:0]   lane_gram_valid,
  output logic [11:0]  column_gram_beat,
  output logic [383:0] column_gram_data,
  output logic [31:0]  column_gram_slot,
  output logic [3:0]   column_gram_parity,
  output logic [3:0]   column_gram_sof,
  input  logic [7:0]   lane_gram_credit,

  output logic         update_parity,
  output logic         update_start,
  output logic         drop_partial,
  output logic         drop_excess
);

  // ==========================================================================
  // Link buffer, north pins
  // ==========================================================================

  // The head entry feeds the dispatcher, and the skid entry takes the one
  // beat that can arrive while the head waits. gram_ready is registered as
  // the skid being free after the edge, so every link pin starts or ends at
  // a register of this stage.
  logic        gram_ready_q;
  logic        head_valid_q;
  logic        head_sof_q;
  logic [95:0] head_data_q;
  logic [11:0] head_tones_q;
  logic        skid_valid_q;
  logic        skid_sof_q;
  logic [95:0] skid_data_q;
  logic [11:0] skid_tones_q;
  logic [11:0] tones_q;
  logic        started_q;
  logic        parity_q;
  logic        update_start_q;

  logic        link_fire;
  logic        head_free;
  logic        head_enable;
  logic        skid_enable;
  logic        skid_valid_next;
  logic        head_clk;
  logic        skid_clk;
  logic        dispatch;

  assign link_fire       = gram_valid && gram_ready_q;
  assign head_free       = !head_valid_q || dispatch;
  assign skid_valid_next = !head_free && (skid_valid_q || link_fire);
  assign head_enable     = head_free && (skid_valid_q || gram_valid);
  assign skid_enable     = !head_free && !skid_valid_q && gram_valid;

  minv_icg u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  minv_icg u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // Each entry keeps the tone count in force at its transfer, which judges
  // a beat 0 as excess when it leaves the buffer.
  always_ff @(posedge head_clk) begin
    head_sof_q   <= skid_valid_q ? skid_sof_q : gram_sof;
    head_data_q  <= skid_valid_q ? skid_data_q : gram_data;
    head_tones_q <= skid_valid_q ? skid_tones_q : tones_q;
  end

  always_ff @(posedge skid_clk) begin
    skid_sof_q   <= gram_sof;
    skid_data_q  <= gram_data;
    skid_tones_q <= tones_q;
  end

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_free ? (skid_valid_q || link_fire) : 1'b1;
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    tones_q <= tones;
  end

  // gram_ready drops with the early reset, so that it is low from the edge
  // where the dispatcher enters reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_ready_q <= 1'b0;
    end else begin
      gram_ready_q <= lanes_ready && rst_early_n && !skid_valid_next;
    end
  end

  // The update starts and its parity toggles at the edge where the gram_sof
  // beat is transferred, so the lanes see the start at a fixed time. A beat
  // still waiting in the head at that edge is dropped, never sent after the
  // start (see flush).
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      started_q      <= 1'b0;
      parity_q       <= 1'b0;
      update_start_q <= 1'b0;
    end else begin
      started_q      <= started_q || link_fire;
      parity_q       <= parity_q ^ (link_fire && gram_sof);
      update_start_q <= link_fire && (gram_sof || !started_q);
    end
  end

  // ==========================================================================
  // Counters and lane select
  // ==========================================================================

  logic [2:0]  beat_q;
  logic [11:0] gram_index_q;
  logic        discard_q;
  logic        drop_partial_q;
  logic        drop_excess_q;

  logic        excess_first;
  logic        excess_next;
  logic [2:0]  head_beat;
  logic [11:0] head_index;
  logic        head_discard;
  logic        head_partial;
  logic        head_excess;
  logic [11:0] index_following;
  logic        counter_enable;
  logic        counter_clk;

  logic        wait_first;
  logic        wait_following;
  logic        hold;
  logic        flush;
  logic        send;
  logic [7:0]  credit_q;
  logic [7:0]  credit_return;
  logic [7:0]  consume_mask;

  assign excess_first = (head_tones_q == 12'd0);
  assign excess_next  = (gram_index_q >= head_tones_q);

  // A beat with gram_sof is beat 0 of Gram 0 of a new update.
  assign head_beat    = head_sof_q ? 3'd0 : beat_q;
  assign head_index   = head_sof_q ? 12'd0 : gram_index_q;
  assign head_discard = head_sof_q ? excess_first : ((beat_q == 3'd0) ? excess_next : discard_q);
  assign head_partial = head_sof_q && (beat_q != 3'd0) && !discard_q;
  assign head_excess  = (head_beat == 3'd0) && head_discard;

  // Beat 0 waits at the head until its lane holds a credit, and discarded
  // Grams need none. Both outcomes are prepared ahead of head_sof_q.
  assign wait_first     = !excess_first && !credit_q[0];
  assign wait_following = (beat_q == 3'd0) && !excess_next && !credit_q[gram_index_q[2:0]];
  assign hold           = head_sof_q ? wait_first : wait_following;

  // A gram_sof beat in the skid has already reached the lanes as the start
  // of its update, so the waiting beat 0 ahead of it is dropped unsent. It
  // still counts, which makes the Gram a partial drop.
  assign flush    = skid_valid_q && skid_sof_q;
  assign dispatch = head_valid_q && (!hold || flush);
  assign send     = head_valid_q && !hold && !flush && !head_discard;

  // The Gram index stops at 2048, above any tone count.
  assign index_following = (beat_q == 3'd7) ? gram_index_q + {11'd0, !gram_index_q[11]} : gram_index_q;

  assign counter_enable = dispatch || !spine_rst_n;

  minv_icg u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!spine_rst_n) begin
      beat_q       <= 3'd0;
      gram_index_q <= 12'd0;
      discard_q    <= 1'b0;
    end else begin
      beat_q       <= head_sof_q ? 3'd1 : beat_q + 3'd1;
      gram_index_q <= head_sof_q ? 12'd0 : index_following;
      discard_q    <= head_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      drop_partial_q <= 1'b0;
      drop_excess_q  <= 1'b0;
    end else begin
      drop_partial_q <= dispatch && head_partial;
      drop_excess_q  <= dispatch && head_excess;
    end
  end

  // The credit is taken when beat 7 leaves.
  assign consume_mask = (send && (head_beat == 3'd7)) ? (8'd1 << head_index[2:0]) : 8'd0;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      credit_q <= 8'hFF;
    end else begin
      credit_q <= (credit_q & ~consume_mask) | credit_return;
    end
  end

  // ==========================================================================
  // Spine centre register
  // ==========================================================================

  logic        centre_valid_q;
  logic [2:0]  centre_lane_q;
  logic [2:0]  centre_beat_q;
  logic [7:0]  centre_slot_q;
  logic        centre_parity_q;
  logic [95:0] centre_data_q;
  logic        centre_clk;

  minv_icg u_centre_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_lane_q   <= head_index[2:0];
    centre_beat_q   <= head_beat;
    centre_slot_q   <= head_index[10:3];
    centre_parity_q <= parity_q;
    centre_data_q   <= head_data_q;
  end

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      centre_valid_q <= 1'b0;
    end else begin
      centre_valid_q <= send;
    end
  end

  // ==========================================================================
  // Column taps
  // ==========================================================================

  // The start of an update goes to every lane straight from the link
  // buffer, at least one cycle ahead of the beat broadcast, so that each lane
  // marks its older Grams stale before any beat of the new update arrives,
  // and in time for a weight request taken at the same edge as the beat.

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [1:0]  tap_valid_q;
    logic [1:0]  tap_credit_q;
    logic        tap_sof_q;
    logic [2:0]  tap_beat_q;
    logic [7:0]  tap_slot_q;
    logic        tap_parity_q;
    logic [95:0] tap_data_q;
    logic        tap_enable;
    logic        tap_clk;

    assign tap_enable = centre_valid_q && (centre_lane_q[2:1] == column);

    minv_icg u_tap_gate (
      .clk         (clk),
      .enable      (tap_enable),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      tap_beat_q   <= centre_beat_q;
      tap_slot_q   <= centre_slot_q;
      tap_parity_q <= centre_parity_q;
      tap_data_q   <= centre_data_q;
    end

    always_ff @(posedge clk) begin
      if (!spine_rst_n) begin
        tap_valid_q  <= 2'b00;
        tap_credit_q <= 2'b00;
      end else begin
        tap_valid_q  <= {tap_enable && centre_lane_q[0], tap_enable && !centre_lane_q[0]};
        tap_credit_q <= lane_gram_credit[2 * column +: 2];
      end
    end

    // Every column keeps its own copy of the update start, which synthesis
    // would otherwise merge into one flop that drives all eight lanes.
    (* keep *)
    always_ff @(posedge clk) begin
      if (!spine_rst_n) begin
        tap_sof_q <= 1'b0;
      end else begin
        tap_sof_q <= update_start_q;
      end
    end

    assign lane_gram_valid[2 * column +: 2]    = tap_valid_q;
    assign column_gram_beat[3 * column +: 3]   = tap_beat_q;
    assign column_gram_data[96 * column +: 96] = tap_data_q;
    assign column_gram_slot[8 * column +: 8]   = tap_slot_q;
    assign column_gram_parity[column]          = tap_parity_q;
    assign column_gram_sof[column]             = tap_sof_q;
    assign credit_return[2 * column +: 2]      = tap_credit_q;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign gram_ready    = gram_ready_q;
  assign update_parity = parity_q;
  assign update_start  = update_start_q;
  assign drop_partial  = drop_partial_q;
  assign drop_excess   = drop_excess_q;

endmodule
