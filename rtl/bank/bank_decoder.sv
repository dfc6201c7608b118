module bank_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         in_valid,
  input  logic [255:0] in_descriptor,
  input  logic [127:0] in_sampler,
  input  logic [23:0]  in_header,
  output logic         out_valid,
  output logic [281:0] out_record
);

  function automatic logic [3:0] bit_length(input logic [13:0] value);
    bit_length = 4'd0;
    for (int i = 0; i < 14; i++) begin
      if (value[i]) begin
        bit_length = 4'(i + 1);
      end
    end
  endfunction

  function automatic logic [2:0] address_mode(input logic [2:0] mode);
    address_mode = (mode > 3'd4) ? 3'd2 : mode;
  endfunction

  // descriptor fields
  logic        descriptor_valid;
  logic [2:0]  dimension;
  logic [7:0]  format;
  logic [1:0]  tiling;
  logic [13:0] width_minus_1;
  logic [13:0] height_minus_1;
  logic [10:0] depth_minus_1;
  logic [3:0]  level_count_minus_1;
  logic [3:0]  base_level;
  logic [11:0] swizzle;
  logic        srgb;
  logic [15:0] pitch_minus_1;

  assign descriptor_valid = in_descriptor[48];
  assign dimension = in_descriptor[51:49];
  assign format = in_descriptor[59:52];
  assign tiling = in_descriptor[61:60];
  assign width_minus_1 = in_descriptor[77:64];
  assign height_minus_1 = in_descriptor[91:78];
  assign depth_minus_1 = in_descriptor[102:92];
  assign level_count_minus_1 = in_descriptor[106:103];
  assign base_level = in_descriptor[110:107];
  assign swizzle = in_descriptor[122:111];
  assign srgb = in_descriptor[123];
  assign pitch_minus_1 = in_descriptor[143:128];

  // sampler fields
  logic        sampler_valid;
  logic        mag_linear;
  logic        min_linear;
  logic [1:0]  mip_mode;
  logic [2:0]  address_u;
  logic [2:0]  address_v;
  logic [2:0]  address_w;
  logic [3:0]  max_aniso_log2;
  logic [2:0]  compare_function;
  logic        compare_enable;
  logic [12:0] lod_bias;
  logic [11:0] min_lod;
  logic [11:0] max_lod;
  logic [1:0]  border_type;
  logic [11:0] border_index;
  logic        unnormalized;
  logic [1:0]  reduction;

  assign sampler_valid = in_sampler[0];
  assign mag_linear = in_sampler[1];
  assign min_linear = in_sampler[2];
  assign mip_mode = in_sampler[4:3];
  assign address_u = in_sampler[7:5];
  assign address_v = in_sampler[10:8];
  assign address_w = in_sampler[13:11];
  assign max_aniso_log2 = in_sampler[17:14];
  assign compare_function = in_sampler[20:18];
  assign compare_enable = in_sampler[21];
  assign lod_bias = in_sampler[34:22];
  assign min_lod = in_sampler[46:35];
  assign max_lod = in_sampler[58:47];
  assign border_type = in_sampler[60:59];
  assign border_index = in_sampler[72:61];
  assign unnormalized = in_sampler[73];
  assign reduction = in_sampler[75:74];

  // reserved fields
  logic descriptor_unused;
  logic sampler_unused;

  assign descriptor_unused = ^{in_descriptor[255:144], in_descriptor[127:124], in_descriptor[63:62], in_descriptor[7:0]};
  assign sampler_unused = ^in_sampler[127:76];

  // element size and extent
  logic       compressed;
  logic       linear;
  logic [2:0] element_log2;

  assign compressed = format[7];
  assign linear = (tiling == 2'd0);
  assign element_log2 = compressed ? (format[0] ? 3'd4 : 3'd3) : ((format[2:0] > 3'd4) ? 3'd4 : format[2:0]);

  logic [14:0] width;
  logic [14:0] height;
  logic [11:0] depth;
  logic [4:0]  level_sum;
  logic [3:0]  last_level;

  assign width = {1'b0, width_minus_1} + 15'd1;
  assign height = {1'b0, height_minus_1} + 15'd1;
  assign depth = {1'b0, depth_minus_1} + 12'd1;
  assign level_sum = {1'b0, base_level} + {1'b0, level_count_minus_1};
  assign last_level = level_sum[4] ? 4'd15 : level_sum[3:0];

  // pitch operands
  // The row pitch is (multiplier + 1) << shift for either tiling, with the columns
  // counted in groups of eight for the tiled rounding.
  logic [10:0] column_groups_minus_1;
  logic [13:0] rows_minus_1;
  logic [15:0] pitch_multiplier;
  logic [2:0]  pitch_shift;
  logic [21:0] row_pitch;

  assign column_groups_minus_1 = compressed ? {2'b00, width_minus_1[13:5]} : width_minus_1[13:3];
  assign rows_minus_1 = compressed ? {2'b00, height_minus_1[13:2]} : height_minus_1;
  assign pitch_multiplier = linear ? pitch_minus_1 : {5'd0, column_groups_minus_1};
  assign pitch_shift = linear ? 3'd4 : (element_log2 + 3'd3);
  assign row_pitch = ({6'd0, pitch_multiplier} + 22'd1) << pitch_shift;

  // filter fields
  logic [1:0]  mip_mode_decoded;
  logic [2:0]  aniso_log2;
  logic [2:0]  address_u_decoded;
  logic [2:0]  address_v_decoded;
  logic [2:0]  address_w_decoded;
  logic        border_used;
  logic [11:0] min_lod_decoded;
  logic [75:0] filter_fields;

  assign mip_mode_decoded = (mip_mode == 2'd3) ? 2'd2 : mip_mode;
  assign aniso_log2 = (mag_linear && min_linear) ? ((max_aniso_log2 > 4'd4) ? 3'd4 : max_aniso_log2[2:0]) : 3'd0;
  assign address_u_decoded = address_mode(address_u);
  assign address_v_decoded = address_mode(address_v);
  assign address_w_decoded = address_mode(address_w);
  assign border_used = (address_u_decoded == 3'd3) || (address_v_decoded == 3'd3) || (address_w_decoded == 3'd3);
  assign min_lod_decoded = (min_lod < max_lod) ? min_lod : max_lod;

  // lod_bias needs no clamp because its 13 bits cannot leave the clamp range
  assign filter_fields = {
    (reduction == 2'd3) ? 2'd0 : reduction,
    unnormalized,
    (border_type == 2'd3) ? border_index : 12'd0,
    border_type,
    max_lod,
    min_lod_decoded,
    lod_bias,
    compare_enable ? compare_function : 3'd0,
    compare_enable,
    border_used,
    address_w_decoded,
    address_v_decoded,
    address_u_decoded,
    (aniso_log2 != 3'd0),
    aniso_log2,
    mip_mode_decoded,
    min_linear,
    mag_linear
  };

  // record bits 181 to 0
  logic [181:0] lower_fields;

  assign lower_fields = {
    row_pitch,
    last_level,
    base_level,
    bit_length({3'd0, depth_minus_1}),
    bit_length(height_minus_1),
    bit_length(width_minus_1),
    depth,
    height,
    width,
    tiling,
    swizzle,
    element_log2,
    compressed,
    srgb,
    format,
    (dimension == 3'd4) || (dimension == 3'd7),
    (dimension >= 3'd5),
    dimension,
    in_descriptor[47:8],
    !sampler_valid,
    !descriptor_valid,
    in_header
  };

  // first stage
  logic         stage1_valid;
  logic [181:0] stage1_lower;
  logic [75:0]  stage1_filter;
  logic [13:0]  stage1_rows_minus_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_lower <= lower_fields;
      stage1_filter <= filter_fields;
      stage1_rows_minus_1 <= rows_minus_1;
    end
  end

  // slice pitch
  // The product is taken as row_pitch * rows_minus_1 + row_pitch, which saves the
  // incrementer in front of the multiplier.
  logic [21:0] stage1_row_pitch;
  logic [31:0] slice_product;
  logic [23:0] slice_pitch_256;

  assign stage1_row_pitch = stage1_lower[181:160];
  assign slice_product = {10'd0, stage1_row_pitch} * {18'd0, stage1_rows_minus_1} + {10'd0, stage1_row_pitch};
  assign slice_pitch_256 = 24'(slice_product >> 8);

  // second stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_record <= {stage1_filter, slice_pitch_256, stage1_lower};
    end
  end

endmodule
