// ============================================================================
// reset_sim.sv -- four-state reset bench of minv_top
// ============================================================================

`timescale 1ns/1ps

module reset_sim;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES   = 400;
  localparam int OUTPUTS      = 15;

  // --------------------------------------------------------------------------
  // Ports and device under test
  // --------------------------------------------------------------------------

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         axi_rst_n = 1'b0;
  wire          aclk_phase;
  wire          gram_ready;
  wire          wreq_ready;
  wire          wgt_valid;
  wire  [191:0] wgt_data;
  wire          wgt_last;
  wire          wgt_ready_tone;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          irq;
  wire  [35:0]  scan_out;

  always #5 clk = !clk;

  minv_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .aclk_phase     (aclk_phase),
    .gram_valid     (1'b0),
    .gram_ready     (gram_ready),
    .gram_data      (96'd0),
    .gram_sof       (1'b0),
    .wreq_valid     (1'b0),
    .wreq_ready     (wreq_ready),
    .wreq_tone      (11'd0),
    .wgt_valid      (wgt_valid),
    .wgt_data       (wgt_data),
    .wgt_last       (wgt_last),
    .wgt_ready_tone (wgt_ready_tone),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (12'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (12'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Unknown counts per output
  string  names   [OUTPUTS] = '{"gram_ready", "wreq_ready", "wgt_valid", "wgt_last", "wgt_ready_tone",
                               "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
                               "s_axi_arready", "s_axi_rvalid", "s_axi_rresp", "irq", "aclk_phase",
                               "scan_out"};
  int     unknown [OUTPUTS];
  int     first   [OUTPUTS];
  string  where   [OUTPUTS];
  int     samples = 0;
  int     cycle   = 0;
  bit     checking = 1'b0;
  string  phase   = "power-up reset";
  logic   known   [OUTPUTS];

  // Known flags per output
  always_comb begin
    known[0]  = !$isunknown(gram_ready);
    known[1]  = !$isunknown(wreq_ready);
    known[2]  = !$isunknown(wgt_valid);
    known[3]  = !$isunknown(wgt_last);
    known[4]  = !$isunknown(wgt_ready_tone);
    known[5]  = !$isunknown(s_axi_awready);
    known[6]  = !$isunknown(s_axi_wready);
    known[7]  = !$isunknown(s_axi_bvalid);
    known[8]  = !$isunknown(s_axi_bresp);
    known[9]  = !$isunknown(s_axi_arready);
    known[10] = !$isunknown(s_axi_rvalid);
    known[11] = !$isunknown(s_axi_rresp);
    known[12] = !$isunknown(irq);
    known[13] = !$isunknown(aclk_phase);
    known[14] = !$isunknown(scan_out);
  end

  // Count unknown samples
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      samples++;
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if (!known[output_index]) begin
          if (unknown[output_index] == 0) begin
            first[output_index] = cycle;
            where[output_index] = phase;
          end
          unknown[output_index]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Resets change a quarter period after a rising edge.
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #2.5;
  endtask

  // The divider has no reset and starts from whatever state its two
  // registers power up in. An unknown start never resolves in four-state
  // simulation, so each run gives them one of the four known states.
  int divider_start;

  initial begin
    foreach (unknown[output_index]) unknown[output_index] = 0;
    // Divider power-up state
    if ($value$plusargs("divider=%d", divider_start)) begin
      force dut.u_clkdiv.aclk_q  = divider_start[1];
      force dut.u_clkdiv.phase_q = divider_start[0];
      #1;
      release dut.u_clkdiv.aclk_q;
      release dut.u_clkdiv.phase_q;
    end

    // Both resets at power-up
    cycles(RESET_CYCLES - 1);
    checking = 1'b1;
    cycles(1);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    phase     = "after power-up";
    cycles(RUN_CYCLES);

    // Core reset alone
    phase = "rst_n alone";
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    phase = "after rst_n alone";
    cycles(RUN_CYCLES);

    // AXI4-Lite reset alone
    phase     = "axi_rst_n alone";
    axi_rst_n = 1'b0;
    cycles(RESET_CYCLES);
    axi_rst_n = 1'b1;
    phase     = "after axi_rst_n alone";
    cycles(RUN_CYCLES);

    // Report
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown[output_index] == 0)
        $display("PASS %-15s known in all %0d samples", names[output_index], samples);
      else
        $display("FAIL %-15s X or Z in %0d of %0d samples, first at cycle %0d (%s)", names[output_index],
                 unknown[output_index], samples, first[output_index], where[output_index]);
    end
    $display("RESET_SIM END %0d", samples);
    $finish;
  end

endmodule
