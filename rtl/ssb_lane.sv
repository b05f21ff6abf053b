// Correlator lane

module ssb_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        lane_enable,
  input  logic        lane_step,
  input  logic        lane_first,
  input  logic        lane_last,
  input  logic        lane_dft,
  input  logic [7:0]  lane_bin_base,
  input  logic [31:0] lane_sample,
  input  logic [9:0]  lane_reference,
  output logic [31:0] result_re,
  output logic [31:0] result_im
);

  // The partial products are kept unsigned by inverting each row's sign bit. Every
  // sample then carries a constant bias, and 256 samples carry 256 times that bias
  // modulo 2^32, which is preloaded into the sum at the first sample of a group.
  localparam logic [31:0] GROUP_BIAS = 32'h5600_0000;

  logic lane_clk;

  logic [7:0] phase;
  logic [7:0] phase_now;
  logic [7:0] step_size;
  logic [5:0] fold_index;
  logic [6:0] table_direct;
  logic [6:0] table_mirror;
  logic [6:0] cosine_magnitude;
  logic [6:0] sine_magnitude;
  logic       cosine_negative;
  logic       sine_negative;

  logic [7:0] coefficient_a;
  logic [7:0] coefficient_b;
  logic       flip_a;
  logic       flip_b;
  logic       step_mul;
  logic       first_mul;
  logic       last_mul;

  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [49:0] reduced_re;
  logic [49:0] reduced_im;

  logic [24:0] partial_sum_re;
  logic [24:0] partial_carry_re;
  logic [24:0] partial_sum_im;
  logic [24:0] partial_carry_im;
  logic        step_add;
  logic        last_add;

  logic [31:0] total_re;
  logic [31:0] total_im;
  logic [31:0] next_re;
  logic [31:0] next_im;

  // Quarter-wave table, round(127 sin(2 pi i / 256)) for i = 0 to 64
  function automatic logic [6:0] quarter_sine(input logic [6:0] index);
    logic [6:0] value;
    case (index)
      7'd0: value = 7'd0;
      7'd1: value = 7'd3;
      7'd2: value = 7'd6;
      7'd3: value = 7'd9;
      7'd4: value = 7'd12;
      7'd5: value = 7'd16;
      7'd6: value = 7'd19;
      7'd7: value = 7'd22;
      7'd8: value = 7'd25;
      7'd9: value = 7'd28;
      7'd10: value = 7'd31;
      7'd11: value = 7'd34;
      7'd12: value = 7'd37;
      7'd13: value = 7'd40;
      7'd14: value = 7'd43;
      7'd15: value = 7'd46;
      7'd16: value = 7'd49;
      7'd17: value = 7'd51;
      7'd18: value = 7'd54;
      7'd19: value = 7'd57;
      7'd20: value = 7'd60;
      7'd21: value = 7'd63;
      7'd22: value = 7'd65;
      7'd23: value = 7'd68;
      7'd24: value = 7'd71;
      7'd25: value = 7'd73;
      7'd26: value = 7'd76;
      7'd27: value = 7'd78;
      7'd28: value = 7'd81;
      7'd29: value = 7'd83;
      7'd30: value = 7'd85;
      7'd31: value = 7'd88;
      7'd32: value = 7'd90;
      7'd33: value = 7'd92;
      7'd34: value = 7'd94;
      7'd35: value = 7'd96;
      7'd36: value = 7'd98;
      7'd37: value = 7'd100;
      7'd38: value = 7'd102;
      7'd39: value = 7'd104;
      7'd40: value = 7'd106;
      7'd41: value = 7'd107;
      7'd42: value = 7'd109;
      7'd43: value = 7'd111;
      7'd44: value = 7'd112;
      7'd45: value = 7'd113;
      7'd46: value = 7'd115;
      7'd47: value = 7'd116;
      7'd48: value = 7'd117;
      7'd49: value = 7'd118;
      7'd50: value = 7'd120;
      7'd51: value = 7'd121;
      7'd52: value = 7'd122;
      7'd53: value = 7'd122;
      7'd54: value = 7'd123;
      7'd55: value = 7'd124;
      7'd56: value = 7'd125;
      7'd57: value = 7'd125;
      7'd58: value = 7'd126;
      7'd59: value = 7'd126;
      7'd60: value = 7'd126;
      default: value = 7'd127;
    endcase
    return value;
  endfunction

  // Select one radix-4 Booth row with its sign bit inverted
  function automatic logic [16:0] booth_row(
    input logic [15:0] multiplicand,
    input logic [2:0]  bits,
    input logic        flip
  );
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] selected;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = bits[2] ^ flip;
    if (two) begin
      selected = {multiplicand, 1'b0};
    end else if (one) begin
      selected = {multiplicand[15], multiplicand};
    end else begin
      selected = '0;
    end
    selected = selected ^ {17{negative}};
    return {~selected[16], selected[15:0]};
  endfunction

  // Reduce three rows to a sum and a carry row
  function automatic logic [49:0] compress(
    input logic [24:0] x,
    input logic [24:0] y,
    input logic [24:0] z
  );
    logic [24:0] sum;
    logic [24:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // Build the eight rows of a product pair and the last correction row
  function automatic logic [8:0][24:0] product_rows(
    input logic [15:0] x_a,
    input logic [7:0]  a,
    input logic        a_flip,
    input logic [15:0] x_b,
    input logic [7:0]  b,
    input logic        b_flip
  );
    logic [8:0][24:0] rows;
    logic [8:0]       a_bits;
    logic [8:0]       b_bits;
    logic [3:0]       a_negative;
    logic [3:0]       b_negative;
    a_bits = {a, 1'b0};
    b_bits = {b, 1'b0};
    for (int i = 0; i < 4; i++) begin
      a_negative[i] = a_bits[2*i+2] ^ a_flip;
      b_negative[i] = b_bits[2*i+2] ^ b_flip;
      rows[i] = 25'(booth_row(x_a, a_bits[2*i+:3], a_flip)) << (2 * i);
      rows[4+i] = 25'(booth_row(x_b, b_bits[2*i+:3], b_flip)) << (2 * i);
    end

    // Tuck the corrections of digits 0 to 2 into the free low bits of the next row
    rows[1][0] = a_negative[0];
    rows[2][2] = a_negative[1];
    rows[3][4] = a_negative[2];
    rows[5][0] = b_negative[0];
    rows[6][2] = b_negative[1];
    rows[7][4] = b_negative[2];
    rows[8] = 25'({a_negative[3] & b_negative[3], a_negative[3] ^ b_negative[3]}) << 6;
    return rows;
  endfunction

  // Reduce nine rows to a sum and a carry row in four carry-save levels
  function automatic logic [49:0] reduce_rows(input logic [8:0][24:0] rows);
    logic [11:0][24:0] tree;
    {tree[1], tree[0]} = compress(rows[0], rows[1], rows[2]);
    {tree[3], tree[2]} = compress(rows[3], rows[4], rows[5]);
    {tree[5], tree[4]} = compress(rows[6], rows[7], rows[8]);
    {tree[7], tree[6]} = compress(tree[0], tree[1], tree[2]);
    {tree[9], tree[8]} = compress(tree[3], tree[4], tree[5]);
    {tree[11], tree[10]} = compress(tree[6], tree[7], tree[8]);
    return compress(tree[10], tree[11], tree[9]);
  endfunction

  // Gate the lane clock outside a pass
  ssb_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (lane_enable),
    .test_enable(test_enable),
    .gated_clk  (lane_clk)
  );

  // Advance the twiddle phase by the bin frequency
  assign step_size = lane_bin_base + 8'(INDEX);
  assign phase_now = lane_first ? 8'd0 : phase;

  always_ff @(posedge lane_clk) begin
    if (lane_step) begin
      phase <= phase_now + step_size;
    end
  end

  // Fold the phase onto the quarter-wave table
  assign fold_index = phase_now[5:0];
  assign table_direct = quarter_sine({1'b0, fold_index});
  assign table_mirror = quarter_sine(7'd64 - {1'b0, fold_index});
  assign sine_magnitude = phase_now[6] ? table_mirror : table_direct;
  assign cosine_magnitude = phase_now[6] ? table_direct : table_mirror;
  assign sine_negative = phase_now[7];
  assign cosine_negative = phase_now[7] ^ phase_now[6];

  // Register the coefficients, twiddle or reference
  always_ff @(posedge lane_clk) begin
    if (lane_dft) begin
      coefficient_a <= {1'b0, cosine_magnitude};
      coefficient_b <= {1'b0, sine_magnitude};
      flip_a <= cosine_negative;
      flip_b <= sine_negative;
    end else begin
      coefficient_a <= {{3{lane_reference[4]}}, lane_reference[4:0]};
      coefficient_b <= {{3{lane_reference[9]}}, lane_reference[9:5]};
      flip_a <= 1'b0;
      flip_b <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_mul <= 1'b0;
      first_mul <= 1'b0;
      last_mul <= 1'b0;
    end else begin
      step_mul <= lane_step;
      first_mul <= lane_first;
      last_mul <= lane_last;
    end
  end

  // Multiply: re = x_i a + x_q b, im = x_q a - x_i b
  assign sample_i = lane_sample[31:16];
  assign sample_q = lane_sample[15:0];

  assign reduced_re = reduce_rows(product_rows(sample_i, coefficient_a, flip_a, sample_q, coefficient_b, flip_b));
  assign reduced_im = reduce_rows(product_rows(sample_q, coefficient_a, flip_a, sample_i, coefficient_b, ~flip_b));

  always_ff @(posedge lane_clk) begin
    {partial_carry_re, partial_sum_re} <= reduced_re;
    {partial_carry_im, partial_sum_im} <= reduced_im;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_add <= 1'b0;
      last_add <= 1'b0;
    end else begin
      step_add <= step_mul;
      last_add <= last_mul;
    end
  end

  // Accumulate the products of one group. The total starts from the bias: it is loaded with the bias on the cycle
  // before a group's first add (step_mul and first_mul, which lane_first qualifies only alongside lane_step), so
  // that the add itself takes no select and the select's fanout stays off the add. That load wins over the last add
  // of the group before, whose sum goes to the result, not to the total.
  assign next_re = total_re + 32'(partial_sum_re) + 32'(partial_carry_re);
  assign next_im = total_im + 32'(partial_sum_im) + 32'(partial_carry_im);

  always_ff @(posedge lane_clk) begin
    if (step_mul && first_mul) begin
      total_re <= GROUP_BIAS;
      total_im <= GROUP_BIAS;
    end else if (step_add) begin
      total_re <= next_re;
      total_im <= next_im;
    end
  end

  // Hold the group result until the next group ends
  always_ff @(posedge lane_clk) begin
    if (step_add && last_add) begin
      result_re <= next_re;
      result_im <= next_im;
    end
  end

endmodule
