// ============================================================================
// ofe_warp.sv
// Warp pass with initial-flow upsampler and bilinear gather
// ============================================================================

module ofe_warp
  import ofe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        start,
  input  logic [1:0]                  level,
  input  logic                        first,
  input  logic                        copy,

  // frame 1
  output logic                        f1_en,
  output logic                        f1_we,
  output logic [F1_ADDR-1:0]          f1_addr,
  output logic [F1_DATA-1:0]          f1_wdata,
  input  logic [F1_DATA-1:0]          f1_rdata,

  // frame 2
  output logic [F2_BANKS-1:0]         f2_en,
  output logic [F2_BANKS-1:0]         f2_we,
  output logic [F2_BANKS*F2_ADDR-1:0] f2_addr,
  output logic [F2_BANKS*F2_DATA-1:0] f2_wdata,
  input  logic [F2_BANKS*F2_DATA-1:0] f2_rdata,

  // flow
  output logic [FL_BANKS-1:0]         fl_en,
  output logic [FL_BANKS-1:0]         fl_we,
  output logic [FL_BANKS*FL_ADDR-1:0] fl_addr,
  output logic [FL_BANKS*FL_DATA-1:0] fl_wdata,
  output logic [FL_BANKS*2-1:0]       fl_mask,
  input  logic [FL_BANKS*FL_DATA-1:0] fl_rdata,

  // pixel stream to the coefficient unit
  output logic                        px_valid,
  output logic                        px_last,
  output logic [7:0]                  px_center,
  output logic [7:0]                  px_west,
  output logic [7:0]                  px_east,
  output logic [7:0]                  px_north,
  output logic [7:0]                  px_south,
  output logic [15:0]                 px_u0,
  output logic [15:0]                 px_v0,
  output logic                        px_sample_valid,
  output logic [7:0]                  px_sample_base,
  output logic [18:0]                 px_sample_linear,
  output logic [26:0]                 px_sample_cross
);

  // Frame-1 word slots of a group (8 columns of one row pair 2r, 2r+1)
  localparam logic [1:0] SLOT_ABOVE       = 2'd0;
  localparam logic [1:0] SLOT_BELOW       = 2'd1;
  localparam logic [1:0] SLOT_NEXT_TOP    = 2'd2;
  localparam logic [1:0] SLOT_NEXT_BOTTOM = 2'd3;

  // --------------------------------------------------------------------------
  // Address helpers
  // --------------------------------------------------------------------------

  function automatic logic [FL_ADDR-1:0] flow_address(
    input logic [1:0] lvl,
    input logic [3:0] pair,
    input logic [5:0] column
  );
    case (lvl)
      2'd0:    flow_address = {pair[3:2], column};
      2'd1:    flow_address = {2'b00, pair[2], column[4:0]};
      default: flow_address = {4'b0000, column[3:0]};
    endcase
  endfunction

  function automatic logic [FL_ADDR-1:0] coarse_address(
    input logic [1:0] lvl,
    input logic [3:0] pair,
    input logic [5:0] column
  );
    case (lvl)
      2'd0:    coarse_address = {2'b00, pair[3], column[5:1]};
      default: coarse_address = {4'b0000, column[4:1]};
    endcase
  endfunction

  function automatic logic [F1_ADDR-1:0] frame1_address(
    input logic [1:0] lvl,
    input logic [4:0] row,
    input logic [2:0] group
  );
    case (lvl)
      2'd0:    frame1_address = {1'b0, row, group};
      2'd1:    frame1_address = {3'b100, row[3:0], group[1:0]};
      default: frame1_address = {5'b10100, row[2:0], group[0]};
    endcase
  endfunction

  function automatic logic [F2_ADDR-1:0] frame2_address(
    input logic [1:0] lvl,
    input logic [4:0] row,
    input logic [5:0] column
  );
    case (lvl)
      2'd0:    frame2_address = {1'b0, row[4:1], column[5:3]};
      2'd1:    frame2_address = {3'b100, row[3:1], column[4:3]};
      default: frame2_address = {5'b10100, row[2:1], column[3]};
    endcase
  endfunction

  function automatic logic [15:0] double_flow(
    input logic [15:0] value
  );
    if (value[15] != value[14]) begin
      double_flow = value[15] ? 16'h8000 : 16'h7fff;
    end else begin
      double_flow = {value[14:0], 1'b0};
    end
  endfunction

  // ==========================================================================
  // Pass control
  // ==========================================================================

  logic        running;
  logic [10:0] index;
  logic [1:0]  pass_level;
  logic        pass_first;
  logic        pass_copy;

  logic        issue;
  logic [10:0] issue_index;
  logic [1:0]  issue_level;
  logic        issue_first;
  logic        issue_copy;

  // Pixel 0 is issued in the start cycle itself, from the input controls.
  assign issue       = start | running;
  assign issue_index = running ? index : 11'd0;
  assign issue_level = running ? pass_level : level;
  assign issue_first = running ? pass_first : first;
  assign issue_copy  = running ? pass_copy : copy;

  // pixel order: row pair, column, then rows 2r and 2r+1
  logic [5:0]  issue_x;
  logic [3:0]  issue_pair;
  logic        issue_odd;
  logic [10:0] last_index;
  logic [3:0]  last_pair;
  logic [2:0]  last_group;
  logic        issue_last;

  always_comb begin
    case (issue_level)
      2'd0: begin
        issue_x    = issue_index[6:1];
        issue_pair = issue_index[10:7];
        last_index = 11'd2047;
        last_pair  = 4'd15;
        last_group = 3'd7;
      end
      2'd1: begin
        issue_x    = {1'b0, issue_index[5:1]};
        issue_pair = {1'b0, issue_index[8:6]};
        last_index = 11'd511;
        last_pair  = 4'd7;
        last_group = 3'd3;
      end
      default: begin
        issue_x    = {2'b00, issue_index[4:1]};
        issue_pair = {2'b00, issue_index[6:5]};
        last_index = 11'd127;
        last_pair  = 4'd3;
        last_group = 3'd1;
      end
    endcase
  end

  assign issue_odd  = issue_index[0];
  assign issue_last = (issue_index == last_index);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running    <= 1'b0;
      index      <= 11'd0;
      pass_level <= 2'd0;
      pass_first <= 1'b0;
      pass_copy  <= 1'b0;
    end else begin
      if (start) begin
        pass_level <= level;
        pass_first <= first;
        pass_copy  <= copy;
      end
      if (issue) begin
        running <= ~issue_last;
        index   <= issue_index + 11'd1;
      end
    end
  end

  // ==========================================================================
  // Frame-1 fetch
  // ==========================================================================

  // A group is the 16 pixels of 8 columns of one row pair, one word per
  // row. Each group issues its row above and row below at steps 2 and 3,
  // straight into the current words, and the next group's two own rows at
  // steps 4 and 5 into staging words that move up when the group changes.
  // The first group of a pass fetches its own rows at steps 0 and 1.
  logic [3:0] step;
  logic [2:0] group;
  logic       group_zero;
  logic       group_final;
  logic [2:0] next_group;
  logic [3:0] next_pair;

  assign step        = issue_index[3:0];
  assign group       = issue_x[5:3];
  assign group_zero  = (issue_index[10:4] == 7'd0);
  assign group_final = (issue_pair == last_pair) && (group == last_group);
  assign next_group  = (group == last_group) ? 3'd0 : group + 3'd1;
  assign next_pair   = (group == last_group) ? issue_pair + 4'd1 : issue_pair;

  logic       fetch;
  logic [1:0] fetch_slot;
  logic [4:0] fetch_row;
  logic [2:0] fetch_group;

  always_comb begin
    fetch       = 1'b0;
    fetch_slot  = SLOT_ABOVE;
    fetch_row   = {issue_pair, 1'b0};
    fetch_group = group;
    case (step)
      4'd0: begin
        fetch      = issue & group_zero;
        fetch_slot = SLOT_NEXT_TOP;
        fetch_row  = {issue_pair, 1'b0};
      end
      4'd1: begin
        fetch      = issue & group_zero;
        fetch_slot = SLOT_NEXT_BOTTOM;
        fetch_row  = {issue_pair, 1'b1};
      end
      4'd2: begin
        fetch      = issue;
        fetch_slot = SLOT_ABOVE;
        fetch_row  = (issue_pair == 4'd0) ? 5'd0 : {issue_pair, 1'b0} - 5'd1;
      end
      4'd3: begin
        fetch      = issue;
        fetch_slot = SLOT_BELOW;
        fetch_row  = (issue_pair == last_pair) ? {issue_pair, 1'b1} : {issue_pair, 1'b1} + 5'd1;
      end
      4'd4: begin
        fetch       = issue & ~group_final;
        fetch_slot  = SLOT_NEXT_TOP;
        fetch_row   = {next_pair, 1'b0};
        fetch_group = next_group;
      end
      4'd5: begin
        fetch       = issue & ~group_final;
        fetch_slot  = SLOT_NEXT_BOTTOM;
        fetch_row   = {next_pair, 1'b1};
        fetch_group = next_group;
      end
      default: begin
        fetch = 1'b0;
      end
    endcase
  end

  // request, then slot tags of stages 2 to 4 (data returns in stage 4)
  logic [1:0] fetch_slot_q;
  logic [2:0] fetch_tag_valid;
  logic [5:0] fetch_tag_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      f1_en           <= 1'b0;
      f1_addr         <= '0;
      fetch_slot_q    <= 2'd0;
      fetch_tag_valid <= 3'd0;
      fetch_tag_slot  <= 6'd0;
    end else begin
      f1_en           <= fetch;
      f1_addr         <= frame1_address(issue_level, fetch_row, fetch_group);
      fetch_slot_q    <= fetch_slot;
      fetch_tag_valid <= {fetch_tag_valid[1:0], f1_en};
      fetch_tag_slot  <= {fetch_tag_slot[3:0], fetch_slot_q};
    end
  end

  assign f1_we    = 1'b0;
  assign f1_wdata = '0;

  // ==========================================================================
  // Flow read and initial-flow write requests
  // ==========================================================================

  logic       flow_read;
  logic [2:0] flow_read_bank;
  logic [7:0] flow_read_address;

  // The coarser level's flow of pixel (x>>1, r) lies in row pair r>>1 of
  // the other copy.
  always_comb begin
    flow_read = issue & ~issue_odd & ~(issue_first & (issue_level == 2'd2));
    if (issue_first) begin
      flow_read_bank    = {~issue_copy, issue_pair[2:1]};
      flow_read_address = coarse_address(issue_level, issue_pair, issue_x);
    end else begin
      flow_read_bank    = {issue_copy, issue_pair[1:0]};
      flow_read_address = flow_address(issue_level, issue_pair, issue_x);
    end
  end

  // write request from the position stage (defined below)
  logic        flow_write;
  logic [2:0]  flow_write_bank;
  logic [7:0]  flow_write_address;
  logic [31:0] flow_write_word;

  logic [7:0]  fl_en_q;
  logic [7:0]  fl_we_q;
  logic [7:0]  fl_address_q;
  logic [31:0] fl_word_q;

  // A read leaves at stage 0 of an even pixel and a write at stage 5 of an
  // even pixel, so the two never fall in the same cycle.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fl_en_q      <= 8'd0;
      fl_we_q      <= 8'd0;
      fl_address_q <= 8'd0;
      fl_word_q    <= 32'd0;
    end else begin
      if (flow_read) begin
        fl_en_q      <= 8'd1 << flow_read_bank;
        fl_we_q      <= 8'd0;
        fl_address_q <= flow_read_address;
      end else if (flow_write) begin
        fl_en_q      <= 8'd1 << flow_write_bank;
        fl_we_q      <= 8'd1 << flow_write_bank;
        fl_address_q <= flow_write_address;
        fl_word_q    <= flow_write_word;
      end else begin
        fl_en_q <= 8'd0;
        fl_we_q <= 8'd0;
      end
    end
  end

  assign fl_en    = fl_en_q;
  assign fl_we    = fl_we_q;
  assign fl_addr  = {FL_BANKS{fl_address_q}};
  assign fl_wdata = {2*FL_BANKS{fl_word_q}};
  assign fl_mask  = {FL_BANKS{2'b11}};

  // flow read tags, stages 1 to 4
  logic        flow_load;
  logic [3:0]  flow_tag_read;
  logic [3:0]  flow_tag_load;
  logic [11:0] flow_tag_bank;

  assign flow_load = issue & ~issue_odd;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flow_tag_read <= 4'd0;
      flow_tag_load <= 4'd0;
      flow_tag_bank <= 12'd0;
    end else begin
      flow_tag_read <= {flow_tag_read[2:0], flow_read};
      flow_tag_load <= {flow_tag_load[2:0], flow_load};
      flow_tag_bank <= {flow_tag_bank[8:0], flow_read_bank};
    end
  end

  // ==========================================================================
  // Pixel pipeline, stages 1 to 7
  // ==========================================================================

  // Stage n holds the pixel issued n cycles earlier.
  logic [6:0]  pipe_valid;
  logic [6:0]  pipe_last;
  logic [5:0]  pipe_group_start;
  logic [41:0] pipe_x;
  logic [30:0] pipe_y;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pipe_valid       <= 7'd0;
      pipe_last        <= 7'd0;
      pipe_group_start <= 6'd0;
      pipe_x           <= 42'd0;
      pipe_y           <= 31'd0;
    end else begin
      pipe_valid       <= {pipe_valid[5:0], issue};
      pipe_last        <= {pipe_last[5:0], issue & issue_last};
      pipe_group_start <= {pipe_group_start[4:0], issue & (step == 4'd0)};
      pipe_x           <= {pipe_x[35:0], issue_x};
      pipe_y           <= {pipe_y[25:0], issue_pair, issue_odd};
    end
  end

  // stage 4: flow word capture
  logic [63:0] flow_word;
  logic [63:0] flow_selected;

  always_comb begin
    flow_selected = 64'd0;
    for (int bank = 0; bank < FL_BANKS; bank++) begin
      if (flow_tag_bank[11:9] == bank[2:0]) begin
        flow_selected = fl_rdata[bank*FL_DATA +: FL_DATA];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flow_word <= 64'd0;
    end else if (flow_tag_load[3]) begin
      flow_word <= flow_tag_read[3] ? flow_selected : 64'd0;
    end
  end

  // ==========================================================================
  // Stage 5: sample position and frame-2 requests
  // ==========================================================================

  logic [5:0]  position_column;
  logic [4:0]  position_row;
  logic        position_half;
  logic [15:0] position_u_raw;
  logic [15:0] position_v_raw;
  logic [15:0] position_u0;
  logic [15:0] position_v0;

  assign position_column = pipe_x[29:24];
  assign position_row    = pipe_y[24:20];

  // On a first warp both rows of the pair take the coarse pixel of row r.
  assign position_half  = pass_first ? position_row[1] : position_row[0];
  assign position_u_raw = position_half ? flow_word[47:32] : flow_word[15:0];
  assign position_v_raw = position_half ? flow_word[63:48] : flow_word[31:16];
  assign position_u0    = pass_first ? double_flow(position_u_raw) : position_u_raw;
  assign position_v0    = pass_first ? double_flow(position_v_raw) : position_v_raw;

  logic signed [17:0] x_target;
  logic signed [17:0] y_target;
  logic        [13:0] x_limit;
  logic        [12:0] y_limit;
  logic        [13:0] x_clamped;
  logic        [12:0] y_clamped;
  logic        [5:0]  x_integer;
  logic        [4:0]  y_integer;
  logic        [5:0]  x_edge;
  logic        [4:0]  y_edge;
  logic        [5:0]  x0;
  logic        [4:0]  y0;
  logic        [8:0]  x_fraction;
  logic        [8:0]  y_fraction;

  always_comb begin
    case (pass_level)
      2'd0: begin
        x_limit = 14'd16128;
        y_limit = 13'd7936;
        x_edge  = 6'd63;
        y_edge  = 5'd31;
      end
      2'd1: begin
        x_limit = 14'd7936;
        y_limit = 13'd3840;
        x_edge  = 6'd31;
        y_edge  = 5'd15;
      end
      default: begin
        x_limit = 14'd3840;
        y_limit = 13'd1792;
        x_edge  = 6'd15;
        y_edge  = 5'd7;
      end
    endcase
  end

  assign x_target = $signed({4'd0, position_column, 8'd0}) + $signed({{2{position_u0[15]}}, position_u0});
  assign y_target = $signed({5'd0, position_row, 8'd0}) + $signed({{2{position_v0[15]}}, position_v0});

  always_comb begin
    if (x_target < 18'sd0) begin
      x_clamped = 14'd0;
    end else if (x_target > $signed({4'd0, x_limit})) begin
      x_clamped = x_limit;
    end else begin
      x_clamped = x_target[13:0];
    end
    if (y_target < 18'sd0) begin
      y_clamped = 13'd0;
    end else if (y_target > $signed({5'd0, y_limit})) begin
      y_clamped = y_limit;
    end else begin
      y_clamped = y_target[12:0];
    end
  end

  // A position on the last column or row keeps the cell to its left or
  // above with a full weight on the far corner.
  assign x_integer  = x_clamped[13:8];
  assign y_integer  = y_clamped[12:8];
  assign x0         = (x_integer == x_edge) ? x_edge - 6'd1 : x_integer;
  assign y0         = (y_integer == y_edge) ? y_edge - 5'd1 : y_integer;
  assign x_fraction = (x_integer == x_edge) ? 9'd256 : {1'b0, x_clamped[7:0]};
  assign y_fraction = (y_integer == y_edge) ? 9'd256 : {1'b0, y_clamped[7:0]};

  // Bank (py, px) holds the neighbor of that row and column parity.
  logic [5:0]  x1;
  logic [4:0]  y1;
  logic [23:0] gather_column;
  logic [19:0] gather_row;
  logic [31:0] gather_address;
  logic [7:0]  gather_byte;

  assign x1 = x0 + 6'd1;
  assign y1 = y0 + 5'd1;

  always_comb begin
    for (int bank = 0; bank < F2_BANKS; bank++) begin
      gather_column[bank*6 +: 6]              = (x0[0] == bank[0]) ? x0 : x1;
      gather_row[bank*5 +: 5]                 = (y0[0] == bank[1]) ? y0 : y1;
      gather_address[bank*F2_ADDR +: F2_ADDR] = frame2_address(pass_level, gather_row[bank*5 +: 5], gather_column[bank*6 +: 6]);
      gather_byte[bank*2 +: 2]                = gather_column[bank*6+1 +: 2];
    end
  end

  // initial-flow write of the pixel pair
  assign flow_write         = pipe_valid[4] & ~position_row[0] & pass_first;
  assign flow_write_bank    = {pass_copy, position_row[2:1]};
  assign flow_write_address = flow_address(pass_level, position_row[4:1], position_column);
  assign flow_write_word    = {position_v0, position_u0};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      f2_en   <= 4'd0;
      f2_addr <= '0;
    end else begin
      f2_en   <= {F2_BANKS{pipe_valid[4]}};
      f2_addr <= gather_address;
    end
  end

  assign f2_we    = 4'd0;
  assign f2_wdata = '0;

  // ==========================================================================
  // Stages 6 to 10: gather bookkeeping
  // ==========================================================================

  // byte indices to stage 9; parities [1:0], fx [10:2] and fy [19:11] to stage 10
  logic [31:0] byte_pipe;
  logic [7:0]  gather_early;
  logic [19:0] gather_info;
  logic [99:0] gather_pipe;
  logic [19:0] gather_late;
  logic [15:0] flow_u_6;
  logic [15:0] flow_v_6;
  logic [15:0] flow_u_7;
  logic [15:0] flow_v_7;

  assign gather_info  = {y_fraction, x_fraction, y0[0], x0[0]};
  assign gather_early = byte_pipe[31:24];
  assign gather_late  = gather_pipe[99:80];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      byte_pipe   <= 32'd0;
      gather_pipe <= 100'd0;
      flow_u_6    <= 16'd0;
      flow_v_6    <= 16'd0;
      flow_u_7    <= 16'd0;
      flow_v_7    <= 16'd0;
    end else begin
      byte_pipe   <= {byte_pipe[23:0], gather_byte};
      gather_pipe <= {gather_pipe[79:0], gather_info};
      flow_u_6    <= position_u0;
      flow_v_6    <= position_v0;
      flow_u_7    <= flow_u_6;
      flow_v_7    <= flow_v_6;
    end
  end

  // ==========================================================================
  // Frame-1 window
  // ==========================================================================

  logic [63:0] row_above;
  logic [63:0] row_top;
  logic [63:0] row_bottom;
  logic [63:0] row_below;
  logic [63:0] next_top;
  logic [63:0] next_bottom;
  logic [7:0]  left_top;
  logic [7:0]  left_bottom;

  // The staged rows move up at the end of stage 6 of a group's first pixel,
  // while the old rows still serve stage 7 of the previous group's last one.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      row_above   <= 64'd0;
      row_top     <= 64'd0;
      row_bottom  <= 64'd0;
      row_below   <= 64'd0;
      next_top    <= 64'd0;
      next_bottom <= 64'd0;
      left_top    <= 8'd0;
      left_bottom <= 8'd0;
    end else begin
      if (fetch_tag_valid[2] && (fetch_tag_slot[5:4] == SLOT_ABOVE)) begin
        row_above <= f1_rdata;
      end
      if (fetch_tag_valid[2] && (fetch_tag_slot[5:4] == SLOT_BELOW)) begin
        row_below <= f1_rdata;
      end
      if (fetch_tag_valid[2] && (fetch_tag_slot[5:4] == SLOT_NEXT_TOP)) begin
        next_top <= f1_rdata;
      end
      if (fetch_tag_valid[2] && (fetch_tag_slot[5:4] == SLOT_NEXT_BOTTOM)) begin
        next_bottom <= f1_rdata;
      end
      if (pipe_group_start[5]) begin
        row_top     <= next_top;
        row_bottom  <= next_bottom;
        left_top    <= row_top[63:56];
        left_bottom <= row_bottom[63:56];
      end
    end
  end

  // stage 7: neighbors of the pixel
  logic [5:0]  window_column;
  logic        window_odd;
  logic [2:0]  window_offset;
  logic [63:0] window_own;
  logic [63:0] window_up;
  logic [63:0] window_down;
  logic [7:0]  window_left_word;
  logic [7:0]  window_right_word;
  logic [7:0]  window_center;
  logic [7:0]  window_north;
  logic [7:0]  window_south;
  logic [7:0]  window_west;
  logic [7:0]  window_east;

  assign window_column     = pipe_x[41:36];
  assign window_odd        = pipe_y[30];
  assign window_offset     = window_column[2:0];
  assign window_own        = window_odd ? row_bottom : row_top;
  assign window_up         = window_odd ? row_top : row_above;
  assign window_down       = window_odd ? row_below : row_bottom;
  assign window_left_word  = window_odd ? left_bottom : left_top;
  assign window_right_word = window_odd ? next_bottom[7:0] : next_top[7:0];

  assign window_center = window_own[8*window_offset +: 8];
  assign window_north  = window_up[8*window_offset +: 8];
  assign window_south  = window_down[8*window_offset +: 8];

  always_comb begin
    if (window_column == 6'd0) begin
      window_west = window_center;
    end else if (window_offset == 3'd0) begin
      window_west = window_left_word;
    end else begin
      window_west = window_own[8*(window_offset - 3'd1) +: 8];
    end
    if (window_column == x_edge) begin
      window_east = window_center;
    end else if (window_offset == 3'd7) begin
      window_east = window_right_word;
    end else begin
      window_east = window_own[8*(window_offset + 3'd1) +: 8];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      px_valid  <= 1'b0;
      px_last   <= 1'b0;
      px_center <= 8'd0;
      px_west   <= 8'd0;
      px_east   <= 8'd0;
      px_north  <= 8'd0;
      px_south  <= 8'd0;
      px_u0     <= 16'd0;
      px_v0     <= 16'd0;
    end else begin
      px_valid  <= pipe_valid[6];
      px_last   <= pipe_last[6];
      px_center <= window_center;
      px_west   <= window_west;
      px_east   <= window_east;
      px_north  <= window_north;
      px_south  <= window_south;
      px_u0     <= flow_u_7;
      px_v0     <= flow_v_7;
    end
  end

  // ==========================================================================
  // Bilinear interpolation, stages 9 to 11
  // ==========================================================================

  // The bilinear sum (256-fy)((256-fx)p00 + fx p10) + fy((256-fx)p01 + fx p11)
  // is regrouped as 65536 p00 + 256 (fx dt + fy dl) + fx fy dd, so that the
  // late pixel data meets one multiplier. The coefficient unit adds the three
  // terms together with its own offset, which saves a carry chain and a stage.
  logic [3:0]  sample_valid;
  logic [31:0] bank_selected;
  logic [31:0] bank_pixel;

  // Each bank word is narrowed to its one pixel on arrival.
  always_comb begin
    for (int bank = 0; bank < F2_BANKS; bank++) begin
      bank_selected[bank*8 +: 8] = f2_rdata[bank*F2_DATA + 8*gather_early[bank*2 +: 2] +: 8];
    end
  end

  // stage 9: frame-2 pixels, stages 8 to 11: valid
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_pixel   <= 32'd0;
      sample_valid <= 4'd0;
    end else begin
      bank_pixel   <= bank_selected;
      sample_valid <= {sample_valid[2:0], pipe_valid[6]};
    end
  end

  // stage 10: neighbor select and differences
  logic [1:0] parity;
  logic [7:0] corner_00;
  logic [7:0] corner_10;
  logic [7:0] corner_01;
  logic [7:0] corner_11;

  assign parity    = gather_late[1:0];
  assign corner_00 = bank_pixel[8*{parity[1], parity[0]} +: 8];
  assign corner_10 = bank_pixel[8*{parity[1], ~parity[0]} +: 8];
  assign corner_01 = bank_pixel[8*{~parity[1], parity[0]} +: 8];
  assign corner_11 = bank_pixel[8*{~parity[1], ~parity[0]} +: 8];

  logic [7:0]         lerp_p00;
  logic signed [8:0]  lerp_dt;
  logic signed [8:0]  lerp_dl;
  logic signed [9:0]  lerp_dd;
  logic [8:0]         lerp_fx;
  logic [8:0]         lerp_fy;
  logic [16:0]        lerp_fxy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lerp_p00 <= 8'd0;
      lerp_dt  <= 9'sd0;
      lerp_dl  <= 9'sd0;
      lerp_dd  <= 10'sd0;
      lerp_fx  <= 9'd0;
      lerp_fy  <= 9'd0;
      lerp_fxy <= 17'd0;
    end else begin
      lerp_p00 <= corner_00;
      lerp_dt  <= $signed({1'b0, corner_10}) - $signed({1'b0, corner_00});
      lerp_dl  <= $signed({1'b0, corner_01}) - $signed({1'b0, corner_00});
      lerp_dd  <= $signed({2'b00, corner_00}) + $signed({2'b00, corner_11}) - $signed({2'b00, corner_01}) - $signed({2'b00, corner_10});
      lerp_fx  <= gather_late[10:2];
      lerp_fy  <= gather_late[19:11];
      lerp_fxy <= gather_late[10:2] * gather_late[19:11];
    end
  end

  // stage 11: products, summed by the coefficient unit
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      px_sample_valid  <= 1'b0;
      px_sample_base   <= 8'd0;
      px_sample_linear <= 19'd0;
      px_sample_cross  <= 27'd0;
    end else begin
      px_sample_valid  <= sample_valid[3];
      px_sample_base   <= lerp_p00;
      px_sample_linear <= $signed({1'b0, lerp_fx}) * lerp_dt + $signed({1'b0, lerp_fy}) * lerp_dl;
      px_sample_cross  <= $signed({1'b0, lerp_fxy}) * lerp_dd;
    end
  end

endmodule
