// ============================================================================
// ofe_mbist.sv
// March C- controller for the SRAM groups
// ============================================================================

module ofe_mbist (
  input  logic        clk,
  input  logic        reset_n,

  // clock gate of this controller
  output logic        clock_enable,

  // request, run already synchronized
  input  logic        run,
  input  logic [1:0]  group,
  input  logic        datapath_idle,

  // result
  output logic        busy,
  output logic        refused_event,
  output logic        done,
  output logic        refused,
  output logic [1:0]  tested_group,
  output logic [14:0] fail,

  // wrapper commands
  output logic [3:0]  group_clock_enable,
  output logic [3:0]  bist_select,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [8:0]  bist_addr,
  output logic        bist_invert,
  output logic        bist_checker,
  output logic        bist_clear,
  input  logic [14:0] bist_fail
);

  // macros of each group, bit i is macro i
  localparam logic [14:0] GROUP0_MACROS = 15'h00E1;
  localparam logic [14:0] GROUP1_MACROS = 15'h2700;
  localparam logic [14:0] GROUP2_MACROS = 15'h5800;
  localparam logic [14:0] GROUP3_MACROS = 15'h001E;

  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_CHECK = 3'd1;
  localparam logic [2:0] STATE_ENTER = 3'd2;
  localparam logic [2:0] STATE_MARCH = 3'd3;
  localparam logic [2:0] STATE_LEAVE = 3'd4;

  // last count of each wait state
  localparam logic [3:0] CHECK_LAST = 4'd7;
  localparam logic [3:0] ENTER_LAST = 4'd3;
  localparam logic [3:0] LEAVE_LAST = 4'd7;

  // ==========================================================================
  // Start and refusal
  // ==========================================================================

  logic       run_history;
  logic       run_rise;
  logic       start;
  logic       refuse;
  logic       abort;
  logic       finish;
  logic [2:0] state;

  assign run_rise = run & ~run_history;
  assign start    = run_rise && state == STATE_IDLE && datapath_idle;
  assign refuse   = run_rise && state == STATE_IDLE && !start;

  // A beat accepted in the same cycle as the start would be lost, so the idle
  // flag is watched for eight cycles before any macro changes hands.
  assign abort = state == STATE_CHECK && !datapath_idle;

  // Resets high, so a run bit left set across a core reset is no start.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      run_history <= 1'b1;
    end else begin
      run_history <= run;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [3:0] wait_count;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;
  logic       background;
  logic [8:0] last_address;
  logic       two_ops;
  logic       descending;
  logic       sweep_end;
  logic       op_write;
  logic       op_invert;

  // group 3 holds only 256-word macros
  assign last_address = (tested_group == 2'd3) ? 9'd255 : 9'd511;
  assign two_ops      = element != 3'd0 && element != 3'd5;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign sweep_end    = descending ? (address == 9'd0) : (address == last_address);
  assign finish       = state == STATE_LEAVE && wait_count == LEAVE_LAST;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  always_comb begin
    op_write  = 1'b0;
    op_invert = 1'b0;
    case (element)
      3'd0: begin
        op_write  = 1'b1;
        op_invert = 1'b0;
      end
      3'd1: begin
        op_write  = second_op;
        op_invert = second_op;
      end
      3'd2: begin
        op_write  = second_op;
        op_invert = ~second_op;
      end
      3'd3: begin
        op_write  = second_op;
        op_invert = second_op;
      end
      3'd4: begin
        op_write  = second_op;
        op_invert = ~second_op;
      end
      default: begin
        op_write  = 1'b0;
        op_invert = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state      <= STATE_IDLE;
      wait_count <= 4'd0;
      element    <= 3'd0;
      second_op  <= 1'b0;
      address    <= 9'd0;
      background <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          wait_count <= 4'd0;
          element    <= 3'd0;
          second_op  <= 1'b0;
          address    <= 9'd0;
          background <= 1'b0;
          if (start) begin
            state <= STATE_CHECK;
          end
        end

        STATE_CHECK: begin
          wait_count <= wait_count + 4'd1;
          if (abort) begin
            state <= STATE_IDLE;
          end else if (wait_count == CHECK_LAST) begin
            state      <= STATE_ENTER;
            wait_count <= 4'd0;
          end
        end

        STATE_ENTER: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == ENTER_LAST) begin
            state      <= STATE_MARCH;
            wait_count <= 4'd0;
          end
        end

        STATE_MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!sweep_end) begin
              if (descending) begin
                address <= address - 9'd1;
              end else begin
                address <= address + 9'd1;
              end
            end else if (element == 3'd5) begin
              element <= 3'd0;
              address <= 9'd0;
              if (background) begin
                state <= STATE_LEAVE;
              end else begin
                background <= 1'b1;
              end
            end else begin
              element <= element + 3'd1;
              if (element == 3'd2 || element == 3'd3) begin
                address <= last_address;
              end else begin
                address <= 9'd0;
              end
            end
          end
        end

        STATE_LEAVE: begin
          wait_count <= wait_count + 4'd1;
          if (finish) begin
            state      <= STATE_IDLE;
            wait_count <= 4'd0;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Wrapper commands
  // ==========================================================================

  // Every command is a register, one cycle behind the sequencer state. The
  // select outlasts the last operation by one cycle for that reason.
  logic       selecting;
  logic [3:0] group_decoded;

  assign selecting     = state == STATE_ENTER || state == STATE_MARCH;
  assign group_decoded = 4'b0001 << tested_group;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_select  <= 4'b0000;
      bist_valid   <= 1'b0;
      bist_write   <= 1'b0;
      bist_addr    <= 9'd0;
      bist_invert  <= 1'b0;
      bist_checker <= 1'b0;
      bist_clear   <= 1'b0;
    end else begin
      bist_select  <= selecting ? group_decoded : 4'b0000;
      bist_valid   <= state == STATE_MARCH;
      bist_write   <= op_write;
      bist_addr    <= address;
      bist_invert  <= op_invert;
      bist_checker <= background;
      bist_clear   <= state == STATE_CHECK;
    end
  end

  // BIST clock of the tested group, open from the start to the end
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      group_clock_enable <= 4'b0000;
    end else if (start) begin
      group_clock_enable <= 4'b0001 << group;
    end else if (abort || finish) begin
      group_clock_enable <= 4'b0000;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  logic [14:0] group_macros;

  always_comb begin
    group_macros = 15'h0;
    case (tested_group)
      2'd0:    group_macros = GROUP0_MACROS;
      2'd1:    group_macros = GROUP1_MACROS;
      2'd2:    group_macros = GROUP2_MACROS;
      default: group_macros = GROUP3_MACROS;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy          <= 1'b0;
      refused_event <= 1'b0;
      refused       <= 1'b0;
      tested_group  <= 2'd0;
      fail          <= 15'h0;
    end else begin
      refused_event <= refuse | abort | (run_rise & busy);
      if (start) begin
        busy <= 1'b1;
      end else if (abort || finish) begin
        busy <= 1'b0;
      end
      if (start || refuse) begin
        tested_group <= group;
        refused      <= refuse;
        fail         <= 15'h0;
      end else if (abort) begin
        refused <= 1'b1;
      end else if (finish) begin
        fail <= bist_fail & group_macros;
      end
    end
  end

  // A stale result must never be shown, so done falls whenever run is low.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else if (!run || start) begin
      done <= 1'b0;
    end else if (refuse || abort || finish) begin
      done <= 1'b1;
    end
  end

  // ==========================================================================
  // Clock enable
  // ==========================================================================

  // Every flop of the controller holds unless one of these terms is true. The
  // refusal pulse is one of them, so that it ends after one cycle.
  assign clock_enable = (run ^ run_history) | busy | (done & ~run) | refused_event;

endmodule
