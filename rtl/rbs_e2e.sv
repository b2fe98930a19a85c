// E2E protection and egress buffer writer

module rbs_e2e
  import rbs_pkg::PROFILE_NONE;
  import rbs_pkg::PROFILE_CRC8;
  import rbs_pkg::PROFILE_CRC16;
  import rbs_pkg::PROFILE_CRC32;
#(
  parameter int unsigned NUM_SLOTS = rbs_pkg::NUM_SLOTS,
  parameter int unsigned QUEUE_DEPTH = 6,
  localparam int unsigned SLOT_W = $clog2(NUM_SLOTS),
  localparam int unsigned QUEUE_W = $clog2(QUEUE_DEPTH)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              frame_push,
  input  logic [8:0]        frame_index,
  input  logic [6:0]        frame_length,
  input  logic [3:0]        frame_channel,
  input  logic [1:0]        frame_profile,
  input  logic [5:0]        frame_counter_offset,
  input  logic [5:0]        frame_crc_offset,
  input  logic [7:0]        frame_counter,
  output logic              frame_queue_full,
  input  logic              frame_done,
  output logic [SLOT_W-1:0] read_slot,
  output logic [2:0]        read_beat,
  input  logic [63:0]       read_data,
  output logic              egb_a_men,
  output logic              egb_a_wen,
  output logic [7:0]        egb_a_addr,
  output logic [63:0]       egb_a_din,
  output logic [8:0]        commit_ptr,
  output logic              frame_sent,
  input  logic              packer_idle,
  output logic              e2e_idle
);

  // CRC-32P4 polynomial 0xF4ACFB13, bit-reversed for the reflected shift register
  localparam logic [31:0] CRC32_POLY = 32'hC8DF_352F;
  localparam logic [31:0] CRC16_POLY = 32'h0000_1021;
  localparam logic [31:0] CRC8_POLY = 32'h0000_001D;

  typedef logic [31:0][31:0] state_masks_t;
  typedef logic [31:0][63:0] data_masks_t;
  typedef logic [7:0][31:0] presets_t;

  // Run one beat of eight bytes through the bit-serial register, byte 0 first
  function automatic logic [31:0] crc_beat(input logic [1:0] profile, input logic [31:0] state,
                                           input logic [63:0] data);
    logic [31:0] s;
    logic        feedback;
    s = state;
    for (int i = 0; i < 64; i++) begin
      if (profile == PROFILE_CRC32) begin
        feedback = s[0] ^ data[i];
        s = {1'b0, s[31:1]} ^ (feedback ? CRC32_POLY : 32'd0);
      end else if (profile == PROFILE_CRC16) begin
        feedback = s[15] ^ data[(i & ~7) | (7 - (i & 7))];
        s = {16'd0, s[14:0], 1'b0} ^ (feedback ? CRC16_POLY : 32'd0);
      end else begin
        feedback = s[7] ^ data[(i & ~7) | (7 - (i & 7))];
        s = {24'd0, s[6:0], 1'b0} ^ (feedback ? CRC8_POLY : 32'd0);
      end
    end
    return s;
  endfunction

  // Build the beat's state matrix, one mask of state bits for each result bit
  function automatic state_masks_t state_masks(input logic [1:0] profile);
    state_masks_t masks;
    logic [31:0]  column;
    masks = '0;
    for (int b = 0; b < 32; b++) begin
      column = crc_beat(profile, 32'd1 << b, 64'd0);
      for (int o = 0; o < 32; o++) begin
        masks[o][b] = column[o];
      end
    end
    return masks;
  endfunction

  // Build the beat's data matrix
  function automatic data_masks_t data_masks(input logic [1:0] profile);
    data_masks_t masks;
    logic [31:0] column;
    masks = '0;
    for (int b = 0; b < 64; b++) begin
      column = crc_beat(profile, 32'd0, 64'd1 << b);
      for (int o = 0; o < 32; o++) begin
        masks[o][b] = column[o];
      end
    end
    return masks;
  endfunction

  // Find the start value that reaches the initial value after k zero bytes, for k = 0 to 7.
  // The CRC is run over whole beats with the covered bytes moved to the end of the last
  // beat and k zero bytes in front, so the feedback loop needs one matrix only.
  function automatic presets_t presets(input logic [1:0] profile);
    presets_t    values;
    logic [31:0] s;
    logic        feedback;
    if (profile == PROFILE_CRC32) begin
      s = 32'hFFFF_FFFF;
    end else if (profile == PROFILE_CRC16) begin
      s = 32'h0000_FFFF;
    end else begin
      s = 32'h0000_00FF;
    end
    for (int k = 0; k < 8; k++) begin
      values[k] = s;
      for (int i = 0; i < 8; i++) begin
        if (profile == PROFILE_CRC32) begin
          feedback = s[31];
          s = ((s ^ (feedback ? CRC32_POLY : 32'd0)) << 1) | 32'(feedback);
        end else if (profile == PROFILE_CRC16) begin
          feedback = s[0];
          s = ((s ^ (feedback ? CRC16_POLY : 32'd0)) >> 1) | (feedback ? 32'h0000_8000 : 32'd0);
        end else begin
          feedback = s[0];
          s = ((s ^ (feedback ? CRC8_POLY : 32'd0)) >> 1) | (feedback ? 32'h0000_0080 : 32'd0);
        end
      end
    end
    return values;
  endfunction

  localparam state_masks_t STATE8 = state_masks(PROFILE_CRC8);
  localparam state_masks_t STATE16 = state_masks(PROFILE_CRC16);
  localparam state_masks_t STATE32 = state_masks(PROFILE_CRC32);
  localparam data_masks_t DATA8 = data_masks(PROFILE_CRC8);
  localparam data_masks_t DATA16 = data_masks(PROFILE_CRC16);
  localparam data_masks_t DATA32 = data_masks(PROFILE_CRC32);
  localparam presets_t PRESET8 = presets(PROFILE_CRC8);
  localparam presets_t PRESET16 = presets(PROFILE_CRC16);
  localparam presets_t PRESET32 = presets(PROFILE_CRC32);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_BEATS,
    PHASE_HEADER
  } phase_t;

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
    logic       valid;
    logic       header;
    logic [2:0] beat;
    logic [8:0] addr;
    logic       first;
    logic       covered;
    logic [1:0] profile;
    logic [2:0] skip;
    logic [5:0] crc_offset;
    logic [2:0] beats_m1;
  } item_t;

  typedef struct packed {
    logic       valid;
    logic       header;
    logic [1:0] profile;
    logic [8:0] addr;
    logic [2:0] beats_m1;
  } write_tag_t;

  frame_info_t         queue [QUEUE_DEPTH];
  logic [QUEUE_W-1:0]  queue_write;
  logic [QUEUE_W-1:0]  queue_read;
  logic [QUEUE_W:0]    queue_count;
  frame_info_t         queue_head;
  logic [QUEUE_W:0]    done_count;
  phase_t              phase;
  logic                start;
  logic                load_info;
  frame_info_t         info;
  logic [2:0]          beats_m1;
  logic [7:0]          last_keep;
  logic [2:0]          skip;
  logic [3:0]          covered_beats;
  logic [2:0]          beat;
  logic [SLOT_W-1:0]   slot;
  logic [8:0]          base;
  logic                item_valid;
  logic                item_header;
  logic [63:0]         header_word;
  logic [63:0]         payload;
  item_t               item;
  item_t               stage1;
  item_t               stage2;
  write_tag_t          stage3;
  logic [63:0]         data1;
  logic [63:0]         data2;
  logic [63:0]         data3;
  logic                pipe_clk;
  logic [63:0]         padded;
  logic [7:0]          data_term8;
  logic [15:0]         data_term16;
  logic [31:0]         data_term32;
  logic [31:0]         data_term;
  logic [31:0]         preset;
  logic [31:0]         state_in;
  logic [7:0]          state_term8;
  logic [15:0]         state_term16;
  logic [31:0]         state_term32;
  logic [31:0]         crc_next;
  logic [31:0]         crc_state;
  logic [7:0]          crc_select_valid;
  logic [7:0][1:0]     crc_select;
  logic [7:0]          crc_valid3;
  logic [7:0][1:0]     crc_select3;
  logic [31:0]         crc_value;
  logic [63:0]         patched;

  // Queue the frames until they start. A frame enters nine cycles or more ahead of its
  // start, so six entries keep up with the scheduler's one frame every two cycles.
  assign frame_queue_full = queue_count == (QUEUE_W + 1)'(QUEUE_DEPTH);
  assign queue_head = queue[queue_read];

  always_ff @(posedge clk) begin
    if (frame_push) begin
      queue[queue_write].frame <= frame_index;
      queue[queue_write].length <= frame_length;
      queue[queue_write].channel <= frame_channel;
      queue[queue_write].profile <= frame_profile;
      queue[queue_write].counter_offset <= frame_counter_offset;
      queue[queue_write].crc_offset <= frame_crc_offset;
      queue[queue_write].counter <= frame_counter;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      done_count <= '0;
    end else begin
      if (frame_push) begin
        queue_write <= (queue_write == QUEUE_W'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (start) begin
        queue_read <= (queue_read == QUEUE_W'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_W + 1)'(frame_push) - (QUEUE_W + 1)'(start);
      done_count <= done_count + (QUEUE_W + 1)'(frame_done) - (QUEUE_W + 1)'(start);
    end
  end

  // Check the queue pointers
  // The check is held off until rst_n is a known 1, because the reset synchronizer starts unknown.
  queue_bounds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queue_write < QUEUE_DEPTH && queue_read < QUEUE_DEPTH && queue_count <= QUEUE_DEPTH);

  // Sequence a frame as its payload beats and then its header, one item a cycle
  assign start = (phase == PHASE_IDLE) && (done_count != '0);
  assign item_valid = start || (phase != PHASE_IDLE);
  assign item_header = phase == PHASE_HEADER;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      beat <= '0;
      slot <= '0;
      base <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            if (beats_m1 == 3'd0) begin
              phase <= PHASE_HEADER;
            end else begin
              phase <= PHASE_BEATS;
              beat <= 3'd1;
            end
          end
        end
        PHASE_BEATS: begin
          if (beat == beats_m1) begin
            phase <= PHASE_HEADER;
          end else begin
            beat <= beat + 3'd1;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
          beat <= 3'd0;
          slot <= (slot == SLOT_W'(NUM_SLOTS - 1)) ? '0 : slot + 1'b1;
          base <= base + 9'(beats_m1) + 9'd2;
        end
      endcase
    end
  end

  // Follow the queue head until a frame starts, and again from its header cycle on
  assign load_info = (phase == PHASE_HEADER) || ((phase == PHASE_IDLE) && !start);

  always_ff @(posedge clk) begin
    if (load_info) begin
      info <= queue_head;
      beats_m1 <= 3'((queue_head.length - 7'd1) >> 3);
      last_keep <= 8'hFF >> (3'd7 - 3'(queue_head.length - 7'd1));
      skip <= 3'(6'd0 - queue_head.crc_offset);
      if (queue_head.profile == PROFILE_NONE) begin
        covered_beats <= 4'd0;
      end else begin
        covered_beats <= 4'((7'(queue_head.crc_offset) + 7'd7) >> 3);
      end
    end
  end

  assign read_slot = slot;
  assign read_beat = beat;

  // Write the alive counter and clear the bytes past the frame's length
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (info.profile != PROFILE_NONE && info.counter_offset == {beat, 3'(i)}) begin
        payload[8*i +: 8] = info.counter;
      end else if (beat == beats_m1 && !last_keep[i]) begin
        payload[8*i +: 8] = 8'd0;
      end else begin
        payload[8*i +: 8] = read_data[8*i +: 8];
      end
    end
  end

  assign header_word = {24'd0, info.counter, 4'd0, info.channel, 1'b0, info.length, 7'd0, info.frame};

  always_comb begin
    item.valid = item_valid;
    item.header = item_header;
    item.beat = beat;
    item.addr = item_header ? base : base + 9'(beat) + 9'd1;
    item.first = (beat == 3'd0) && !item_header;
    item.covered = (4'(beat) < covered_beats) && !item_header;
    item.profile = info.profile;
    item.skip = skip;
    item.crc_offset = info.crc_offset;
    item.beats_m1 = beats_m1;
  end

  // Clock the beat registers only while items are in flight
  rbs_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(item_valid | stage1.valid | stage2.valid | stage3.valid),
    .test_enable(scan_en),
    .clk_gated(pipe_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage1 <= item;
      stage2 <= stage1;
      stage3.valid <= stage2.valid;
      stage3.header <= stage2.header;
      stage3.profile <= stage2.profile;
      stage3.addr <= stage2.addr;
      stage3.beats_m1 <= stage2.beats_m1;
    end
  end

  // Register the beat
  always_ff @(posedge pipe_clk) begin
    data1 <= item_header ? header_word : payload;
  end

  // Move the covered bytes to the end of the beat, after skip zero bytes
  assign padded = (data1 << {stage1.skip, 3'd0}) | (stage1.first ? 64'd0 : data2 >> (7'd64 - {1'b0, stage1.skip, 3'd0}));

  // Apply the data matrix a stage ahead of the feedback loop
  for (genvar o = 0; o < 32; o++) begin : g_data_term32
    assign data_term32[o] = ^(padded & DATA32[o]);
  end

  for (genvar o = 0; o < 16; o++) begin : g_data_term16
    assign data_term16[o] = ^(padded & DATA16[o]);
  end

  for (genvar o = 0; o < 8; o++) begin : g_data_term8
    assign data_term8[o] = ^(padded & DATA8[o]);
  end

  always_ff @(posedge pipe_clk) begin
    data2 <= data1;
    case (stage1.profile)
      PROFILE_CRC32: data_term <= data_term32;
      PROFILE_CRC16: data_term <= {16'd0, data_term16};
      default: data_term <= {24'd0, data_term8};
    endcase
  end

  // Update the CRC register, starting each frame from the preset of its skip
  always_comb begin
    case (stage2.profile)
      PROFILE_CRC32: preset = PRESET32[stage2.skip];
      PROFILE_CRC16: preset = PRESET16[stage2.skip];
      default: preset = PRESET8[stage2.skip];
    endcase
  end

  assign state_in = stage2.first ? preset : crc_state;

  for (genvar o = 0; o < 32; o++) begin : g_state_term32
    assign state_term32[o] = ^(state_in & STATE32[o]);
  end

  for (genvar o = 0; o < 16; o++) begin : g_state_term16
    assign state_term16[o] = ^(state_in & STATE16[o]);
  end

  for (genvar o = 0; o < 8; o++) begin : g_state_term8
    assign state_term8[o] = ^(state_in & STATE8[o]);
  end

  always_comb begin
    case (stage2.profile)
      PROFILE_CRC32: crc_next = state_term32 ^ data_term;
      PROFILE_CRC16: crc_next = {16'd0, state_term16} ^ data_term;
      default: crc_next = {24'd0, state_term8} ^ data_term;
    endcase
  end

  always_ff @(posedge pipe_clk) begin
    if (stage2.valid && stage2.covered) begin
      crc_state <= crc_next;
    end else if (stage2.valid && stage2.first) begin
      crc_state <= state_in;
    end
  end

  // Mark the bytes of this beat that take a CRC byte, most significant byte first
  always_comb begin
    logic [6:0] offset;
    logic [2:0] width;
    case (stage2.profile)
      PROFILE_CRC32: width = 3'd4;
      PROFILE_CRC16: width = 3'd2;
      default: width = 3'd1;
    endcase
    for (int i = 0; i < 8; i++) begin
      offset = {1'b0, stage2.beat, 3'(i)} - {1'b0, stage2.crc_offset};
      crc_select_valid[i] = stage2.profile != PROFILE_NONE && !stage2.header && offset < 7'(width);
      crc_select[i] = 2'(width - 3'd1 - offset[2:0]);
    end
  end

  always_ff @(posedge pipe_clk) begin
    data3 <= data2;
    crc_valid3 <= crc_select_valid;
    crc_select3 <= crc_select;
  end

  // Patch the CRC into the beats that hold it, which reach this stage with the final value
  always_comb begin
    case (stage3.profile)
      PROFILE_CRC32: crc_value = ~crc_state;
      PROFILE_CRC16: crc_value = {16'd0, crc_state[15:0]};
      default: crc_value = {24'd0, ~crc_state[7:0]};
    endcase
    for (int i = 0; i < 8; i++) begin
      patched[8*i +: 8] = crc_valid3[i] ? crc_value[8*crc_select3[i] +: 8] : data3[8*i +: 8];
    end
  end

  // Write the egress buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egb_a_men <= 1'b0;
      egb_a_wen <= 1'b0;
      egb_a_addr <= '0;
    end else begin
      egb_a_men <= stage3.valid;
      egb_a_wen <= stage3.valid;
      if (stage3.valid) begin
        egb_a_addr <= stage3.addr[7:0];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    egb_a_din <= patched;
  end

  // Commit the frame with its header, the last word written. The egress unit reads the
  // header no earlier than the cycle after the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ptr <= '0;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= stage3.valid & stage3.header;
      if (stage3.valid && stage3.header) begin
        commit_ptr <= stage3.addr + 9'(stage3.beats_m1) + 9'd2;
      end
    end
  end

  assign e2e_idle = packer_idle && queue_count == '0 && done_count == '0 && phase == PHASE_IDLE &&
                    !stage1.valid && !stage2.valid && !stage3.valid && !egb_a_men;

endmodule
