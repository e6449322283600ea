// ============================================================================
// minv_store.sv -- lane store, port arbiter and Gram assembly
// ============================================================================

module minv_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         gram_valid,
  input  logic [2:0]   gram_beat,
  input  logic [95:0]  gram_data,
  input  logic [7:0]   gram_slot,
  input  logic         gram_parity,
  input  logic         gram_sof,
  output logic         gram_credit,

  input  logic         wreq_valid,
  input  logic [7:0]   wreq_slot,
  output logic         wgt_valid,
  output logic [191:0] wgt_data,
  output logic         wgt_last,
  output logic         wgt_ready_tone,

  output logic         tone_avail,
  input  logic         seq_rd_req,
  output logic         seq_rd_grant,
  output logic         seq_rd_valid,
  output logic [767:0] seq_rd_data,
  input  logic         wb_valid,
  input  logic [767:0] wb_data,
  output logic         wb_ready,
  output logic         idle,
  output logic         done,
  output logic         done_parity
);

  // ==========================================================================
  // Gram input port register
  // ==========================================================================

  logic        gram_in_valid;
  logic        gram_in_sof;
  logic [2:0]  gram_in_beat;
  logic [95:0] gram_in_data;
  logic [7:0]  gram_in_slot;
  logic        gram_in_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_in_valid <= 1'b0;
      gram_in_sof   <= 1'b0;
    end else begin
      gram_in_valid <= gram_valid;
      gram_in_sof   <= gram_sof;
    end
  end

  always_ff @(posedge clk) begin
    gram_in_beat   <= gram_beat;
    gram_in_data   <= gram_data;
    gram_in_slot   <= gram_slot;
    gram_in_parity <= gram_parity;
  end

  // ==========================================================================
  // Gram assembly register
  // ==========================================================================

  logic [767:0] assembly_data;
  logic [7:0]   assembly_load;
  logic [7:0]   assembly_clk;
  logic [7:0]   assembly_slot;
  logic         assembly_parity;
  logic         assembly_busy;
  logic         assembly_full;
  logic         assembly_stale;
  logic         gram_write_request;
  logic         gram_slot_in_flight;
  logic         list_full;
  logic         grant_gram;

  // One gate per beat
  for (genvar beat = 0; beat < 8; beat++) begin : g_assembly
    assign assembly_load[beat] = gram_in_valid & (gram_in_beat == 3'(beat));

    minv_icg u_gate (
      .clk         (clk),
      .enable      (assembly_load[beat]),
      .test_enable (scan_en),
      .gated_clk   (assembly_clk[beat])
    );

    logic [95:0] beat_data;

    always_ff @(posedge assembly_clk[beat]) begin
      beat_data <= gram_in_data;
    end

    assign assembly_data[96*beat +: 96] = beat_data;
  end

  // Slot and parity of the Gram
  always_ff @(posedge clk) begin
    if (assembly_load[0]) begin
      assembly_slot   <= gram_in_slot;
      assembly_parity <= gram_in_parity;
    end
  end

  // Assembly state
  // The start of an update reaches the lane together with the last beat of
  // older updates at the latest, and at least one cycle ahead of the first
  // beat of the new one. A Gram in assembly at that time, or started in the
  // same cycle, is therefore stale. A Gram that is not complete by then never
  // gets its remaining beats, so it no longer keeps the lane busy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_busy  <= 1'b0;
      assembly_full  <= 1'b0;
      assembly_stale <= 1'b0;
    end else begin
      assembly_busy  <= gram_in_sof ? (assembly_full & ~grant_gram) | assembly_load[7]
                                    : (assembly_busy & ~grant_gram) | gram_in_valid;
      assembly_full  <= (assembly_full & ~grant_gram) | assembly_load[7];
      assembly_stale <= gram_in_sof | (assembly_stale & ~assembly_load[0]);
    end
  end

  // Write request
  // The request is registered so that every source of the arbiter is a
  // register. It lags the list by one cycle, which is safe because the list
  // gains entries only through this register's own write, and an entry freed
  // meanwhile only delays the request by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_write_request <= 1'b0;
    end else begin
      gram_write_request <= assembly_full & ~grant_gram & ~gram_slot_in_flight & ~list_full;
    end
  end

  // Credit to the dispatcher
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_credit <= 1'b0;
    end else begin
      gram_credit <= grant_gram;
    end
  end

  // ==========================================================================
  // In-flight list
  // ==========================================================================

  logic [7:0] list_slot [8];
  logic [7:0] list_parity;
  logic [7:0] list_valid;
  logic [7:0] list_stale;
  logic [7:0] list_match;
  logic [7:0] list_allocate;
  logic [7:0] list_release;
  logic [3:0] list_write_pointer;
  logic [3:0] list_read_pointer;
  logic [3:0] list_free_pointer;
  logic [2:0] list_write_entry;
  logic [2:0] list_read_entry;
  logic [2:0] list_free_entry;
  logic [7:0] read_slot;
  logic [7:0] writeback_slot;
  logic       writeback_parity;
  logic       writeback_stale;
  logic       writeback_current;
  logic       grant_writeback;
  logic       grant_sequencer;

  assign list_write_entry = list_write_pointer[2:0];
  assign list_read_entry  = list_read_pointer[2:0];
  assign list_free_entry  = list_free_pointer[2:0];

  // Entries
  always_ff @(posedge clk) begin
    if (grant_gram) begin
      list_slot[list_write_entry]   <= assembly_slot;
      list_parity[list_write_entry] <= assembly_parity;
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      list_allocate[entry] = grant_gram & (list_write_entry == 3'(entry));
      list_release[entry]  = grant_writeback & (list_free_entry == 3'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= '0;
    end else begin
      list_valid <= (list_valid & ~list_release) | list_allocate;
    end
  end

  // A Gram of an older update stays in the list until its write-back is
  // granted, so that it still holds back a new Gram of its slot, but its
  // inverse neither marks the slot ready nor counts as done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_stale <= '0;
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (list_allocate[entry]) begin
          list_stale[entry] <= assembly_stale | gram_in_sof;
        end else begin
          list_stale[entry] <= list_stale[entry] | gram_in_sof;
        end
      end
    end
  end

  // Pointers
  // Each pointer carries one wrap bit above the entry index, so equal write
  // and read pointers mean that no entry is unread even when the list is full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_write_pointer <= '0;
      list_read_pointer  <= '0;
      list_free_pointer  <= '0;
    end else begin
      list_write_pointer <= list_write_pointer + 4'(grant_gram);
      list_read_pointer  <= list_read_pointer + 4'(grant_sequencer);
      list_free_pointer  <= list_free_pointer + 4'(grant_writeback);
    end
  end

  // Status
  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      list_match[entry] = list_valid[entry] & (list_slot[entry] == assembly_slot);
    end
  end

  assign gram_slot_in_flight = |list_match;
  assign list_full           = &list_valid;
  assign tone_avail          = list_read_pointer != list_write_pointer;
  assign read_slot           = list_slot[list_read_entry];
  assign writeback_slot      = list_slot[list_free_entry];
  assign writeback_parity    = list_parity[list_free_entry];
  assign writeback_stale     = list_stale[list_free_entry];
  assign writeback_current   = grant_writeback & ~writeback_stale & ~gram_in_sof;

  // ==========================================================================
  // Write-back register
  // ==========================================================================

  logic [767:0] writeback_data;
  logic         writeback_clk;
  logic         writeback_full;
  logic         writeback_full_next;

  minv_icg u_writeback_gate (
    .clk         (clk),
    .enable      (wb_valid),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_data <= wb_data;
  end

  // The SRAM wrappers keep their own copies of the flag, so the reset is
  // part of the next state.
  assign writeback_full_next = rst_n & ((writeback_full & ~grant_writeback) | wb_valid);

  always_ff @(posedge clk) begin
    writeback_full <= writeback_full_next;
  end

  assign wb_ready = ~writeback_full;

  // Completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= writeback_current;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_parity <= 1'b0;
    end else if (grant_writeback) begin
      done_parity <= writeback_parity;
    end
  end

  assign idle = ~gram_in_valid & ~assembly_busy & ~(|list_valid) & ~writeback_full;

  // ==========================================================================
  // Weight request port register
  // ==========================================================================

  logic       weight_request;
  logic [7:0] weight_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_request <= 1'b0;
    end else begin
      weight_request <= wreq_valid;
    end
  end

  always_ff @(posedge clk) begin
    weight_slot <= wreq_slot;
  end

  // ==========================================================================
  // Port arbiter
  // ==========================================================================

  logic         sequencer_request;
  logic         sram_enable;
  logic         sram_write_enable;
  logic [7:0]   sram_address;
  logic [767:0] sram_read_data;

  // Priority: weight read, inverse write, sequencer read, Gram write
  assign sequencer_request = seq_rd_req & tone_avail;
  assign grant_writeback   = ~weight_request & writeback_full;
  assign grant_sequencer   = ~weight_request & ~writeback_full & sequencer_request;
  assign grant_gram        = ~weight_request & ~writeback_full & ~sequencer_request & gram_write_request;
  assign seq_rd_grant      = grant_sequencer;

  // Macro pins
  assign sram_enable       = weight_request | writeback_full | sequencer_request | gram_write_request;
  assign sram_write_enable = ~weight_request & (writeback_full | (~sequencer_request & gram_write_request));

  always_comb begin
    if (weight_request) begin
      sram_address = weight_slot;
    end else if (writeback_full) begin
      sram_address = writeback_slot;
    end else if (sequencer_request) begin
      sram_address = read_slot;
    end else begin
      sram_address = assembly_slot;
    end
  end

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  for (genvar sram = 0; sram < 6; sram++) begin : g_sram
    minv_sram_256x128 u_sram (
      .clk          (clk),
      .test_enable  (scan_en),
      .enable       (sram_enable),
      .write_enable (sram_write_enable),
      .address      (sram_address),
      .select_next  (writeback_full_next),
      .write_data_a (assembly_data[128*sram +: 128]),
      .write_data_b (writeback_data[128*sram +: 128]),
      .read_data    (sram_read_data[128*sram +: 128])
    );
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [255:0] slot_ready;
  logic [255:0] gram_slot_write;
  logic [255:0] writeback_slot_write;

  // Slot decode
  // Each select is the grant ANDed with an address match, so that an
  // unknown address of an idle port does not spread into the state bits in
  // simulation.
  always_comb begin
    for (int slot = 0; slot < 256; slot++) begin
      gram_slot_write[slot]      = grant_gram & (assembly_slot == 8'(slot));
      writeback_slot_write[slot] = writeback_current & (writeback_slot == 8'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= '0;
    end else if (gram_in_sof) begin
      slot_ready <= '0;
    end else begin
      slot_ready <= (slot_ready & ~gram_slot_write) | writeback_slot_write;
    end
  end

  // ==========================================================================
  // Sequencer read
  // ==========================================================================

  logic sequencer_read_sampled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencer_read_sampled <= 1'b0;
      seq_rd_valid           <= 1'b0;
    end else begin
      sequencer_read_sampled <= grant_sequencer;
      seq_rd_valid           <= sequencer_read_sampled;
    end
  end

  assign seq_rd_data = sram_read_data;

  // ==========================================================================
  // Weight read pipeline
  // ==========================================================================

  logic         weight_sampled;
  logic         weight_captured;
  logic [3:1]   weight_beat;
  logic         weight_tone_sampled;
  logic         weight_tone_captured;
  logic         weight_tone_held;
  logic [575:0] weight_buffer;
  logic         weight_buffer_clk;
  logic [191:0] weight_beat_data;

  // Slot state at the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_sampled  <= 1'b0;
      weight_captured <= 1'b0;
      weight_beat     <= '0;
    end else begin
      weight_sampled  <= weight_request;
      weight_captured <= weight_sampled;
      weight_beat     <= {weight_beat[2:1], weight_captured};
    end
  end

  always_ff @(posedge clk) begin
    // A request taken at the top with the first beat of an update arrives
    // here in the cycle of the clear, and must already see it.
    weight_tone_sampled  <= slot_ready[weight_slot] & ~gram_in_sof;
    weight_tone_captured <= weight_tone_sampled;
  end

  // Output buffer for beats 1 to 3
  minv_icg u_weight_buffer_gate (
    .clk         (clk),
    .enable      (weight_captured),
    .test_enable (scan_en),
    .gated_clk   (weight_buffer_clk)
  );

  always_ff @(posedge weight_buffer_clk) begin
    weight_buffer    <= sram_read_data[767:192];
    weight_tone_held <= weight_tone_captured;
  end

  // Beat select
  assign weight_beat_data = ({192{weight_captured}} & sram_read_data[191:0])
                          | ({192{weight_beat[1]}} & weight_buffer[191:0])
                          | ({192{weight_beat[2]}} & weight_buffer[383:192])
                          | ({192{weight_beat[3]}} & weight_buffer[575:384]);

  // Output port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_valid      <= 1'b0;
      wgt_last       <= 1'b0;
      wgt_ready_tone <= 1'b0;
    end else begin
      wgt_valid      <= weight_captured | (|weight_beat);
      wgt_last       <= weight_beat[3];
      wgt_ready_tone <= (weight_captured & weight_tone_captured) | ((|weight_beat) & weight_tone_held);
    end
  end

  always_ff @(posedge clk) begin
    wgt_data <= weight_beat_data;
  end

endmodule
