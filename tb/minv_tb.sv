// ============================================================================
// minv_tb.sv -- self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module minv_tb;

  // ==========================================================================
  // Sizes, timing and register map
  // ==========================================================================

  localparam int          LANES             = 8;
  localparam int          TONE_SLOTS        = 2048;
  localparam int          WORD_DIGITS       = 192;
  localparam int          MAX_ERRORS        = 20;

  // Bench cycles count rising edges, and outputs are seen at the falling
  // edge after the edge that drives them, so a response beat driven at edge
  // t+7 is the one that the SoC takes at edge t+8.
  localparam int          WGT_LATENCY       = 7;
  localparam int          STORE_DELAY       = 3;
  localparam int          CORE_READY_CYCLES = 16;
  localparam int          AXI_READY_CYCLES  = 8;
  localparam int          TONES_COPY_CYCLES = 4;
  localparam int          STATUS_CYCLES     = 16;
  localparam int          DONE_CYCLES       = 32;
  localparam int          RESET_MIN_CYCLES  = 16;
  // A reset takes effect at the third or fourth edge after its pin changes,
  // so every limit that follows from it allows the later of the two.
  localparam int          SYNC_EDGES        = 4;
  localparam int          READY_LOW_EDGE    = SYNC_EDGES + 1;
  localparam int          RESPONSE_STOP     = 10;
  localparam int          AXI_LOW_CYCLES    = 6;
  localparam int          TONE_BUDGET       = 64;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_TONES         = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h010;
  localparam logic [11:0] REG_DROP_COUNT    = 12'h014;
  localparam logic [11:0] REG_UPDATE_COUNT  = 12'h018;
  localparam logic [11:0] REG_CLEAR         = 12'h01C;
  localparam logic [11:0] REG_SAT_COUNT0    = 12'h020;

  localparam logic [31:0] ID_VALUE          = 32'h4D49_4E56;
  localparam int          TONES_RESET       = 1992;
  localparam int          TONES_MAX         = 2048;
  localparam logic [1:0]  RESP_OKAY         = 2'b00;
  localparam logic [1:0]  RESP_SLVERR       = 2'b10;

  localparam int          SET_UPDATE        = 0;
  localparam int          SET_DEGENERATE    = 1;
  localparam int          SET_HEADROOM      = 2;
  localparam int          SETS              = 3;
  localparam int          TAG_SET           = 4096;

  // ==========================================================================
  // Ports and device under test
  // ==========================================================================

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b1;
  logic         axi_rst_n      = 1'b1;
  wire          aclk_phase;

  logic         gram_valid     = 1'b0;
  wire          gram_ready;
  logic [95:0]  gram_data      = '0;
  logic         gram_sof       = 1'b0;

  logic         wreq_valid     = 1'b0;
  wire          wreq_ready;
  logic [10:0]  wreq_tone      = '0;
  wire          wgt_valid;
  wire  [191:0] wgt_data;
  wire          wgt_last;
  wire          wgt_ready_tone;

  logic         s_axi_awvalid  = 1'b0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr   = '0;
  logic         s_axi_wvalid   = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata    = '0;
  logic [3:0]   s_axi_wstrb    = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready   = 1'b0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid  = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr   = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready   = 1'b0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          irq;

  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [35:0]  scan_in        = '0;
  wire  [35:0]  scan_out;

  minv_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .aclk_phase     (aclk_phase),
    .gram_valid     (gram_valid),
    .gram_ready     (gram_ready),
    .gram_data      (gram_data),
    .gram_sof       (gram_sof),
    .wreq_valid     (wreq_valid),
    .wreq_ready     (wreq_ready),
    .wreq_tone      (wreq_tone),
    .wgt_valid      (wgt_valid),
    .wgt_data       (wgt_data),
    .wgt_last       (wgt_last),
    .wgt_ready_tone (wgt_ready_tone),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clock, cycle count and verdict
  // ==========================================================================

  real    period_ns = 0.0;
  longint cycle     = 0;
  int     errors    = 0;
  bit     checking  = 1'b0;
  bit     recount   = 1'b0;

  // A test that follows another in the same run counts its edges from 1 again
  always @(posedge clk) begin
    cycle   <= recount ? 1 : cycle + 1;
    recount  = 1'b0;
  end

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic void error(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (error limit)");
      $finish;
    end
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("ERROR: no +period_ns");
      $display("BENCH FAIL");
      $finish;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  longint timeout_cycles = 120000;

  always @(negedge clk) begin
    if (cycle > timeout_cycles) begin
      error($sformatf("watchdog: run exceeded %0d cycles", timeout_cycles));
      finish_run();
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [767:0] vector_gram    [SETS * TAG_SET];
  logic [767:0] vector_inverse [SETS * TAG_SET];
  logic [7:0]   vector_clamp   [SETS * TAG_SET];
  int           set_size       [SETS];

  function automatic bit is_hex(input string text);
    for (int i = 0; i < text.len(); i++) begin
      byte c = text[i];
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F")))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Count and validate the lines before $readmemh, which is silent about short or malformed files
  function automatic int count_lines(input string path, input int min_digits, input int max_digits);
    int    fd;
    int    lines;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return 0;
    end
    lines = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      while (line.len() > 0 && (line[line.len()-1] == "\n" || line[line.len()-1] == "\r" ||
                                line[line.len()-1] == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//"))
        continue;
      if (line.len() < min_digits || line.len() > max_digits || !is_hex(line)) begin
        error($sformatf("%s line %0d not parsed: '%s'", path, lines + 1, line));
        break;
      end
      lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  task automatic load_set(input int set, input string name);
    string directory = "tests/cases";
    string base;
    int    grams;
    int    inverses;
    int    clamps;
    void'($value$plusargs("cases=%s", directory));
    base     = {directory, "/", name};
    grams    = count_lines({base, ".gram.hex"}, WORD_DIGITS, WORD_DIGITS);
    inverses = count_lines({base, ".inv.hex"}, WORD_DIGITS, WORD_DIGITS);
    clamps   = count_lines({base, ".sat.hex"}, 1, 2);
    if (grams == 0 || grams > TONE_SLOTS || inverses != grams || clamps != grams)
      error($sformatf("vector set %s: %0d Grams, %0d inverses, %0d saturation flags", name, grams, inverses,
                      clamps));
    set_size[set] = (grams > TONE_SLOTS) ? 0 : grams;
    if (set_size[set] == 0)
      return;
    $readmemh({base, ".gram.hex"}, vector_gram, set * TAG_SET);
    $readmemh({base, ".inv.hex"}, vector_inverse, set * TAG_SET);
    $readmemh({base, ".sat.hex"}, vector_clamp, set * TAG_SET);
    for (int i = 0; i < set_size[set]; i++)
      if (vector_clamp[set * TAG_SET + i] > 1)
        error($sformatf("%s.sat.hex line %0d holds %0d", name, i + 1, vector_clamp[set * TAG_SET + i]));
  endtask

  function automatic int make_tag(input int set, input int index);
    return set * TAG_SET + (index % set_size[set]);
  endfunction

  function automatic logic [767:0] tag_gram(input int tag);
    return vector_gram[tag];
  endfunction

  function automatic logic [767:0] tag_inverse(input int tag);
    return vector_inverse[tag];
  endfunction

  function automatic int tag_clamp(input int tag);
    return int'(vector_clamp[tag] != 0);
  endfunction

  // ==========================================================================
  // Reference state of the block
  // ==========================================================================

  // Slot contents: every Gram written to a slot, in order. Version 2j of a slot
  // is the Gram of entry j and version 2j+1 its inverse; -1 is power-up content.
  // Updates are numbered from power-up, and a core reset starts a new one.
  typedef struct {
    logic [767:0] gram;
    logic [767:0] inverse;
    int           update;
    longint       accepted;
  } entry_t;

  entry_t history  [TONE_SLOTS][$];
  int     observed [TONE_SLOTS];

  // Update starts and core resets, by clock edge
  longint update_edge [$];
  longint core_reset_edge [$];

  // Dispatcher
  int           model_update       = 0;
  int           model_gram         = 0;
  int           model_beat         = 0;
  int           model_tag          = -1;
  bit           model_consistent   = 1'b0;
  bit           model_dropping     = 1'b0;
  logic [767:0] model_word         = '0;
  longint       model_sof_edge     = 0;
  int           model_written      = 0;
  longint       last_beat_edge     = 0;
  longint       accepted_edge [TONE_SLOTS];
  longint       first_beat_edge [TONE_SLOTS];

  // Link buffer: edges of beats taken right behind a beat 0 that needs a
  // credit, each of which may be followed by gram_ready low. A Gram that is
  // dropped as excess needs none, so its beat 0 never waits.
  bit           link_after_first   = 1'b0;
  longint       link_full_edge [$];

  // TONES: register and the core copy
  int           tones_register     = TONES_RESET;
  int           tones_core         = TONES_RESET;
  int           tones_core_old     = TONES_RESET;
  longint       tones_write_edge   = -1000;
  bit           tones_unknown      = 1'b0;
  bit           tones_probe        = 1'b0;

  // AXI4-Lite registers
  int           drop_partial       = 0;
  int           drop_excess        = 0;
  int           irq_enable         = 0;
  int           lane_clamps [LANES];

  // Reset pins, by the first rising edge that meets each change
  longint       core_fall_edge     = -1000;
  longint       core_release_edge  = -1000;
  longint       axi_fall_edge      = -1000;
  longint       axi_release_edge   = -1000;
  longint       kill_edge          = -1000;

  // The update that a request transferred at the given edge belongs to. A
  // request at the edge of a gram_sof beat already belongs to the new one.
  function automatic int update_at(input longint at);
    int number = 0;
    foreach (update_edge[i])
      if (update_edge[i] <= at)
        number = i;
    return number;
  endfunction

  function automatic void start_update(input longint at);
    update_edge.push_back(at);
    model_update = update_edge.size() - 1;
  endfunction

  function automatic bit reset_between(input longint from, input longint to);
    foreach (core_reset_edge[i])
      if (core_reset_edge[i] >= from && core_reset_edge[i] <= to)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int saturate16(input int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  // The core copy of TONES may hold either value for a few cycles after a
  // write, so a Gram count that the two values judge differently is a bench fault.
  function automatic bit beyond_tones(input int gram, input longint at);
    int low  = tones_core;
    int high = tones_core;
    if (tones_unknown || (at >= tones_write_edge - TONES_COPY_CYCLES &&
                          at <= tones_write_edge + 2 * TONES_COPY_CYCLES)) begin
      low  = (tones_core_old < tones_core) ? tones_core_old : tones_core;
      high = (tones_core_old < tones_core) ? tones_core : tones_core_old;
    end
    if (gram >= low && gram < high && !tones_probe)
      error($sformatf("bench: Gram %0d sent while the core TONES is %0d or %0d", gram, low, high));
    return gram >= high;
  endfunction

  function automatic void gram_beat_accepted(input logic [95:0] data, input bit sof, input int tag,
                                             input longint at);
    if (link_after_first) begin
      link_full_edge.push_back(at);
      if (link_full_edge.size() > 4)
        void'(link_full_edge.pop_front());
    end
    if (sof) begin
      if (model_beat != 0 && !model_dropping)
        drop_partial = saturate16(drop_partial + 1);
      start_update(at);
      model_gram     = 0;
      model_beat     = 0;
      model_sof_edge = at;
      model_written  = 0;
    end
    if (model_beat == 0) begin
      first_beat_edge[model_gram] = at;
      model_tag        = tag;
      model_consistent = 1'b1;
      model_dropping   = beyond_tones(model_gram, at);
      if (model_dropping)
        drop_excess = saturate16(drop_excess + 1);
    end else if (tag != model_tag) begin
      model_consistent = 1'b0;
    end
    link_after_first = (model_beat == 0) && !model_dropping;
    model_word[96 * model_beat +: 96] = data;
    model_beat++;
    last_beat_edge = at;
    if (model_beat == 8) begin
      if (!model_dropping) begin
        entry_t entry;
        if (!model_consistent || model_tag < 0 || model_word !== tag_gram(model_tag))
          error($sformatf("bench: Gram %0d written without a vector", model_gram));
        entry.gram     = model_word;
        entry.inverse  = tag_inverse(model_tag);
        entry.update   = model_update;
        entry.accepted = at;
        history[model_gram].push_back(entry);
        accepted_edge[model_gram] = at;
        lane_clamps[model_gram % LANES] += tag_clamp(model_tag);
        model_written++;
      end
      model_gram++;
      model_beat = 0;
    end
  endfunction

  function automatic void core_reset_asserted(input longint at);
    core_reset_edge.push_back(at);
    kill_edge        = at;
    link_after_first = 1'b0;
    start_update(at);
    model_gram       = 0;
    model_beat       = 0;
    model_written    = 0;
    foreach (lane_clamps[i]) lane_clamps[i] = 0;
  endfunction

  // The core copy of TONES is not touched by the AXI4-Lite reset.
  function automatic void axi_reset_asserted();
    drop_partial   = 0;
    drop_excess    = 0;
    irq_enable     = 0;
    tones_register = TONES_RESET;
  endfunction

  // The copy is loaded in every cycle of a core reset, so it leaves the
  // reset with the register value.
  function automatic void core_reset_released(input longint at);
    tones_core_old   = tones_core;
    tones_core       = tones_register;
    tones_write_edge = at;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic bit core_low_at(input longint edge_number);
    return edge_number >= core_fall_edge &&
           (core_release_edge <= core_fall_edge || edge_number < core_release_edge);
  endfunction

  function automatic bit axi_low_at(input longint edge_number);
    return edge_number >= axi_fall_edge &&
           (axi_release_edge <= axi_fall_edge || edge_number < axi_release_edge);
  endfunction

  // A pin may change anywhere in a cycle. The first rising edge to meet the
  // new level is the one after the present time.
  function automatic void apply_resets(input bit core, input bit axi);
    if (!core && rst_n) begin
      core_fall_edge = cycle + 1;
      core_reset_asserted(cycle + 1);
    end
    if (core && !rst_n) begin
      core_release_edge = cycle + 1;
      core_reset_released(cycle + 1);
    end
    if (!axi && axi_rst_n) begin
      axi_fall_edge = cycle + 1;
      axi_reset_asserted();
    end
    if (axi && !axi_rst_n)
      axi_release_edge = cycle + 1;
    rst_n     = core;
    axi_rst_n = axi;
  endfunction

  // Pins change a quarter period after a rising edge unless told otherwise
  task automatic drive_resets(input bit core, input bit axi, input real offset = 0.25);
    @(posedge clk);
    #(period_ns * offset);
    apply_resets(core, axi);
    @(negedge clk);
  endtask

  // Hold the given resets low for exactly the given number of edges
  task automatic pulse_resets(input bit core, input bit axi, input int edges, input real offset = 0.25);
    drive_resets(!core, !axi, offset);
    repeat (edges - 1) @(posedge clk);
    drive_resets(1'b1, 1'b1, offset);
  endtask

  task automatic power_up();
    #(period_ns / 4.0);
    divider_start();
    core_fall_edge = 1;
    axi_fall_edge  = 1;
    core_reset_asserted(1);
    axi_reset_asserted();
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_MIN_CYCLES + 4) @(posedge clk);
    drive_resets(1'b1, 1'b1);
    tones_core    = TONES_RESET;
    tones_unknown = 1'b0;
    repeat (CORE_READY_CYCLES + 4) @(negedge clk);
  endtask

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // Each check below judges the value seen at a falling edge, which is the
  // value that the next rising edge (cycle + 1) samples. The k-th edge after
  // a pin change is its first edge + k - 1.
  bit     gram_ready_seen    = 1'b0;
  bit     wreq_ready_seen    = 1'b0;
  bit     axi_ready_seen [3];
  longint last_request_edge  = -1000;
  bit     irq_previous       = 1'b0;
  longint irq_rise_cycle     = -1;
  bit     b_allowed          = 1'b0;
  bit     r_allowed          = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      automatic longint next_edge = cycle + 1;
      automatic bit     core_low  = core_low_at(next_edge);
      automatic bit     axi_low   = axi_low_at(next_edge);

      // Core handshakes around rst_n
      if (core_low_at(next_edge - (READY_LOW_EDGE - 1)) && core_low) begin
        if (gram_ready !== 1'b0)
          error($sformatf("gram_ready high at edge %0d after the rst_n fall", next_edge - core_fall_edge + 1));
        if (wreq_ready !== 1'b0)
          error($sformatf("wreq_ready high at edge %0d after the rst_n fall", next_edge - core_fall_edge + 1));
      end
      if (core_low) begin
        gram_ready_seen = 1'b0;
        wreq_ready_seen = 1'b0;
      end else begin
        if (gram_ready === 1'b1) gram_ready_seen = 1'b1;
        if (wreq_ready === 1'b1) wreq_ready_seen = 1'b1;
        if (cycle == core_release_edge + CORE_READY_CYCLES) begin
          if (!gram_ready_seen)
            error("gram_ready not up within 16 cycles of the rst_n release");
          if (!wreq_ready_seen)
            error("wreq_ready not up within 16 cycles of the rst_n release");
        end
        if (cycle >= last_request_edge && cycle - last_request_edge <= 2 && wreq_ready !== 1'b0)
          error("wreq_ready high within three cycles of a request");
        else if (cycle - last_request_edge > 2 && cycle >= core_release_edge + CORE_READY_CYCLES &&
                 wreq_ready !== 1'b1)
          error("wreq_ready low outside reset and the three cycles after a request");
      end
      if ($isunknown({gram_ready, wreq_ready, wgt_valid}))
        error("gram_ready, wreq_ready or wgt_valid unknown");

      // AXI4-Lite outputs around axi_rst_n, low from AXI_LOW_CYCLES after the fall
      if (axi_low && next_edge >= axi_fall_edge + AXI_LOW_CYCLES - 1) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
            s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0 || irq !== 1'b0)
          error($sformatf("AXI4-Lite handshake output or irq high %0d cycles after the axi_rst_n fall",
                          next_edge - axi_fall_edge + 1));
        if (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00)
          error($sformatf("s_axi_bresp %b or s_axi_rresp %b not forced low %0d cycles after the axi_rst_n fall",
                          s_axi_bresp, s_axi_rresp, next_edge - axi_fall_edge + 1));
      end
      if (axi_low) begin
        foreach (axi_ready_seen[i]) axi_ready_seen[i] = 1'b0;
      end else begin
        if (s_axi_awready === 1'b1) axi_ready_seen[0] = 1'b1;
        if (s_axi_wready === 1'b1)  axi_ready_seen[1] = 1'b1;
        if (s_axi_arready === 1'b1) axi_ready_seen[2] = 1'b1;
        if (cycle == axi_release_edge + AXI_READY_CYCLES && !(axi_ready_seen[0] && axi_ready_seen[1] &&
                                                              axi_ready_seen[2]))
          error("awready, wready or arready not up within 8 cycles of the axi_rst_n release");
      end
      if (aclk_phase === 1'b1) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq}))
          error("AXI4-Lite handshake output or irq unknown");
        if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
          error("s_axi_bresp unknown with s_axi_bvalid");
        if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp}))
          error("s_axi_rdata or s_axi_rresp unknown with s_axi_rvalid");
        if (!axi_low) begin
          if (s_axi_bvalid === 1'b1 && !b_allowed)
            error("s_axi_bvalid without a write");
          if (s_axi_rvalid === 1'b1 && !r_allowed)
            error("s_axi_rvalid without a read");
        end
      end
      if (irq === 1'b1 && !irq_previous)
        irq_rise_cycle = cycle;
      irq_previous = (irq === 1'b1);
    end
  end

  // The divider has no reset and runs from power-up, so aclk_phase is judged
  // from the first edge on, in every reset state and mode. Its state before
  // that edge is arbitrary, but a low aclk_phase there means that aclk does not
  // rise at the first edge, so it must rise at the second.
  bit     phase_watch      = 1'b0;
  bit     phase_seen       = 1'b0;
  bit     phase_previous   = 1'b0;

  function automatic void divider_start();
    phase_watch    = 1'b1;
    phase_seen     = (aclk_phase === 1'b0);
    phase_previous = 1'b0;
  endfunction

  always @(negedge clk) begin
    if (phase_watch) begin
      if (aclk_phase !== 1'b0 && aclk_phase !== 1'b1)
        error("aclk_phase unknown");
      else if (phase_seen && aclk_phase == phase_previous)
        error($sformatf("aclk_phase %0d in two consecutive cycles", aclk_phase));
      phase_seen     = (aclk_phase === 1'b0 || aclk_phase === 1'b1);
      phase_previous = (aclk_phase === 1'b1);
    end
  end

  // gram_ready may fall only at the edge after a beat taken right behind a
  // beat 0 that needs a credit, which fills the second entry of the link
  // buffer. A fall is judged one cycle late, once every process has recorded
  // the transfers of its edge.
  bit     gram_ready_high  = 1'b0;
  longint gram_ready_fall  = -1;

  always @(negedge clk) begin
    if (checking) begin
      automatic longint next_edge = cycle + 1;
      if (gram_ready_fall >= 0) begin
        automatic bit behind_first = 1'b0;
        foreach (link_full_edge[i])
          if (link_full_edge[i] == gram_ready_fall - 1)
            behind_first = 1'b1;
        if (!behind_first)
          error($sformatf("gram_ready low at edge %0d, but edge %0d took no beat behind a beat 0 that can wait",
                          gram_ready_fall, gram_ready_fall - 1));
        gram_ready_fall = -1;
      end
      if (!core_low_at(next_edge) && gram_ready_high && gram_ready === 1'b0)
        gram_ready_fall = next_edge;
      gram_ready_high = !core_low_at(next_edge) && gram_ready === 1'b1;
    end
  end

  // ==========================================================================
  // Gram link driver
  // ==========================================================================

  typedef struct {
    logic [95:0] data;
    bit          sof;
    int          gap;
    int          tag;
  } beat_t;

  beat_t  beats [$];

  // Grams are queued as commands and turned into beats by the driver alone
  typedef struct {
    int set;
    int first;
    int grams;
    int tag;
    int count;
    bit sof;
    int gap;
    int gap_percent;
  } gram_command_t;

  gram_command_t gram_commands [$];

  int     gram_tag            = -1;
  int     gram_stall_cycles   = 0;
  bit     count_gram_stalls   = 1'b0;

  bit     gram_taken          = 1'b0;
  bit     link_direct         = 1'b0;

  // A beat, once offered, is held until it is taken. Inputs set at a falling
  // edge meet the next rising edge together with the gram_ready seen now.
  // A directed task may take the link over while it is quiet.
  always @(negedge clk) begin
    if (!link_direct) begin
      if (gram_taken) begin
        gram_taken = 1'b0;
        void'(beats.pop_front());
        gram_valid = 1'b0;
        gram_sof   = 1'b0;
        for (int i = 0; i < 3; i++)
          gram_data[32 * i +: 32] = $urandom;
      end
      if (beats.size() == 0 && gram_commands.size() > 0)
        expand_gram_command();
      if (!gram_valid && beats.size() > 0) begin
        if (beats[0].gap > 0) begin
          beats[0].gap--;
        end else begin
          gram_valid = 1'b1;
          gram_data  = beats[0].data;
          gram_sof   = beats[0].sof;
          gram_tag   = beats[0].tag;
        end
      end
      if (gram_valid && count_gram_stalls && gram_ready !== 1'b1)
        gram_stall_cycles++;
      if (gram_valid && gram_ready === 1'b1 && rst_n) begin
        gram_beat_accepted(gram_data, gram_sof, gram_tag, cycle + 1);
        gram_taken = 1'b1;
      end
    end
  end

  function automatic void expand_gram_command();
    gram_command_t command = gram_commands.pop_front();
    for (int g = 0; g < command.grams; g++) begin
      int           tag = (command.tag != -2) ? command.tag : make_tag(command.set, command.first + g);
      logic [767:0] word;
      if (tag < 0)
        for (int i = 0; i < 24; i++)
          word[32 * i +: 32] = $urandom;
      else
        word = tag_gram(tag);
      for (int b = 0; b < command.count; b++) begin
        beat_t beat;
        beat.data = word[96 * b +: 96];
        beat.sof  = command.sof && (g == 0) && (b == 0);
        beat.gap  = (g == 0 && b == 0) ? command.gap : 0;
        if (command.gap_percent > 0 && $urandom_range(99, 0) < command.gap_percent)
          beat.gap += $urandom_range(6, 1);
        beat.tag  = tag;
        beats.push_back(beat);
      end
    end
  endfunction

  // One Gram of the given vector, or of random data for tag -1, cut to count beats
  function automatic void push_gram(input int tag, input bit sof, input int gap, input int count = 8);
    gram_command_t command;
    command.set         = 0;
    command.first       = 0;
    command.grams       = 1;
    command.tag         = tag;
    command.count       = count;
    command.sof         = sof;
    command.gap         = gap;
    command.gap_percent = 0;
    gram_commands.push_back(command);
  endfunction

  // Grams of one set, vector (first + g) for Gram g; gap_percent idles the link at random
  function automatic void push_update(input int set, input int first, input int grams, input bit sof = 1'b1,
                                      input int gap_percent = 0);
    gram_command_t command;
    command.set         = set;
    command.first       = first;
    command.grams       = grams;
    command.tag         = -2;
    command.count       = 8;
    command.sof         = sof;
    command.gap         = 0;
    command.gap_percent = gap_percent;
    gram_commands.push_back(command);
  endfunction

  task automatic wait_grams_sent();
    while (gram_commands.size() > 0 || beats.size() > 0 || gram_valid)
      @(negedge clk);
  endtask

  task automatic flush_grams();
    gram_commands.delete();
    beats.delete();
    gram_taken = 1'b0;
    gram_valid = 1'b0;
    gram_sof   = 1'b0;
  endtask

  // Return between the falling edges before the given edge, so that a Gram
  // pushed now on a quiet link has its first beat transferred at that edge
  task automatic send_at(input longint at);
    if (cycle >= at - 1)
      error($sformatf("bench: edge %0d for a first beat already passed", at));
    while (cycle < at - 2)
      @(negedge clk);
    #(period_ns / 4.0);
  endtask

  // ==========================================================================
  // Weight reads and their responses
  // ==========================================================================

  typedef struct {
    int     id;
    int     tone;
    longint requested;
    bit     final_read;
  } request_t;

  request_t pending [$];
  int       request_count    = 0;
  int       lane_reads [LANES];
  int       lane_reads_busy [LANES];
  int       lane_reads_quiet [LANES];
  bit       result_ready [int];
  int       result_version [int];
  logic [767:0] result_word [int];
  longint   ready_first  [TONE_SLOTS];
  longint   ready_before [TONE_SLOTS];
  logic [767:0] response_word  = '0;
  bit           response_ready = 1'b0;

  function automatic void clear_ready_marks();
    foreach (ready_first[i]) ready_first[i] = -1;
    foreach (ready_before[i]) ready_before[i] = -1;
  endfunction

  // Request port: commands are served in order, one every four cycles at most
  typedef struct {
    int tone;
    bit final_read;
  } request_command_t;

  request_command_t request_commands [$];
  int            requests_sent = 0;

  // A read counts as busy with a Gram beat within 8 edges before it, and
  // as quiet with none for 256 edges.
  function automatic void request_taken(input int tone, input bit final_read, input longint at);
    request_t request;
    request.id         = requests_sent;
    request.tone       = tone;
    request.requested  = at;
    request.final_read = final_read;
    pending.push_back(request);
    last_request_edge  = at;
    lane_reads[tone % LANES]++;
    if (at - last_beat_edge <= 8)
      lane_reads_busy[tone % LANES]++;
    if (at - last_beat_edge > 256)
      lane_reads_quiet[tone % LANES]++;
    requests_sent++;
  endfunction

  // A command posted at a falling edge is offered from the next one, so that
  // the request edge does not depend on the order of processes.
  initial begin
    forever begin
      @(posedge clk);
      if (request_commands.size() == 0)
        continue;
      @(negedge clk);
      wreq_valid = 1'b1;
      wreq_tone  = request_commands[0].tone[10:0];
      while (wreq_ready !== 1'b1 || !rst_n)
        @(negedge clk);
      request_taken(request_commands[0].tone, request_commands[0].final_read, cycle + 1);
      void'(request_commands.pop_front());
      @(negedge clk);
      wreq_valid = 1'b0;
      wreq_tone  = 11'($urandom);
    end
  end

  function automatic int post_read(input int tone, input bit final_read);
    request_command_t command;
    command.tone       = tone;
    command.final_read = final_read;
    request_commands.push_back(command);
    request_count++;
    return request_count - 1;
  endfunction

  // Transfer one request and return once it has been taken
  task automatic request_tone(input int tone, input bit final_read, output int id);
    id = post_read(tone, final_read);
    while (requests_sent <= id)
      @(negedge clk);
  endtask

  task automatic wait_responses();
    while (pending.size() > 0 || request_commands.size() > 0)
      @(negedge clk);
  endtask

  function automatic string describe(input logic [767:0] word);
    for (int t = 0; t < TONE_SLOTS; t++)
      foreach (history[t][j]) begin
        if (history[t][j].inverse == word)
          return $sformatf("inverse %0d of tone %0d", j, t);
        if (history[t][j].gram == word)
          return $sformatf("Gram %0d of tone %0d", j, t);
      end
    return "no word sent";
  endfunction

  // Match a response to the slot's versions from the last one seen up to the
  // newest Gram that can have reached the store, and return the version. An
  // inverse reads ready exactly when its Gram belongs to the update of the
  // request, which a later gram_sof or core reset ends for every slot.
  function automatic int judge(input request_t request, input logic [767:0] word, input bit ready);
    int     tone    = request.tone;
    longint store   = request.requested + STORE_DELAY;
    int     current = update_at(request.requested);
    int     limit   = 0;

    foreach (history[tone][j])
      if (history[tone][j].accepted < store)
        limit = j + 1;

    for (int version = (observed[tone] < 0 ? 0 : observed[tone]); version < 2 * limit; version++) begin
      entry_t entry = history[tone][version / 2];
      if (version % 2 == 0) begin
        if (word == entry.gram && !ready)
          return version;
      end else if (word == entry.inverse && ready == (entry.update == current)) begin
        return version;
      end
    end
    if (observed[tone] < 0 && !ready)
      return -1;
    error($sformatf("tone %0d read at edge %0d: ready %0d with %s; last version seen %0d of %0d", tone,
                    request.requested, ready, describe(word), observed[tone], 2 * limit));
    return -2;
  endfunction

  // The response path may hold any state at power-up and is idle only from
  // the 10th edge of the power-up reset, which meets edge 1.
  always @(negedge clk) begin
    if (checking) begin
      automatic bit response_settled = (cycle + 1 >= RESPONSE_STOP);
      if (pending.size() > 0 && cycle >= pending[0].requested + WGT_LATENCY) begin
        automatic request_t request = pending[0];
        automatic int       beat    = int'(cycle - (request.requested + WGT_LATENCY));
        if (kill_edge + READY_LOW_EDGE - 1 > request.requested && cycle >= kill_edge) begin
          if (wgt_valid !== 1'b0 && (cycle + 1 >= kill_edge + RESPONSE_STOP - 1 || wgt_last !== (beat == 3)))
            error($sformatf("response beat %0d to tone %0d %0d cycles after rst_n", beat, request.tone,
                            cycle - kill_edge));
          if (beat == 3) begin
            result_ready[request.id]   = 1'b0;
            result_version[request.id] = -3;
            void'(pending.pop_front());
          end
        end else begin
          if (wgt_valid !== 1'b1)
            error($sformatf("no wgt_valid in beat %0d of tone %0d requested at edge %0d", beat, request.tone,
                            request.requested));
          if (wgt_last !== (beat == 3))
            error($sformatf("wgt_last %0d in beat %0d", wgt_last, beat));
          if (beat == 0)
            response_ready = wgt_ready_tone;
          else if (wgt_ready_tone !== response_ready)
            error("wgt_ready_tone changed within a response");
          response_word[192 * beat +: 192] = wgt_data;
          if (beat == 3) begin
            automatic int     version = judge(request, response_word, response_ready);
            automatic longint store   = request.requested + STORE_DELAY;
            if (request.final_read && history[request.tone].size() > 0 &&
                !reset_between(history[request.tone][$].accepted, store) &&
                version != 2 * history[request.tone].size() - 1)
              error($sformatf("tone %0d: version %0d read back after the traffic, newest is %0d", request.tone,
                              version, 2 * history[request.tone].size() - 1));
            if (version >= observed[request.tone])
              observed[request.tone] = version;
            if (response_ready && ready_first[request.tone] < 0)
              ready_first[request.tone] = store;
            if (!response_ready && ready_first[request.tone] < 0)
              ready_before[request.tone] = store;
            result_ready[request.id]   = response_ready;
            result_version[request.id] = version;
            result_word[request.id]    = response_word;
            void'(pending.pop_front());
          end
        end
      end else if (wgt_valid !== 1'b0 && response_settled) begin
        error("wgt_valid without a request");
      end
      if (response_settled && wgt_valid !== 1'b1 &&
          (wgt_data !== '0 || wgt_last !== 1'b0 || wgt_ready_tone !== 1'b0))
        error("wgt_data, wgt_last or wgt_ready_tone not 0 while wgt_valid is low");
    end
  end

  // Read tones first to first + count - 1 once the traffic is over; each must hold its newest inverse
  task automatic sweep(input int first, input int count);
    for (int tone = first; tone < first + count; tone++)
      void'(post_read(tone, 1'b1));
    wait_responses();
  endtask

  // Start an update with Gram tag and transfer a request for tone either at
  // the edge of the gram_sof beat (lead 0) or one edge before it (lead 1).
  // The rest of the Gram follows on the link. Both ports must be quiet.
  task automatic sof_with_read(input int tag, input int tone, input int lead, output int id,
                               output longint sof_edge);
    logic [767:0] word = tag_gram(tag);
    bit           placed = 1'b0;

    wait_grams_sent();
    while (request_commands.size() > 0 || requests_sent < request_count)
      @(negedge clk);
    repeat (2) @(negedge clk);
    link_direct = 1'b1;
    id          = request_count;
    request_count++;

    for (int attempt = 0; attempt < 64 && !placed; attempt++) begin
      @(negedge clk);
      if (gram_ready === 1'b1 && wreq_ready === 1'b1 && rst_n) begin
        wreq_valid = 1'b1;
        wreq_tone  = tone[10:0];
        if (lead == 0) begin
          gram_valid = 1'b1;
          gram_sof   = 1'b1;
          gram_data  = word[95:0];
        end
        @(negedge clk);
        request_taken(tone, 1'b0, cycle);
        wreq_valid = 1'b0;
        wreq_tone  = 11'($urandom);
        if (lead != 0) begin
          if (gram_ready !== 1'b1)
            error("gram_ready low in the cycle after a read on a quiet link");
          gram_valid = 1'b1;
          gram_sof   = 1'b1;
          gram_data  = word[95:0];
          @(negedge clk);
        end
        sof_edge = cycle;
        gram_beat_accepted(word[95:0], 1'b1, tag, sof_edge);
        gram_valid = 1'b0;
        gram_sof   = 1'b0;
        placed     = 1'b1;
      end
    end
    if (!placed)
      error("no cycle with gram_ready and wreq_ready both high on quiet ports");

    for (int b = 1; b < 8; b++) begin
      beat_t beat;
      beat.data = word[96 * b +: 96];
      beat.sof  = 1'b0;
      beat.gap  = 0;
      beat.tag  = tag;
      beats.push_back(beat);
    end
    link_direct = 1'b0;
  endtask

  task automatic wait_result(input int id);
    while (!result_version.exists(id))
      @(negedge clk);
  endtask

  // Transfer a request exactly at the given edge. The request port must be
  // free of queued commands and of requests in the three edges before.
  task automatic request_at(input int tone, input longint at, output int id);
    while (cycle < at - 1)
      @(negedge clk);
    if (cycle != at - 1 || request_commands.size() > 0 || requests_sent < request_count ||
        wreq_ready !== 1'b1 || !rst_n)
      error($sformatf("bench: no request can be placed at edge %0d", at));
    wreq_valid = 1'b1;
    wreq_tone  = tone[10:0];
    id         = request_count;
    request_count++;
    request_taken(tone, 1'b0, at);
    @(negedge clk);
    wreq_valid = 1'b0;
    wreq_tone  = 11'($urandom);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  longint aw_edge = 0;
  longint w_edge  = 0;
  longint ar_edge = 0;

  // The falling edge before a rising edge of aclk, where aclk outputs are sampled
  task automatic axi_sample();
    do @(negedge clk); while (aclk_phase !== 1'b1);
  endtask

  // A falling edge that is not a sample point, where aclk inputs may change
  task automatic axi_align();
    @(negedge clk);
    while (aclk_phase === 1'b1)
      @(negedge clk);
  endtask

  task automatic axi_aw(input logic [11:0] address, input int delay);
    repeat (delay) begin
      axi_sample();
      @(negedge clk);
    end
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    do axi_sample(); while (s_axi_awready !== 1'b1 || !axi_rst_n);
    aw_edge = cycle + 1;
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = $urandom;
  endtask

  task automatic axi_w(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) begin
      axi_sample();
      @(negedge clk);
    end
    s_axi_wvalid = 1'b1;
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    do axi_sample(); while (s_axi_wready !== 1'b1 || !axi_rst_n);
    w_edge = cycle + 1;
    @(negedge clk);
    s_axi_wvalid = 1'b0;
    s_axi_wdata  = $urandom;
    s_axi_wstrb  = $urandom;
  endtask

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  expected;
    int          address_delay;
    int          data_delay;
    int          response_delay;
    bit          hold_response;
  } axi_command_t;

  axi_command_t write_commands [$];
  axi_command_t axi_read_commands [$];
  int           writes_done  = 0;
  int           reads_done   = 0;
  int           reads_posted = 0;
  int           writes_posted = 0;
  longint       write_effect = 0;
  logic [31:0]  read_data     = '0;
  logic [1:0]   read_response = '0;

  // Write channels; commands are noticed at a rising edge so that a write and
  // a read posted together are offered in the same aclk cycle
  initial begin
    forever begin
      axi_command_t command;
      int           waited;
      logic [1:0]   response;
      @(posedge clk);
      if (write_commands.size() == 0)
        continue;
      command  = write_commands[0];
      waited   = 0;
      response = '0;
      axi_align();
      fork
        axi_aw(command.address, command.address_delay);
        axi_w(command.data, command.strobe, command.data_delay);
      join
      write_effect = (aw_edge > w_edge) ? aw_edge : w_edge;
      b_allowed    = 1'b1;
      register_written(command);
      if (command.hold_response) begin
        s_axi_bready = 1'b1;
        void'(write_commands.pop_front());
        writes_done++;
        continue;
      end
      s_axi_bready = (command.response_delay == 0);
      forever begin
        axi_sample();
        if (s_axi_bvalid !== 1'b1) begin
          error($sformatf("no s_axi_bvalid in the cycle after the write to 0x%03h", command.address));
          break;
        end
        if (waited == 0)
          response = s_axi_bresp;
        else if (s_axi_bresp !== response)
          error("s_axi_bresp changed while s_axi_bvalid was held");
        if (s_axi_bready)
          break;
        waited++;
        @(negedge clk);
        if (waited >= command.response_delay)
          s_axi_bready = 1'b1;
      end
      @(negedge clk);
      s_axi_bready = 1'b0;
      b_allowed    = 1'b0;
      if (response !== command.expected)
        error($sformatf("write to 0x%03h: response %0d, expected %0d", command.address, response,
                        command.expected));
      void'(write_commands.pop_front());
      writes_done++;
    end
  end

  // Read channels
  initial begin
    forever begin
      axi_command_t command;
      int           waited;
      @(posedge clk);
      if (axi_read_commands.size() == 0)
        continue;
      command       = axi_read_commands[0];
      waited        = 0;
      axi_align();
      repeat (command.address_delay) begin
        axi_sample();
        @(negedge clk);
      end
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = command.address;
      do axi_sample(); while (s_axi_arready !== 1'b1 || !axi_rst_n);
      ar_edge = cycle + 1;
      @(negedge clk);
      s_axi_arvalid = 1'b0;
      s_axi_araddr  = 12'($urandom);
      r_allowed     = 1'b1;
      s_axi_rready  = (command.response_delay == 0);
      forever begin
        axi_sample();
        if (s_axi_rvalid !== 1'b1) begin
          error($sformatf("no s_axi_rvalid in the cycle after the read of 0x%03h", command.address));
          break;
        end
        if (waited == 0) begin
          read_data     = s_axi_rdata;
          read_response = s_axi_rresp;
        end else if (s_axi_rdata !== read_data || s_axi_rresp !== read_response) begin
          error("read data changed while s_axi_rvalid was held");
        end
        if (s_axi_rready)
          break;
        waited++;
        @(negedge clk);
        if (waited >= command.response_delay)
          s_axi_rready = 1'b1;
      end
      @(negedge clk);
      s_axi_rready = 1'b0;
      r_allowed    = 1'b0;
      void'(axi_read_commands.pop_front());
      reads_done++;
    end
  end

  function automatic void register_written(input axi_command_t command);
    if (command.expected != RESP_OKAY)
      return;
    if (command.address[11:2] == REG_TONES[11:2] && command.strobe != 4'b0000)
      tones_written(write_effect, command.data, command.strobe);
    if (command.address[11:2] == REG_IRQ_ENABLE[11:2] && command.strobe[0])
      irq_enable = command.data[1:0];
    if (command.address[11:2] == REG_CLEAR[11:2] && command.strobe[0] && command.data[0]) begin
      drop_partial = 0;
      drop_excess  = 0;
      foreach (lane_clamps[i]) lane_clamps[i] = 0;
    end
  endfunction

  function automatic int post_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                    input logic [1:0] expected, input int aw_delay, input int w_delay,
                                    input int b_delay, input bit hold_response);
    axi_command_t command;
    command.address        = address;
    command.data           = data;
    command.strobe         = strobe;
    command.expected       = expected;
    command.address_delay  = aw_delay;
    command.data_delay     = w_delay;
    command.response_delay = b_delay;
    command.hold_response  = hold_response;
    write_commands.push_back(command);
    writes_posted++;
    return writes_posted;
  endfunction

  function automatic int post_axi_read(input logic [11:0] address, input int ar_delay, input int r_delay);
    axi_command_t command;
    command.address        = address;
    command.data           = '0;
    command.strobe         = '0;
    command.expected       = RESP_OKAY;
    command.address_delay  = ar_delay;
    command.data_delay     = 0;
    command.response_delay = r_delay;
    command.hold_response  = 1'b0;
    axi_read_commands.push_back(command);
    reads_posted++;
    return reads_posted;
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input logic [1:0] expected = RESP_OKAY, input int aw_delay = 0, input int w_delay = 0,
                           input int b_delay = 0);
    int ticket = post_write(address, data, strobe, expected, aw_delay, w_delay, b_delay, 1'b0);
    while (writes_done < ticket)
      @(negedge clk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int ar_delay = 0, input int r_delay = 0);
    int ticket = post_axi_read(address, ar_delay, r_delay);
    while (reads_done < ticket)
      @(negedge clk);
    data     = read_data;
    response = read_response;
  endtask

  task automatic axi_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] expected_response = RESP_OKAY,
                            input int ar_delay = 0, input int r_delay = 0);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response, ar_delay, r_delay);
    if ((data & mask) !== (expected & mask) || response !== expected_response)
      error($sformatf("read 0x%03h: 0x%08h response %0d, expected 0x%08h response %0d (mask 0x%08h)", address,
                      data, response, expected, expected_response, mask));
  endtask

  function automatic void tones_written(input longint effect, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value = tones_register;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        value[8 * b +: 8] = data[8 * b +: 8];
    value[31:12]     = '0;
    tones_core_old   = tones_core;
    tones_register   = (value > TONES_MAX) ? TONES_MAX : value;
    tones_core       = tones_register;
    tones_write_edge = effect;
    tones_unknown    = 1'b0;
  endfunction

  task automatic set_tones(input int tones);
    axi_write(REG_TONES, tones);
    repeat (2 * TONES_COPY_CYCLES + 2) @(negedge clk);
  endtask

  task automatic expect_drops();
    repeat (STATUS_CYCLES) @(negedge clk);
    axi_expect(REG_DROP_COUNT, {drop_excess[15:0], drop_partial[15:0]});
  endtask

  task automatic expect_clamps();
    for (int lane = 0; lane < LANES; lane++)
      axi_expect(REG_SAT_COUNT0 + 12'(4 * lane), lane_clamps[lane]);
  endtask

  task automatic expect_irq(input bit level);
    repeat (4) @(negedge clk);
    if (irq !== level)
      error($sformatf("irq %0d, expected %0d", irq, level));
  endtask

  // Wait until every Gram sent has been inverted: the link is quiet and STATUS shows every lane idle
  task automatic wait_idle(input int limit = 6000);
    logic [31:0] data;
    logic [1:0]  response;
    longint      start = cycle;
    wait_grams_sent();
    repeat (2 * STATUS_CYCLES) @(negedge clk);
    forever begin
      axi_read(REG_STATUS, data, response);
      if (response !== RESP_OKAY)
        error("STATUS read not OKAY");
      if (data[2] && !data[0])
        break;
      if (cycle - start > limit) begin
        error($sformatf("lanes not idle %0d cycles after the last Gram (STATUS 0x%08h)", limit, data));
        break;
      end
      repeat (16) @(negedge clk);
    end
    repeat (DONE_CYCLES) @(negedge clk);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Common traffic
  // --------------------------------------------------------------------------

  bit reader_stop    = 1'b0;
  bit reader_running = 1'b0;
  int ahead_reads    = 0;

  // Random weight reads: near the Gram count, ahead of it and anywhere in the update
  task automatic random_reader(input int tones, input int ahead_percent);
    int id;
    reader_running = 1'b1;
    while (!reader_stop) begin
      int choice = $urandom_range(99, 0);
      int tone;
      if (choice < 40)
        tone = model_gram - $urandom_range(24, 0);
      else if (choice < 40 + ahead_percent)
        tone = model_gram + $urandom_range(tones, 1);
      else
        tone = $urandom_range(tones - 1, 0);
      if (tone < 0)
        tone = 0;
      if (tone >= tones)
        tone = tones - 1;
      if (tone >= model_gram)
        ahead_reads++;
      repeat ($urandom_range(3, 1))
        request_tone(tone, 1'b0, id);
      repeat ($urandom_range(6, 0))
        @(negedge clk);
    end
    reader_running = 1'b0;
  endtask

  task automatic start_reader(input int tones, input int ahead_percent);
    reader_stop = 1'b0;
    fork
      random_reader(tones, ahead_percent);
    join_none
    @(negedge clk);
  endtask

  task automatic stop_reader();
    reader_stop = 1'b1;
    while (reader_running)
      @(negedge clk);
    wait_responses();
  endtask

  // Random AXI4-Lite reads that leave the registers as they are
  bit axi_traffic_stop    = 1'b0;
  bit axi_traffic_running = 1'b0;

  task automatic axi_traffic();
    axi_traffic_running = 1'b1;
    while (!axi_traffic_stop) begin
      logic [31:0] data;
      logic [1:0]  response;
      axi_read(12'($urandom_range(15, 0) * 4), data, response, $urandom_range(2, 0), $urandom_range(2, 0));
      repeat ($urandom_range(8, 0))
        @(negedge clk);
    end
    axi_traffic_running = 1'b0;
  endtask

  task automatic check_block(input int tones, input int first);
    set_tones(tones);
    push_update(SET_UPDATE, first, tones);
    start_reader(tones, 20);
    wait_grams_sent();
    stop_reader();
    wait_idle();
    sweep(0, tones);
  endtask

  // --------------------------------------------------------------------------
  // workload: one full update at full link rate
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int     tones    = set_size[SET_UPDATE];
    int     slots    = (tones + LANES - 1) / LANES;
    int     segment  = (slots - 9) / LANES;
    int     id;
    int     measured = 0;
    int     skipped  = 0;
    longint longest  = 0;
    longint start;
    longint finish_low  = 0;
    longint finish_high = 0;
    longint written_low = 0;
    int     last_tones [$];

    timeout_cycles = 60000;
    if (tones != TONES_RESET)
      error($sformatf("update vectors hold %0d tones, not %0d", tones, TONES_RESET));
    axi_expect(REG_TONES, TONES_RESET);
    axi_write(REG_IRQ_ENABLE, 32'h1);
    clear_ready_marks();
    count_gram_stalls = 1'b1;
    push_update(SET_UPDATE, 0, tones);

    // Chase one lane at a time through the steady state
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 8 + lane * segment; slot < 8 + (lane + 1) * segment; slot++) begin
        int     tone     = slot * LANES + lane;
        longint earliest;
        while (accepted_edge[tone] < 0)
          @(negedge clk);
        earliest = (slot == 8 + lane * segment) ? accepted_edge[tone]
                                                : ready_first[tone - LANES] + TONE_BUDGET - 12;
        while (cycle + 2 + STORE_DELAY < earliest)
          @(negedge clk);
        while (ready_first[tone] < 0)
          request_tone(tone, 1'b0, id);
      end
    end

    // Last tone of every lane, in turn, until each has been seen ready
    for (int tone = tones - LANES; tone < tones; tone++)
      last_tones.push_back(tone);
    while (last_tones.size() > 0) begin
      foreach (last_tones[i])
        if (accepted_edge[last_tones[i]] >= 0 && ready_first[last_tones[i]] < 0)
          request_tone(last_tones[i], 1'b0, id);
        else
          @(negedge clk);
      for (int i = last_tones.size() - 1; i >= 0; i--)
        if (ready_first[last_tones[i]] >= 0)
          last_tones.delete(i);
    end
    wait_responses();
    count_gram_stalls = 1'b0;
    start = model_sof_edge;

    // Update time: the last inverse lies between the last not-ready read and the first ready one
    for (int tone = tones - LANES; tone < tones; tone++) begin
      if (ready_first[tone] > finish_high) begin
        finish_high = ready_first[tone];
        finish_low  = ready_before[tone] + 1;
      end
    end
    for (int tone = 0; tone < tones; tone++)
      if (ready_before[tone] > written_low)
        written_low = ready_before[tone];
    $display("update: first beat at edge %0d, last inverse written in edges %0d to %0d", start, finish_low,
             finish_high);

    // Tone interval: consecutive chased tones of a lane, both seen within one read of the write
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 8 + lane * segment; slot + 1 < 8 + (lane + 1) * segment; slot++) begin
        int tone = slot * LANES + lane;
        int next = tone + LANES;
        if (ready_before[tone] == ready_first[tone] - 4 && ready_before[next] == ready_first[next] - 4) begin
          measured++;
          if (ready_first[next] - ready_first[tone] > longest)
            longest = ready_first[next] - ready_first[tone];
        end else begin
          skipped++;
        end
      end
    end
    $display("tone intervals: %0d measured, %0d not resolved to one read", measured, skipped);
    if (measured < (measured + skipped) / 2)
      error("tone interval resolved for fewer than half of the chased tones");
    if (gram_stall_cycles > 0)
      error($sformatf("gram_ready low in %0d cycles at full link rate", gram_stall_cycles));

    // Done interrupt after the last write, within its bound
    if (irq_rise_cycle < 0)
      error("no done interrupt");
    else if (irq_rise_cycle <= written_low)
      error($sformatf("done interrupt at cycle %0d, before an inverse that was still unwritten at %0d",
                      irq_rise_cycle, written_low));
    else if (irq_rise_cycle > finish_high + DONE_CYCLES + 4)
      error($sformatf("done interrupt at cycle %0d, more than %0d cycles after the last inverse at %0d",
                      irq_rise_cycle, DONE_CYCLES, finish_high));

    $display("FIGURE update_cycles %0d", finish_high - start);
    $display("FIGURE tone_cycles %0d", longest);

    // Every inverse, bit-exact
    sweep(0, tones);
    axi_expect(REG_STATUS, 32'h4, 32'h7);
    axi_expect(REG_IRQ_STATUS, 32'h1);
    axi_expect(REG_UPDATE_COUNT, 32'h1);
    axi_expect(REG_DROP_COUNT, 32'h0);
    expect_clamps();
  endtask

  // --------------------------------------------------------------------------
  // weights: reads during Gram traffic over three updates
  // --------------------------------------------------------------------------

  task automatic run_weights();
    int tones        = 256;
    int reads_before = 0;
    set_tones(tones);
    axi_write(REG_IRQ_ENABLE, 32'h1);
    for (int update = 0; update < 3; update++) begin
      push_update(SET_UPDATE, 300 * update, tones);
      start_reader(tones, 25);
      wait_grams_sent();
      repeat (200) @(negedge clk);
      stop_reader();
      wait_idle();
      axi_expect(REG_UPDATE_COUNT, update + 1);
      axi_expect(REG_IRQ_STATUS, 32'h1);
      axi_write(REG_IRQ_STATUS, 32'h1);
      expect_irq(1'b0);
    end
    $display("reads ahead of the Gram count: %0d", ahead_reads);
    if (ahead_reads < 50)
      error("too few reads of tones not yet reached");
    sweep(0, tones);

    // Every request for one lane, at the highest rate with a drifting phase,
    // while the link runs at full rate. The reads leave the lane its 64
    // cycles a tone, so gram_ready must stay high.
    set_tones(1024);
    reads_before      = lane_reads[3];
    gram_stall_cycles = 0;
    count_gram_stalls = 1'b1;
    push_update(SET_UPDATE, 900, 1024);
    while (model_gram < 16)
      @(negedge clk);
    while (model_gram < 1016) begin
      int id;
      request_tone(LANES * $urandom_range(model_gram / LANES - 1, 0) + 3, 1'b0, id);
      repeat ($urandom_range(5, 2))
        @(negedge clk);
    end
    wait_grams_sent();
    count_gram_stalls = 1'b0;
    wait_responses();
    $display("lane 3 read %0d times at full link rate, gram_ready low in %0d cycles", lane_reads[3] - reads_before,
             gram_stall_cycles);
    if (gram_stall_cycles > 0)
      error($sformatf("gram_ready low in %0d cycles at full link rate with one lane read at the highest rate",
                      gram_stall_cycles));
    wait_idle();
    sweep(0, 1024);

    // One read of every lane on a link quiet for long, then the count of
    // both kinds, each of which the response monitor timed exactly
    repeat (300) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      void'(post_read(LANES * lane + lane, 1'b1));
    wait_responses();
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d reads during Gram traffic, %0d on a quiet link", lane, lane_reads_busy[lane],
               lane_reads_quiet[lane]);
      if (lane_reads_busy[lane] == 0 || lane_reads_quiet[lane] == 0)
        error($sformatf("lane %0d not read both during Gram traffic and on a quiet link", lane));
    end
  endtask

  // --------------------------------------------------------------------------
  // stalls: gaps on both links, back-pressure from quick restarts
  // --------------------------------------------------------------------------

  task automatic run_stalls();
    int tones = 160;
    set_tones(tones);
    for (int round = 0; round < 3; round++) begin
      push_update(SET_UPDATE, $urandom_range(1800, 0), tones, 1'b1, $urandom_range(60, 10));
      start_reader(tones, 10);
      wait_grams_sent();
      stop_reader();
    end

    // Restarts every 16 Grams reuse slots that may still be queued
    count_gram_stalls = 1'b1;
    for (int round = 0; round < 6; round++)
      push_update(SET_UPDATE, $urandom_range(1800, 0), 16, 1'b1, (round % 2) * 30);
    start_reader(16, 10);
    wait_grams_sent();
    stop_reader();
    count_gram_stalls = 1'b0;
    $display("gram_ready low in %0d offered cycles", gram_stall_cycles);
    wait_idle();
    sweep(0, tones);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_reads[lane] < 20)
        error($sformatf("only %0d reads of lane %0d", lane_reads[lane], lane));
  endtask

  // --------------------------------------------------------------------------
  // registers: AXI4-Lite access and interrupts
  // --------------------------------------------------------------------------

  task automatic expect_register_values();
    axi_expect(REG_ID, ID_VALUE);
    axi_expect(REG_TONES, tones_register);
    axi_expect(REG_IRQ_ENABLE, irq_enable);
    axi_expect(REG_DROP_COUNT, {drop_excess[15:0], drop_partial[15:0]});
    axi_expect(REG_CLEAR, 32'h0);
    expect_clamps();
  endtask

  // A TONES write and its read-back against the value that the limit stores
  task automatic expect_tones_limit(input logic [31:0] data, input logic [3:0] strobe, input int stored);
    logic [31:0] value;
    logic [1:0]  response;
    axi_write(REG_TONES, data, strobe);
    if (tones_register != stored)
      error($sformatf("bench: TONES model %0d after a write of 0x%08h (strobes %b), expected %0d", tones_register,
                      data, strobe, stored));
    axi_read(REG_TONES, value, response);
    if (value !== stored || response !== RESP_OKAY)
      error($sformatf("TONES 0x%08h response %0d after a write of 0x%08h with strobes %b, limit stores %0d", value,
                      response, data, strobe, stored));
  endtask

  // Two writes with their data ahead of their addresses: the second data beat
  // must wait until the first write has taken effect.
  task automatic axi_writes_data_first(input logic [11:0] first_address, input logic [31:0] first_data,
                                       input logic [11:0] second_address, input logic [31:0] second_data);
    logic [31:0] data [2];
    logic [11:0] address [2];
    int          data_sent    = 0;
    int          address_sent = 0;
    int          responses    = 0;
    data[0]    = first_data;
    data[1]    = second_data;
    address[0] = first_address;
    address[1] = second_address;
    axi_align();
    b_allowed     = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data[0];
    s_axi_wstrb   = 4'hF;
    for (int step = 0; step < 40 && responses < 2; step++) begin
      axi_sample();
      if (s_axi_bvalid === 1'b1) begin
        if (s_axi_bresp !== RESP_OKAY)
          error("write with data first: response not OKAY");
        responses++;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_sent++;
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        write_effect = cycle + 1;
        if (address[address_sent][11:2] == REG_TONES[11:2])
          tones_written(write_effect, data[address_sent], 4'hF);
        if (address[address_sent][11:2] == REG_IRQ_ENABLE[11:2])
          irq_enable = data[address_sent][1:0];
        address_sent++;
      end
      @(negedge clk);
      s_axi_wvalid  = (data_sent < 2);
      s_axi_wdata   = (data_sent < 2) ? data[data_sent] : 32'($urandom);
      s_axi_awvalid = (step >= 3 && address_sent < 2);
      s_axi_awaddr  = (address_sent < 2) ? address[address_sent] : 12'($urandom);
    end
    if (responses != 2)
      error($sformatf("writes with data first: %0d responses", responses));
    s_axi_bready  = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_awvalid = 1'b0;
    b_allowed     = 1'b0;
  endtask

  task automatic run_registers();
    logic [11:0] unmapped [7] = '{12'h040, 12'h044, 12'h07C, 12'h100, 12'h400, 12'h800, 12'hFFC};
    logic [31:0] data;
    logic [31:0] old_tones;
    int          grams;

    // Reset values
    axi_expect(REG_ID, ID_VALUE);
    axi_expect(REG_STATUS, 32'h4);
    axi_expect(REG_TONES, TONES_RESET);
    axi_expect(REG_IRQ_ENABLE, 32'h0);
    axi_expect(REG_IRQ_STATUS, 32'h0);
    axi_expect(REG_DROP_COUNT, 32'h0);
    axi_expect(REG_UPDATE_COUNT, 32'h0);
    axi_expect(REG_CLEAR, 32'h0);
    for (int lane = 0; lane < LANES; lane++)
      axi_expect(REG_SAT_COUNT0 + 12'(4 * lane), 32'h0);

    // Unmapped addresses and the ignored low address bits
    foreach (unmapped[i]) begin
      axi_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, RESP_SLVERR);
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    axi_expect(REG_ID | 12'h3, ID_VALUE);
    axi_expect(REG_TONES | 12'h1, TONES_RESET);
    axi_write(REG_TONES | 12'h2, 32'd300);
    axi_expect(REG_TONES, 32'd300);

    // Read-only registers ignore writes
    axi_write(REG_ID, 32'hFFFF_FFFF);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_write(REG_DROP_COUNT, 32'hFFFF_FFFF);
    axi_write(REG_UPDATE_COUNT, 32'hFFFF_FFFF);
    axi_write(REG_SAT_COUNT0 + 12'hC, 32'hFFFF_FFFF);
    axi_expect(REG_ID, ID_VALUE);
    axi_expect(REG_STATUS, 32'h4);
    axi_expect(REG_DROP_COUNT, 32'h0);
    axi_expect(REG_UPDATE_COUNT, 32'h0);
    axi_expect(REG_SAT_COUNT0 + 12'hC, 32'h0);
    axi_expect(REG_TONES, 32'd300);

    // TONES clamp and byte strobes
    axi_write(REG_TONES, 32'hFFFF_FFFF);
    axi_expect(REG_TONES, TONES_MAX);
    axi_write(REG_TONES, 32'd2049);
    axi_expect(REG_TONES, TONES_MAX);
    axi_write(REG_TONES, 32'd2048);
    axi_expect(REG_TONES, TONES_MAX);
    expect_tones_limit(32'h0000_1000, 4'hF, 0);
    axi_write(REG_TONES, 32'h0000_07C8);
    axi_write(REG_TONES, 32'hFFFF_FF55, 4'b0001);
    axi_expect(REG_TONES, 32'h0000_0755);
    axi_write(REG_TONES, 32'hFFFF_03FF, 4'b0010);
    axi_expect(REG_TONES, 32'h0000_0355);
    axi_write(REG_TONES, 32'hFFFF_FFFF, 4'b1100);
    axi_expect(REG_TONES, 32'h0000_0355);
    axi_write(REG_TONES, 32'h0000_0001, 4'b0000);
    axi_expect(REG_TONES, 32'h0000_0355);

    // The limit acts on bits 11:0 after the strobes. The first write is in
    // range on its own but not once merged, and the second sets bit 12 alone.
    expect_tones_limit(32'h0000_0800, 4'b0010, TONES_MAX);
    expect_tones_limit(32'hFFFF_10FF, 4'b0010, 0);

    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    axi_expect(REG_IRQ_ENABLE, 32'h3);
    axi_write(REG_IRQ_ENABLE, 32'h0, 4'b1110);
    axi_expect(REG_IRQ_ENABLE, 32'h3);
    axi_write(REG_IRQ_ENABLE, 32'h0, 4'b0001);
    axi_expect(REG_IRQ_ENABLE, 32'h0);

    // Write address and data in either order, responses and read data held
    for (int order = 0; order < 6; order++) begin
      int value = 100 + order;
      axi_write(REG_TONES, value, 4'hF, RESP_OKAY, (order % 3 == 1) ? order : 0, (order % 3 == 2) ? order : 0,
                order % 4);
      axi_expect(REG_TONES, value, 32'hFFFF_FFFF, RESP_OKAY, order % 3, order % 4);
    end

    axi_writes_data_first(REG_IRQ_ENABLE, 32'h2, REG_TONES, 32'd777);
    axi_expect(REG_IRQ_ENABLE, 32'h2);
    axi_expect(REG_TONES, 32'd777);
    axi_write(REG_IRQ_ENABLE, 32'h0);

    // A read transferred at the edge where a write takes effect returns the old value
    old_tones = tones_register;
    for (int attempt = 0; attempt < 4; attempt++) begin
      begin
        int write_ticket = post_write(REG_TONES, 32'd555, 4'hF, RESP_OKAY, 0, 0, 0, 1'b0);
        int read_ticket  = post_axi_read(REG_TONES, 0, 0);
        while (writes_done < write_ticket || reads_done < read_ticket)
          @(negedge clk);
        data = read_data;
      end
      if (ar_edge == ((aw_edge > w_edge) ? aw_edge : w_edge))
        break;
      axi_write(REG_TONES, old_tones);
      if (attempt == 3)
        error("could not transfer a read at the edge of a write");
    end
    if (data !== old_tones)
      error($sformatf("read at the write edge returned 0x%08h, old value 0x%08h", data, old_tones));
    axi_expect(REG_TONES, 32'd555);

    // Interrupts: an update of 8 Grams, one excess Gram, then a partial Gram
    set_tones(8);
    push_update(SET_DEGENERATE, 0, 9);
    wait_idle();
    axi_expect(REG_IRQ_STATUS, 32'h3);
    axi_expect(REG_DROP_COUNT, 32'h0001_0000);
    axi_expect(REG_UPDATE_COUNT, 32'h1);
    axi_expect(REG_STATUS, 32'h4);
    expect_irq(1'b0);
    axi_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1);
    axi_write(REG_IRQ_ENABLE, 32'h2);
    expect_irq(1'b1);
    axi_write(REG_IRQ_STATUS, 32'h3, 4'b0000);
    axi_expect(REG_IRQ_STATUS, 32'h3);
    axi_write(REG_IRQ_STATUS, 32'h0);
    axi_expect(REG_IRQ_STATUS, 32'h3);
    axi_write(REG_IRQ_STATUS, 32'h1);
    axi_expect(REG_IRQ_STATUS, 32'h2);
    expect_irq(1'b1);
    axi_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1'b0);
    axi_write(REG_IRQ_ENABLE, 32'h2);
    expect_irq(1'b1);
    axi_write(REG_IRQ_STATUS, 32'hFFFF_FFFE);
    axi_expect(REG_IRQ_STATUS, 32'h0);
    expect_irq(1'b0);

    // STATUS while an update runs
    axi_write(REG_IRQ_ENABLE, 32'h3);
    push_update(SET_DEGENERATE, 8, 5);
    repeat (100) @(negedge clk);
    axi_expect(REG_STATUS, 32'h2, 32'h3);
    expect_irq(1'b0);
    push_gram(make_tag(SET_DEGENERATE, 13), 1'b0, 0, 3);
    push_update(SET_DEGENERATE, 16, 8);
    wait_idle();
    axi_expect(REG_DROP_COUNT, 32'h0001_0001);
    axi_expect(REG_IRQ_STATUS, 32'h3);
    axi_expect(REG_STATUS, 32'h4);
    axi_expect(REG_UPDATE_COUNT, 32'h2);
    expect_irq(1'b1);
    sweep(0, 8);

    // CLEAR: strobes, then both counters
    grams = 0;
    for (int lane = 0; lane < LANES; lane++)
      grams += lane_clamps[lane];
    $display("saturated tones before CLEAR: %0d", grams);
    expect_clamps();
    axi_write(REG_CLEAR, 32'h1, 4'b0000);
    axi_write(REG_CLEAR, 32'hFFFF_FFFE);
    axi_expect(REG_DROP_COUNT, 32'h0001_0001);
    expect_clamps();
    axi_write(REG_CLEAR, 32'h1);
    repeat (STATUS_CYCLES) @(negedge clk);
    expect_register_values();
    axi_write(REG_IRQ_STATUS, 32'h3);
    expect_irq(1'b0);

    // TONES 0, stored by a write of 0x1000: every Gram is dropped, and the
    // update is done at its start
    set_tones(32'h0000_1000);
    push_update(SET_DEGENERATE, 0, 3);
    wait_idle();
    expect_drops();
    axi_expect(REG_IRQ_STATUS, 32'h3);
    axi_expect(REG_UPDATE_COUNT, 32'h3);
    axi_expect(REG_STATUS, 32'h4);
    sweep(0, 8);
  endtask

  // --------------------------------------------------------------------------
  // degenerate: clamped pivots and the saturation counters
  // --------------------------------------------------------------------------

  task automatic run_degenerate();
    int tones     = set_size[SET_DEGENERATE];
    int clamped   = 0;
    int rotations = 0;
    int missing   = LANES * tones;
    bit inverted [LANES][TONE_SLOTS];
    set_tones(tones);
    axi_write(REG_IRQ_ENABLE, 32'h1);

    // The set rotated by one tone per update until every lane has inverted every vector
    while (missing > 0 && rotations < tones) begin
      push_update(SET_DEGENERATE, rotations, tones);
      for (int gram = 0; gram < tones; gram++) begin
        int vector = (rotations + gram) % tones;
        if (!inverted[gram % LANES][vector]) begin
          inverted[gram % LANES][vector] = 1'b1;
          missing--;
        end
      end
      rotations++;
      start_reader(tones, 5);
      wait_grams_sent();
      stop_reader();
      wait_idle();
      sweep(0, tones);
    end
    if (missing > 0)
      error($sformatf("%0d pairs of lane and degenerate vector not inverted", missing));

    for (int lane = 0; lane < LANES; lane++)
      clamped += lane_clamps[lane];
    $display("degenerate tones: %0d, clamped: %0d, updates: %0d", tones, clamped, rotations);
    if (clamped == 0)
      error("degenerate vectors clamp no pivot");
    expect_clamps();
    axi_expect(REG_UPDATE_COUNT, 32'(rotations));
    axi_expect(REG_IRQ_STATUS, 32'h1);
    expect_irq(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // sof: restarts, drops and slot reuse
  // --------------------------------------------------------------------------

  task automatic run_sof();
    int tones = 64;
    set_tones(tones);
    axi_write(REG_IRQ_ENABLE, 32'h3);

    // gram_sof in the middle of Gram 20
    push_update(SET_UPDATE, 0, 20);
    push_gram(make_tag(SET_UPDATE, 20), 1'b0, 0, 3);
    push_update(SET_UPDATE, 500, tones);
    wait_idle();
    expect_drops();
    axi_expect(REG_IRQ_STATUS, 32'h3);
    axi_expect(REG_UPDATE_COUNT, 32'h1);
    sweep(0, tones);
    axi_write(REG_IRQ_STATUS, 32'h3);

    // Early gram_sof at a Gram boundary, over slots that may still be queued
    push_update(SET_UPDATE, 1000, 10);
    push_update(SET_UPDATE, 1100, tones);
    wait_idle();
    expect_drops();
    axi_expect(REG_IRQ_STATUS, 32'h1);
    axi_expect(REG_UPDATE_COUNT, 32'h2);
    sweep(0, tones);
    axi_write(REG_IRQ_STATUS, 32'h3);

    // Missing gram_sof: the Grams count on beyond TONES, and the next
    // gram_sof cuts an excess Gram short without a partial drop
    push_update(SET_UPDATE, 1200, 8, 1'b0);
    push_gram(make_tag(SET_UPDATE, 1208), 1'b0, 0, 3);
    wait_idle();
    expect_drops();
    axi_expect(REG_IRQ_STATUS, 32'h2);
    sweep(0, tones + 8);
    axi_write(REG_IRQ_STATUS, 32'h3);

    // More Grams than TONES
    push_update(SET_UPDATE, 1300, tones + 6);
    wait_idle();
    expect_drops();
    axi_expect(REG_IRQ_STATUS, 32'h3);
    axi_expect(REG_UPDATE_COUNT, 32'h3);
    sweep(0, tones + 8);
    axi_write(REG_IRQ_STATUS, 32'h3);

    // Quick restarts: every slot is reused while its last Gram may be in flight
    set_tones(8);
    count_gram_stalls = 1'b1;
    for (int update = 0; update < 10; update++)
      push_update(SET_UPDATE, 1400 + 8 * update, 8);
    set_tones_when_sent(16);
    for (int update = 0; update < 6; update++) begin
      push_update(SET_UPDATE, 1500 + 16 * update, 9 + update);
      if (update % 2 == 1)
        push_gram(make_tag(SET_UPDATE, 1700 + update), 1'b0, 0, 1 + update);
    end
    push_update(SET_UPDATE, 1800, 16);
    start_reader(16, 10);
    wait_grams_sent();
    stop_reader();
    count_gram_stalls = 1'b0;
    $display("gram_ready low in %0d offered cycles during restarts", gram_stall_cycles);
    wait_idle();
    expect_drops();
    sweep(0, 16);

    sof_late_writeback();
    sof_edge_reads();
    sof_two_updates_ago();
    sof_over_waiting_gram();

    // After a core reset, beats before the first gram_sof form an update of their own
    set_tones(16);
    pulse_resets(1'b1, 1'b0, RESET_MIN_CYCLES + 4);
    repeat (CORE_READY_CYCLES) @(negedge clk);
    push_update(SET_UPDATE, 1900, 16, 1'b0);
    wait_idle();
    sweep(0, 16);
  endtask

  task automatic set_tones_when_sent(input int tones);
    wait_grams_sent();
    set_tones(tones);
  endtask

  // Poll one tone until it reads ready, and return the ids of the reads
  task automatic poll_until_ready(input int tone, input int limit, ref int ids [$]);
    int id;
    bit ready = 1'b0;
    for (int poll = 0; poll < limit && !ready; poll++) begin
      request_tone(tone, 1'b0, id);
      ids.push_back(id);
      foreach (ids[i])
        if (result_version.exists(ids[i]) && result_ready[ids[i]])
          ready = 1'b1;
    end
    wait_responses();
    if (!ready)
      foreach (ids[i])
        if (result_ready[ids[i]])
          ready = 1'b1;
    if (!ready)
      error($sformatf("tone %0d not ready after %0d reads", tone, ids.size()));
  endtask

  // Restart after Grams 0 to 8, so that the new Gram 0 reaches lane 0 while
  // the old Gram of slot 0 is still being inverted there
  task automatic sof_late_writeback();
    int     id;
    int     ids [$];
    int     newest;
    int     stale = 0;
    longint sof_edge;

    set_tones(64);
    push_update(SET_UPDATE, 7, 9);
    sof_with_read(make_tag(SET_UPDATE, 37), 0, 1, id, sof_edge);
    push_update(SET_UPDATE, 38, 63, 1'b0);
    wait_result(id);
    if (result_ready[id])
      error("tone 0 ready one edge before the restart, so its old Gram was no longer in lane 0");
    poll_until_ready(0, 200, ids);
    newest = 2 * history[0].size() - 1;
    foreach (ids[i]) begin
      if (result_ready[ids[i]] && result_version[ids[i]] != newest)
        error($sformatf("tone 0 read ready with version %0d, the new inverse is %0d", result_version[ids[i]],
                        newest));
      if (result_version[ids[i]] == newest - 2)
        stale++;
    end
    $display("late write-back: %0d reads of tone 0, %0d of them the stale inverse", ids.size(), stale);
    wait_idle();
    expect_drops();
    sweep(0, 64);
  endtask

  // A request at the edge of the gram_sof beat sees every slot cleared, one
  // edge earlier it still sees the finished update
  task automatic sof_edge_reads();
    set_tones(64);
    push_update(SET_UPDATE, 1650, 64);
    wait_idle();
    for (int round = 0; round < 16; round++) begin
      int     lane = round % LANES;
      int     lead = round / LANES;
      int     tone = ((3 * round + 1) % 8) * LANES + lane;
      int     id;
      longint sof_edge;
      sof_with_read(make_tag(SET_UPDATE, 1601 + round), tone, lead, id, sof_edge);
      push_update(SET_UPDATE, 1602 + round, 63, 1'b0);
      wait_result(id);
      if (result_ready[id] !== (lead == 1))
        error($sformatf("tone %0d read %0d edge(s) before the gram_sof beat: ready %0d", tone, lead,
                        result_ready[id]));
      wait_idle();
    end
    expect_drops();
    sweep(0, 64);
  endtask

  // Poll the last Gram of every lane until it reads ready, then require the
  // done interrupt after the last read that found a tone of the update unwritten
  task automatic check_done_after_last(input int tones);
    int     id;
    int     last_tones [$];
    longint written_low = -1;
    for (int tone = tones - LANES; tone < tones; tone++)
      last_tones.push_back(tone);
    while (last_tones.size() > 0) begin
      foreach (last_tones[i])
        if (accepted_edge[last_tones[i]] >= 0 && ready_first[last_tones[i]] < 0)
          request_tone(last_tones[i], 1'b0, id);
        else
          @(negedge clk);
      for (int i = last_tones.size() - 1; i >= 0; i--)
        if (ready_first[last_tones[i]] >= 0)
          last_tones.delete(i);
    end
    wait_responses();
    for (int tone = 0; tone < tones; tone++)
      if (ready_before[tone] > written_low)
        written_low = ready_before[tone];
    repeat (DONE_CYCLES + STATUS_CYCLES) @(negedge clk);
    if (irq_rise_cycle < 0)
      error("no done interrupt");
    else if (irq_rise_cycle <= written_low)
      error($sformatf("done interrupt at cycle %0d, before an inverse that was still unwritten at %0d",
                      irq_rise_cycle, written_low));
  endtask

  // Start a long update with a read of a tone that the previous, restarted
  // update did not write but an earlier one did. With settled set, that
  // earlier update was complete and its inverse must be returned.
  task automatic long_update_after(input int first, input int read_tone, input int tones, input bit settled);
    int     id;
    int     older   = history[read_tone].size();
    int     ids [$];
    longint sof_edge;

    axi_write(REG_IRQ_STATUS, 32'h3);
    expect_irq(1'b0);
    clear_ready_marks();
    foreach (accepted_edge[i]) accepted_edge[i] = -1;
    irq_rise_cycle = -1;
    sof_with_read(make_tag(SET_UPDATE, first), read_tone, 0, id, sof_edge);
    ids.push_back(id);
    push_update(SET_UPDATE, first + 1, tones - 1, 1'b0);
    while (model_gram < read_tone - 2 * LANES) begin
      request_tone(read_tone, 1'b0, id);
      ids.push_back(id);
      repeat (24) @(negedge clk);
    end
    wait_responses();
    foreach (ids[i])
      if (result_ready[ids[i]] || (settled && result_version[ids[i]] != 2 * older - 1))
        error($sformatf("tone %0d ahead of its Gram: ready %0d, version %0d, expected %0d not ready", read_tone,
                        result_ready[ids[i]], result_version[ids[i]], 2 * older - 1));
    $display("tone %0d read %0d times ahead of its Gram", read_tone, ids.size());
    check_done_after_last(tones);
  endtask

  // A complete update, one restarted after 100 Grams and a complete one.
  // Then a long update restarted as soon as it is sent, a short one of three
  // Grams and a complete one, which meets the stale write-backs of the long
  // update two before it.
  task automatic sof_two_updates_ago();
    int          tones = 512;
    int          read_tone = 500;
    logic [31:0] count;
    logic [1:0]  response;

    set_tones(tones);
    axi_write(REG_IRQ_ENABLE, 32'h1);
    push_update(SET_UPDATE, 1660, tones);
    wait_idle();
    axi_read(REG_UPDATE_COUNT, count, response);
    push_update(SET_UPDATE, 1680, 100);
    long_update_after(1690, read_tone, tones, 1'b1);
    push_update(SET_UPDATE, 1692, tones);
    push_update(SET_UPDATE, 1695, 3);
    long_update_after(1697, read_tone, tones, 1'b0);
    wait_idle();
    axi_expect(REG_UPDATE_COUNT, count + 2);
    expect_drops();
    sweep(0, tones);
    axi_write(REG_IRQ_STATUS, 32'h3);
    axi_write(REG_IRQ_ENABLE, 32'h3);
  endtask

  // Updates of 8 Grams and of 8 Grams and Gram 8, sent from a fixed phase of
  // the tone frames. Each Gram of the second update finds its slot still in
  // use in its lane and holds the assembly register, so beat 0 of Gram 8
  // waits for the credit of lane 0. With a gap given, Gram 8 is cut after
  // beat 0 and an update of 4 Grams starts that many idle cycles later.
  task automatic wait_for_credit(input int first, input int restart_gap, output longint start,
                                 ref bit ready_at [longint]);
    ready_at.delete();
    align_to_frames();
    start = cycle;
    push_update(SET_UPDATE, first, 8);
    push_update(SET_UPDATE, first + 8, 8);
    if (restart_gap < 0) begin
      push_update(SET_UPDATE, first + 16, 1, 1'b0);
    end else begin
      push_gram(make_tag(SET_UPDATE, first + 16), 1'b0, 0, 1);
      push_gram(make_tag(SET_UPDATE, first + 20), 1'b1, restart_gap);
      push_update(SET_UPDATE, first + 21, 3, 1'b0);
    end
    while (gram_commands.size() > 0 || beats.size() > 0 || gram_valid) begin
      @(negedge clk);
      ready_at[cycle + 1] = (gram_ready === 1'b1);
    end
  endtask

  // A full update after each pass, which must be done with every inverse ready
  task automatic update_after_restart(input int first, input logic [31:0] count);
    push_update(SET_UPDATE, first, 16);
    wait_idle();
    axi_expect(REG_IRQ_STATUS, 32'h1);
    axi_expect(REG_UPDATE_COUNT, count + 1);
    expect_drops();
    sweep(0, 16);
    axi_write(REG_IRQ_STATUS, 32'h3);
  endtask

  // Send Gram 8 whole and return the edges, counted from the start, of its
  // beat 0 and of the last edge with gram_ready low, where beat 0 leaves.
  // Beat 1 must be taken at the edge after beat 0 and gram_ready must be low
  // from the next edge on.
  task automatic time_waiting_gram(input int first, output longint wait_at, output longint leave_at);
    longint      start;
    longint      wait_edge;
    longint      leave;
    bit          ready_at [longint];
    logic [31:0] count;
    logic [1:0]  response;

    axi_read(REG_UPDATE_COUNT, count, response);
    wait_for_credit(first, -1, start, ready_at);
    wait_edge = first_beat_edge[8];
    leave     = wait_edge + 2;
    while (ready_at.exists(leave + 1) && !ready_at[leave + 1])
      leave++;
    wait_at  = wait_edge - start;
    leave_at = leave - start;
    $display("Gram 8: beat 0 at edge %0d, gram_ready low at %0d to %0d", wait_at, wait_at + 2, leave_at);
    if (!ready_at[wait_edge + 1] || ready_at[wait_edge + 2])
      error($sformatf("gram_ready %0d, %0d at the two edges after a beat 0 that waits, expected 1, 0",
                      ready_at[wait_edge + 1], ready_at[wait_edge + 2]));
    if (!ready_at.exists(leave + 1))
      error("gram_ready still low after the last beat of Gram 8");
    update_after_restart(first + 24, count);
  endtask

  // Beat 0 of Gram 8 waits for lane 0 while the assembly register holds the
  // Gram of slot 0. Gram 8 sent whole, before and after the other passes,
  // gives the edge at which beat 0 leaves. The other passes restart over
  // it, from the edge after beat 0 to the edge after it leaves, so the
  // credit comes back before, with and after the gram_sof beat.
  task automatic sof_over_waiting_gram();
    longint      wait_at;
    longint      leave_at;
    longint      wait_again;
    longint      leave_again;
    longint      restarts [$];
    logic [31:0] count;
    logic [1:0]  response;

    set_tones(16);
    push_update(SET_UPDATE, 60, 16);
    wait_idle();
    axi_write(REG_IRQ_STATUS, 32'h3);
    time_waiting_gram(100, wait_at, leave_at);
    if (leave_at - wait_at < 42)
      error($sformatf("bench: beat 0 of Gram 8 waited only from edge %0d to %0d", wait_at, leave_at));

    restarts = '{wait_at + 1, leave_at - 40, leave_at - 2, leave_at - 1, leave_at, leave_at + 1};
    foreach (restarts[i]) begin
      int     first   = 140 + 40 * i;
      bit     waiting = (restarts[i] < leave_at);
      longint start;
      longint sof_at;
      bit     ready_at [longint];

      axi_read(REG_UPDATE_COUNT, count, response);
      wait_for_credit(first, int'(restarts[i] - wait_at - 1), start, ready_at);
      sof_at = model_sof_edge - start;
      if (first_beat_edge[8] - start != wait_at || sof_at != restarts[i])
        error($sformatf("bench: beat 0 of Gram 8 at edge %0d and gram_sof beat at %0d, planned for %0d and %0d",
                        first_beat_edge[8] - start, sof_at, wait_at, restarts[i]));
      $display("restart at edge %0d, beat 0 of Gram 8 %0s: gram_ready %0d at the next edge", sof_at,
               waiting ? "waiting" : "gone", ready_at[model_sof_edge + 1]);
      if (ready_at[model_sof_edge + 1] !== !waiting)
        error($sformatf("gram_ready %0d after a gram_sof beat at edge %0d, beat 0 of Gram 8 leaving at %0d",
                        ready_at[model_sof_edge + 1], sof_at, leave_at));

      // One partial drop, and the 4 inverses of the new update ready
      wait_idle();
      expect_drops();
      axi_expect(REG_IRQ_STATUS, 32'h2);
      axi_expect(REG_UPDATE_COUNT, count);
      sweep(0, 16);
      axi_write(REG_IRQ_STATUS, 32'h3);
      update_after_restart(first + 24, count);
    end

    time_waiting_gram(380, wait_again, leave_again);
    if (wait_again != wait_at || leave_again != leave_at)
      error($sformatf("bench: Gram 8 waited from edge %0d to %0d, earlier from %0d to %0d", wait_again,
                      leave_again, wait_at, leave_at));
    excess_over_held_lane(420, leave_at);
  endtask

  // An update of 8 Grams and one of Gram 0 alone, from the same phase of the
  // tone frames as above, so that lane 0 holds its assembly register until
  // edge leave_at. TONES = 0 then drops the next update whole. Its Grams need
  // no credit, so the gram_sof beat must not wait for lane 0 and gram_ready
  // must stay high.
  task automatic excess_over_held_lane(input int first, input longint leave_at);
    longint      start;
    longint      sof_at;
    int          low_cycles = 0;
    logic [31:0] count;
    logic [1:0]  response;

    axi_read(REG_UPDATE_COUNT, count, response);
    align_to_frames();
    start = cycle;
    push_update(SET_UPDATE, first, 8);
    push_update(SET_UPDATE, first + 8, 1);
    wait_grams_sent();
    set_tones(0);
    push_update(SET_UPDATE, first + 9, 2);
    while (gram_commands.size() > 0 || beats.size() > 0 || gram_valid) begin
      @(negedge clk);
      if (gram_ready !== 1'b1)
        low_cycles++;
    end
    sof_at = model_sof_edge - start;
    $display("excess update at edge %0d, lane 0 held to edge %0d: gram_ready low in %0d cycles", sof_at,
             leave_at, low_cycles);
    if (sof_at + 8 > leave_at)
      error($sformatf("bench: excess update at edge %0d, too close to edge %0d where lane 0 is free", sof_at,
                      leave_at));
    if (low_cycles > 0)
      error($sformatf("gram_ready low in %0d cycles of an update that TONES = 0 drops whole", low_cycles));

    // Two excess drops and every tone on its newest inverse. The update of
    // Gram 0 is done when TONES falls to 0, which its count of none then
    // reaches, and the dropped update is done at its start.
    wait_idle();
    expect_drops();
    axi_expect(REG_IRQ_STATUS, 32'h3);
    axi_expect(REG_UPDATE_COUNT, count + 2);
    sweep(0, 16);
    axi_write(REG_IRQ_STATUS, 32'h3);
    set_tones(16);
    update_after_restart(first + 16, count + 2);
  endtask

  // --------------------------------------------------------------------------
  // resets: each reset alone in the middle of traffic
  // --------------------------------------------------------------------------

  // Send all but the last Gram of an update, then the last, then one more:
  // the update must be done exactly at the core count.
  task automatic update_at_count(input int tones, input int first);
    logic [31:0] count;
    logic [1:0]  response;
    axi_write(REG_IRQ_STATUS, 32'h3);
    axi_read(REG_UPDATE_COUNT, count, response);
    push_update(SET_UPDATE, first, tones - 1);
    wait_idle(8 * tones + 2000);
    axi_expect(REG_IRQ_STATUS, 32'h0);
    axi_expect(REG_UPDATE_COUNT, count);
    push_update(SET_UPDATE, first + tones - 1, 1, 1'b0);
    wait_idle();
    axi_expect(REG_IRQ_STATUS, 32'h1);
    axi_expect(REG_UPDATE_COUNT, count + 1);
    push_update(SET_UPDATE, first + tones, 1, 1'b0);
    wait_idle();
    axi_expect(REG_IRQ_STATUS, 32'h3);
    expect_drops();
    axi_write(REG_IRQ_STATUS, 32'h3);
  endtask


  task automatic run_resets();
    int          tones = 128;
    int          id;
    logic [31:0] status;
    logic [1:0]  response;

    set_tones(tones);
    axi_write(REG_IRQ_ENABLE, 32'h3);

    // rst_n alone
    push_update(SET_UPDATE, 0, tones);
    start_reader(tones, 20);
    fork
      repeat (500) @(negedge clk);
      begin
        repeat (450) @(negedge clk);
        axi_read(REG_STATUS, status, response);
        if (status[1:0] !== 2'b10 || response !== RESP_OKAY)
          error($sformatf("STATUS 0x%08h during an update, expected [1] = 1 and [0] = 0", status));
      end
    join
    stop_reader();
    drive_resets(1'b0, 1'b1);
    flush_grams();
    repeat (STATUS_CYCLES + 2) @(negedge clk);

    // The cut update must be cleared once the core reset has crossed
    axi_read(REG_STATUS, status, response);
    if (ar_edge < core_fall_edge + SYNC_EDGES + STATUS_CYCLES || !core_low_at(ar_edge))
      error($sformatf("bench: STATUS read at edge %0d, rst_n fell at %0d", ar_edge, core_fall_edge));
    if (status[1:0] !== 2'b01 || response !== RESP_OKAY)
      error($sformatf("STATUS 0x%08h response %0d at edge %0d of rst_n in an update, expected [1] = 0 and [0] = 1",
                      status, response, ar_edge - core_fall_edge + 1));
    axi_expect(REG_TONES, tones);
    axi_expect(REG_IRQ_ENABLE, 32'h3);
    push_update(SET_UPDATE, 200, tones);
    fork
      request_tone(5, 1'b0, id);
      begin
        repeat (RESET_MIN_CYCLES + 4) @(posedge clk);
        drive_resets(1'b1, 1'b1);
      end
    join
    start_reader(tones, 20);
    wait_grams_sent();
    stop_reader();
    wait_idle();
    axi_expect(REG_STATUS, 32'h4, 32'h7);
    axi_expect(REG_UPDATE_COUNT, 32'h1);
    axi_expect(REG_IRQ_STATUS, 32'h1);
    sweep(0, tones);
    expect_clamps();
    axi_write(REG_IRQ_STATUS, 32'h3);

    // axi_rst_n alone, held while the core finishes its update
    push_update(SET_UPDATE, 400, tones);
    start_reader(tones, 20);
    repeat (300) @(negedge clk);
    drive_resets(1'b1, 1'b0);
    wait_grams_sent();
    stop_reader();
    repeat (600) @(negedge clk);
    fork
      axi_expect(REG_TONES, TONES_RESET);
      begin
        repeat (4) @(negedge clk);
        drive_resets(1'b1, 1'b1);
      end
    join
    axi_expect(REG_IRQ_STATUS, 32'h0);
    axi_expect(REG_UPDATE_COUNT, 32'h0);
    axi_expect(REG_IRQ_ENABLE, 32'h0);
    axi_expect(REG_DROP_COUNT, 32'h0);
    axi_expect(REG_STATUS, 32'h4, 32'h5);
    expect_irq(1'b0);
    sweep(0, tones);

    // A short axi_rst_n with a write offered in the first cycle after it
    drive_resets(1'b1, 1'b0);
    fork
      axi_write(REG_TONES, 32'd64);
      begin
        repeat (RESET_MIN_CYCLES - 1) @(posedge clk);
        drive_resets(1'b1, 1'b1);
      end
    join
    repeat (2 * TONES_COPY_CYCLES) @(negedge clk);
    axi_expect(REG_TONES, 32'd64);
    axi_write(REG_IRQ_ENABLE, 32'h1);
    push_update(SET_UPDATE, 700, 64);
    wait_idle();
    axi_expect(REG_UPDATE_COUNT, 32'h1);
    expect_irq(1'b1);
    sweep(0, 64);

    // TONES 996 across rst_n alone
    set_tones(996);
    pulse_resets(1'b1, 1'b0, RESET_MIN_CYCLES);
    repeat (CORE_READY_CYCLES) @(negedge clk);
    axi_expect(REG_TONES, 32'd996);
    axi_expect(REG_IRQ_ENABLE, 32'h1);
    update_at_count(996, 800);

    // axi_rst_n alone: TONES reads its reset value while the core keeps 996
    pulse_resets(1'b0, 1'b1, RESET_MIN_CYCLES);
    repeat (AXI_READY_CYCLES + 4) @(negedge clk);
    expect_axi_reset_values();
    update_at_count(996, 1796);
    axi_expect(REG_TONES, TONES_RESET);

    // until TONES is written again
    set_tones(24);
    update_at_count(24, 1000);
    sweep(0, 24);

    test_mode_resets();
  endtask

  // test_mode is changed only while both resets are asserted. In test mode
  // each reset acts at the first edge that meets its pin, which the limits
  // of normal operation would also accept, so the edge is checked here.
  task automatic test_mode_resets();
    int edges;

    drive_resets(1'b0, 1'b0);
    repeat (RESET_MIN_CYCLES) @(negedge clk);
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    drive_resets(1'b1, 1'b1);
    repeat (CORE_READY_CYCLES + 4) @(negedge clk);

    // rst_n alone: both ready outputs drop at the first edge
    drive_resets(1'b0, 1'b1);
    @(negedge clk);
    if (gram_ready !== 1'b0 || wreq_ready !== 1'b0)
      error($sformatf("test mode: gram_ready %0d, wreq_ready %0d after the first edge of rst_n", gram_ready,
                      wreq_ready));
    repeat (RESET_MIN_CYCLES - 2) @(posedge clk);
    drive_resets(1'b1, 1'b1);
    repeat (CORE_READY_CYCLES + 4) @(negedge clk);
    check_block(16, 1300);

    // axi_rst_n alone: the AXI4-Lite ready outputs drop at the first aclk edge
    drive_resets(1'b1, 1'b0);
    edges = (aclk_phase === 1'b1) ? 1 : 2;
    repeat (edges) @(negedge clk);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
      error($sformatf("test mode: AXI4-Lite ready outputs %b at edge %0d after the axi_rst_n fall",
                      {s_axi_awready, s_axi_wready, s_axi_arready}, edges));
    repeat (RESET_MIN_CYCLES - 1 - edges) @(posedge clk);
    drive_resets(1'b1, 1'b1);
    repeat (AXI_READY_CYCLES + 4) @(negedge clk);
    expect_axi_reset_values();

    // Scan shift under both resets, where the divider must keep dividing.
    // In the netlist every scan register, the output registers among them,
    // shifts scan data past its synchronous reset, so the ports are judged
    // again only once the resets have acted after shift.
    drive_resets(1'b0, 1'b0);
    repeat (RESET_MIN_CYCLES) @(negedge clk);
    checking = 1'b0;
    scan_en  = 1'b1;
    repeat (RESET_MIN_CYCLES) @(negedge clk);
    scan_en = 1'b0;
    repeat (4) @(negedge clk);
    checking = 1'b1;

    // Back to normal operation
    test_mode = 1'b0;
    repeat (4) @(negedge clk);
    drive_resets(1'b1, 1'b1);
    repeat (CORE_READY_CYCLES + 4) @(negedge clk);
    check_block(16, 1400);
  endtask

  // --------------------------------------------------------------------------
  // reset_min: minimum-length resets from a random traffic state
  // --------------------------------------------------------------------------

  task automatic run_reset_min();
    for (int round = 0; round < 3; round++) begin
      int tones = 48;
      bit core  = (round != 1);
      bit axi   = (round != 0);
      set_tones(tones);
      axi_write(REG_IRQ_ENABLE, 32'h3);
      push_update(SET_UPDATE, $urandom_range(1900, 0), tones, 1'b1, $urandom_range(40, 0));
      start_reader(tones, 20);
      if (!axi || $urandom_range(1, 0) == 1) begin
        axi_traffic_stop = 1'b0;
        fork
          axi_traffic();
        join_none
      end
      repeat ($urandom_range(500, 20)) @(negedge clk);
      reader_stop = 1'b1;
      if (axi) begin
        axi_traffic_stop = 1'b1;
        while (axi_traffic_running)
          @(negedge clk);
      end
      $display("round %0d: %0s%0s asserted at cycle %0d", round, core ? "rst_n " : "", axi ? "axi_rst_n " : "",
               cycle);
      drive_resets(!core, !axi);
      if (core)
        flush_grams();
      repeat (RESET_MIN_CYCLES - 1) @(posedge clk);
      drive_resets(1'b1, 1'b1);
      wait_grams_sent();
      stop_reader();
      axi_traffic_stop = 1'b1;
      while (axi_traffic_running)
        @(negedge clk);
      repeat (CORE_READY_CYCLES) @(negedge clk);
      if (axi) begin
        axi_expect(REG_TONES, TONES_RESET);
        axi_expect(REG_IRQ_ENABLE, 32'h0);
        axi_expect(REG_IRQ_STATUS, 32'h0, 32'h2);
        axi_expect(REG_UPDATE_COUNT, 32'h0, 32'hFFFF_FFFE);
        axi_expect(REG_DROP_COUNT, 32'h0);
      end
      axi_expect(REG_STATUS, 32'h0, 32'h1);
      wait_idle();
      check_block(tones, $urandom_range(1900, 0));
      expect_clamps();
    end
  endtask

  // --------------------------------------------------------------------------
  // reset_cdc: resets in each cycle of a transfer between the clocks
  // --------------------------------------------------------------------------

  // Transfer a write and return once it has taken effect, leaving the response to bready
  task automatic axi_write_effect(input logic [11:0] address, input logic [31:0] data, output longint effect);
    int ticket = post_write(address, data, 4'hF, RESP_OKAY, 0, 0, 0, 1'b1);
    while (writes_done < ticket)
      @(negedge clk);
    effect = write_effect;
  endtask

  // Assert rst_n so that it first meets edge (write effect + 1 + delay)
  task automatic write_then_reset(input int tones, input int delay, output longint effect);
    aw_edge = 0;
    w_edge  = 0;
    fork
      axi_write_effect(REG_TONES, tones, effect);
      begin
        wait (aw_edge != 0 && w_edge != 0);
        repeat (delay) @(negedge clk);
        @(posedge clk);
        #(period_ns / 4.0);
        apply_resets(1'b0, 1'b1);
      end
    join
    @(negedge clk);
    s_axi_bready = 1'b0;
    b_allowed    = 1'b0;
  endtask

  // Sub-cycle times at which a reset pin is moved, as fractions of a period
  real pin_offsets [4] = '{0.15, 0.4, 0.65, 0.9};

  // Move the reset pins so that the first rising edge to meet them is the given one
  task automatic resets_at(input longint first_edge, input real offset, input bit core, input bit axi);
    if (offset < 0.5) begin
      while (cycle < first_edge - 2)
        @(negedge clk);
      @(posedge clk);
      #(period_ns * offset);
    end else begin
      while (cycle < first_edge - 1)
        @(negedge clk);
      #(period_ns * (offset - 0.5));
    end
    apply_resets(core, axi);
  endtask

  // Back-to-back register reads, each judged against the state of rst_n at
  // the edge where its address was taken
  bit status_reader_stop    = 1'b0;
  bit status_reader_running = 1'b0;

  task automatic status_reader();
    logic [11:0] addresses [5] = '{REG_STATUS, REG_TONES, REG_STATUS, REG_IRQ_ENABLE, REG_IRQ_STATUS};
    int          step = 0;
    status_reader_running = 1'b1;
    while (!status_reader_stop) begin
      logic [31:0] data;
      logic [1:0]  response;
      logic [11:0] address = addresses[step % 5];
      longint      at;
      axi_read(address, data, response);
      at = ar_edge;
      step++;
      if (response !== RESP_OKAY)
        error($sformatf("read of 0x%03h during rst_n: response %0d", address, response));
      if (address == REG_STATUS) begin
        // STATUS[0] follows the synchronized reset, which may change at any of the edges in between
        bit settled_low  = core_low_at(at - 1) && core_low_at(at - SYNC_EDGES);
        bit settled_high = !core_low_at(at - 1) && !core_low_at(at - SYNC_EDGES);
        if (data[1] !== 1'b0 || (settled_low && data[0] !== 1'b1) || (settled_high && data[0] !== 1'b0))
          error($sformatf("STATUS 0x%08h read at edge %0d, rst_n fell at %0d and rose at %0d", data, at,
                          core_fall_edge, core_release_edge));
      end
      if (address == REG_TONES && data !== tones_register)
        error($sformatf("TONES 0x%08h during rst_n, expected %0d", data, tones_register));
      if (address == REG_IRQ_ENABLE && data !== irq_enable)
        error($sformatf("IRQ_ENABLE 0x%08h during rst_n, expected %0d", data, irq_enable));
      if (address == REG_IRQ_STATUS && data !== 32'h0)
        error($sformatf("IRQ_STATUS 0x%08h during rst_n with no event", data));
    end
    status_reader_running = 1'b0;
  endtask

  // rst_n alone, falling and rising at each phase of aclk, under register reads
  task automatic status_reads_over_core_reset();
    set_tones(40);
    axi_write(REG_IRQ_ENABLE, 32'h2);
    axi_write(REG_IRQ_STATUS, 32'h3);
    for (int phase = 0; phase < 16; phase++) begin
      longint anchor;
      status_reader_stop = 1'b0;
      fork
        status_reader();
      join_none
      repeat (20) @(negedge clk);
      axi_sample();
      anchor = cycle + 1;
      resets_at(anchor + 1 + phase / 4, pin_offsets[phase % 4], 1'b0, 1'b1);
      resets_at(core_fall_edge + RESET_MIN_CYCLES + phase % 2, pin_offsets[(phase + 2) % 4], 1'b1, 1'b1);
      repeat (CORE_READY_CYCLES + 8) @(negedge clk);
      status_reader_stop = 1'b1;
      while (status_reader_running)
        @(negedge clk);
    end
    axi_expect(REG_STATUS, 32'h4, 32'h7);
    wait_idle();
    check_block(16, 1234);
  endtask

  // Wait for a fixed phase of the lanes' 64-cycle tone frames, which start
  // at the release of the core reset, so that an update takes the same time
  // each time it is sent.
  task automatic align_to_frames();
    do @(negedge clk); while ((cycle - core_release_edge) % TONE_BUDGET != 0);
  endtask

  task automatic run_reset_cdc();
    longint effect;
    longint done_delay;
    int     id;

    status_reads_over_core_reset();

    // rst_n in each cycle after a TONES write: the copy still follows the register
    for (int delay = 0; delay < 6; delay++) begin
      set_tones(24);
      write_then_reset(16, delay, effect);
      repeat (RESET_MIN_CYCLES - 2) @(posedge clk);
      drive_resets(1'b1, 1'b1);
      repeat (CORE_READY_CYCLES) @(negedge clk);
      push_update(SET_UPDATE, 700 + 100 * delay, 24);
      wait_idle();
      expect_drops();
      sweep(0, 16);
    end

    // axi_rst_n and rst_n around a done event on its way to IRQ_STATUS
    set_tones(8);
    axi_write(REG_IRQ_STATUS, 32'h3);
    axi_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1'b0);
    irq_rise_cycle = -1;
    align_to_frames();
    push_update(SET_UPDATE, 1400, 8);
    wait_grams_sent();
    while (irq_rise_cycle < 0 && cycle - last_beat_edge < 4000)
      @(negedge clk);
    if (irq_rise_cycle < 0)
      error("no done interrupt");
    done_delay = irq_rise_cycle - last_beat_edge;
    $display("done interrupt %0d cycles after the last beat", done_delay);
    wait_idle();
    axi_write(REG_IRQ_STATUS, 32'h3);
    for (int offset = -36; offset <= 4; offset += 2) begin
      for (int which = 0; which < 2; which++) begin
        logic [31:0] status;
        logic [31:0] count;
        logic [1:0]  response;
        longint      relative;
        align_to_frames();
        push_update(SET_UPDATE, 1500 + 8 * ((offset + 36) / 2), 8);
        wait_grams_sent();
        while (cycle - last_beat_edge + 2 < done_delay + offset)
          @(negedge clk);
        relative = cycle + 2 - last_beat_edge - done_delay;
        pulse_resets(which == 1, which == 0, RESET_MIN_CYCLES);
        repeat (CORE_READY_CYCLES) @(negedge clk);
        wait_idle();
        axi_read(REG_IRQ_STATUS, status, response);
        axi_read(REG_UPDATE_COUNT, count, response);

        // TONES returns to its reset value with axi_rst_n, so it is written
        // only after the counters have been read.
        if (which == 0) begin
          set_tones(8);
          repeat (STATUS_CYCLES + DONE_CYCLES) @(negedge clk);
        end
        $display("%s from %0d cycles after the done interrupt: IRQ_STATUS %0d, UPDATE_COUNT %0d",
                 which == 0 ? "axi_rst_n" : "rst_n", relative, status, count);
        if (which == 0 && status[0] !== count[0])
          error("IRQ_STATUS.done and UPDATE_COUNT disagree after axi_rst_n");
        if (which == 0 && relative > 0 && status[0] !== 1'b0)
          error("done event registered before axi_rst_n survived it");
        axi_write(REG_IRQ_STATUS, 32'h3);
        sweep(0, 8);
      end
    end
    check_block(32, 40);
  endtask

  // --------------------------------------------------------------------------
  // write_reset: axi_rst_n at each phase of a TONES write
  // --------------------------------------------------------------------------

  task automatic expect_axi_reset_values();
    axi_expect(REG_TONES, TONES_RESET);
    axi_expect(REG_IRQ_ENABLE, 32'h0);
    axi_expect(REG_IRQ_STATUS, 32'h0);
    axi_expect(REG_DROP_COUNT, 32'h0);
    axi_expect(REG_UPDATE_COUNT, 32'h0);
  endtask

  // A TONES write offered for the aclk edge at anchor + 6, with axi_rst_n
  // falling before the given edge. The master holds its request until it is
  // taken or until it sees the AXI4-Lite outputs held low by the reset.
  task automatic tones_write_into_reset(input int value, input int fall, input real offset, output bit taken,
                                        output bit answered);
    longint anchor;
    longint transfer;
    bit     aw_taken = 1'b0;
    bit     w_taken  = 1'b0;
    bit     withdrawn = 1'b0;

    while (write_commands.size() > 0 || axi_read_commands.size() > 0)
      @(negedge clk);
    axi_sample();
    anchor   = cycle + 1;
    transfer = anchor + 6;
    answered = 1'b0;
    b_allowed = 1'b1;
    fork
      begin
        resets_at(transfer + fall, offset, 1'b1, 1'b0);
        resets_at(axi_fall_edge + RESET_MIN_CYCLES, 0.25, 1'b1, 1'b1);
      end
      begin
        while (cycle < transfer - 2)
          @(negedge clk);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = REG_TONES;
        s_axi_wvalid  = 1'b1;
        s_axi_wdata   = value;
        s_axi_wstrb   = 4'hF;
        s_axi_bready  = 1'b1;
        while (cycle < transfer + RESET_MIN_CYCLES + 2 * AXI_READY_CYCLES) begin
          axi_sample();
          if (s_axi_bvalid === 1'b1)
            answered = 1'b1;
          if (s_axi_awvalid && s_axi_awready === 1'b1)
            aw_taken = 1'b1;
          if (s_axi_wvalid && s_axi_wready === 1'b1)
            w_taken = 1'b1;
          if (!axi_rst_n && s_axi_awready !== 1'b1 && s_axi_wready !== 1'b1)
            withdrawn = 1'b1;
          @(negedge clk);
          if (aw_taken || withdrawn) begin
            s_axi_awvalid = 1'b0;
            s_axi_awaddr  = 12'($urandom);
          end
          if (w_taken || withdrawn) begin
            s_axi_wvalid = 1'b0;
            s_axi_wdata  = $urandom;
          end
        end
        s_axi_bready = 1'b0;
      end
    join
    b_allowed = 1'b0;
    taken = aw_taken && w_taken;
  endtask

  // axi_rst_n falling at each phase of a TONES write. The copy may take
  // the new count only from a write that the master saw completed.
  task automatic run_write_reset();
    int old_value = 8;
    int new_value = 16;
    int misses    = 0;

    // Counters and status away from their reset values
    set_tones(old_value);
    push_update(SET_UPDATE, 1900, new_value);
    wait_idle();
    expect_drops();

    for (int phase = 0; phase < 28; phase++) begin
      int          fall = phase / 4 - 5;
      real         offset = pin_offsets[phase % 4];
      bit          taken;
      bit          answered;
      int          expected;
      int          actual;
      logic [31:0] drops;
      logic [1:0]  response;

      set_tones(old_value);
      axi_write(REG_IRQ_ENABLE, 32'h3);
      tones_write_into_reset(new_value, fall, offset, taken, answered);
      repeat (AXI_READY_CYCLES) @(negedge clk);
      expect_axi_reset_values();

      // The count shows in the excess Grams of a 16-Gram update
      expected       = answered ? new_value : old_value;
      tones_core     = expected;
      tones_core_old = expected;
      tones_probe    = 1'b1;
      push_update(SET_UPDATE, 100 + 16 * phase, new_value);
      wait_idle();
      tones_probe    = 1'b0;
      axi_read(REG_DROP_COUNT, drops, response);
      actual = new_value - int'(drops[31:16]);
      $display("axi_rst_n at write edge %0d (+%0.2f): write %0s, response %0s, core count %0d", fall, offset,
               taken ? "taken" : "not taken", answered ? "seen" : "not seen", actual);
      if (actual != expected) begin
        misses++;
        error($sformatf("core TONES %0d, expected %0d: axi_rst_n at write edge %0d (+%0.2f), write %0s, %0s",
                        actual, expected, fall, offset, taken ? "taken" : "not taken",
                        answered ? "response seen" : "no response"));
        for (int tone = old_value; tone < new_value && actual < expected; tone++)
          void'(history[tone].pop_back());
      end
      drop_excess = drops[31:16];
      tones_core  = actual;
      axi_expect(REG_UPDATE_COUNT, 32'h1);
      sweep(0, old_value);
    end
    $display("TONES writes cut by axi_rst_n: %0d of 28 left the core on an unexpected count", misses);
  endtask

  // --------------------------------------------------------------------------
  // headroom: inverses with entries far above the largest pivot inverse
  // --------------------------------------------------------------------------

  // Line 1 of the headroom set, a Gram of condition 459 (diagonal mantissas
  // 959, 98, 462, 339, 872, 342, 1452 and 544 at exponent 2). The entry (1,1)
  // of its inverse is 3152 x 2^-16, more than 8 times its largest pivot
  // inverse, so a format with 3 bits of headroom saturates it.
  localparam logic [767:0] COUPLED_GRAM =
    768'h024416b0ab3682a6738313bff93f91f81ff3028fe80fdf1cede04801afd6fcffb10580e7fd1f5a084f70f5bf9a08ff7bf6d00d0c0f2801d04afebfbe06c0b5fc7ffdfbbffd03603d01f03805ff9a0bdf57fdefda08dee70a804eff3010febff3;
  localparam int           COUPLED_EXPONENT = -15;
  localparam int           COUPLED_DIAGONAL = 1577;
  localparam int           COUPLED_MARGIN   = 2;

  // The inverse of line 1 is judged by its exponent and entry (1,1) alone,
  // so that this check does not rest on the expected inverse file.
  task automatic check_coupled_reads(input int tones [$], output int count);
    int ids [$];
    foreach (tones[i])
      ids.push_back(post_read(tones[i], 1'b1));
    wait_responses();
    count = 0;
    foreach (ids[i]) begin
      logic [767:0] word     = result_word[ids[i]];
      int           exponent = int'($signed(word[767:760]));
      int           diagonal = int'(word[693:683]);
      if (!result_ready[ids[i]] || exponent != COUPLED_EXPONENT || diagonal < COUPLED_DIAGONAL - COUPLED_MARGIN ||
          diagonal > COUPLED_DIAGONAL + COUPLED_MARGIN)
        error($sformatf("tone %0d, headroom line 1: ready %0d, exponent %0d, entry (1,1) %0d; expected ready 1, %0d, %0d +- %0d",
                        tones[i], result_ready[ids[i]], exponent, diagonal, COUPLED_EXPONENT, COUPLED_DIAGONAL,
                        COUPLED_MARGIN));
      count++;
    end
  endtask

  task automatic run_headroom();
    int          vectors = set_size[SET_HEADROOM];
    int          pairs   = LANES * vectors;
    int          updates = 0;
    int          checked = 0;
    int          count;
    int          alone [$];
    int          sat_before [LANES];
    logic [31:0] data;
    logic [1:0]  response;

    if (vectors == 0)
      return;
    if (tag_gram(make_tag(SET_HEADROOM, 0)) !== COUPLED_GRAM)
      error("headroom set: line 1 is not the coupled-row Gram");
    for (int i = 0; i < vectors; i++)
      if (tag_clamp(make_tag(SET_HEADROOM, i)) != 0)
        error($sformatf("headroom set: line %0d clamps a pivot", i + 1));
    for (int lane = 0; lane < LANES; lane++) begin
      axi_read(REG_SAT_COUNT0 + 12'(4 * lane), data, response);
      sat_before[lane] = data;
    end
    axi_write(REG_IRQ_ENABLE, 32'h1);

    // Line 1 alone in lane 0
    set_tones(1);
    push_gram(make_tag(SET_HEADROOM, 0), 1'b1, 0);
    wait_idle();
    alone.push_back(0);
    check_coupled_reads(alone, count);
    checked += count;
    updates++;

    // Every lane inverts every vector. Gram 8i + L of the sequence is
    // vector (i + L) mod the set size.
    for (int start = 0; start < pairs; start += TONE_SLOTS) begin
      int tones = (pairs - start < TONE_SLOTS) ? pairs - start : TONE_SLOTS;
      int coupled [$];
      set_tones(tones);
      for (int gram = 0; gram < tones; gram++) begin
        int vector = ((start + gram) / LANES + gram % LANES) % vectors;
        push_gram(make_tag(SET_HEADROOM, vector), gram == 0, 0);
        if (vector == 0)
          coupled.push_back(gram);
      end
      start_reader(tones, 5);
      wait_grams_sent();
      stop_reader();
      wait_idle();
      sweep(0, tones);
      check_coupled_reads(coupled, count);
      checked += count;
      updates++;
    end
    $display("headroom tones: %0d, lanes: %0d, line 1 checked in %0d reads", vectors, LANES, checked);
    if (checked != LANES + 1)
      error($sformatf("headroom line 1 read %0d times, expected once alone and once in every lane", checked));

    // No pivot is clamped, so no saturation counter moves
    expect_clamps();
    for (int lane = 0; lane < LANES; lane++)
      axi_expect(REG_SAT_COUNT0 + 12'(4 * lane), sat_before[lane]);
    axi_expect(REG_UPDATE_COUNT, 32'(updates));
    axi_expect(REG_IRQ_STATUS, 32'h1);
    expect_irq(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // idle: every lane idle after a partial drop
  // --------------------------------------------------------------------------

  localparam int IDLE_CYCLES = 64;

  // Poll the tones in turn until each has returned its newest inverse, and
  // return the latest store edge among the first such reads. Every one of
  // those inverses is written before that edge.
  task automatic poll_newest(input int tones [$], output longint written);
    longint seen [int];
    int     ids [$];
    int     id_tone [$];
    longint id_edge [$];
    longint start = cycle;
    written = -1;
    while (seen.size() < tones.size() && cycle - start < 4000) begin
      foreach (tones[i])
        if (!seen.exists(tones[i])) begin
          int id;
          request_tone(tones[i], 1'b0, id);
          ids.push_back(id);
          id_tone.push_back(tones[i]);
          id_edge.push_back(last_request_edge);
        end
      foreach (ids[i])
        if (result_version.exists(ids[i]) && result_version[ids[i]] == 2 * history[id_tone[i]].size() - 1 &&
            (!seen.exists(id_tone[i]) || seen[id_tone[i]] > id_edge[i] + STORE_DELAY))
          seen[id_tone[i]] = id_edge[i] + STORE_DELAY;
    end
    wait_responses();
    foreach (ids[i])
      if (result_version[ids[i]] == 2 * history[id_tone[i]].size() - 1 &&
          (!seen.exists(id_tone[i]) || seen[id_tone[i]] > id_edge[i] + STORE_DELAY))
        seen[id_tone[i]] = id_edge[i] + STORE_DELAY;
    if (seen.size() < tones.size())
      error($sformatf("only %0d of %0d tones returned their newest inverse", seen.size(), tones.size()));
    foreach (seen[tone])
      if (seen[tone] > written)
        written = seen[tone];
  endtask

  // STATUS[2] is set within 64 cycles of the last inverse write and reaches
  // the register within the 16 cycles of the crossing. Registers are read
  // back to back until one is read after that bound, which must show idle.
  task automatic expect_idle_after(input longint written);
    logic [31:0] data;
    logic [1:0]  response;
    longint      deadline  = written + IDLE_CYCLES + STATUS_CYCLES;
    longint      idle_edge = -1;
    do begin
      axi_read(REG_STATUS, data, response);
      if (data[2] === 1'b1 && idle_edge < 0)
        idle_edge = ar_edge;
    end while (ar_edge <= deadline);
    if (data[2] !== 1'b1)
      error($sformatf("STATUS 0x%08h at edge %0d, %0d cycles after the last inverse write by edge %0d", data, ar_edge,
                      ar_edge - written, written));
    else
      $display("lanes idle in STATUS from edge %0d, last inverse written by edge %0d", idle_edge, written);
  endtask

  // Grams 0 to 3, the first beats of Gram 4 and an update of Gram 0 alone.
  // Gram 4 is dropped in lane 4, which must then count as idle.
  task automatic run_idle();
    int          tones [$] = '{0, 1, 2, 3};
    logic [31:0] count;
    logic [1:0]  response;

    set_tones(8);
    axi_write(REG_IRQ_ENABLE, 32'h3);
    for (int length = 1; length < 8; length++) begin
      int     first = 200 * length;
      longint written;
      axi_read(REG_UPDATE_COUNT, count, response);
      push_update(SET_UPDATE, first, 4);
      push_gram(make_tag(SET_UPDATE, first + 4), 1'b0, 0, length);
      push_gram(make_tag(SET_UPDATE, first + 5), 1'b1, 0);
      wait_grams_sent();
      poll_newest(tones, written);
      $display("partial Gram of %0d beats", length);
      expect_idle_after(written);
      if (length == 3) begin
        repeat (2000) @(negedge clk);
        axi_expect(REG_STATUS, 32'h6, 32'h7);
      end
      expect_drops();
      axi_expect(REG_UPDATE_COUNT, count);
      axi_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
      axi_write(REG_IRQ_STATUS, 32'h3);

      // A full update, done with every inverse ready
      push_update(SET_UPDATE, first + 100, 8);
      wait_idle();
      axi_expect(REG_UPDATE_COUNT, count + 1);
      axi_expect(REG_IRQ_STATUS, 32'h1);
      sweep(0, 8);
      axi_write(REG_IRQ_STATUS, 32'h3);
    end
  endtask

  // --------------------------------------------------------------------------
  // restart: the next update starting just after the last inverse
  // --------------------------------------------------------------------------

  localparam int RESTART_IDLE  = 36;
  localparam int RESTART_LATE  = 60;
  localparam int RESTART_POLL  = 100;

  int restart_first = 0;

  // Each pass starts from a core reset of 16 cycles, and the first beat is
  // transferred the given number of cycles after its release, so the lanes
  // run from the same phase of their tone frames in every pass. After 36
  // cycles tones 2 to 7 share the last frame, after 60 tone 7 has the last
  // frame to itself. With waiting set, an update of
  // Gram 0 alone goes first, and Gram 0 of the update of 8 Grams then waits
  // in lane 0 for that stale Gram of its slot. Each pass takes new vectors,
  // so that the reads tell the inverses of earlier passes apart.
  task automatic restart_begin(input bit waiting, input int lead, output longint origin, output logic [31:0] count);
    logic [1:0] response;
    longint     planned;
    wait_idle();
    axi_write(REG_IRQ_STATUS, 32'h3);
    axi_read(REG_UPDATE_COUNT, count, response);
    irq_rise_cycle = -1;
    axi_sample();
    pulse_resets(1'b1, 1'b0, RESET_MIN_CYCLES);
    origin  = core_release_edge;
    planned = origin + lead + (waiting ? 8 : 0);
    restart_first = (restart_first + 2 * LANES + 1) % (set_size[SET_UPDATE] - 2 * LANES);
    send_at(origin + lead);
    if (waiting)
      push_update(SET_UPDATE, restart_first + LANES, 1);
    push_update(SET_UPDATE, restart_first, LANES);
    wait_grams_sent();
    if (model_sof_edge != planned)
      error($sformatf("bench: update sent at edge %0d, planned for %0d", model_sof_edge, planned));
  endtask

  // First edge, counted from the release, of reads every 4 cycles at which
  // the tone reads ready. The first ready read lies up to 3 edges after the
  // first edge that a single read would find ready.
  task automatic restart_poll(input bit waiting, input int lead, input int tone, output longint found);
    longint      origin;
    logic [31:0] count;
    int          ids [$];
    longint      edges [$];
    restart_begin(waiting, lead, origin, count);
    found = -1;
    for (longint at = origin + lead + RESTART_POLL; found < 0 && at < origin + 2000; at += 4) begin
      int id;
      request_at(tone, at, id);
      ids.push_back(id);
      edges.push_back(at - origin);
      foreach (ids[i])
        if (found < 0 && result_version.exists(ids[i]) && result_ready[ids[i]])
          found = edges[i];
    end
    wait_responses();
    foreach (ids[i])
      if (result_ready[ids[i]] && edges[i] < found)
        found = edges[i];
    if (found < 0)
      error($sformatf("bench: tone %0d never read ready", tone));
    else if (found == edges[0])
      error($sformatf("bench: tone %0d ready at the first read", tone));
  endtask

  // A single read at the given edge from the release
  task automatic restart_probe(input bit waiting, input int lead, input int tone, input longint at, output bit ready);
    longint      origin;
    logic [31:0] count;
    int          id;
    restart_begin(waiting, lead, origin, count);
    request_at(tone, origin + at, id);
    wait_responses();
    ready = result_ready[id];
  endtask

  // The edge R from the release of the first single read that finds the last
  // inverse of the update ready. A read one edge earlier finds its Gram.
  task automatic restart_calibrate(input bit waiting, input int lead, output longint last);
    longint coarse [LANES];
    longint latest = -1;
    last = -1;
    for (int tone = 0; tone < LANES; tone++) begin
      restart_poll(waiting, lead, tone, coarse[tone]);
      if (coarse[tone] > latest)
        latest = coarse[tone];
    end
    for (int tone = 0; tone < LANES; tone++) begin
      longint exact;
      bit     ready;
      if (coarse[tone] < latest - 3)
        continue;
      restart_probe(waiting, lead, tone, coarse[tone] - 2, ready);
      if (ready) begin
        restart_probe(waiting, lead, tone, coarse[tone] - 3, ready);
        exact = ready ? coarse[tone] - 3 : coarse[tone] - 2;
      end else begin
        restart_probe(waiting, lead, tone, coarse[tone] - 1, ready);
        exact = ready ? coarse[tone] - 1 : coarse[tone];
      end
      $display("%0s, first beat at %0d: tone %0d first ready at edge %0d from the release",
               waiting ? "waiting Gram" : "plain", lead, tone, exact);
      if (exact > last)
        last = exact;
    end
    $display("%0s, first beat at %0d: R is edge %0d from the release, %0d edges after the last beat",
             waiting ? "waiting Gram" : "plain", lead, last, last - (lead + (waiting ? 8 : 0) + 8 * LANES - 1));
  endtask

  // The next update starts at edge R + spacing, with Gram 0 alone or all of
  // its Grams at full link rate. Every inverse of the update was written
  // before the read at R, so the update must be done within 32 cycles of
  // the store edge R + 3, before the next one can be.
  task automatic restart_spacing(input bit waiting, input int lead, input bit full, input longint last,
                                 input int spacing);
    longint      origin;
    longint      sof_at;
    longint      deadline;
    longint      early_edge;
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] updates;
    logic [31:0] final_status;
    logic [31:0] final_updates;
    logic [1:0]  response;

    restart_begin(waiting, lead, origin, count);
    sof_at = origin + last + spacing;
    send_at(sof_at);
    push_update(SET_UPDATE, restart_first + LANES + 1, full ? LANES : 1);
    while (cycle < sof_at)
      @(negedge clk);
    if (model_sof_edge != sof_at)
      error($sformatf("bench: gram_sof beat at edge %0d, planned for %0d", model_sof_edge, sof_at));

    deadline = origin + last + STORE_DELAY + DONE_CYCLES;
    while (cycle < deadline + 4)
      @(negedge clk);
    axi_read(REG_IRQ_STATUS, status, response);
    axi_read(REG_UPDATE_COUNT, updates, response);
    early_edge = ar_edge;
    wait_grams_sent();
    if (full && early_edge >= last_beat_edge)
      error("bench: UPDATE_COUNT read after the last beat of the next update");

    // Both updates once the lanes are idle, when the next one is complete
    wait_idle();
    axi_read(REG_UPDATE_COUNT, final_updates, response);
    axi_read(REG_IRQ_STATUS, final_status, response);
    $display("%0s, first beat at %0d, next update %0s at R + %0d: irq %0s, IRQ_STATUS %0d and UPDATE_COUNT +%0d, at the end %0d and +%0d",
             waiting ? "waiting Gram" : "plain", lead, full ? "at full rate" : "of Gram 0", spacing,
             irq_rise_cycle < 0 ? "low" : $sformatf("at R + %0d", irq_rise_cycle - (origin + last)), status,
             updates - count, final_status, final_updates - count);
    if (irq_rise_cycle < 0 || irq_rise_cycle > deadline + 4 || status[1:0] !== 2'b01 || updates != count + 1 ||
        final_status !== 32'h1 || final_updates != count + (full ? 2 : 1))
      error($sformatf("update not done with the next gram_sof beat at R + %0d: irq %0s, IRQ_STATUS %0d and UPDATE_COUNT +%0d at R + %0d, %0d and +%0d at the end",
                      spacing, irq_rise_cycle < 0 ? "low" : (irq_rise_cycle > deadline + 4) ? "late" : "in time",
                      status, updates - count, early_edge - (origin + last), final_status, final_updates - count));
    sweep(0, LANES);
  endtask

  // Spacings from the latest down, so that the controls come first
  task automatic run_restart();
    longint last;
    set_tones(8);
    axi_write(REG_IRQ_ENABLE, 32'h1);
    restart_calibrate(1'b0, RESTART_IDLE, last);
    restart_spacing(1'b0, RESTART_IDLE, 1'b0, last, 12);
    for (int spacing = 9; spacing >= 1; spacing--)
      restart_spacing(1'b0, RESTART_IDLE, 1'b0, last, spacing);
    for (int spacing = 8; spacing >= 1; spacing--)
      restart_spacing(1'b0, RESTART_IDLE, 1'b1, last, spacing);
    restart_calibrate(1'b1, RESTART_IDLE, last);
    for (int spacing = 8; spacing >= 1; spacing--)
      restart_spacing(1'b1, RESTART_IDLE, 1'b0, last, spacing);
    restart_calibrate(1'b0, RESTART_LATE, last);
    for (int spacing = 8; spacing >= 1; spacing--)
      restart_spacing(1'b0, RESTART_LATE, 1'b0, last, spacing);
  endtask

  // --------------------------------------------------------------------------
  // excess: the tone count at the transfer of a beat 0 that waits
  // --------------------------------------------------------------------------

  // From one phase of the tone frames, an update of 8 Grams and right behind
  // it either one of 8 Grams and Gram 8, or one of Gram 0 and one of Gram 0
  // (restart set). Beat 0 of the last Gram waits for lane 0, and the edges of
  // its transfer and of its leaving the buffer are returned. With write set,
  // TONES falls from 300 to 0 in between, at a time taken from a pass
  // without the write. The Gram must still be written, inverted and leave
  // at the same edge, and a Gram sent once the copy holds 0 is excess.
  task automatic excess_at_transfer(input bit restart, input int first, input bit write, inout longint transfer,
                                    inout longint leave);
    int     started;
    int     gram   = restart ? 0 : 8;
    int     id;
    longint start;
    longint sent   = -1;
    longint effect = -1;
    longint left;
    bit     ready_at [longint];

    set_tones(300);
    wait_idle();
    axi_write(REG_IRQ_STATUS, 32'h3);
    started = update_edge.size();
    align_to_frames();
    start = cycle;
    push_update(SET_UPDATE, first, 8);
    if (restart) begin
      push_update(SET_UPDATE, first + 8, 1);
      push_update(SET_UPDATE, first + 9, 1);
    end else begin
      push_update(SET_UPDATE, first + 8, 8);
      push_update(SET_UPDATE, first + 16, 1, 1'b0);
    end
    fork
      while (gram_commands.size() > 0 || beats.size() > 0 || gram_valid) begin
        @(negedge clk);
        ready_at[cycle + 1] = (gram_ready === 1'b1);
      end
      begin
        while (!(update_edge.size() == started + (restart ? 3 : 2) && model_gram == gram && model_beat > 0))
          @(negedge clk);
        sent = first_beat_edge[gram] - start;
        if (write) begin
          axi_write(REG_TONES, 32'h0);
          effect = write_effect - start;
        end
      end
    join
    left = sent + 2;
    while (ready_at.exists(start + left + 1) && !ready_at[start + left + 1])
      left++;
    $display("%0s %0d: beat 0 at edge %0d, %0s, beat 0 leaves at %0d", restart ? "gram_sof beat of Gram" : "Gram",
             gram, sent, write ? $sformatf("TONES = 0 at %0d", effect) : "TONES unchanged", left);
    if (ready_at[start + sent + 2])
      error($sformatf("bench: beat 0 of Gram %0d did not wait for lane 0", gram));

    // Without the write, the edges of the Gram
    if (!write) begin
      transfer = sent;
      leave    = left;
      wait_idle();
      expect_drops();
      sweep(0, 16);
      return;
    end

    if (sent != transfer || effect <= transfer || effect + 2 * TONES_COPY_CYCLES >= leave)
      error($sformatf("bench: beat 0 at edge %0d and TONES written at %0d, but beat 0 leaves at %0d", sent, effect,
                      leave));
    if (left != leave)
      error($sformatf("beat 0 of Gram %0d left the buffer at edge %0d, in the pass without the TONES write at %0d",
                      gram, left, leave));
    wait_idle();
    expect_drops();
    axi_expect(REG_IRQ_STATUS, 32'h0, 32'h2);
    id = post_read(gram, 1'b1);
    wait_responses();
    if (!result_ready[id])
      error($sformatf("tone %0d not ready after its beat 0 was transferred below TONES", gram));

    // Sent once the copy holds 0
    push_update(SET_UPDATE, first + 20, 1, restart);
    wait_idle();
    expect_drops();
    axi_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
    sweep(0, 16);

    set_tones(16);
    axi_write(REG_IRQ_STATUS, 32'h3);
    push_update(SET_UPDATE, first + 30, 16);
    wait_idle();
    axi_expect(REG_IRQ_STATUS, 32'h1);
    sweep(0, 16);
  endtask

  task automatic run_excess();
    longint transfer;
    longint leave;
    axi_write(REG_IRQ_ENABLE, 32'h3);
    excess_at_transfer(1'b0, 100, 1'b0, transfer, leave);
    excess_at_transfer(1'b0, 140, 1'b1, transfer, leave);
    excess_at_transfer(1'b1, 200, 1'b0, transfer, leave);
    excess_at_transfer(1'b1, 240, 1'b1, transfer, leave);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // A run holds one test or several, each from its own power-up. Every
  // variable of the bench is put back to its value at time 0 here, so that a
  // test behaves as it would in a run of its own. State added to the bench
  // must be added here as well.
  longint timeout_limit = 120000;

  function automatic void restore_bench_state();
    rst_n          = 1'b1;
    axi_rst_n      = 1'b1;
    gram_valid     = 1'b0;
    gram_data      = '0;
    gram_sof       = 1'b0;
    wreq_valid     = 1'b0;
    wreq_tone      = '0;
    s_axi_awvalid  = 1'b0;
    s_axi_awaddr   = '0;
    s_axi_wvalid   = 1'b0;
    s_axi_wdata    = '0;
    s_axi_wstrb    = '0;
    s_axi_bready   = 1'b0;
    s_axi_arvalid  = 1'b0;
    s_axi_araddr   = '0;
    s_axi_rready   = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;

    checking       = 1'b0;
    timeout_cycles = timeout_limit;

    // Reference state
    foreach (history[i]) history[i].delete();
    foreach (observed[i]) observed[i] = -1;
    update_edge.delete();
    update_edge.push_back(0);
    core_reset_edge.delete();
    model_update       = 0;
    model_gram         = 0;
    model_beat         = 0;
    model_tag          = -1;
    model_consistent   = 1'b0;
    model_dropping     = 1'b0;
    model_word         = '0;
    model_sof_edge     = 0;
    model_written      = 0;
    last_beat_edge     = 0;
    foreach (accepted_edge[i]) accepted_edge[i] = -1;
    foreach (first_beat_edge[i]) first_beat_edge[i] = -1;
    link_after_first   = 1'b0;
    link_full_edge.delete();
    tones_register     = TONES_RESET;
    tones_core         = TONES_RESET;
    tones_core_old     = TONES_RESET;
    tones_write_edge   = -1000;
    tones_unknown      = 1'b0;
    tones_probe        = 1'b0;
    drop_partial       = 0;
    drop_excess        = 0;
    irq_enable         = 0;
    foreach (lane_clamps[i]) lane_clamps[i] = 0;
    core_fall_edge     = -1000;
    core_release_edge  = -1000;
    axi_fall_edge      = -1000;
    axi_release_edge   = -1000;
    kill_edge          = -1000;

    // Port monitors
    gram_ready_seen    = 1'b0;
    wreq_ready_seen    = 1'b0;
    foreach (axi_ready_seen[i]) axi_ready_seen[i] = 1'b0;
    last_request_edge  = -1000;
    irq_previous       = 1'b0;
    irq_rise_cycle     = -1;
    b_allowed          = 1'b0;
    r_allowed          = 1'b0;
    phase_watch        = 1'b0;
    phase_seen         = 1'b0;
    phase_previous     = 1'b0;
    gram_ready_high    = 1'b0;
    gram_ready_fall    = -1;

    // Gram link
    beats.delete();
    gram_commands.delete();
    gram_tag           = -1;
    gram_stall_cycles  = 0;
    count_gram_stalls  = 1'b0;
    gram_taken         = 1'b0;
    link_direct        = 1'b0;

    // Weight reads
    pending.delete();
    request_count      = 0;
    foreach (lane_reads[i]) lane_reads[i] = 0;
    foreach (lane_reads_busy[i]) lane_reads_busy[i] = 0;
    foreach (lane_reads_quiet[i]) lane_reads_quiet[i] = 0;
    result_ready.delete();
    result_version.delete();
    result_word.delete();
    clear_ready_marks();
    response_word      = '0;
    response_ready     = 1'b0;
    request_commands.delete();
    requests_sent      = 0;

    // AXI4-Lite master
    aw_edge            = 0;
    w_edge             = 0;
    ar_edge            = 0;
    write_commands.delete();
    axi_read_commands.delete();
    writes_done        = 0;
    reads_done         = 0;
    reads_posted       = 0;
    writes_posted      = 0;
    write_effect       = 0;
    read_data          = '0;
    read_response      = '0;

    // Traffic of the tests
    reader_stop           = 1'b0;
    reader_running        = 1'b0;
    ahead_reads           = 0;
    axi_traffic_stop      = 1'b0;
    axi_traffic_running   = 1'b0;
    status_reader_stop    = 1'b0;
    status_reader_running = 1'b0;
    restart_first         = 0;
  endfunction

  // A new test starts at a falling edge with aclk_phase low, which is the
  // state of the divider at time 0, once every port is quiet. Its cycle
  // count starts at the next rising edge.
  task automatic start_over();
    wait_grams_sent();
    wait_responses();
    while (write_commands.size() > 0 || axi_read_commands.size() > 0 || request_commands.size() > 0)
      @(negedge clk);
    do @(negedge clk); while (aclk_phase !== 1'b0);
    recount = 1'b1;
    restore_bench_state();
  endtask

  function automatic void split_list(input string text, output string items [$]);
    int start = 0;
    items.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > start)
          items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic bit known_test(input string name);
    case (name)
      "workload", "weights", "stalls", "registers", "degenerate", "sof", "resets", "reset_min", "reset_cdc",
      "write_reset", "headroom", "idle", "restart", "excess":
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload":    run_workload();
      "weights":     run_weights();
      "stalls":      run_stalls();
      "registers":   run_registers();
      "degenerate":  run_degenerate();
      "sof":         run_sof();
      "resets":      run_resets();
      "reset_min":   run_reset_min();
      "reset_cdc":   run_reset_cdc();
      "write_reset": run_write_reset();
      "headroom":    run_headroom();
      "idle":        run_idle();
      "restart":     run_restart();
      "excess":      run_excess();
    endcase
  endtask

  // +test= and +seed= take comma-separated lists, and every test runs once
  // with each seed, in the order given
  initial begin
    string test_text;
    string seed_text;
    string names [$];
    string seed_items [$];
    int    seeds [$];
    bit    headroom;
    bit    first;
    int    errors_before;

    test_text = "";
    seed_text = "1";
    headroom  = 1'b0;
    first     = 1'b1;
    void'($value$plusargs("test=%s", test_text));
    void'($value$plusargs("seed=%s", seed_text));
    void'($value$plusargs("timeout=%d", timeout_limit));
    split_list(test_text, names);
    split_list(seed_text, seed_items);
    foreach (seed_items[i])
      seeds.push_back(seed_items[i].atoi());
    wait (period_ns > 0.0);
    if (names.size() == 0)
      error($sformatf("unknown +test=%s", test_text));
    foreach (names[i]) begin
      if (!known_test(names[i]))
        error($sformatf("unknown +test=%s", names[i]));
      if (names[i] == "headroom")
        headroom = 1'b1;
    end
    if (seeds.size() == 0)
      error($sformatf("no seed in +seed=%s", seed_text));
    load_set(SET_UPDATE, "update");
    load_set(SET_DEGENERATE, "degenerate");
    if (headroom)
      load_set(SET_HEADROOM, "headroom");
    if (errors > 0)
      finish_run();

    foreach (names[i]) begin
      foreach (seeds[j]) begin
        errors_before = errors;
        if (first)
          restore_bench_state();
        else
          start_over();
        first = 1'b0;
        $display("test %0s, seed %0d", names[i], seeds[j]);
        void'($urandom(seeds[j]));
        power_up();
        run_test(names[i]);
        wait_responses();
        repeat (8) @(negedge clk);
        if (errors == errors_before)
          $display("test %0s, seed %0d: passed", names[i], seeds[j]);
        else
          $display("test %0s, seed %0d: failed with %0d errors", names[i], seeds[j], errors - errors_before);
      end
    end
    finish_run();
  end

endmodule
