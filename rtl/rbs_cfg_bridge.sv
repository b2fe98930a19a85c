// Configuration bridge

module rbs_cfg_bridge
  import rbs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [13:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  input  logic [31:0] req_desc_low,
  output logic        ans_toggle,
  output logic [1:0]  ans_resp,
  output logic [31:0] ans_rdata,
  output logic [31:0] ans_rdata_high,
  output logic        irq_pending,

  output logic        run,
  input  logic        busy,
  input  logic        active,
  input  logic [8:0]  current_slot,
  input  logic        ev_overrun,
  input  logic        ev_walk_limit,
  input  logic        frame_sent,
  input  logic        mbist_hold,
  input  logic        clear_start,

  output logic        cfg_sig_req,
  output logic        cfg_sig_write,
  output logic [10:0] cfg_sig_addr,
  output logic [31:0] cfg_sig_wdata,
  output logic [3:0]  cfg_sig_strb,
  input  logic        cfg_sig_ack,
  input  logic [31:0] cfg_sig_rdata,

  output logic        cfg_lay_req,
  output logic        cfg_lay_write,
  output logic [10:0] cfg_lay_addr,
  output logic [31:0] cfg_lay_wdata,
  input  logic        cfg_lay_ack,
  input  logic [31:0] cfg_lay_rdata,

  output logic        cfg_desc_req,
  output logic        cfg_desc_write,
  output logic [8:0]  cfg_desc_frame,
  output logic [63:0] cfg_desc_wdata,
  input  logic        cfg_desc_ack,
  input  logic [63:0] cfg_desc_rdata,

  output logic        cfg_wheel_req,
  output logic        cfg_wheel_write,
  output logic        cfg_wheel_links,
  output logic [8:0]  cfg_wheel_addr,
  output logic [15:0] cfg_wheel_wdata,
  input  logic        cfg_wheel_ack,
  input  logic [15:0] cfg_wheel_rdata,

  output logic        cfg_insert_req,
  output logic [8:0]  cfg_insert_frame,
  output logic [8:0]  cfg_insert_slot,
  input  logic        cfg_insert_ack,
  input  logic        cfg_insert_err,

  output logic        idle
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CHECK = 2'd1;
  localparam logic [1:0] UNIT = 2'd2;

  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_CTRL = 3'd1;
  localparam logic [2:0] WORD_STATUS = 3'd2;
  localparam logic [2:0] WORD_EVENTS = 3'd3;
  localparam logic [2:0] WORD_IRQ_ENABLE = 3'd4;
  localparam logic [2:0] WORD_INSERT = 3'd5;
  localparam logic [2:0] WORD_SENT = 3'd6;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic        req_rx;
  logic        req_seen;
  logic        take;
  logic        answer;

  logic        write_q;
  logic [13:0] addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  strb_q;
  logic [31:0] desc_low_q;

  logic [1:0]  events;
  logic [1:0]  irq_enable;
  logic [31:0] sent;

  logic [3:0]  region;
  logic [2:0]  word;
  logic        in_registers;
  logic        in_descriptors;
  logic        in_signals;
  logic        in_layouts;
  logic        in_wheel;
  logic        known_register;
  logic        memory;
  logic        read_only;
  logic        strobe_refused;
  logic        insert_write;
  logic        held;
  logic        wheel_refused;
  logic        commit;
  logic        placement_refused;
  logic        refused;
  logic [1:0]  check_resp;

  descriptor_t desc;
  logic        length_bad;
  logic [11:0] span;
  logic        span_bad;
  logic [2:0]  crc_width;
  logic [6:0]  crc_end;
  logic        counter_bad;
  logic        crc_bad;
  logic        overlap;
  logic        protection_bad;
  logic        desc_bad;
  placement_t  placement;
  logic [9:0]  placement_end;
  logic        unused_fields;

  logic [1:0]  decode_resp;
  logic        decode_sig;
  logic        decode_lay;
  logic        decode_desc;
  logic        decode_wheel;
  logic        decode_insert;
  logic        decode_unit;

  logic        act;
  logic        act_local;
  logic        ctrl_write;
  logic        events_write;
  logic        irq_enable_write;
  logic [31:0] register_data;
  logic        unit_done;
  logic [31:0] unit_data;

  // Take a new request while the configuration side is out of reset
  // The configuration reset flag is that side's reset synchronizer output, read directly, while the request toggle
  // passes one flop more. Both toggle ends are held at 0 while the flag is set. A request already taken still
  // completes, and its answer is dropped because the answer toggle then only copies the cleared request toggle.
  assign take = (state == IDLE) & cfg_rst_n & (req_rx != req_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_rx <= 1'b0;
      req_seen <= 1'b0;
      ans_toggle <= 1'b0;
    end else begin
      req_rx <= cfg_rst_n & req_toggle;
      if (!cfg_rst_n) begin
        req_seen <= 1'b0;
      end else if (take) begin
        req_seen <= req_rx;
      end
      if (!cfg_rst_n) begin
        ans_toggle <= 1'b0;
      end else if (answer) begin
        ans_toggle <= req_seen;
      end
    end
  end

  // Copy the request payload while idle
  // The copy is held from the take to the answer, so a configuration reset cannot change a request in progress.
  always_ff @(posedge clk) begin
    if ((state == IDLE) | answer) begin
      write_q <= req_write;
      addr_q <= req_addr;
      wdata_q <= req_wdata;
      strb_q <= req_strb;
      desc_low_q <= req_desc_low;
    end
  end

  // Split the word address into regions
  assign region = addr_q[13:10];
  assign word = addr_q[2:0];
  assign in_registers = (region == 4'h0);
  assign in_descriptors = (region == 4'h1);
  assign in_signals = (region[3:1] == 3'b001);
  assign in_layouts = (region[3:1] == 3'b010);
  assign in_wheel = (region == 4'h6);
  assign known_register = in_registers & (addr_q[9:3] == 7'd0) & (word != 3'd7);
  assign memory = in_descriptors | in_signals | in_layouts | in_wheel;

  // Check a descriptor commit
  assign desc = {wdata_q, desc_low_q};
  assign length_bad = (desc.length == 7'd0) | (desc.length > 7'd64);
  assign span = {1'b0, desc.layout_base} + {3'b000, desc.count};
  assign span_bad = (span > 12'd2048);

  always_comb begin
    case (desc.profile)
      PROFILE_CRC8: crc_width = 3'd1;
      PROFILE_CRC16: crc_width = 3'd2;
      default: crc_width = 3'd4;
    endcase
  end

  assign crc_end = {1'b0, desc.crc_offset} + {4'b0000, crc_width};
  assign counter_bad = ({1'b0, desc.counter_offset} >= desc.length);
  assign crc_bad = (crc_end > desc.length);
  assign overlap = (desc.counter_offset >= desc.crc_offset) & ({1'b0, desc.counter_offset} < crc_end);
  assign protection_bad = (desc.profile != PROFILE_NONE) & (counter_bad | crc_bad | overlap);
  assign desc_bad = length_bad | span_bad | protection_bad;

  // Check a placement write
  assign placement = wdata_q[25:0];
  assign placement_end = {1'b0, placement.position} + {5'b00000, placement.width_m1};

  // Collect the fields that no check reads
  assign unused_fields = ^{desc.counter, desc.listed, desc.channel, desc.enable, desc.period,
                           placement.big_endian, placement.signal};

  // Refuse what the configuration map forbids
  assign read_only = write_q & known_register & ((word == WORD_ID) | (word == WORD_STATUS) | (word == WORD_SENT));
  assign strobe_refused = write_q & (strb_q != 4'hF) & ~in_signals;
  assign insert_write = write_q & known_register & (word == WORD_INSERT);
  assign held = mbist_hold & (memory | insert_write);
  assign wheel_refused = in_wheel & (run | busy | active);
  assign commit = write_q & in_descriptors & addr_q[0];
  assign placement_refused = write_q & in_layouts & (placement_end > 10'd511);
  assign refused = read_only | strobe_refused | held | wheel_refused | (commit & desc_bad) | placement_refused;

  always_comb begin
    if (!(known_register | memory)) begin
      check_resp = RESP_DECERR;
    end else if (refused) begin
      check_resp = RESP_SLVERR;
    end else begin
      check_resp = RESP_OKAY;
    end
  end

  // Register the decision while idle
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      decode_resp <= check_resp;
      decode_sig <= in_signals;
      decode_lay <= in_layouts;
      decode_desc <= in_descriptors & (write_q == addr_q[0]);
      decode_wheel <= in_wheel;
      decode_insert <= insert_write;
      decode_unit <= in_signals | in_layouts | (in_descriptors & (write_q == addr_q[0])) | in_wheel | insert_write;
    end
  end

  // Sequence take, check and unit access
  assign act = (state == CHECK) & (decode_resp == RESP_OKAY);
  assign act_local = act & ~decode_unit;
  assign unit_done = (cfg_sig_req & cfg_sig_ack)
                   | (cfg_lay_req & cfg_lay_ack)
                   | (cfg_desc_req & cfg_desc_ack)
                   | (cfg_wheel_req & cfg_wheel_ack)
                   | (cfg_insert_req & cfg_insert_ack);
  assign answer = ((state == CHECK) & ~(act & decode_unit)) | unit_done;

  always_comb begin
    case (state)
      IDLE: begin
        state_next = take ? CHECK : IDLE;
      end
      CHECK: begin
        state_next = (act & decode_unit) ? UNIT : IDLE;
      end
      default: begin
        state_next = unit_done ? IDLE : UNIT;
      end
    endcase
  end

  // Report idle to the MBIST controller only when no access can reach a unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      idle <= 1'b1;
    end else begin
      state <= state_next;
      idle <= (state_next == IDLE);
    end
  end

  // Request the unit that owns the address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sig_req <= 1'b0;
      cfg_lay_req <= 1'b0;
      cfg_desc_req <= 1'b0;
      cfg_wheel_req <= 1'b0;
      cfg_insert_req <= 1'b0;
    end else begin
      if (act & decode_sig) begin
        cfg_sig_req <= 1'b1;
      end else if (cfg_sig_ack) begin
        cfg_sig_req <= 1'b0;
      end
      if (act & decode_lay) begin
        cfg_lay_req <= 1'b1;
      end else if (cfg_lay_ack) begin
        cfg_lay_req <= 1'b0;
      end
      if (act & decode_desc) begin
        cfg_desc_req <= 1'b1;
      end else if (cfg_desc_ack) begin
        cfg_desc_req <= 1'b0;
      end
      if (act & decode_wheel) begin
        cfg_wheel_req <= 1'b1;
      end else if (cfg_wheel_ack) begin
        cfg_wheel_req <= 1'b0;
      end
      if (act & decode_insert) begin
        cfg_insert_req <= 1'b1;
      end else if (cfg_insert_ack) begin
        cfg_insert_req <= 1'b0;
      end
    end
  end

  assign cfg_sig_write = write_q;
  assign cfg_sig_addr = addr_q[10:0];
  assign cfg_sig_wdata = wdata_q;
  assign cfg_sig_strb = strb_q;

  assign cfg_lay_write = write_q;
  assign cfg_lay_addr = addr_q[10:0];
  assign cfg_lay_wdata = wdata_q;

  assign cfg_desc_write = write_q;
  assign cfg_desc_frame = addr_q[9:1];
  assign cfg_desc_wdata = {wdata_q, desc_low_q};

  assign cfg_wheel_write = write_q;
  assign cfg_wheel_links = addr_q[9];
  assign cfg_wheel_addr = addr_q[8:0];
  assign cfg_wheel_wdata = wdata_q[15:0];

  assign cfg_insert_frame = wdata_q[8:0];
  assign cfg_insert_slot = wdata_q[24:16];

  // Write the control registers
  assign ctrl_write = act_local & write_q & known_register & (word == WORD_CTRL);
  assign events_write = act_local & write_q & known_register & (word == WORD_EVENTS);
  assign irq_enable_write = act_local & write_q & known_register & (word == WORD_IRQ_ENABLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      irq_enable <= 2'b00;
    end else begin
      if (clear_start) begin
        run <= 1'b0;
      end else if (ctrl_write) begin
        run <= wdata_q[0];
      end
      if (irq_enable_write) begin
        irq_enable <= wdata_q[1:0];
      end
    end
  end

  // Collect events and count sent frames
  // An event arriving in the cycle of its clear stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= 2'b00;
      sent <= '0;
      irq_pending <= 1'b0;
    end else begin
      if (events_write) begin
        events <= (events & ~wdata_q[1:0]) | {ev_walk_limit, ev_overrun};
      end else begin
        events <= events | {ev_walk_limit, ev_overrun};
      end
      if (frame_sent) begin
        sent <= sent + 32'd1;
      end
      irq_pending <= |(events & irq_enable);
    end
  end

  // Read the control registers
  always_comb begin
    case (word)
      WORD_ID: register_data = ID_VALUE;
      WORD_CTRL: register_data = {31'd0, run};
      WORD_STATUS: register_data = {7'd0, current_slot, 12'd0, mbist_hold, active, busy, run};
      WORD_EVENTS: register_data = {30'd0, events};
      WORD_IRQ_ENABLE: register_data = {30'd0, irq_enable};
      WORD_SENT: register_data = sent;
      default: register_data = '0;
    endcase
  end

  // Select the unit's read data
  always_comb begin
    if (cfg_sig_req) begin
      unit_data = cfg_sig_rdata;
    end else if (cfg_lay_req) begin
      unit_data = cfg_lay_rdata;
    end else if (cfg_desc_req) begin
      unit_data = cfg_desc_rdata[31:0];
    end else begin
      unit_data = {16'd0, cfg_wheel_rdata};
    end
  end

  // Answer the request
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      ans_resp <= decode_resp;
      ans_rdata <= register_data;
    end else if (unit_done) begin
      ans_resp <= (cfg_insert_req & cfg_insert_err) ? RESP_SLVERR : RESP_OKAY;
      ans_rdata <= unit_data;
      ans_rdata_high <= cfg_desc_rdata[63:32];
    end
  end

endmodule
