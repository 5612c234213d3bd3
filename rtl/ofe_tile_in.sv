// ============================================================================
// ofe_tile_in.sv
// Tile stream framing and level-0 frame writes
// ============================================================================

module ofe_tile_in (
  input  logic         clk,
  input  logic         reset_n,

  // tile stream
  input  logic [63:0]  s_tile_tdata,
  input  logic         s_tile_tvalid,
  output logic         s_tile_tready,
  input  logic         s_tile_tlast,

  // sequencer
  input  logic         allow,
  output logic         busy,
  output logic         first_beat,
  output logic         loaded,
  output logic         short_error,
  output logic         long_error,

  // frame 1 bank
  output logic         f1_en,
  output logic         f1_we,
  output logic [8:0]   f1_addr,
  output logic [63:0]  f1_wdata,

  // frame 2 banks
  output logic [3:0]   f2_en,
  output logic [3:0]   f2_we,
  output logic [31:0]  f2_addr,
  output logic [127:0] f2_wdata
);

  // ==========================================================================
  // Port stage
  // ==========================================================================

  logic        ready;
  logic        in_pair;
  logic        accept;
  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;

  assign accept        = s_tile_tvalid & ready;
  assign s_tile_tready = ready;

  // Ready falls after every tlast, so that the sequencer sees the end of the
  // pair before the first beat of the next one can be taken.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready   <= 1'b0;
      in_pair <= 1'b0;
    end else begin
      if (accept && s_tile_tlast) begin
        ready   <= 1'b0;
        in_pair <= 1'b0;
      end else if (accept || in_pair) begin
        ready   <= 1'b1;
        in_pair <= 1'b1;
      end else begin
        ready   <= allow;
        in_pair <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
      beat_data  <= 64'd0;
      first_beat <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_last  <= s_tile_tlast;
      beat_data  <= s_tile_tdata;
      first_beat <= accept & ~in_pair;
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic [8:0] count;
  logic       discard;
  logic       final_beat;
  logic       frame2;
  logic [7:0] frame2_beat;

  assign final_beat  = (count == 9'd511);
  assign frame2      = count[8];
  assign frame2_beat = count[7:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count       <= 9'd0;
      discard     <= 1'b0;
      short_error <= 1'b0;
      long_error  <= 1'b0;
      loaded      <= 1'b0;
    end else begin
      short_error <= 1'b0;
      long_error  <= 1'b0;
      loaded      <= 1'b0;
      if (beat_valid) begin
        if (discard) begin
          discard <= ~beat_last;
          count   <= 9'd0;
        end else if (beat_last) begin
          short_error <= ~final_beat;
          loaded      <= final_beat;
          count       <= 9'd0;
        end else if (final_beat) begin
          long_error <= 1'b1;
          discard    <= 1'b1;
          count      <= 9'd0;
        end else begin
          count <= count + 9'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Frame writes
  // ==========================================================================

  // Frame 2 beat b covers row b[7:3]; both column parities of row parity
  // b[3] are written at word (row >> 1) * 8 + b[2:0].
  logic        write1;
  logic [1:0]  write2;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic [31:0] even_pixels;
  logic [31:0] odd_pixels;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write1     <= 1'b0;
      write2     <= 2'b00;
      write_addr <= 9'd0;
      write_data <= 64'd0;
    end else begin
      write1     <= beat_valid & ~discard & ~frame2;
      write2[0]  <= beat_valid & ~discard & frame2 & ~frame2_beat[3];
      write2[1]  <= beat_valid & ~discard & frame2 & frame2_beat[3];
      write_data <= beat_data;
      if (frame2) begin
        write_addr <= {2'b00, frame2_beat[7:4], frame2_beat[2:0]};
      end else begin
        write_addr <= {1'b0, count[7:0]};
      end
    end
  end

  assign even_pixels = {write_data[55:48], write_data[39:32], write_data[23:16], write_data[7:0]};
  assign odd_pixels  = {write_data[63:56], write_data[47:40], write_data[31:24], write_data[15:8]};

  assign f1_en    = write1;
  assign f1_we    = write1;
  assign f1_addr  = write_addr;
  assign f1_wdata = write_data;

  assign f2_en    = {write2[1], write2[1], write2[0], write2[0]};
  assign f2_we    = {write2[1], write2[1], write2[0], write2[0]};
  assign f2_addr  = {4{write_addr[7:0]}};
  assign f2_wdata = {odd_pixels, even_pixels, odd_pixels, even_pixels};

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign busy = in_pair | beat_valid | write1 | (|write2);

endmodule
