// Configuration slave

module rbs_cfg
  import rbs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        s_cfg_awvalid,
  output logic        s_cfg_awready,
  input  logic [15:0] s_cfg_awaddr,
  input  logic        s_cfg_wvalid,
  output logic        s_cfg_wready,
  input  logic [31:0] s_cfg_wdata,
  input  logic [3:0]  s_cfg_wstrb,
  output logic        s_cfg_bvalid,
  input  logic        s_cfg_bready,
  output logic [1:0]  s_cfg_bresp,
  input  logic        s_cfg_arvalid,
  output logic        s_cfg_arready,
  input  logic [15:0] s_cfg_araddr,
  output logic        s_cfg_rvalid,
  input  logic        s_cfg_rready,
  output logic [31:0] s_cfg_rdata,
  output logic [1:0]  s_cfg_rresp,
  output logic        irq,

  output logic        req_toggle,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  output logic [31:0] req_desc_low,
  input  logic        ans_toggle,
  input  logic [1:0]  ans_resp,
  input  logic [31:0] ans_rdata,
  input  logic [31:0] ans_rdata_high,
  input  logic        irq_pending
);

  logic [13:0] awaddr_q;
  logic [13:0] araddr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        aw_pending;
  logic        w_pending;
  logic        ar_pending;
  logic        waiting;
  logic        ans_rx;
  logic [31:0] desc_high;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        idle;
  logic        write_complete;
  logic        start_write;
  logic        start_read;
  logic        start;
  logic        stay_idle;
  logic        answered;
  logic        done;
  logic        write_access;
  logic        done_write;
  logic        done_read;
  logic [1:0]  resp;
  logic        resp_okay;
  logic        desc_low_word;
  logic        desc_high_word;
  logic        unused_byte_offset;

  // Collect the byte offsets, which the map ignores
  assign unused_byte_offset = ^{s_cfg_awaddr[1:0], s_cfg_araddr[1:0]};

  // Detect handshakes at the pins
  assign aw_take = s_cfg_awvalid & s_cfg_awready;
  assign w_take = s_cfg_wvalid & s_cfg_wready;
  assign ar_take = s_cfg_arvalid & s_cfg_arready;

  // Choose the next access, writes first
  assign idle = ~waiting & ~s_cfg_bvalid & ~s_cfg_rvalid;
  assign write_complete = aw_pending & w_pending;
  assign start_write = idle & write_complete;
  assign start_read = idle & ar_pending & ~write_complete;
  assign start = start_write | start_read;
  assign stay_idle = idle & ~start;

  // End the access with the core's answer, or with SLVERR while the core is in reset
  assign answered = waiting & core_rst_n & (ans_rx == req_toggle);
  assign done = answered | (~core_rst_n & (waiting | start));
  assign write_access = waiting ? req_write : start_write;
  assign done_write = done & write_access;
  assign done_read = done & ~write_access;
  assign resp = core_rst_n ? ans_resp : RESP_SLVERR;
  assign resp_okay = core_rst_n & (ans_resp == RESP_OKAY);

  // Locate the descriptor words
  assign desc_low_word = (req_addr[13:10] == 4'h1) & ~req_addr[0];
  assign desc_high_word = (req_addr[13:10] == 4'h1) & req_addr[0];

  // Register the write address, write data and read address at the pins
  always_ff @(posedge clk) begin
    if (s_cfg_awready) begin
      awaddr_q <= s_cfg_awaddr[15:2];
    end
    if (s_cfg_wready) begin
      wdata_q <= s_cfg_wdata;
      wstrb_q <= s_cfg_wstrb;
    end
    if (s_cfg_arready) begin
      araddr_q <= s_cfg_araddr[15:2];
    end
  end

  // Hold each channel until its access starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
      ar_pending <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_pending <= 1'b1;
      end else if (start_write) begin
        aw_pending <= 1'b0;
      end
      if (w_take) begin
        w_pending <= 1'b1;
      end else if (start_write) begin
        w_pending <= 1'b0;
      end
      if (ar_take) begin
        ar_pending <= 1'b1;
      end else if (start_read) begin
        ar_pending <= 1'b0;
      end
    end
  end

  // Offer each free channel while idle and the core is out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_cfg_awready <= 1'b0;
      s_cfg_wready <= 1'b0;
      s_cfg_arready <= 1'b0;
    end else begin
      s_cfg_awready <= core_rst_n & stay_idle & ~aw_pending & ~aw_take;
      s_cfg_wready <= core_rst_n & stay_idle & ~w_pending & ~w_take;
      s_cfg_arready <= core_rst_n & stay_idle & ~ar_pending & ~ar_take;
    end
  end

  // Load the request payload
  always_ff @(posedge clk) begin
    if (start) begin
      req_write <= start_write;
      req_addr <= start_write ? awaddr_q : araddr_q;
    end
  end

  assign req_wdata = wdata_q;
  assign req_strb = wstrb_q;

  // Exchange toggles with the core
  // The core's reset flag is its reset synchronizer output, read directly, while the answer toggle passes one flop
  // more, so a toggle cleared by a core reset is never seen without the flag. Both ends are held at 0 while the flag
  // is set, so neither side takes a stale toggle for a request or an answer after the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      ans_rx <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (!core_rst_n) begin
        req_toggle <= 1'b0;
      end else if (start) begin
        req_toggle <= ~req_toggle;
      end
      ans_rx <= core_rst_n & ans_toggle;
      if (start & core_rst_n) begin
        waiting <= 1'b1;
      end else if (done) begin
        waiting <= 1'b0;
      end
    end
  end

  // Present the write response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_cfg_bvalid <= 1'b0;
    end else if (done_write) begin
      s_cfg_bvalid <= 1'b1;
    end else if (s_cfg_bready) begin
      s_cfg_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (done_write) begin
      s_cfg_bresp <= resp;
    end
  end

  // Present the read response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_cfg_rvalid <= 1'b0;
    end else if (done_read) begin
      s_cfg_rvalid <= 1'b1;
    end else if (s_cfg_rready) begin
      s_cfg_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (done_read) begin
      s_cfg_rresp <= resp;
      if (!resp_okay) begin
        s_cfg_rdata <= '0;
      end else if (desc_high_word) begin
        s_cfg_rdata <= desc_high;
      end else begin
        s_cfg_rdata <= ans_rdata;
      end
    end
  end

  // Stage the descriptor words
  // A low-word write is staged only when the core accepted it, and a low-word read keeps the high half for the
  // following high-word read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_desc_low <= '0;
      desc_high <= '0;
    end else begin
      if (done_write & resp_okay & desc_low_word) begin
        req_desc_low <= wdata_q;
      end
      if (done_read & resp_okay & desc_low_word) begin
        desc_high <= ans_rdata_high;
      end
    end
  end

  // Retime the interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_pending;
    end
  end

endmodule
