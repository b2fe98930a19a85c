// Frame packer

module rbs_packer
  import rbs_pkg::frame_job_t;
  import rbs_pkg::placement_t;
  import rbs_pkg::EGRESS_WORDS;
#(
  parameter int unsigned NUM_SLOTS = rbs_pkg::NUM_SLOTS,
  localparam int unsigned SLOT_W = $clog2(NUM_SLOTS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   job_valid,
  input  frame_job_t             job,
  output logic                   job_ready,
  output logic [3:0]             lay_men,
  output logic                   lay_wen,
  output logic                   lay_ren,
  output logic [8:0]             lay_addr,
  output logic [31:0]            lay_din,
  output logic [31:0]            lay_bm,
  input  logic [3:0][31:0]       lay_rdata,
  output logic [3:0]             sig_b_men,
  output logic                   sig_b_ren,
  output logic [8:0]             sig_b_addr,
  input  logic [3:0][31:0]       sig_b_rdata,
  output logic                   sig_b_valid,
  output logic [10:0]            sig_b_index,
  input  logic                   sig_fwd_valid,
  input  logic [10:0]            sig_fwd_index,
  input  logic [31:0]            sig_fwd_data,
  input  logic                   cfg_lay_req,
  input  logic                   cfg_lay_write,
  input  logic [10:0]            cfg_lay_addr,
  input  logic [31:0]            cfg_lay_wdata,
  output logic                   cfg_lay_ack,
  output logic [31:0]            cfg_lay_rdata,
  output logic                   merge_valid,
  output logic                   merge_first,
  output logic                   merge_write,
  output logic [SLOT_W-1:0]      merge_slot,
  output logic [3:0]             merge_window,
  output logic [31:0]            merge_even_data,
  output logic [31:0]            merge_odd_data,
  output logic [31:0]            merge_even_mask,
  output logic [31:0]            merge_odd_mask,
  output logic                   frame_done,
  output logic                   frame_push,
  output logic [8:0]             frame_index,
  output logic [6:0]             frame_length,
  output logic [3:0]             frame_channel,
  output logic [1:0]             frame_profile,
  output logic [5:0]             frame_counter_offset,
  output logic [5:0]             frame_crc_offset,
  output logic [7:0]             frame_counter,
  input  logic                   frame_queue_full,
  input  logic                   egb_release,
  output logic                   packer_idle
);

  // Cycles from the issue of a placement to its merge, and from the issue of a frame's
  // last placement to the earliest cycle in which the E2E unit starts reading the frame
  localparam logic [7:0] MERGE_DELAY = 8'd8;
  localparam logic [7:0] START_DELAY = 8'd9;
  localparam logic [9:0] BUFFER_WORDS = 10'(EGRESS_WORDS);

  typedef struct packed {
    logic [8:0] frame;
    logic [6:0] length;
    logic [3:0] channel;
    logic [1:0] profile;
    logic [5:0] counter_offset;
    logic [5:0] crc_offset;
    logic [7:0] counter;
  } frame_info_t;

  typedef struct packed {
    logic              valid;
    logic              first;
    logic              last;
    logic              write;
    logic [SLOT_W-1:0] slot;
    logic [1:0]        bank;
  } issue_tag_t;

  typedef struct packed {
    logic              valid;
    logic              first;
    logic              last;
    logic              write;
    logic [SLOT_W-1:0] slot;
    logic [1:0]        bank;
    logic              big_endian;
    logic [4:0]        width_m1;
    logic [8:0]        position;
  } signal_tag_t;

  typedef struct packed {
    logic              valid;
    logic              first;
    logic              last;
    logic              write;
    logic [SLOT_W-1:0] slot;
    logic [3:0]        window;
  } merge_tag_t;

  logic              next_valid;
  frame_job_t        next_job;
  logic              take_next;
  logic              cur_valid;
  logic              cur_started;
  logic              cur_clear_only;
  frame_info_t       cur_info;
  logic [10:0]       cur_address;
  logic [8:0]        cur_left;
  logic [3:0]        cur_beats;
  logic [SLOT_W-1:0] cur_slot;
  logic [SLOT_W-1:0] alloc_slot;
  logic [SLOT_W-1:0] issue_slot;
  logic [7:0]        free_in [NUM_SLOTS];
  logic [7:0]        e2e_next;
  logic [7:0]        start_in;
  logic [8:0]        egb_reserved;
  logic [9:0]        egb_needed;
  logic              slot_ready;
  logic              room_ready;
  logic              admit;
  logic              issue;
  logic              issue_first;
  logic              issue_last;
  logic              cfg_busy;
  logic              cfg_take;
  logic [2:0]        cfg_stage;
  logic [2:0]        cfg_read;
  logic [1:0]        cfg_bank [3];
  issue_tag_t        tag1;
  issue_tag_t        tag2;
  issue_tag_t        tag3;
  placement_t        placement;
  signal_tag_t       tag4;
  signal_tag_t       tag5;
  signal_tag_t       tag6;
  logic              forward_hit5;
  logic              forward_hit6;
  logic [31:0]       forward_data5;
  logic [31:0]       forward_data6;
  logic [31:0]       raw_value;
  logic [31:0]       width_mask;
  logic [5:0]        span;
  merge_tag_t        tag7;
  logic [31:0]       value7;
  logic [5:0]        shift7;
  logic [6:0]        top7;
  logic              big_endian7;
  logic [63:0]       shifted;
  logic [63:0]       shifted_mask;
  logic [63:0]       word;
  logic [63:0]       word_mask;
  merge_tag_t        tag8;
  logic              shift_clk;
  logic              merge_clk;

  // Buffer the next job
  assign job_ready = ~next_valid;
  assign take_next = next_valid & (~cur_valid | issue_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (job_valid && job_ready) begin
      next_valid <= 1'b1;
    end else if (take_next) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      next_job <= job;
    end
  end

  // Admit a frame only if its slot is free by its first merge and its beats fit in the
  // egress buffer, so nothing after the issue stage ever waits
  assign egb_needed = 10'(egb_reserved) + 10'(cur_beats) + 10'd1;
  assign slot_ready = free_in[alloc_slot] <= MERGE_DELAY;
  assign room_ready = egb_needed <= BUFFER_WORDS;
  assign admit = slot_ready & room_ready & ~frame_queue_full;

  // Check the slot that admission looks up
  alloc_slot_bounds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    alloc_slot < NUM_SLOTS);

  // Issue one placement a cycle unless a configuration access takes the port
  assign cfg_take = cfg_lay_req & ~cfg_busy;
  assign issue = cur_valid & ~cfg_take & (cur_started | admit);
  assign issue_first = issue & ~cur_started;
  assign issue_last = issue & (cur_left == 9'd1);
  assign issue_slot = cur_started ? cur_slot : alloc_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_started <= 1'b0;
      cur_clear_only <= 1'b0;
      cur_address <= '0;
      cur_left <= '0;
      cur_beats <= '0;
      cur_slot <= '0;
      alloc_slot <= '0;
    end else begin
      if (take_next) begin
        cur_valid <= 1'b1;
        cur_started <= 1'b0;
        cur_clear_only <= next_job.count == 9'd0;
        cur_address <= next_job.layout_base;
        cur_left <= (next_job.count == 9'd0) ? 9'd1 : next_job.count;
        cur_beats <= 4'((next_job.length + 7'd7) >> 3);
      end else if (issue_last) begin
        cur_valid <= 1'b0;
      end else if (issue) begin
        cur_started <= 1'b1;
        cur_address <= cur_address + 11'd1;
        cur_left <= cur_left - 9'd1;
      end
      if (issue_first) begin
        cur_slot <= alloc_slot;
        alloc_slot <= (alloc_slot == SLOT_W'(NUM_SLOTS - 1)) ? '0 : alloc_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      cur_info.frame <= next_job.frame;
      cur_info.length <= next_job.length;
      cur_info.channel <= next_job.channel;
      cur_info.profile <= next_job.profile;
      cur_info.counter_offset <= next_job.counter_offset;
      cur_info.crc_offset <= next_job.crc_offset;
      cur_info.counter <= next_job.counter;
    end
  end

  // Queue the frame at admission
  assign frame_push = issue_first;
  assign frame_index = cur_info.frame;
  assign frame_length = cur_info.length;
  assign frame_channel = cur_info.channel;
  assign frame_profile = cur_info.profile;
  assign frame_counter_offset = cur_info.counter_offset;
  assign frame_crc_offset = cur_info.crc_offset;
  assign frame_counter = cur_info.counter;

  // Track when each slot is free again and when the E2E unit can take the next frame.
  // The E2E unit starts a finished frame as soon as it is idle and reads one beat a
  // cycle, so both times are known once a frame's last placement has issued.
  assign start_in = (e2e_next > START_DELAY) ? e2e_next : START_DELAY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2e_next <= '0;
    end else if (issue_last) begin
      e2e_next <= start_in + 8'(cur_beats);
    end else if (e2e_next != 8'd0) begin
      e2e_next <= e2e_next - 8'd1;
    end
  end

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot_timer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        free_in[s] <= '0;
      end else if (issue_last && issue_slot == SLOT_W'(s)) begin
        free_in[s] <= start_in + 8'(cur_beats) - 8'd1;
      end else if (free_in[s] != 8'd0) begin
        free_in[s] <= free_in[s] - 8'd1;
      end
    end
  end

  // Reserve egress buffer words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egb_reserved <= '0;
    end else if (issue_first) begin
      egb_reserved <= egb_reserved + 9'(cur_beats) + 9'd1 - 9'(egb_release);
    end else if (egb_release) begin
      egb_reserved <= egb_reserved - 9'd1;
    end
  end

  // Request the layout entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lay_men <= '0;
      lay_wen <= 1'b0;
      lay_ren <= 1'b0;
      lay_addr <= '0;
    end else if (cfg_take) begin
      lay_men <= 4'b0001 << cfg_lay_addr[10:9];
      lay_wen <= cfg_lay_write;
      lay_ren <= ~cfg_lay_write;
      lay_addr <= cfg_lay_addr[8:0];
    end else if (issue && !cur_clear_only) begin
      lay_men <= 4'b0001 << cur_address[10:9];
      lay_wen <= 1'b0;
      lay_ren <= 1'b1;
      lay_addr <= cur_address[8:0];
    end else begin
      lay_men <= '0;
      lay_wen <= 1'b0;
      lay_ren <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_take && cfg_lay_write) begin
      lay_din <= cfg_lay_wdata;
    end
  end

  assign lay_bm = '1;

  // Answer a configuration access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_busy <= 1'b0;
      cfg_stage <= '0;
      cfg_read <= '0;
      cfg_lay_ack <= 1'b0;
      cfg_lay_rdata <= '0;
    end else begin
      if (cfg_take) begin
        cfg_busy <= 1'b1;
      end else if (cfg_lay_ack) begin
        cfg_busy <= 1'b0;
      end
      cfg_stage <= {cfg_stage[1:0], cfg_take};
      cfg_read <= {cfg_read[1:0], cfg_take & ~cfg_lay_write};
      cfg_lay_ack <= cfg_stage[2];
      if (cfg_stage[2]) begin
        cfg_lay_rdata <= cfg_read[2] ? lay_rdata[cfg_bank[2]] : 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_bank[0] <= cfg_lay_addr[10:9];
    cfg_bank[1] <= cfg_bank[0];
    cfg_bank[2] <= cfg_bank[1];
  end

  // Track the layout read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
    end else begin
      tag1.valid <= issue;
      tag1.first <= issue_first;
      tag1.last <= issue_last;
      tag1.write <= ~cur_clear_only;
      tag1.slot <= issue_slot;
      tag1.bank <= cur_address[10:9];
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  // Decode the placement and request its signal
  assign placement = placement_t'(lay_rdata[tag3.bank][25:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_b_men <= '0;
      sig_b_ren <= 1'b0;
      sig_b_addr <= '0;
      sig_b_valid <= 1'b0;
      sig_b_index <= '0;
      tag4 <= '0;
    end else begin
      if (tag3.valid && tag3.write) begin
        sig_b_men <= 4'b0001 << placement.signal[10:9];
        sig_b_ren <= 1'b1;
        sig_b_addr <= placement.signal[8:0];
        sig_b_valid <= 1'b1;
        sig_b_index <= placement.signal;
      end else begin
        sig_b_men <= '0;
        sig_b_ren <= 1'b0;
        sig_b_valid <= 1'b0;
      end
      tag4.valid <= tag3.valid;
      tag4.first <= tag3.first;
      tag4.last <= tag3.last;
      tag4.write <= tag3.write;
      tag4.slot <= tag3.slot;
      tag4.bank <= placement.signal[10:9];
      tag4.big_endian <= placement.big_endian;
      tag4.width_m1 <= placement.width_m1;
      tag4.position <= placement.position;
    end
  end

  // Catch a full-word write of the same signal in the cycle of the read, because the
  // two-port macro returns no defined data for it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag5 <= '0;
      tag6 <= '0;
      forward_hit5 <= 1'b0;
      forward_hit6 <= 1'b0;
    end else begin
      tag5 <= tag4;
      tag6 <= tag5;
      forward_hit5 <= sig_fwd_valid & sig_b_valid & (sig_fwd_index == sig_b_index);
      forward_hit6 <= forward_hit5;
    end
  end

  always_ff @(posedge clk) begin
    forward_data5 <= sig_fwd_data;
    forward_data6 <= forward_data5;
  end

  // Select the bank or the forwarded word
  assign raw_value = forward_hit6 ? forward_data6 : sig_b_rdata[tag6.bank];
  assign width_mask = 32'hFFFF_FFFF >> (5'd31 - tag6.width_m1);
  assign span = 6'(tag6.position[4:0]) + 6'(tag6.width_m1);

  // Load the shift stage only for a placement
  rbs_clock_gate u_shift_gate (
    .clk(clk),
    .enable(tag6.valid),
    .test_enable(scan_en),
    .clk_gated(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    value7 <= raw_value & width_mask;
    big_endian7 <= tag6.big_endian;
    if (tag6.big_endian) begin
      shift7 <= ~span;
      top7 <= 7'd64 - 7'(tag6.position[4:0]);
    end else begin
      shift7 <= 6'(tag6.position[4:0]);
      top7 <= 7'(span) + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag7 <= '0;
    end else begin
      tag7.valid <= tag6.valid;
      tag7.first <= tag6.first;
      tag7.last <= tag6.last;
      tag7.write <= tag6.write;
      tag7.slot <= tag6.slot;
      tag7.window <= tag6.position[8:5];
    end
  end

  // Shift into the window
  assign shifted = 64'(value7) << shift7;
  assign shifted_mask = ({64{1'b1}} << shift7) & ~({64{1'b1}} << top7);

  // Reverse the bytes for a big-endian placement, which counts bits from the most
  // significant bit of each byte
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      word[8*b +: 8] = big_endian7 ? shifted[8*(7-b) +: 8] : shifted[8*b +: 8];
      word_mask[8*b +: 8] = big_endian7 ? shifted_mask[8*(7-b) +: 8] : shifted_mask[8*b +: 8];
    end
  end

  // Load the merge stage only for a placement
  rbs_clock_gate u_merge_gate (
    .clk(clk),
    .enable(tag7.valid),
    .test_enable(scan_en),
    .clk_gated(merge_clk)
  );

  // Put each half on the bus of its lane's parity, so a slot lane always takes one bus
  always_ff @(posedge merge_clk) begin
    if (tag7.window[0]) begin
      merge_even_data <= word[63:32];
      merge_odd_data <= word[31:0];
      merge_even_mask <= word_mask[63:32];
      merge_odd_mask <= word_mask[31:0];
    end else begin
      merge_even_data <= word[31:0];
      merge_odd_data <= word[63:32];
      merge_even_mask <= word_mask[31:0];
      merge_odd_mask <= word_mask[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag8 <= '0;
    end else begin
      tag8 <= tag7;
    end
  end

  // Drive the merge
  assign merge_valid = tag8.valid;
  assign merge_first = tag8.first;
  assign merge_write = tag8.write;
  assign merge_slot = tag8.slot;
  assign merge_window = tag8.window;
  assign frame_done = tag8.valid & tag8.last;

  assign packer_idle = ~cur_valid & ~next_valid;

endmodule
