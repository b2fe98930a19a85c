// Egress stream reader

module rbs_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [8:0]  commit_ptr,
  input  logic        e2e_idle,
  output logic        egb_b_men,
  output logic        egb_b_ren,
  output logic [7:0]  egb_b_addr,
  input  logic [63:0] egb_b_rdata,
  output logic        egb_release,
  output logic        m_egr_tvalid,
  input  logic        m_egr_tready,
  output logic [63:0] m_egr_tdata,
  output logic [7:0]  m_egr_tkeep,
  output logic        m_egr_tlast,
  output logic [3:0]  m_egr_tdest,
  output logic        idle
);

  // Words read ahead of the output register. Four cover the read latency, so the stream
  // runs at one beat a cycle.
  localparam int unsigned DEPTH = 4;

  logic [8:0]  read_ptr;
  logic [8:0]  land_ptr;
  logic [8:0]  out_ptr;
  logic [8:0]  ahead;
  logic        issue;
  logic [1:0]  in_flight;
  logic [63:0] fifo [DEPTH];
  logic        available;
  logic [63:0] next_word;
  logic        out_enable;
  logic        out_clk;
  logic        expect_header;
  logic [3:0]  beats_left;
  logic [3:0]  channel;
  logic [7:0]  tail_keep;

  // Read committed words while the words ahead fit
  assign ahead = read_ptr - out_ptr;
  assign issue = (read_ptr != commit_ptr) && (ahead < 9'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      egb_b_men <= 1'b0;
      egb_b_ren <= 1'b0;
      egb_b_addr <= '0;
    end else begin
      egb_b_men <= issue;
      egb_b_ren <= issue;
      if (issue) begin
        read_ptr <= read_ptr + 9'd1;
        egb_b_addr <= read_ptr[7:0];
      end
    end
  end

  // A word leaves the buffer with its read
  assign egb_release = egb_b_ren;

  // Land the read data two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      land_ptr <= '0;
    end else begin
      in_flight <= {in_flight[0], egb_b_ren};
      if (in_flight[1]) begin
        land_ptr <= land_ptr + 9'd1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    rbs_clock_gate u_entry_gate (
      .clk(clk),
      .enable(in_flight[1] && land_ptr[1:0] == 2'(e)),
      .test_enable(scan_en),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= egb_b_rdata;
    end

    assign fifo[e] = word;
  end

  assign available = land_ptr != out_ptr;
  assign next_word = fifo[out_ptr[1:0]];

  // The ready input only opens the output register's clock gate, so the register holds
  // its beat while ready is low and loads the next one in the cycle it is taken. The gate
  // is also open during reset, because a simulator applies the asynchronous clear only on
  // an edge, and rst_n can be low from the first instant.
  assign out_enable = (m_egr_tvalid & m_egr_tready) | (~m_egr_tvalid & available) | ~rst_n;

  rbs_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_enable),
    .test_enable(scan_en),
    .clk_gated(out_clk)
  );

  // Rebuild keep, last and destination from the frame's header
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ptr <= '0;
      m_egr_tvalid <= 1'b0;
      m_egr_tdata <= '0;
      m_egr_tkeep <= '0;
      m_egr_tlast <= 1'b0;
      m_egr_tdest <= '0;
      expect_header <= 1'b1;
      beats_left <= '0;
      channel <= '0;
      tail_keep <= '0;
    end else begin
      m_egr_tvalid <= available;
      if (available) begin
        out_ptr <= out_ptr + 9'd1;
        m_egr_tdata <= next_word;
        if (expect_header) begin
          m_egr_tkeep <= 8'hFF;
          m_egr_tlast <= 1'b0;
          m_egr_tdest <= next_word[27:24];
          expect_header <= 1'b0;
          beats_left <= 4'((next_word[22:16] + 7'd7) >> 3);
          channel <= next_word[27:24];
          tail_keep <= 8'hFF >> (3'd7 - 3'(next_word[18:16] - 3'd1));
        end else begin
          m_egr_tdest <= channel;
          beats_left <= beats_left - 4'd1;
          if (beats_left == 4'd1) begin
            m_egr_tkeep <= tail_keep;
            m_egr_tlast <= 1'b1;
            expect_header <= 1'b1;
          end else begin
            m_egr_tkeep <= 8'hFF;
            m_egr_tlast <= 1'b0;
          end
        end
      end
    end
  end

  // Report no frame upstream, in the buffer or at the output
  assign idle = e2e_idle && read_ptr == commit_ptr && out_ptr == read_ptr && !m_egr_tvalid;

endmodule
