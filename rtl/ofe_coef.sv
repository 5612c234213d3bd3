// ============================================================================
// ofe_coef.sv
// Derivatives, residual and normalised coefficients
// ============================================================================

module ofe_coef
  import ofe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic [ALPHA2_BITS-1:0]      alpha2,
  input  logic [1:0]                  level,

  // pixel stream from the warp unit
  input  logic                        px_valid,
  input  logic                        px_last,
  input  logic [7:0]                  px_center,
  input  logic [7:0]                  px_west,
  input  logic [7:0]                  px_east,
  input  logic [7:0]                  px_north,
  input  logic [7:0]                  px_south,
  input  logic [15:0]                 px_u0,
  input  logic [15:0]                 px_v0,
  input  logic                        px_sample_valid,
  input  logic [7:0]                  px_sample_base,
  input  logic [18:0]                 px_sample_linear,
  input  logic [26:0]                 px_sample_cross,

  // coefficients
  output logic [CF_BANKS-1:0]         cf_en,
  output logic [CF_BANKS-1:0]         cf_we,
  output logic [CF_BANKS*CF_ADDR-1:0] cf_addr,
  output logic [CF_BANKS*CF_DATA-1:0] cf_wdata,
  output logic [CF_BANKS*2-1:0]       cf_mask,
  input  logic [CF_BANKS*CF_DATA-1:0] cf_rdata,

  output logic                        done
);

  // Stage names follow the warp unit's numbering: the early fields arrive
  // in stage 8 and the sample terms in stage 12, four cycles later.

  // ==========================================================================
  // Pixel bookkeeping, stages 8 to 15
  // ==========================================================================

  // The write valid follows the sample terms, the last flag the early fields.
  logic [2:0] write_valid;
  logic [6:0] track_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= 3'd0;
      track_last  <= 7'd0;
    end else begin
      write_valid <= {write_valid[1:0], px_sample_valid};
      track_last  <= {track_last[5:0], px_valid & px_last};
    end
  end

  // Pixels arrive in the warp order (row pair, column, row), so the write
  // address comes from a count of the pixels written.
  logic [10:0]        write_index;
  logic [3:0]         write_pair;
  logic [5:0]         write_column;
  logic [CF_ADDR-1:0] write_address;

  always_comb begin
    case (level)
      2'd0: begin
        write_column  = write_index[6:1];
        write_pair    = write_index[10:7];
        write_address = {write_pair[3:1], write_column};
      end
      2'd1: begin
        write_column  = {1'b0, write_index[5:1]};
        write_pair    = {1'b0, write_index[8:6]};
        write_address = {2'b00, write_pair[2:1], write_column[4:0]};
      end
      default: begin
        write_column  = {2'b00, write_index[4:1]};
        write_pair    = {2'b00, write_index[6:5]};
        write_address = {4'b0000, write_pair[1], write_column[3:0]};
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_index <= 11'd0;
    end else if (write_valid[2]) begin
      write_index <= track_last[6] ? 11'd0 : write_index + 11'd1;
    end
  end

  // ==========================================================================
  // Early chain, stages 8 to 13
  // ==========================================================================

  // stage 8: central differences
  logic signed [8:0]  grad_x;
  logic signed [8:0]  grad_y;
  logic [7:0]         grad_center;
  logic signed [15:0] grad_u0;
  logic signed [15:0] grad_v0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      grad_x      <= 9'sd0;
      grad_y      <= 9'sd0;
      grad_center <= 8'd0;
      grad_u0     <= 16'sd0;
      grad_v0     <= 16'sd0;
    end else begin
      grad_x      <= $signed({1'b0, px_east}) - $signed({1'b0, px_west});
      grad_y      <= $signed({1'b0, px_south}) - $signed({1'b0, px_north});
      grad_center <= px_center;
      grad_u0     <= $signed(px_u0);
      grad_v0     <= $signed(px_v0);
    end
  end

  // stage 9: products of the gradient
  logic signed [24:0] motion_x;
  logic signed [24:0] motion_y;
  logic [15:0]        square_x;
  logic [15:0]        square_y;
  logic signed [8:0]  motion_dx;
  logic signed [8:0]  motion_dy;
  logic [7:0]         motion_center;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      motion_x      <= 25'sd0;
      motion_y      <= 25'sd0;
      square_x      <= 16'd0;
      square_y      <= 16'd0;
      motion_dx     <= 9'sd0;
      motion_dy     <= 9'sd0;
      motion_center <= 8'd0;
    end else begin
      motion_x      <= grad_x * grad_u0;
      motion_y      <= grad_y * grad_v0;
      square_x      <= 16'(grad_x * grad_x);
      square_y      <= 16'(grad_y * grad_y);
      motion_dx     <= grad_x;
      motion_dy     <= grad_y;
      motion_center <= grad_center;
    end
  end

  // stage 10: offset z = 16 I1 + ((dx u0 + dy v0 + 16) >> 5), so that
  // c = i2w - z, and the denominator s
  logic signed [25:0] offset_sum;
  logic signed [20:0] offset_z;
  logic [17:0]        norm_s;
  logic signed [8:0]  norm_dx;
  logic signed [8:0]  norm_dy;

  assign offset_sum = 26'(motion_x) + 26'(motion_y) + $signed({9'd0, motion_center, 9'd0}) + 26'sd16;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      offset_z <= 21'sd0;
      norm_s   <= 18'd0;
      norm_dx  <= 9'sd0;
      norm_dy  <= 9'sd0;
    end else begin
      offset_z <= offset_sum[25:5];
      norm_s   <= {4'd0, alpha2, 2'd0} + {2'd0, square_x} + {2'd0, square_y};
      norm_dx  <= motion_dx;
      norm_dy  <= motion_dy;
    end
  end

  // stage 11: even normalization and reciprocal square root
  logic [2:0]  shift_k;
  logic [7:0]  mantissa;
  logic [13:0] root;

  always_comb begin
    if (norm_s[17:8] == 10'd0) begin
      shift_k  = 3'd0;
      mantissa = norm_s[7:0];
    end else if (norm_s[17:10] == 8'd0) begin
      shift_k  = 3'd1;
      mantissa = norm_s[9:2];
    end else if (norm_s[17:12] == 6'd0) begin
      shift_k  = 3'd2;
      mantissa = norm_s[11:4];
    end else if (norm_s[17:14] == 4'd0) begin
      shift_k  = 3'd3;
      mantissa = norm_s[13:6];
    end else if (norm_s[17:16] == 2'd0) begin
      shift_k  = 3'd4;
      mantissa = norm_s[15:8];
    end else begin
      shift_k  = 3'd5;
      mantissa = norm_s[17:10];
    end
  end

  ofe_rsqrt_table u_rsqrt_table (
    .m (mantissa),
    .r (root)
  );

  logic [13:0]        scale_r;
  logic [2:0]         scale_k;
  logic signed [20:0] scale_z;
  logic signed [8:0]  scale_dx;
  logic signed [8:0]  scale_dy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      scale_r  <= 14'd0;
      scale_k  <= 3'd0;
      scale_z  <= 21'sd0;
      scale_dx <= 9'sd0;
      scale_dy <= 9'sd0;
    end else begin
      scale_r  <= root;
      scale_k  <= shift_k;
      scale_z  <= offset_z;
      scale_dx <= norm_dx;
      scale_dy <= norm_dy;
    end
  end

  // stage 12: products with r, and the residual
  // c = i2w - z = (65536 p00 + 256 linear + cross + 2048 - 4096 z) >> 12
  logic signed [33:0] residual_sum;
  logic signed [20:0] residual_c;
  logic signed [22:0] ar_product;
  logic signed [22:0] br_product;
  logic [13:0]        product_r;
  logic [2:0]         product_k;

  assign residual_sum = $signed({10'd0, px_sample_base, 16'd0})
                      + $signed({{7{px_sample_linear[18]}}, px_sample_linear, 8'd0})
                      + $signed({{7{px_sample_cross[26]}}, px_sample_cross})
                      + 34'sd2048
                      - $signed({scale_z[20], scale_z, 12'd0});

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      residual_c <= 21'sd0;
      ar_product <= 23'sd0;
      br_product <= 23'sd0;
      product_r  <= 14'd0;
      product_k  <= 3'd0;
    end else begin
      residual_c <= residual_sum[32:12];
      ar_product <= scale_dx * $signed({1'b0, scale_r});
      br_product <= scale_dy * $signed({1'b0, scale_r});
      product_r  <= scale_r;
      product_k  <= scale_k;
    end
  end

  // stage 13: a and b, c r in two halves of r
  function automatic logic signed [8:0] scale_gradient(
    input logic signed [22:0] product,
    input logic [2:0]         k
  );
    logic signed [22:0] rounded;
    rounded = (product + (23'sd128 <<< k)) >>> (4'd8 + {1'b0, k});
    if (rounded > 23'sd255) begin
      scale_gradient = 9'sd255;
    end else if (rounded < -23'sd255) begin
      scale_gradient = -9'sd255;
    end else begin
      scale_gradient = rounded[8:0];
    end
  endfunction

  logic signed [8:0]  coef_a;
  logic signed [8:0]  coef_b;
  logic signed [27:0] cr_low;
  logic signed [27:0] cr_high;
  logic [2:0]         late_k;
  logic [17:0]        late_ab;

  assign coef_a = scale_gradient(ar_product, product_k);
  assign coef_b = scale_gradient(br_product, product_k);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cr_low  <= 28'sd0;
      cr_high <= 28'sd0;
      late_k  <= 3'd0;
      late_ab <= 18'd0;
    end else begin
      cr_low  <= residual_c * $signed({1'b0, product_r[6:0]});
      cr_high <= residual_c * $signed({1'b0, product_r[13:7]});
      late_k  <= product_k;
      late_ab <= {coef_b, coef_a};
    end
  end

  // ==========================================================================
  // Residual coefficient, stages 14 and 15
  // ==========================================================================

  // stage 14: c r plus the rounding half
  logic signed [35:0] scaled_sum;
  logic signed [35:0] scaled;
  logic [2:0]         scaled_k;
  logic [17:0]        scaled_ab;

  assign scaled_sum = $signed({{1{cr_high[27]}}, cr_high, 7'd0}) + $signed({{8{cr_low[27]}}, cr_low}) + (36'sd8192 <<< late_k);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      scaled    <= 36'sd0;
      scaled_k  <= 3'd0;
      scaled_ab <= 18'd0;
    end else begin
      scaled    <= scaled_sum;
      scaled_k  <= late_k;
      scaled_ab <= late_ab;
    end
  end

  // stage 15: e and the coefficient write
  logic signed [35:0] scaled_e;
  logic signed [13:0] coef_e;
  logic [31:0]        write_half;

  assign scaled_e = scaled >>> (5'd14 + {2'd0, scaled_k});

  always_comb begin
    if (scaled_e > 36'sd8191) begin
      coef_e = 14'sd8191;
    end else if (scaled_e < -36'sd8191) begin
      coef_e = -14'sd8191;
    end else begin
      coef_e = scaled_e[13:0];
    end
  end

  assign write_half = {coef_e, scaled_ab};

  logic [1:0]         cf_en_q;
  logic [CF_ADDR-1:0] cf_address_q;
  logic [1:0]         cf_half_q;
  logic [31:0]        cf_word_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cf_en_q      <= 2'd0;
      cf_address_q <= '0;
      cf_half_q    <= 2'd0;
      cf_word_q    <= 32'd0;
      done         <= 1'b0;
    end else begin
      cf_en_q      <= write_valid[2] ? (2'd1 << write_pair[0]) : 2'd0;
      cf_address_q <= write_address;
      cf_half_q    <= {write_index[0], ~write_index[0]};
      cf_word_q    <= write_half;
      done         <= write_valid[2] & track_last[6];
    end
  end

  assign cf_en    = cf_en_q;
  assign cf_we    = cf_en_q;
  assign cf_addr  = {CF_BANKS{cf_address_q}};
  assign cf_wdata = {2*CF_BANKS{cf_word_q}};
  assign cf_mask  = {CF_BANKS{cf_half_q}};

endmodule
