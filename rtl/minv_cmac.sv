// ============================================================================
// minv_cmac.sv -- complex multiply-accumulate unit
// ============================================================================

module minv_cmac
  import minv_schedule_pkg::*;
(
  input  logic                        clk,

  // issue cycle: micro-operation, its set and whether its tone is present
  input  mac_uop_t                    uop,
  input  logic                        uop_set,
  input  logic                        uop_enable,

  // operand registers of the register file, valid in the cycle after issue,
  // four copies of each
  input  logic signed [WIDTH-1:0]     a_re [4],
  input  logic signed [WIDTH-1:0]     a_im [4],
  input  logic signed [WIDTH-1:0]     b_re [4],
  input  logic signed [WIDTH-1:0]     b_im [4],

  // shifts of the pivots, by set and pivot
  input  logic [5:0]                  shift_u [2][4],
  input  logic [5:0]                  shift_d [2][4],

  // write-back registers
  output logic                        wr_enable,
  output logic                        wr_set,
  output logic                        wr_pool_b,
  output logic [DST_BITS-1:0]         wr_addr,
  output logic signed [WIDTH-1:0]     wr_re,
  output logic signed [WIDTH-1:0]     wr_im
);

  localparam int HALF      = 10;
  localparam int UPPER     = WIDTH - HALF;
  localparam int QUARTER   = UPPER + HALF + 1;
  localparam int LOAD_BITS = WIDTH + FRAC_U;
  localparam int HALF_BITS = ACC_WIDTH + 2;

  // ==========================================================================
  // Stage M1: quarter products and load shift
  // ==========================================================================

  // The D shift of a load term is selected at issue, so that the shift in
  // M1 starts from a register of the unit and not from the pivot unit.
  mac_uop_t   uop_m1;
  logic       set_m1;
  logic       enable_m1;
  logic [5:0] load_shift;

  always_ff @(posedge clk) begin
    uop_m1     <= uop;
    set_m1     <= uop_set;
    enable_m1  <= uop_enable & uop.valid;
    load_shift <= uop.pre_en ? shift_d[uop_set][uop.pre_pivot] : 6'd0;
  end

  // Each operand is split into a signed upper and an unsigned lower half, so
  // that no product of the stage is wider than 10 by 11 bits. Each half of
  // x meets one half of y from its own copy of the operand register.
  function automatic logic [4*QUARTER-1:0] quarters(
    input logic signed [WIDTH-1:0] x_with_high,
    input logic signed [WIDTH-1:0] x_with_low,
    input logic signed [WIDTH-1:0] y_with_high,
    input logic signed [WIDTH-1:0] y_with_low
  );
    logic signed [QUARTER-1:0] hh;
    logic signed [QUARTER-1:0] hl;
    logic signed [QUARTER-1:0] lh;
    logic signed [QUARTER-1:0] ll;
    hh = $signed(x_with_high[WIDTH-1:HALF]) * $signed(y_with_high[WIDTH-1:HALF]);
    hl = $signed(x_with_low[WIDTH-1:HALF]) * $signed({1'b0, y_with_high[HALF-1:0]});
    lh = $signed({1'b0, x_with_high[HALF-1:0]}) * $signed(y_with_low[WIDTH-1:HALF]);
    ll = $signed({1'b0, x_with_low[HALF-1:0]}) * $signed({1'b0, y_with_low[HALF-1:0]});
    return {hh, hl, lh, ll};
  endfunction

  logic signed [WIDTH-1:0] load_re;
  logic signed [WIDTH-1:0] load_im;

  assign load_re = uop_m1.load_b ? b_re[0] : a_re[0];
  assign load_im = uop_m1.load_b ? b_im[0] : a_im[0];

  logic [4*QUARTER-1:0]        rr_m2;
  logic [4*QUARTER-1:0]        ii_m2;
  logic [4*QUARTER-1:0]        ri_m2;
  logic [4*QUARTER-1:0]        ir_m2;
  logic signed [LOAD_BITS-1:0] load_re_m2;
  logic signed [LOAD_BITS-1:0] load_im_m2;
  mac_uop_t                    uop_m2;
  logic                        set_m2;
  logic                        enable_m2;

  always_ff @(posedge clk) begin
    rr_m2      <= quarters(a_re[0], a_re[1], b_re[0], b_re[1]);
    ii_m2      <= quarters(a_im[0], a_im[1], b_im[0], b_im[1]);
    ri_m2      <= quarters(a_re[2], a_re[3], b_im[2], b_im[3]);
    ir_m2      <= quarters(a_im[2], a_im[3], b_re[2], b_re[3]);
    load_re_m2 <= ($signed({load_re, {FRAC_U{1'b0}}})) >>> load_shift;
    load_im_m2 <= ($signed({load_im, {FRAC_U{1'b0}}})) >>> load_shift;
    uop_m2     <= uop_m1;
    set_m2     <= set_m1;
    enable_m2  <= enable_m1;
  end

  // ==========================================================================
  // Stage AC: carry-save accumulation
  // ==========================================================================

  // Each accumulator is held as a sum and a carry word, so that the loop
  // holds full adders only. The quarters of the products, the load term,
  // the carries of the negations and both words of the accumulator are
  // reduced to two words in one carry-save tree. A subtracted quarter
  // enters as its complement, and each complement lacks a 1 to be the
  // negative, which the correction word supplies.
  typedef logic [ACC_WIDTH-1:0] word_t;

  function automatic word_t [1:0] full_add(input word_t x, input word_t y, input word_t z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // The accumulator words join after the first level, so that the loop
  // passes four full adders and the product rows five.
  function automatic word_t [1:0] compress(input word_t [9:0] rows, input word_t [1:0] base);
    word_t [6:0] level1;
    word_t [5:0] level2;
    word_t [3:0] level3;
    word_t [2:0] level4;
    level1[1:0] = full_add(rows[0], rows[1], rows[2]);
    level1[3:2] = full_add(rows[3], rows[4], rows[5]);
    level1[5:4] = full_add(rows[6], rows[7], rows[8]);
    level1[6]   = rows[9];
    level2[1:0] = full_add(base[0], base[1], level1[6]);
    level2[3:2] = full_add(level1[0], level1[1], level1[2]);
    level2[5:4] = full_add(level1[3], level1[4], level1[5]);
    level3[1:0] = full_add(level2[0], level2[1], level2[2]);
    level3[3:2] = full_add(level2[3], level2[4], level2[5]);
    level4[1:0] = full_add(level3[0], level3[1], level3[2]);
    level4[2]   = level3[3];
    return full_add(level4[0], level4[1], level4[2]);
  endfunction

  // quarters of x * y at their weights, kept or cleared, then complemented
  function automatic word_t [3:0] placed(
    input logic [4*QUARTER-1:0] parts,
    input logic                 keep,
    input logic                 negate
  );
    word_t mask;
    word_t hold;
    mask = {ACC_WIDTH{negate}};
    hold = {ACC_WIDTH{keep}};
    return {((ACC_WIDTH'($signed(parts[3*QUARTER +: QUARTER])) << (2 * HALF)) & hold) ^ mask,
            ((ACC_WIDTH'($signed(parts[2*QUARTER +: QUARTER])) << HALF) & hold) ^ mask,
            ((ACC_WIDTH'($signed(parts[QUARTER +: QUARTER])) << HALF) & hold) ^ mask,
            (ACC_WIDTH'($signed(parts[0 +: QUARTER])) & hold) ^ mask};
  endfunction

  // Controls of the tree, decoded in M1
  // conj(a) and conj(b) flip the signs of the imaginary partial products.
  // Every control drives a whole row or more, so each product, each
  // accumulator word and each load term takes its own copy.
  logic       product_m1;
  logic       negate_rr_m1;
  logic       negate_ii_m1;
  logic       negate_ri_m1;
  logic       negate_ir_m1;
  logic       negate_load_m1;
  logic [1:0] take_m1;
  logic [3:0] carry_re_m1;
  logic [3:0] carry_im_m1;

  assign product_m1     = !uop_m1.load;
  assign negate_rr_m1   = product_m1 & uop_m1.negate;
  assign negate_ii_m1   = product_m1 & ((uop_m1.a_conj == uop_m1.b_conj) ^ uop_m1.negate);
  assign negate_ri_m1   = product_m1 & (uop_m1.b_conj ^ uop_m1.negate);
  assign negate_ir_m1   = product_m1 & (uop_m1.a_conj ^ uop_m1.negate);
  assign negate_load_m1 = uop_m1.load & uop_m1.negate;
  assign take_m1        = uop_m1.first ? 2'b00 : uop_m1.acc ? 2'b10 : 2'b01;
  assign carry_re_m1    = {negate_rr_m1, 2'b00} + {negate_ii_m1, 2'b00} + 4'(negate_load_m1);
  assign carry_im_m1    = {negate_ri_m1, 2'b00} + {negate_ir_m1, 2'b00} + 4'(negate_load_m1);

  logic       keep_rr;
  logic       keep_ii;
  logic       keep_ri;
  logic       keep_ir;
  logic       negate_rr;
  logic       negate_ii;
  logic       negate_ri;
  logic       negate_ir;
  logic       load_re_keep;
  logic       load_im_keep;
  logic       negate_load_re;
  logic       negate_load_im;
  logic [3:0] carry_bits_re;
  logic [3:0] carry_bits_im;
  logic [1:0] take_re [2];
  logic [1:0] take_im [2];

  minv_keep_reg #(.BITS(2)) u_control_rr (
    .clk (clk), .d ({product_m1, negate_rr_m1}), .q ({keep_rr, negate_rr}));
  minv_keep_reg #(.BITS(2)) u_control_ii (
    .clk (clk), .d ({product_m1, negate_ii_m1}), .q ({keep_ii, negate_ii}));
  minv_keep_reg #(.BITS(2)) u_control_ri (
    .clk (clk), .d ({product_m1, negate_ri_m1}), .q ({keep_ri, negate_ri}));
  minv_keep_reg #(.BITS(2)) u_control_ir (
    .clk (clk), .d ({product_m1, negate_ir_m1}), .q ({keep_ir, negate_ir}));
  minv_keep_reg #(.BITS(6)) u_control_load_re (
    .clk (clk), .d ({uop_m1.load, negate_load_m1, carry_re_m1}),
    .q ({load_re_keep, negate_load_re, carry_bits_re}));
  minv_keep_reg #(.BITS(6)) u_control_load_im (
    .clk (clk), .d ({uop_m1.load, negate_load_m1, carry_im_m1}),
    .q ({load_im_keep, negate_load_im, carry_bits_im}));

  for (genvar word = 0; word < 2; word++) begin : g_take
    minv_keep_reg #(.BITS(2)) u_take_re (.clk (clk), .d (take_m1), .q (take_re[word]));
    minv_keep_reg #(.BITS(2)) u_take_im (.clk (clk), .d (take_m1), .q (take_im[word]));
  end

  // Rows
  word_t [1:0] acc_re [ACCUMULATORS];
  word_t [1:0] acc_im [ACCUMULATORS];
  word_t [1:0] base_re;
  word_t [1:0] base_im;
  word_t       load_word_re;
  word_t       load_word_im;

  for (genvar word = 0; word < 2; word++) begin : g_base
    assign base_re[word] = (acc_re[0][word] & {ACC_WIDTH{take_re[word][0]}})
                         | (acc_re[1][word] & {ACC_WIDTH{take_re[word][1]}});
    assign base_im[word] = (acc_im[0][word] & {ACC_WIDTH{take_im[word][0]}})
                         | (acc_im[1][word] & {ACC_WIDTH{take_im[word][1]}});
  end

  assign load_word_re = (ACC_WIDTH'(load_re_m2) & {ACC_WIDTH{load_re_keep}})
                      ^ {ACC_WIDTH{negate_load_re}};
  assign load_word_im = (ACC_WIDTH'(load_im_m2) & {ACC_WIDTH{load_im_keep}})
                      ^ {ACC_WIDTH{negate_load_im}};

  always_ff @(posedge clk) begin
    if (enable_m2) begin
      acc_re[uop_m2.acc] <= compress({placed(rr_m2, keep_rr, negate_rr),
                                      placed(ii_m2, keep_ii, negate_ii),
                                      load_word_re, ACC_WIDTH'(carry_bits_re)}, base_re);
      acc_im[uop_m2.acc] <= compress({placed(ri_m2, keep_ri, negate_ri),
                                      placed(ir_m2, keep_ir, negate_ir),
                                      load_word_im, ACC_WIDTH'(carry_bits_im)}, base_im);
    end
  end

  // ==========================================================================
  // Stage RE: resolve the accumulator and select the output shift
  // ==========================================================================

  mac_uop_t                    uop_re;
  logic                        set_re;
  logic                        enable_re;

  always_ff @(posedge clk) begin
    uop_re    <= uop_m2;
    set_re    <= set_m2;
    enable_re <= enable_m2 & uop_m2.last;
  end

  // accumulator select, one copy for each word read
  logic  select_re [2];
  logic  select_im [2];
  word_t resolve_re [2];
  word_t resolve_im [2];

  for (genvar word = 0; word < 2; word++) begin : g_select
    minv_keep_reg #(.BITS(1)) u_select_re (.clk (clk), .d (uop_m2.acc), .q (select_re[word]));
    minv_keep_reg #(.BITS(1)) u_select_im (.clk (clk), .d (uop_m2.acc), .q (select_im[word]));

    assign resolve_re[word] = select_re[word] ? acc_re[1][word] : acc_re[0][word];
    assign resolve_im[word] = select_im[word] ? acc_im[1][word] : acc_im[0][word];
  end

  // output shift, one copy for each shifter
  logic [5:0] shift_next;
  logic [5:0] shift_re;
  logic [5:0] shift_im;

  assign shift_next = uop_re.shift_sel ? shift_u[set_re][uop_re.shift_pivot[1:0]]
                                       : uop_re.shift_pivot;

  minv_keep_reg #(.BITS(6)) u_shift_re (.clk (clk), .d (shift_next), .q (shift_re));
  minv_keep_reg #(.BITS(6)) u_shift_im (.clk (clk), .d (shift_next), .q (shift_im));

  mac_uop_t                    uop_rs;
  logic                        enable_rs;
  logic                        set_rs;
  logic signed [ACC_WIDTH-1:0] sum_re;
  logic signed [ACC_WIDTH-1:0] sum_im;

  always_ff @(posedge clk) begin
    uop_rs    <= uop_re;
    set_rs    <= set_re;
    enable_rs <= enable_re;
    sum_re    <= resolve_re[0] + resolve_re[1];
    sum_im    <= resolve_im[0] + resolve_im[1];
  end

  // ==========================================================================
  // Stage RS: round, shift and saturate
  // ==========================================================================

  // With h = (2 * value) >>> shift, the rounded result is (h + 1) >>> 1 for
  // every shift including 0. Saturation is decided on h, so that only the
  // low WIDTH + 1 bits pass through the incrementer.
  // The incrementer's carries are a Kogge-Stone prefix of ANDs, written
  // out because synthesis maps an added constant to a ripple chain.
  function automatic logic signed [WIDTH-1:0] round_saturate(
    input logic signed [ACC_WIDTH-1:0] value,
    input logic [5:0]                  amount
  );
    logic signed [HALF_BITS-1:0] h;
    logic [WIDTH:0]              carry;
    logic [WIDTH:0]              low;
    logic                        above;
    logic                        below;
    h     = ($signed({value, 1'b0})) >>> amount;
    carry = {h[WIDTH-1:0], 1'b1};
    for (int span = 1; span <= WIDTH; span = 2 * span) begin
      carry = carry & ((carry << span) | ({(WIDTH + 1){1'b1}} >> (WIDTH + 1 - span)));
    end
    low   = h[WIDTH:0] ^ carry;
    above = !h[HALF_BITS-1] && ((|h[HALF_BITS-2:WIDTH]) || (&h[WIDTH-1:0]));
    below = h[HALF_BITS-1] && !(&h[HALF_BITS-2:WIDTH]);
    if (above) begin
      return {1'b0, {(WIDTH - 1){1'b1}}};
    end
    if (below) begin
      return {1'b1, {(WIDTH - 1){1'b0}}};
    end
    return low[WIDTH:1];
  endfunction

  always_ff @(posedge clk) begin
    wr_enable <= enable_rs & uop_rs.write;
    wr_set    <= set_rs;
    wr_pool_b <= uop_rs.dst_b;
    wr_addr   <= uop_rs.dst;
    wr_re     <= round_saturate(sum_re, shift_re);
    wr_im     <= uop_rs.real_result ? '0 : round_saturate(sum_im, shift_im);
  end

endmodule
