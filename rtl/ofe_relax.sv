// ============================================================================
// ofe_relax.sv
// Jacobi sweep engine over flow strips
// ============================================================================

module ofe_relax
  import ofe_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           start,
  input  logic [1:0]                     level,
  input  logic                           src_copy,
  output logic                           done,
  output logic [FL_BANKS-1:0]            fl_en,
  output logic [FL_BANKS-1:0]            fl_we,
  output logic [FL_BANKS*FL_ADDR-1:0]    fl_addr,
  output logic [FL_BANKS*FL_DATA-1:0]    fl_wdata,
  output logic [FL_BANKS*2-1:0]          fl_mask,
  input  logic [FL_BANKS*FL_DATA-1:0]    fl_rdata,
  output logic [CF_BANKS-1:0]            cf_en,
  output logic [CF_BANKS-1:0]            cf_we,
  output logic [CF_BANKS*CF_ADDR-1:0]    cf_addr,
  output logic [CF_BANKS*CF_DATA-1:0]    cf_wdata,
  output logic [CF_BANKS*2-1:0]          cf_mask,
  input  logic [CF_BANKS*CF_DATA-1:0]    cf_rdata
);

  // A strip holds PAIRS row pairs. The window column adds the row above and
  // the row below, which come from the neighboring row pairs (SLOTS words).
  localparam int PAIRS      = LANES / 2;
  localparam int SLOTS      = PAIRS + 2;
  localparam int ROWS       = LANES + 2;
  localparam int STRIPS     = TILE_HEIGHT / LANES;
  localparam int COPY_BANKS = FL_BANKS / 2;

  // --------------------------------------------------------------------------
  // Sweep parameters
  // --------------------------------------------------------------------------

  logic [1:0] level_q;
  logic       source_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      level_q  <= '0;
      source_q <= 1'b0;
    end else if (start) begin
      level_q  <= level;
      source_q <= src_copy;
    end
  end

  logic [1:0] cfg_level;
  logic       cfg_source;
  logic [5:0] last_column;
  logic [3:0] last_strip;

  assign cfg_level   = start ? level : level_q;
  assign cfg_source  = start ? src_copy : source_q;
  assign last_column = 6'((TILE_WIDTH >> cfg_level) - 1);
  assign last_strip  = 4'((STRIPS >> cfg_level) - 1);

  // Word address: block (row pair over the banks of a copy) times the level
  // width, plus the column
  function automatic logic [FL_ADDR-1:0] flow_address(
    input logic [1:0] block,
    input logic [5:0] column,
    input logic [1:0] level_in
  );
    case (level_in)
      2'd0:    flow_address = {block, column};
      2'd1:    flow_address = {1'b0, block, column[4:0]};
      default: flow_address = {2'b00, block, column[3:0]};
    endcase
  endfunction

  function automatic logic [CF_ADDR-1:0] coef_address(
    input logic [2:0] block,
    input logic [5:0] column,
    input logic [1:0] level_in
  );
    case (level_in)
      2'd0:    coef_address = {block, column};
      2'd1:    coef_address = {1'b0, block, column[4:0]};
      default: coef_address = {2'b00, block, column[3:0]};
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Read pointer
  // --------------------------------------------------------------------------

  logic       read_active;
  logic [3:0] read_strip;
  logic [5:0] read_column;
  logic       next_active;
  logic [3:0] next_strip;
  logic [5:0] next_column;
  logic       read_final;

  assign read_final = (read_column == last_column) && (read_strip == last_strip);

  always_comb begin
    next_active = read_active && !read_final;
    next_strip  = read_strip;
    next_column = read_column;
    if (start) begin
      next_active = 1'b1;
      next_strip  = '0;
      next_column = '0;
    end else if (read_active) begin
      if (read_column == last_column) begin
        next_strip  = read_strip + 4'd1;
        next_column = '0;
      end else begin
        next_column = read_column + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_active <= 1'b0;
      read_strip  <= '0;
      read_column <= '0;
    end else begin
      read_active <= next_active;
      read_strip  <= next_strip;
      read_column <= next_column;
    end
  end

  // --------------------------------------------------------------------------
  // Flow reads by window slot
  // --------------------------------------------------------------------------

  // Slot j is row pair PAIRS*strip - 1 + j. The slots above the first strip
  // and below the last are not read, because the window repeats the edge row.
  logic [SLOTS-1:0][5:0]         slot_pair;
  logic [SLOTS-1:0]              slot_valid;
  logic [SLOTS-1:0][FL_ADDR-1:0] slot_address;

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    assign slot_pair[j]    = 6'(PAIRS * next_strip + j - 1);
    assign slot_address[j] = flow_address(slot_pair[j][3:2], next_column, cfg_level);
    if (j == 0) begin : g_top
      assign slot_valid[j] = next_active && (next_strip != 4'd0);
    end else if (j == SLOTS - 1) begin : g_bottom
      assign slot_valid[j] = next_active && (next_strip != last_strip);
    end else begin : g_inner
      assign slot_valid[j] = next_active;
    end
  end

  logic [COPY_BANKS-1:0]              read_enable;
  logic [COPY_BANKS-1:0][FL_ADDR-1:0] read_address;

  logic [5:0] read_pair;

  always_comb begin
    read_enable  = '0;
    read_address = '0;
    read_pair    = '0;
    for (int bank = 0; bank < COPY_BANKS; bank++) begin
      for (int j = 0; j < SLOTS; j++) begin
        read_pair = slot_pair[j];
        if (slot_valid[j] && (read_pair[1:0] == 2'(bank))) begin
          read_enable[bank]  = 1'b1;
          read_address[bank] = slot_address[j];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------

  // Stage 1 trails the read pointer by a cycle and drives the coefficient
  // reads, so coefficients arrive in step with the lanes' stage 2.
  logic       valid1;
  logic [3:0] strip1;
  logic [5:0] column1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid1  <= 1'b0;
      strip1  <= '0;
      column1 <= '0;
    end else begin
      valid1  <= read_active;
      strip1  <= read_strip;
      column1 <= read_column;
    end
  end

  logic [1:0] rotation1;

  assign rotation1 = 2'(PAIRS * strip1 - 1);

  // Tags of the word in the transport registers (stage 4)
  logic [3:2]      tag_valid;
  logic [3:2]      tag_first;
  logic [3:2]      tag_last;
  logic [3:2]      tag_top;
  logic [3:2]      tag_bottom;
  logic [3:2]      tag_odd;
  logic [3:2][1:0] tag_rotation;
  logic            tag_valid4;
  logic            tag_first4;
  logic            tag_last4;
  logic            tag_top4;
  logic            tag_bottom4;
  logic            tag_odd4;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_valid    <= '0;
      tag_first    <= '0;
      tag_last     <= '0;
      tag_top      <= '0;
      tag_bottom   <= '0;
      tag_odd      <= '0;
      tag_rotation <= '0;
      tag_valid4   <= 1'b0;
      tag_first4   <= 1'b0;
      tag_last4    <= 1'b0;
      tag_top4     <= 1'b0;
      tag_bottom4  <= 1'b0;
      tag_odd4     <= 1'b0;
    end else begin
      tag_valid[2]    <= valid1;
      tag_first[2]    <= (column1 == 6'd0);
      tag_last[2]     <= (column1 == last_column);
      tag_top[2]      <= (strip1 == 4'd0);
      tag_bottom[2]   <= (strip1 == last_strip);
      tag_odd[2]      <= strip1[0];
      tag_rotation[2] <= rotation1;
      tag_valid[3]    <= tag_valid[2];
      tag_first[3]    <= tag_first[2];
      tag_last[3]     <= tag_last[2];
      tag_top[3]      <= tag_top[2];
      tag_bottom[3]   <= tag_bottom[2];
      tag_odd[3]      <= tag_odd[2];
      tag_rotation[3] <= tag_rotation[2];
      tag_valid4      <= tag_valid[3];
      tag_first4      <= tag_first[3];
      tag_last4       <= tag_last[3];
      tag_top4        <= tag_top[3];
      tag_bottom4     <= tag_bottom[3];
      tag_odd4        <= tag_odd[3];
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient reads
  // --------------------------------------------------------------------------

  logic [CF_BANKS-1:0]              coef_enable;
  logic [CF_BANKS-1:0][CF_ADDR-1:0] coef_request_address;
  logic [4:0]                       coef_pair;

  always_comb begin
    coef_enable          = '0;
    coef_request_address = '0;
    coef_pair            = '0;
    for (int p = 0; p < PAIRS; p++) begin
      coef_pair = 5'(PAIRS * strip1 + p);
      for (int bank = 0; bank < CF_BANKS; bank++) begin
        if (valid1 && (coef_pair[0] == 1'(bank))) begin
          coef_enable[bank]          = 1'b1;
          coef_request_address[bank] = coef_address(coef_pair[3:1], column1, level_q);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cf_en   <= '0;
      cf_addr <= '0;
    end else begin
      cf_en   <= coef_enable;
      cf_addr <= coef_request_address;
    end
  end

  assign cf_we    = '0;
  assign cf_wdata = '0;
  assign cf_mask  = '0;

  // --------------------------------------------------------------------------
  // Transport registers
  // --------------------------------------------------------------------------

  // The copy and rotation selects come from local tag flops, so the arriving
  // data sees a single mux level. Slot j of the transport is row pair
  // PAIRS*strip - 1 + j.
  logic [SLOTS-1:0][FL_DATA-1:0] slot_arrival;

  for (genvar j = 0; j < SLOTS; j++) begin : g_rotate
    logic [2:0] bank;
    assign bank            = {source_q, tag_rotation[3] + 2'(j)};
    assign slot_arrival[j] = fl_rdata[bank*FL_DATA +: FL_DATA];
  end

  logic tag_valid5;
  logic tag_last5;
  logic tag_odd5;
  logic [LANES*32-1:0] coef_select;

  // Lane i takes half i%2 of pair i/2. With one pair a strip the bank of that
  // pair alternates with the strip.
  for (genvar i = 0; i < LANES; i++) begin : g_coef
    localparam int PAIR = i / 2;
    localparam int HALF = i % 2;
    logic coef_bank;
    assign coef_bank = (PAIRS == 1) ? tag_odd5 : 1'(PAIR % 2);
    assign coef_select[i*32 +: 32] = cf_rdata[coef_bank*CF_DATA + HALF*32 +: 32];
  end

  logic [SLOTS-1:0][FL_DATA-1:0] flow_transport;
  logic [LANES*32-1:0]           coef_transport;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flow_transport <= '0;
      coef_transport <= '0;
    end else begin
      flow_transport <= slot_arrival;
      coef_transport <= coef_select;
    end
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  // Row i of the window is row 2*(first slot's pair) + 1 + i, so rows 1 to
  // LANES are the strip and rows 0 and ROWS-1 its neighbors.
  logic [ROWS-1:0][31:0] arrival_row;

  for (genvar i = 0; i < ROWS; i++) begin : g_arrival
    assign arrival_row[i] = flow_transport[(i + 1) / 2][((i + 1) % 2)*32 +: 32];
  end

  logic [ROWS-1:0][31:0]  center;
  logic [LANES-1:0][31:0] west;
  logic [LANES-1:0][31:0] east;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      center     <= '0;
      west       <= '0;
      tag_valid5 <= 1'b0;
      tag_last5  <= 1'b0;
      tag_odd5   <= 1'b0;
    end else begin
      tag_valid5 <= tag_valid4;
      tag_last5  <= tag_last4;
      tag_odd5   <= tag_odd4;
      for (int i = 0; i < ROWS; i++) begin
        center[i] <= arrival_row[i];
      end
      if (tag_top4) begin
        center[0] <= arrival_row[1];
      end
      if (tag_bottom4) begin
        center[ROWS-1] <= arrival_row[ROWS-2];
      end
      for (int i = 0; i < LANES; i++) begin
        west[i] <= tag_first4 ? arrival_row[i+1] : center[i+1];
      end
    end
  end

  // The transport word is the next column, except after the last column of
  // a strip, where the column itself stands in for its east neighbor.
  for (genvar i = 0; i < LANES; i++) begin : g_east
    assign east[i] = tag_last5 ? center[i+1] : arrival_row[i+1];
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0][31:0] lane_flow;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    ofe_lane u_lane (
      .clk        (clk),
      .reset_n    (reset_n),
      .flow_north (center[i]),
      .flow_south (center[i+2]),
      .flow_west  (west[i]),
      .flow_east  (east[i]),
      .coef       (coef_transport[i*32 +: 32]),
      .flow_new   (lane_flow[i])
    );
  end

  logic [9:6] lane_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid[6] <= tag_valid5;
      lane_valid[7] <= lane_valid[6];
      lane_valid[8] <= lane_valid[7];
      lane_valid[9] <= lane_valid[8];
    end
  end

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------

  logic       write_go;
  logic [3:0] write_strip;
  logic [5:0] write_column;

  assign write_go = lane_valid[9];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_strip  <= '0;
      write_column <= '0;
    end else if (start) begin
      write_strip  <= '0;
      write_column <= '0;
    end else if (write_go) begin
      if (write_column == last_column) begin
        write_strip  <= write_strip + 4'd1;
        write_column <= '0;
      end else begin
        write_column <= write_column + 6'd1;
      end
    end
  end

  logic [COPY_BANKS-1:0]              write_enable;
  logic [COPY_BANKS-1:0][FL_ADDR-1:0] write_address;
  logic [5:0]                         write_pair;

  always_comb begin
    write_enable  = '0;
    write_address = '0;
    write_pair    = '0;
    for (int p = 0; p < PAIRS; p++) begin
      write_pair = 6'(PAIRS * write_strip + p);
      for (int bank = 0; bank < COPY_BANKS; bank++) begin
        if (write_go && (write_pair[1:0] == 2'(bank))) begin
          write_enable[bank]  = 1'b1;
          write_address[bank] = flow_address(write_pair[3:2], write_column, level_q);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flow bank requests
  // --------------------------------------------------------------------------

  // The source copy is only read and the other copy only written.
  for (genvar i = 0; i < FL_BANKS; i++) begin : g_bank
    localparam logic COPY = 1'(i / COPY_BANKS);
    localparam int   BANK = i % COPY_BANKS;
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        fl_en[i]                      <= 1'b0;
        fl_we[i]                      <= 1'b0;
        fl_addr[i*FL_ADDR +: FL_ADDR] <= '0;
      end else if (cfg_source == COPY) begin
        fl_en[i]                      <= read_enable[BANK];
        fl_we[i]                      <= 1'b0;
        fl_addr[i*FL_ADDR +: FL_ADDR] <= read_address[BANK];
      end else begin
        fl_en[i]                      <= write_enable[BANK];
        fl_we[i]                      <= write_enable[BANK];
        fl_addr[i*FL_ADDR +: FL_ADDR] <= write_address[BANK];
      end
    end
    assign fl_mask[i*2 +: 2] = {2{fl_we[i]}};
  end

  // Pair p of the strip always lands in a bank with index p modulo PAIRS, so
  // every bank sees the write word of its own pair.
  logic [PAIRS-1:0][FL_DATA-1:0] write_word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_word <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        write_word[p] <= {lane_flow[2*p+1], lane_flow[2*p]};
      end
    end
  end

  for (genvar i = 0; i < FL_BANKS; i++) begin : g_wdata
    assign fl_wdata[i*FL_DATA +: FL_DATA] = write_word[i % PAIRS];
  end

  // --------------------------------------------------------------------------
  // Done
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= write_go && (write_strip == last_strip) && (write_column == last_column);
    end
  end

endmodule
