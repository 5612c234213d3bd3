// ============================================================================
// ofe_seq.sv
// Pair sequencer, bank ownership and phase counters
// ============================================================================

module ofe_seq (
  input  logic        clk,
  input  logic        reset_n,

  // registers
  input  logic        enable,
  input  logic [11:0] alpha2,
  output logic [3:0]  status,
  output logic        pair_done,
  output logic [31:0] pair_cycles,
  output logic [31:0] load_cycles,
  output logic [31:0] warp_cycles,
  output logic [31:0] sweep_cycles,
  output logic [31:0] output_cycles,

  // memory test
  input  logic        mbist_busy,
  output logic        datapath_idle,

  // tile input
  output logic        tile_allow,
  input  logic        tile_busy,
  input  logic        first_beat,
  input  logic        loaded,
  input  logic        short_error,
  input  logic        long_error,

  // pyramid
  output logic        pyramid_start,
  input  logic        pyramid_done,

  // warp and coefficients
  output logic        warp_start,
  output logic        warp_first,
  output logic        warp_copy,
  output logic [11:0] coef_alpha2,
  input  logic        coef_done,

  // relaxation
  output logic        relax_start,
  output logic        relax_src_copy,
  input  logic        relax_done,

  // flow output
  output logic        output_start,
  input  logic        output_done,

  // level of the warp, coefficient and sweep passes
  output logic [1:0]  level,

  // bank owners
  output logic [2:0]  frame_owner,
  output logic [2:0]  flow_owner,
  output logic [1:0]  coef_owner,

  // clock enables
  output logic        pyramid_clock_enable,
  output logic        warp_clock_enable,
  output logic        relax_clock_enable
);

  // owner codes
  localparam logic [2:0] FRAME_TILE    = 3'b001;
  localparam logic [2:0] FRAME_PYRAMID = 3'b010;
  localparam logic [2:0] FRAME_WARP    = 3'b100;
  localparam logic [2:0] FLOW_WARP     = 3'b001;
  localparam logic [2:0] FLOW_RELAX    = 3'b010;
  localparam logic [2:0] FLOW_OUTPUT   = 3'b100;

  // front states
  localparam logic [2:0] FRONT_IDLE    = 3'd0;
  localparam logic [2:0] FRONT_LOAD    = 3'd1;
  localparam logic [2:0] FRONT_PREPARE = 3'd2;
  localparam logic [2:0] FRONT_RUN     = 3'd3;
  localparam logic [2:0] FRONT_PENDING = 3'd4;

  // back states and pass kinds
  localparam logic [1:0] BACK_IDLE     = 2'd0;
  localparam logic [1:0] BACK_PREPARE  = 2'd1;
  localparam logic [1:0] BACK_RUN      = 2'd2;
  localparam logic [1:0] KIND_WARP     = 2'd0;
  localparam logic [1:0] KIND_SWEEP    = 2'd1;
  localparam logic [1:0] KIND_OUTPUT   = 2'd2;

  localparam logic [1:0] HOLD_CYCLES   = 2'd3;

  // ==========================================================================
  // Front
  // ==========================================================================

  logic [2:0] front;
  logic [2:0] front_next;
  logic       take;

  always_comb begin
    front_next = front;
    case (front)
      FRONT_IDLE: begin
        if (first_beat) begin
          front_next = FRONT_LOAD;
        end
      end
      FRONT_LOAD: begin
        if (short_error || long_error) begin
          front_next = FRONT_IDLE;
        end else if (loaded) begin
          front_next = FRONT_PREPARE;
        end
      end
      FRONT_PREPARE: begin
        front_next = FRONT_RUN;
      end
      FRONT_RUN: begin
        if (pyramid_done) begin
          front_next = FRONT_PENDING;
        end
      end
      FRONT_PENDING: begin
        if (take) begin
          front_next = FRONT_IDLE;
        end
      end
      default: begin
        front_next = FRONT_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      front         <= FRONT_IDLE;
      pyramid_start <= 1'b0;
    end else begin
      front         <= front_next;
      pyramid_start <= (front == FRONT_PREPARE);
    end
  end

  // ==========================================================================
  // Back
  // ==========================================================================

  logic [1:0] back;
  logic [1:0] back_next;
  logic [1:0] kind;
  logic [1:0] kind_next;
  logic [1:0] level_next;
  logic       second;
  logic       second_next;
  logic [1:0] sweep;
  logic [1:0] sweep_next;
  logic       pass_done;
  logic       frames_released;

  assign take = (back == BACK_IDLE) && (front == FRONT_PENDING);

  always_comb begin
    case (kind)
      KIND_WARP:   pass_done = coef_done;
      KIND_SWEEP:  pass_done = relax_done;
      KIND_OUTPUT: pass_done = output_done;
      default:     pass_done = 1'b0;
    endcase
  end

  always_comb begin
    back_next       = back;
    kind_next       = kind;
    level_next      = level;
    second_next     = second;
    sweep_next      = sweep;
    frames_released = 1'b0;
    case (back)
      BACK_IDLE: begin
        if (take) begin
          back_next   = BACK_PREPARE;
          kind_next   = KIND_WARP;
          level_next  = 2'd2;
          second_next = 1'b0;
          sweep_next  = 2'd0;
        end
      end
      BACK_PREPARE: begin
        back_next = BACK_RUN;
      end
      BACK_RUN: begin
        if (pass_done) begin
          back_next = BACK_PREPARE;
          case (kind)
            KIND_WARP: begin
              kind_next       = KIND_SWEEP;
              sweep_next      = 2'd0;
              frames_released = second && (level == 2'd0);
            end
            KIND_SWEEP: begin
              sweep_next = sweep + 2'd1;
              if (sweep == 2'd3) begin
                if (!second) begin
                  kind_next   = KIND_WARP;
                  second_next = 1'b1;
                end else if (level != 2'd0) begin
                  kind_next   = KIND_WARP;
                  level_next  = level - 2'd1;
                  second_next = 1'b0;
                end else begin
                  kind_next = KIND_OUTPUT;
                end
              end
            end
            default: begin
              back_next = BACK_IDLE;
            end
          endcase
        end
      end
      default: begin
        back_next = BACK_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      back   <= BACK_IDLE;
      kind   <= KIND_WARP;
      level  <= 2'd0;
      second <= 1'b0;
      sweep  <= 2'd0;
    end else begin
      back   <= back_next;
      kind   <= kind_next;
      level  <= level_next;
      second <= second_next;
      sweep  <= sweep_next;
    end
  end

  // pass controls
  logic prepared;

  assign prepared = (back == BACK_PREPARE);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      warp_start   <= 1'b0;
      relax_start  <= 1'b0;
      output_start <= 1'b0;
    end else begin
      warp_start   <= prepared && (kind == KIND_WARP);
      relax_start  <= prepared && (kind == KIND_SWEEP);
      output_start <= prepared && (kind == KIND_OUTPUT);
    end
  end

  // level 2 and level 0 work in copy 0, level 1 in copy 1
  assign warp_copy      = (level == 2'd1);
  assign warp_first     = ~second;
  assign relax_src_copy = warp_copy ^ sweep[0];

  // ==========================================================================
  // Bank owners
  // ==========================================================================

  // An owner changes at the edge that ends the old owner's done cycle, when
  // its last request has already passed the switch.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_owner <= FRAME_TILE;
      flow_owner  <= 3'b000;
    end else begin
      if (front == FRONT_LOAD && front_next == FRONT_PREPARE) begin
        frame_owner <= FRAME_PYRAMID;
      end else if (take) begin
        frame_owner <= FRAME_WARP;
      end else if (frames_released) begin
        frame_owner <= FRAME_TILE;
      end
      if (back_next == BACK_PREPARE) begin
        case (kind_next)
          KIND_WARP:  flow_owner <= FLOW_WARP;
          KIND_SWEEP: flow_owner <= FLOW_RELAX;
          default:    flow_owner <= FLOW_OUTPUT;
        endcase
      end else if (back_next == BACK_IDLE) begin
        flow_owner <= 3'b000;
      end
    end
  end

  // The coefficient selects are the low flow select bits, not a copy. A copy
  // is merged by synthesis under one name, and the RTL comparison then finds
  // no partner for the other.
  assign coef_owner = flow_owner[1:0];

  // ==========================================================================
  // Tile input and memory test
  // ==========================================================================

  assign tile_allow    = enable & ~mbist_busy & (front == FRONT_IDLE) & frame_owner[0];
  assign datapath_idle = (front == FRONT_IDLE) & (back == BACK_IDLE) & ~tile_busy;

  assign status[0] = tile_busy | (front == FRONT_LOAD) | (front == FRONT_PREPARE) | (front == FRONT_RUN);
  assign status[1] = (back != BACK_IDLE);
  assign status[2] = mbist_busy;
  assign status[3] = (front == FRONT_PENDING);

  // ==========================================================================
  // Clock enables
  // ==========================================================================

  // Each gate opens with the prepare cycle, one cycle ahead of the start,
  // and stays open three cycles past the done pulse so that the unit can
  // clear its done and request registers.
  logic [1:0] pyramid_hold;
  logic [1:0] warp_hold;
  logic [1:0] relax_hold;
  logic       pyramid_next;
  logic       warp_next;
  logic       relax_next;

  assign pyramid_next = (front_next == FRONT_PREPARE) | (front_next == FRONT_RUN);
  assign warp_next    = (back_next != BACK_IDLE) & (kind_next == KIND_WARP);
  assign relax_next   = (back_next != BACK_IDLE) & (kind_next == KIND_SWEEP);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pyramid_hold         <= 2'd0;
      warp_hold            <= 2'd0;
      relax_hold           <= 2'd0;
      pyramid_clock_enable <= 1'b0;
      warp_clock_enable    <= 1'b0;
      relax_clock_enable   <= 1'b0;
    end else begin
      if (pyramid_done) begin
        pyramid_hold <= HOLD_CYCLES;
      end else if (pyramid_hold != 2'd0) begin
        pyramid_hold <= pyramid_hold - 2'd1;
      end
      if (coef_done) begin
        warp_hold <= HOLD_CYCLES;
      end else if (warp_hold != 2'd0) begin
        warp_hold <= warp_hold - 2'd1;
      end
      if (relax_done) begin
        relax_hold <= HOLD_CYCLES;
      end else if (relax_hold != 2'd0) begin
        relax_hold <= relax_hold - 2'd1;
      end
      pyramid_clock_enable <= pyramid_next | pyramid_done | (pyramid_hold > 2'd1);
      warp_clock_enable    <= warp_next | coef_done | (warp_hold > 2'd1);
      relax_clock_enable   <= relax_next | relax_done | (relax_hold > 2'd1);
    end
  end

  // ==========================================================================
  // Parameters
  // ==========================================================================

  // The pair takes the value from the cycle of its first beat, which is the
  // one before the registered first-beat pulse.
  logic [11:0] alpha2_previous;
  logic [11:0] alpha2_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      alpha2_previous <= 12'd256;
      alpha2_pending  <= 12'd256;
      coef_alpha2     <= 12'd256;
    end else begin
      alpha2_previous <= alpha2;
      if (first_beat) begin
        alpha2_pending <= alpha2_previous;
      end
      if (take) begin
        coef_alpha2 <= alpha2_pending;
      end
    end
  end

  // ==========================================================================
  // Cycle counters
  // ==========================================================================

  // The pair counters hold the cycles elapsed since the first beat, not
  // counting the current one. The first-beat pulse comes one cycle after
  // the beat, so the front counter starts at 2.
  logic [31:0] front_cycles;
  logic [31:0] back_cycles;
  logic [15:0] pyramid_count;
  logic [15:0] pending_load;
  logic [15:0] pending_pyramid;
  logic [15:0] warp_sum;
  logic [15:0] sweep_sum;
  logic [31:0] output_sum;
  logic [31:0] output_total;
  logic        running;

  assign running      = (back == BACK_RUN);
  assign output_total = (output_sum == 32'hFFFF_FFFF) ? output_sum : output_sum + 32'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      front_cycles    <= 32'd0;
      back_cycles     <= 32'd0;
      pyramid_count   <= 16'd0;
      pending_load    <= 16'd0;
      pending_pyramid <= 16'd0;
    end else begin
      if (first_beat) begin
        front_cycles <= 32'd2;
      end else if (front_cycles != 32'hFFFF_FFFF) begin
        front_cycles <= front_cycles + 32'd1;
      end
      if (take) begin
        back_cycles <= (front_cycles == 32'hFFFF_FFFF) ? front_cycles : front_cycles + 32'd1;
      end else if (back_cycles != 32'hFFFF_FFFF) begin
        back_cycles <= back_cycles + 32'd1;
      end
      if (loaded) begin
        pending_load <= (front_cycles[31:16] != 16'd0 || front_cycles[15:0] == 16'hFFFF) ? 16'hFFFF : front_cycles[15:0] + 16'd1;
      end
      if (front == FRONT_PREPARE) begin
        pyramid_count <= 16'd0;
      end else if (front == FRONT_RUN) begin
        pyramid_count <= pyramid_count + 16'd1;
      end
      if (pyramid_done) begin
        pending_pyramid <= pyramid_count + 16'd1;
      end
    end
  end

  // Warp and sweep passes count from the start cycle through the done
  // cycle. The output counts to its last handshake, one cycle before the
  // registered done pulse.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      warp_sum   <= 16'd0;
      sweep_sum  <= 16'd0;
      output_sum <= 32'd0;
    end else if (take) begin
      warp_sum   <= 16'd0;
      sweep_sum  <= 16'd0;
      output_sum <= 32'd0;
    end else if (running) begin
      if (kind == KIND_WARP) begin
        warp_sum <= warp_sum + 16'd1;
      end
      if (kind == KIND_SWEEP) begin
        sweep_sum <= sweep_sum + 16'd1;
      end
      if (kind == KIND_OUTPUT && !output_start) begin
        output_sum <= output_total;
      end
    end
  end

  // ==========================================================================
  // Reported values
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_done     <= 1'b0;
      pair_cycles   <= 32'd0;
      load_cycles   <= 32'd0;
      warp_cycles   <= 32'd0;
      sweep_cycles  <= 32'd0;
      output_cycles <= 32'd0;
    end else begin
      pair_done <= running && (kind == KIND_OUTPUT) && output_done;
      if (take) begin
        load_cycles <= {pending_pyramid, pending_load};
      end
      if (running && kind == KIND_OUTPUT && output_done) begin
        pair_cycles   <= back_cycles;
        warp_cycles   <= {16'd0, warp_sum};
        sweep_cycles  <= {16'd0, sweep_sum};
        output_cycles <= output_total;
      end
    end
  end

endmodule
