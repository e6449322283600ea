// ============================================================================
// minv_ctrl_ring.sv -- lane reset, clear and status along the spine
// ============================================================================

module minv_ctrl_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         aclk_phase,
  input  logic         clear,
  input  logic         update_start,
  input  logic         update_parity,
  input  logic [11:0]  tones,

  output logic         spine_rst_n,
  output logic         lanes_ready,
  output logic [3:0]   column_rst_n,
  output logic [3:0]   column_clear,

  input  logic [7:0]   lane_idle,
  input  logic [7:0]   lane_done,
  input  logic [7:0]   lane_done_parity,
  input  logic [127:0] lane_sat_count,

  output logic         update_done,
  output logic         update_active,
  output logic         lanes_idle,
  output logic [127:0] sat_count
);

  // ==========================================================================
  // Spine centre: reset and clear
  // ==========================================================================

  // release_q marks the stage at which every lane has left reset, allowing
  // the lane up to four reset stages of its own behind the column taps.
  logic       centre_rst_q;
  logic       centre_clear_q;
  logic [4:0] release_q;

  always_ff @(posedge clk) begin
    centre_rst_q   <= rst_n;
    centre_clear_q <= clear;
    release_q      <= {release_q[3:0], centre_rst_q};
  end

  assign spine_rst_n = centre_rst_q;
  assign lanes_ready = release_q[4];

  // ==========================================================================
  // Column taps
  // ==========================================================================

  logic [2:0]   token_q;
  logic [7:0]   tap_idle;
  logic [7:0]   tap_done;
  logic [7:0]   tap_done_parity;
  logic [7:0]   chain_column;
  logic [127:0] chain_count;

  // Saturation counts travel west one column pair at a time. The token names
  // a column for two cycles so that the west copy, written only where aclk
  // falls, sees every column once in eight cycles.
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      token_q <= 3'd0;
    end else begin
      token_q <= token_q + 3'd1;
    end
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic        tap_rst_q;
    logic        tap_clear_q;
    logic [1:0]  tap_idle_q;
    logic [1:0]  tap_done_q;
    logic [1:0]  tap_done_parity_q;
    logic [1:0]  chain_column_q;
    logic [31:0] chain_count_q;
    logic [1:0]  column_in;
    logic [31:0] count_in;

    // One reset and clear copy per column, kept apart from the others by
    // synthesis
    (* keep *)
    always_ff @(posedge clk) begin
      tap_rst_q   <= centre_rst_q;
      tap_clear_q <= centre_clear_q;
    end

    always_ff @(posedge clk) begin
      if (!spine_rst_n) begin
        tap_done_q <= 2'b00;
      end else begin
        tap_done_q <= lane_done[2 * column +: 2];
      end
    end

    always_ff @(posedge clk) begin
      tap_idle_q        <= lane_idle[2 * column +: 2];
      tap_done_parity_q <= lane_done_parity[2 * column +: 2];
    end

    if (column == 3) begin : g_source
      assign column_in = token_q[2:1];
      assign count_in  = lane_sat_count[32 * column +: 32];
    end else begin : g_relay
      assign column_in = chain_column[2 * (column + 1) +: 2];
      assign count_in  = (column_in == column) ? lane_sat_count[32 * column +: 32] : chain_count[32 * (column + 1) +: 32];
    end

    always_ff @(posedge clk) begin
      chain_column_q <= column_in;
      chain_count_q  <= count_in;
    end

    assign column_rst_n[column]             = tap_rst_q;
    assign column_clear[column]             = tap_clear_q;
    assign tap_idle[2 * column +: 2]        = tap_idle_q;
    assign tap_done[2 * column +: 2]        = tap_done_q;
    assign tap_done_parity[2 * column +: 2] = tap_done_parity_q;
    assign chain_column[2 * column +: 2]    = chain_column_q;
    assign chain_count[32 * column +: 32]   = chain_count_q;
  end

  // ==========================================================================
  // Update done
  // ==========================================================================

  logic [7:0]  done_match_q;
  logic [3:0]  done_increment_q;
  logic [11:0] done_count_q;
  logic [4:0]  start_delay_q;
  logic [4:0]  parity_delay_q;
  logic        start_match_q;
  logic        start_increment_q;
  logic        active_q;
  logic        done_q;
  logic        idle_q;
  logic [3:0]  done_sum;
  logic        done_next;

  always_comb begin
    done_sum = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      done_sum = done_sum + {3'd0, done_match_q[lane]};
    end
  end

  // The start and parity of an update reach the tap stage five cycles after
  // the dispatcher, together with the done pulse of a write-back in the cycle
  // where the lanes see gram_sof. Pulses ahead of the start are then counted
  // for the ending update, in the order of the slot state.
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      start_delay_q  <= 5'd0;
      parity_delay_q <= 5'd0;
    end else begin
      start_delay_q  <= {start_delay_q[3:0], update_start};
      parity_delay_q <= {parity_delay_q[3:0], update_parity};
    end
  end

  assign done_next = active_q && (done_count_q >= tones);

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      done_match_q      <= 8'd0;
      start_match_q     <= 1'b0;
      done_increment_q  <= 4'd0;
      start_increment_q <= 1'b0;
      done_count_q      <= 12'd0;
      active_q          <= 1'b0;
      done_q            <= 1'b0;
    end else begin
      done_match_q      <= tap_done & ~(tap_done_parity ^ {8{parity_delay_q[4]}});
      start_match_q     <= start_delay_q[4];
      done_increment_q  <= done_sum;
      start_increment_q <= start_match_q;
      done_count_q      <= (start_increment_q ? 12'd0 : done_count_q) + {8'd0, done_increment_q};
      active_q          <= start_increment_q || (active_q && !done_next);
      done_q            <= done_next;
    end
  end

  always_ff @(posedge clk) begin
    idle_q <= &tap_idle;
  end

  assign update_done   = done_q;
  assign update_active = active_q;
  assign lanes_idle    = idle_q;

  // ==========================================================================
  // West end: saturation counts for aclk
  // ==========================================================================

  for (genvar column = 0; column < 4; column++) begin : g_copy
    logic        copy_enable;
    logic        copy_clk;
    logic [31:0] count_q;

    assign copy_enable = !rst_n || (!aclk_phase && (chain_column[1:0] == column));

    minv_icg u_copy_gate (
      .clk         (clk),
      .enable      (copy_enable),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (!rst_n) begin
        count_q <= 32'd0;
      end else begin
        count_q <= chain_count[31:0];
      end
    end

    assign sat_count[32 * column +: 32] = count_q;
  end

endmodule
