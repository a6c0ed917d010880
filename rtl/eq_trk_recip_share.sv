module eq_trk_recip_share (
  input  logic        clk,
  input  logic        rst,

  input  logic        engine_request,
  input  logic [31:0] engine_value,
  output logic        engine_result_valid,

  input  logic        builder_request,
  input  logic [31:0] builder_value,
  output logic        builder_result_valid,

  output logic [15:0] result_mantissa
);

  // a builder request that meets an engine request waits one cycle; the
  // engine requests at most every second cycle and the builder far less often
  logic        waiting;
  logic [31:0] waiting_value;
  logic        builder_send;
  logic        request;
  logic [31:0] value;

  assign builder_send = !engine_request && (waiting || builder_request);
  assign request = engine_request || builder_send;
  assign value = engine_request ? engine_value : (waiting ? waiting_value : builder_value);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else begin
      waiting <= engine_request && (waiting || builder_request);
    end
    if (engine_request && builder_request && !waiting) begin
      waiting_value <= builder_value;
    end
  end

  // owner of each request, alongside the reciprocal's four stages
  logic [3:0] owner;
  logic       result_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= 4'd0;
    end else begin
      owner <= {owner[2:0], builder_send};
    end
  end

  // The reciprocal gives the mantissa of eq_reciprocal bit for bit. Its
  // Newton step seed (2**32 - normal seed) is taken as seed (2**31 - d), with
  // d = normal seed - 2**31 in [-2**22, 2**22) for every normal and seed, so
  // that the table holds the seed alone and not its square.

  // seed, indexed by the eight bits below the leading one; the leading bit
  // of every seed is set and not kept
  function automatic logic [256*15-1:0] build_seeds();
    logic [256*15-1:0] entries;
    longint unsigned middle;
    longint unsigned seed;
    for (int index = 0; index < 256; index++) begin
      middle = 64'd32768 + 64'(index) * 64'd128 + 64'd64;
      seed = (64'd1 << 31) / middle;
      entries[15*index +: 15] = seed[14:0];
    end
    return entries;
  endfunction

  localparam logic [256*15-1:0] SEEDS = build_seeds();

  // radix-4 Booth rows of x y, y being 16 bits with its leading bit set;
  // each row is 25 bits with its sign bit inverted, and the row of ones
  // holds the 1 of each negated row and the constant
  // -(2**24 + 2**26 + ... + 2**38) that the inverted sign bits need
  function automatic logic [9:0][48:0] booth_rows(input logic [22:0] x, input logic [14:0] y);
    logic [9:0][48:0] rows;
    logic [17:0] extended;
    logic [2:0]  digit;
    logic [24:0] row_value;
    logic [48:0] ones;
    extended = {3'b001, y};
    ones = 49'h1_ffaa_ab00_0000;
    for (int row = 0; row < 8; row++) begin
      digit = {extended[2*row + 1], extended[2*row], row == 0 ? 1'b0 : extended[2*row - 1]};
      case (digit)
        3'b001, 3'b010: row_value = {2'b00, x};
        3'b011: row_value = {1'b0, x, 1'b0};
        3'b100: row_value = ~{1'b0, x, 1'b0};
        3'b101, 3'b110: row_value = ~{2'b00, x};
        default: row_value = 25'd0;
      endcase
      row_value[24] = !row_value[24];
      rows[row] = 49'(row_value) << (2 * row);
      if (digit[2] && digit != 3'b111) begin
        ones[2 * row] = 1'b1;
      end
    end
    rows[8] = 49'(x) << 16;
    rows[9] = ones;
    return rows;
  endfunction

  // rows reduced to a sum and a carry word by full adders
  function automatic logic [97:0] carry_save(input logic [11:0][48:0] rows_in, input int count);
    logic [11:0][48:0] level;
    logic [11:0][48:0] reduced;
    int rows;
    int next;
    level = rows_in;
    rows = count;
    for (int stage = 0; stage < 5; stage++) begin
      if (rows > 2) begin
        next = 0;
        reduced = '0;
        for (int group = 0; group < 4; group++) begin
          if (3 * group + 2 < rows) begin
            reduced[next] = level[3*group] ^ level[3*group + 1] ^ level[3*group + 2];
            reduced[next + 1] = ((level[3*group] & level[3*group + 1]) | (level[3*group] & level[3*group + 2])
                                 | (level[3*group + 1] & level[3*group + 2])) << 1;
            next = next + 2;
          end
        end
        for (int row = 0; row < 12; row++) begin
          if (row >= rows - rows % 3 && row < rows) begin
            reduced[next] = level[row];
            next = next + 1;
          end
        end
        level = reduced;
        rows = next;
      end
    end
    return {level[1], level[0]};
  endfunction

  // stage 1: normalize; the leading one is not kept, since it is always set
  logic [31:0] normal_value;
  logic [4:0]  lead_zeros;
  logic [14:0] normal;

  always_comb begin
    normal_value = (value == 32'd0) ? 32'd1 : value;
    lead_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (normal_value[bit_index]) begin
        lead_zeros = 5'(31 - bit_index);
      end
    end
    normal = 15'((normal_value << lead_zeros) >> 16);
  end

  logic        valid_1;
  logic [14:0] normal_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= request;
    end
    normal_1 <= normal;
  end

  // stage 2: seed
  logic        valid_2;
  logic [14:0] normal_2;
  logic [14:0] seed_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    normal_2 <= normal_1;
    seed_2 <= SEEDS[15*normal_1[14:7] +: 15];
  end

  // stage 3: d, the low 23 bits of seed normal
  logic [11:0][48:0] error_rows;
  logic [97:0]       error_sum;
  logic [22:0]       error;

  always_comb begin
    error_rows = '0;
    error_rows[9:0] = booth_rows({8'd1, seed_2}, normal_2);
    error_sum = carry_save(error_rows, 10);
    error = error_sum[22:0] + error_sum[71:49];
  end

  logic        valid_3;
  logic [14:0] seed_3;
  logic [22:0] error_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
    seed_3 <= seed_2;
    error_3 <= error;
  end

  // stage 4: seed (2**31 - d) >> 31, saturated. With v = 2**22 - 1 - d, that
  // is d + 2**22 with its bits inverted, the step is
  // seed v + seed 2**31 - seed 2**22 + seed, with no signed product.
  logic [22:0]       offset;
  logic [48:0]       seed;
  logic [11:0][48:0] newton_rows;
  logic [97:0]       newton_sum;
  logic [48:0]       newton;
  logic [17:0]       newton_high;
  logic [15:0]       mantissa;

  always_comb begin
    offset = {error_3[22], ~error_3[21:0]};
    seed = {33'd1, seed_3};
    newton_rows[9:0] = booth_rows(offset, seed_3);
    newton_rows[10] = (seed << 31) | (49'd1 << 22) | seed;
    newton_rows[11] = {~seed[26:0], 22'd0};
    newton_sum = carry_save(newton_rows, 12);
    newton = newton_sum[48:0] + newton_sum[97:49];
    newton_high = newton[48:31];
    if (newton_high[17]) begin
      mantissa = 16'd0;
    end else if (newton_high[16]) begin
      mantissa = 16'hffff;
    end else begin
      mantissa = newton_high[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_3;
    end
    result_mantissa <= mantissa;
  end

  assign engine_result_valid = result_valid && !owner[3];
  assign builder_result_valid = result_valid && owner[3];

endmodule
