// ============================================================================
// ofe_flow_out.sv
// Flow stream from copy 0 of the flow banks
// ============================================================================

module ofe_flow_out (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         start,
  output logic         done,

  // flow banks
  output logic [7:0]   fl_en,
  output logic [7:0]   fl_we,
  output logic [63:0]  fl_addr,
  output logic [511:0] fl_wdata,
  output logic [15:0]  fl_mask,
  input  logic [511:0] fl_rdata,

  // flow stream
  output logic [63:0]  m_flow_tdata,
  output logic         m_flow_tvalid,
  input  logic         m_flow_tready,
  output logic         m_flow_tlast
);

  // Every read holds a buffer entry from its issue until its word moves to
  // the output register, so the buffer never overflows. Six entries cover
  // the issue register, the three cycles of read latency, the transport
  // register and the credit return, which keeps one beat a cycle.
  localparam int          DEPTH   = 6;
  localparam logic [2:0]  CREDITS = 3'd6;

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic        issuing;
  logic [10:0] issued;
  logic [2:0]  credit;
  logic        issue;
  logic        move;
  logic [1:0]  read_bank;
  logic [7:0]  read_addr;
  logic [3:0]  read_en;

  assign issue = issuing & (credit != 3'd0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issuing <= 1'b0;
      issued  <= 11'd0;
    end else begin
      if (start) begin
        issuing <= 1'b1;
        issued  <= 11'd0;
      end else if (issue) begin
        issuing <= (issued != 11'd1023);
        issued  <= issued + 11'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credit <= CREDITS;
    end else if (issue && !move) begin
      credit <= credit - 3'd1;
    end else if (move && !issue) begin
      credit <= credit + 3'd1;
    end
  end

  // beat k reads row pair r = k[9:6] at bank r & 3, word (r >> 2) * 64 + x
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_en   <= 4'd0;
      read_bank <= 2'd0;
      read_addr <= 8'd0;
    end else begin
      read_en   <= {3'd0, issue} << issued[7:6];
      read_bank <= issued[7:6];
      read_addr <= {issued[9:8], issued[5:0]};
    end
  end

  assign fl_en    = {4'd0, read_en};
  assign fl_we    = 8'd0;
  assign fl_addr  = {8{read_addr}};
  assign fl_wdata = 512'd0;
  assign fl_mask  = 16'd0;

  // ==========================================================================
  // Read return
  // ==========================================================================

  logic [2:0]  returning;
  logic [5:0]  returning_bank;
  logic        arrived;
  logic [63:0] arrived_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      returning      <= 3'd0;
      returning_bank <= 6'd0;
    end else begin
      returning      <= {returning[1:0], |read_en};
      returning_bank <= {returning_bank[3:0], read_bank};
    end
  end

  // transport register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      arrived      <= 1'b0;
      arrived_data <= 64'd0;
    end else begin
      arrived      <= returning[2];
      arrived_data <= fl_rdata[64*returning_bank[5:4] +: 64];
    end
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================

  logic [DEPTH*64-1:0] entries;
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [2:0]  fill;
  logic        empty;
  logic        take;
  logic        bypass;
  logic        push;
  logic        pop;

  assign empty  = (fill == 3'd0);
  assign take   = ~m_flow_tvalid | m_flow_tready;
  assign bypass = arrived & empty & take;
  assign push   = arrived & ~bypass;
  assign pop    = ~empty & take;
  assign move   = bypass | pop;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entries   <= '0;
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      fill      <= 3'd0;
    end else begin
      // Decode the write slot rather than shift by a variable offset. Yosys
      // writes that shift as a part-select with a negative base, and the
      // netlist simulation in Verilator loses every write above slot 0.
      for (int k = 0; k < DEPTH; k++) begin
        if (push && write_ptr == 3'(k)) begin
          entries[64*k +: 64] <= arrived_data;
        end
      end
      if (push) begin
        write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 3'(DEPTH - 1)) ? 3'd0 : read_ptr + 3'd1;
      end
      if (push && !pop) begin
        fill <= fill + 3'd1;
      end else if (pop && !push) begin
        fill <= fill - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [10:0] sent;
  logic        last_move;

  assign last_move = (sent == 11'd1023);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      m_flow_tvalid <= 1'b0;
      m_flow_tdata  <= 64'd0;
      m_flow_tlast  <= 1'b0;
      sent          <= 11'd0;
      done          <= 1'b0;
    end else begin
      done <= m_flow_tvalid & m_flow_tready & m_flow_tlast;
      if (start) begin
        sent <= 11'd0;
      end else if (move) begin
        sent <= sent + 11'd1;
      end
      if (move) begin
        m_flow_tvalid <= 1'b1;
        m_flow_tdata  <= pop ? entries[64*read_ptr +: 64] : arrived_data;
        m_flow_tlast  <= last_move;
      end else if (m_flow_tready) begin
        m_flow_tvalid <= 1'b0;
        m_flow_tlast  <= 1'b0;
      end
    end
  end

endmodule
