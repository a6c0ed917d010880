module eq_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] in_value,
  output logic        out_valid,
  output logic [15:0] out_mantissa,
  output logic [4:0]  out_shift
);

  // seed and seed squared, indexed by the eight bits below the leading one
  function automatic logic [256*48-1:0] build_table();
    logic [256*48-1:0] entries;
    longint unsigned middle;
    longint unsigned seed;
    logic [31:0] square;
    for (int index = 0; index < 256; index++) begin
      middle = 64'd32768 + 64'(index) * 64'd128 + 64'd64;
      seed = (64'd1 << 31) / middle;
      if (seed > 64'd65535) begin
        seed = 64'd65535;
      end
      square = 32'(seed * seed);
      entries[48*index +: 48] = {square, seed[15:0]};
    end
    return entries;
  endfunction

  localparam logic [256*48-1:0] TABLE = build_table();

  // stage 1: normalize
  logic [31:0] value;
  logic [4:0]  lead_zeros;
  logic [15:0] normal;

  always_comb begin
    value = (in_value == 32'd0) ? 32'd1 : in_value;
    lead_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (value[bit_index]) begin
        lead_zeros = 5'(31 - bit_index);
      end
    end
    normal = 16'((value << lead_zeros) >> 16);
  end

  logic        valid_1;
  logic [15:0] normal_1;
  logic [4:0]  shift_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
    normal_1 <= normal;
    shift_1 <= lead_zeros;
  end

  // stage 2: table
  logic        valid_2;
  logic [15:0] normal_2;
  logic [4:0]  shift_2;
  logic [15:0] seed_2;
  logic [31:0] square_2;
  logic [47:0] entry;

  assign entry = TABLE[48*normal_1[14:7] +: 48];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    normal_2 <= normal_1;
    shift_2 <= shift_1;
    seed_2 <= entry[15:0];
    square_2 <= entry[47:16];
  end

  // stage 3: normal times seed squared, in two byte halves
  logic        valid_3;
  logic [4:0]  shift_3;
  logic [15:0] seed_3;
  logic [39:0] part_low_3;
  logic [39:0] part_high_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
    shift_3 <= shift_2;
    seed_3 <= seed_2;
    part_low_3 <= 40'(square_2) * 40'(normal_2[7:0]);
    part_high_3 <= 40'(square_2) * 40'(normal_2[15:8]);
  end

  // stage 4: seed * (2**32 - normal * seed) >> 31, saturated
  logic [48:0] product;
  logic [48:0] newton;
  logic [17:0] newton_high;
  logic [15:0] mantissa;

  always_comb begin
    product = (49'(part_high_3) << 8) + 49'(part_low_3);
    newton = (49'(seed_3) << 32) - product;
    newton_high = 18'(newton >> 31);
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
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_3;
    end
    out_mantissa <= mantissa;
    out_shift <= shift_3;
  end

endmodule
