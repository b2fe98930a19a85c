// Timing wheel scheduler

module rbs_scheduler
  import rbs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        hold,
  input  logic        clear_start,
  input  logic        tick,
  input  logic        evq_valid,
  input  logic [8:0]  evq_frame,
  output logic        evq_pop,
  output logic        job_valid,
  output frame_job_t  job,
  input  logic        job_ready,
  output logic        desc_men,
  output logic        desc_wen,
  output logic        desc_ren,
  output logic [8:0]  desc_addr,
  output logic [63:0] desc_din,
  output logic [63:0] desc_bm,
  input  logic [63:0] desc_rdata,
  output logic        head_men,
  output logic        head_wen,
  output logic        head_ren,
  output logic [8:0]  head_addr,
  output logic [15:0] head_din,
  output logic [15:0] head_bm,
  input  logic [15:0] head_rdata,
  output logic        link_men,
  output logic        link_wen,
  output logic        link_ren,
  output logic [8:0]  link_addr,
  output logic [15:0] link_din,
  output logic [15:0] link_bm,
  input  logic [15:0] link_rdata,
  input  logic        cfg_desc_req,
  input  logic        cfg_desc_write,
  input  logic [8:0]  cfg_desc_frame,
  input  logic [63:0] cfg_desc_wdata,
  output logic        cfg_desc_ack,
  output logic [63:0] cfg_desc_rdata,
  input  logic        cfg_wheel_req,
  input  logic        cfg_wheel_write,
  input  logic        cfg_wheel_links,
  input  logic [8:0]  cfg_wheel_addr,
  input  logic [15:0] cfg_wheel_wdata,
  output logic        cfg_wheel_ack,
  output logic [15:0] cfg_wheel_rdata,
  input  logic        cfg_insert_req,
  input  logic [8:0]  cfg_insert_frame,
  input  logic [8:0]  cfg_insert_slot,
  output logic        cfg_insert_ack,
  output logic        cfg_insert_err,
  output logic        busy,
  output logic        active,
  output logic [8:0]  current_slot,
  output logic        ev_overrun,
  output logic        ev_walk_limit,
  output logic        idle
);

  localparam int unsigned JOB_DEPTH = 4;
  localparam logic [9:0] WALK_LIMIT = 10'd512;

  // Operations are issued in even cycles only. Each one reads the descriptor and link in
  // its issue cycle (c0), sees the data in c2, writes the descriptor back and reads the
  // target head in c3, writes the head in c4 and writes its link in c5. The next operation
  // is issued in c2, so every memory is used at most once a cycle and every head
  // read-modify-write completes before the next one starts.
  logic odd;

  // Tick
  logic       tick_sync;
  logic       tick_last;
  logic       tick_rise;
  logic       tick_accept;
  logic [2:0] pending;

  // Walk
  logic        walking;
  logic        cursor_wait;
  logic        cursor_wait_now;
  logic        cursor_known;
  logic [15:0] cursor;
  logic [15:0] cursor_now;
  logic [9:0]  walk_count;
  logic        walk_check;
  logic        walk_end;
  logic        walk_limit;
  logic        turn_event;

  // Wheel clear
  logic       clearing;
  logic       clear_write;
  logic [8:0] clear_addr;

  // Choice in odd cycles
  logic cfg_taken;
  logic cfg_ack_last;
  logic pipe_empty;
  logic desc_conflict;
  logic job_room;
  logic wheel_ready;
  logic event_ready;
  logic start_ready;
  logic choose_enable;
  logic choose_cfg_wheel;
  logic choose_cfg_desc;
  logic choose_insert;
  logic choose_start;
  logic choose_wheel;
  logic choose_event;

  // Picks, valid in the following even cycle
  logic       pick_cfg_wheel;
  logic       pick_cfg_desc;
  logic       pick_insert;
  logic       pick_start;
  logic       pick_wheel;
  logic       pick_event;
  logic [8:0] pick_frame;
  logic [8:0] pick_slot;

  // Issue
  logic       issue_wheel;
  logic       issue_desc_read;
  logic       issue_any;
  logic [8:0] issue_frame;

  // Stage A, c1 and c2
  logic       a_wheel;
  logic       a_event;
  logic       a_insert;
  logic       a_start;
  logic       a_cfg_desc;
  logic       a_cfg_wheel;
  logic [8:0] a_frame;
  logic [8:0] a_slot;

  // Data of c2
  descriptor_t desc_read;
  logic        forward;
  logic [7:0]  counter_now;
  logic        listed_now;
  logic        keep;
  logic        dispatch;
  logic        relink;
  logic [8:0]  target;

  // Stage B, c3 and c4
  logic        b_desc;
  logic        b_push;
  logic        b_head;
  logic        b_link;
  logic        b_start;
  logic [8:0]  b_frame;
  logic [8:0]  b_slot;
  logic [15:0] b_head_value;
  logic [7:0]  b_counter;
  logic        b_listed;
  frame_job_t  b_job;

  // Stage C, c5 and c6
  logic       c_link;
  logic       c_start;
  logic [8:0] c_frame;

  // Job queue
  frame_job_t [JOB_DEPTH-1:0] job_entries;
  logic [1:0]                 job_write_pointer;
  logic [1:0]                 job_read_pointer;
  logic [2:0]                 job_count;
  logic                       job_push;
  logic                       job_pop;

  // Toggle the phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= ~odd;
    end
  end

  // Synchronize the tick
  rbs_sync #(
    .WIDTH(1)
  ) u_tick_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tick),
    .q(tick_sync)
  );

  assign tick_rise = tick_sync & ~tick_last;
  assign tick_accept = tick_rise & run & ((pending != 3'd7) | choose_start);

  // Count pending ticks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_last <= 1'b0;
      pending <= '0;
      ev_overrun <= 1'b0;
    end else begin
      tick_last <= tick_sync;
      ev_overrun <= tick_rise & run & (pending == 3'd7) & ~choose_start;
      if (clear_start | ~run) begin
        pending <= '0;
      end else if (tick_accept & ~choose_start) begin
        pending <= pending + 3'd1;
      end else if (choose_start & ~tick_accept) begin
        pending <= pending - 3'd1;
      end
    end
  end

  // Follow the walk cursor
  assign cursor_wait_now = cursor_wait & ~(odd & c_start);
  assign cursor_known = ~(odd & a_wheel);
  always_comb begin
    if (!odd && a_wheel) begin
      cursor_now = link_rdata;
    end else if (odd && c_start) begin
      cursor_now = head_rdata;
    end else begin
      cursor_now = cursor;
    end
  end

  assign walk_check = walking & ~cursor_wait_now & cursor_known;
  assign walk_end = walk_check & (~cursor_now[15] | (walk_count == WALK_LIMIT));
  assign walk_limit = walk_check & cursor_now[15] & (walk_count == WALK_LIMIT);

  // Choose the next operation
  assign pipe_empty = ~(a_wheel | a_event | a_insert | a_start | a_cfg_desc | a_cfg_wheel)
                    & ~(b_desc | b_head | b_start) & ~(c_link | c_start);
  assign desc_conflict = (a_wheel | a_event | a_insert) & (a_frame == cfg_desc_frame);
  assign job_room = ({1'b0, job_count} + {3'b000, a_wheel | a_event} + {3'b000, b_push}) < 4'(JOB_DEPTH);
  assign wheel_ready = walking & ~cursor_wait_now & (walk_count != WALK_LIMIT) & (a_wheel | cursor_now[15]);
  assign event_ready = run & evq_valid;
  assign start_ready = run & ~walking & (pending != 3'd0);
  assign choose_enable = odd & ~clearing & ~hold;

  always_comb begin
    choose_cfg_wheel = 1'b0;
    choose_cfg_desc = 1'b0;
    choose_insert = 1'b0;
    choose_start = 1'b0;
    choose_wheel = 1'b0;
    choose_event = 1'b0;
    if (choose_enable) begin
      if (cfg_wheel_req && !cfg_taken) begin
        choose_cfg_wheel = pipe_empty;
      end else if (cfg_desc_req && !cfg_taken) begin
        choose_cfg_desc = ~desc_conflict;
      end else if (cfg_insert_req && !cfg_taken) begin
        choose_insert = 1'b1;
      end else if (start_ready) begin
        choose_start = 1'b1;
      end else if (job_room && wheel_ready && !(event_ready && turn_event)) begin
        choose_wheel = 1'b1;
      end else if (job_room && event_ready) begin
        choose_event = 1'b1;
      end
    end
  end

  // Drain the event queue while stopped
  assign evq_pop = choose_event | (~run & evq_valid);

  // Register the pick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_cfg_wheel <= 1'b0;
      pick_cfg_desc <= 1'b0;
      pick_insert <= 1'b0;
      pick_start <= 1'b0;
      pick_wheel <= 1'b0;
      pick_event <= 1'b0;
      pick_frame <= '0;
      pick_slot <= '0;
    end else begin
      pick_cfg_wheel <= choose_cfg_wheel;
      pick_cfg_desc <= choose_cfg_desc;
      pick_insert <= choose_insert;
      pick_start <= choose_start;
      pick_wheel <= choose_wheel;
      pick_event <= choose_event;
      if (choose_event) begin
        pick_frame <= evq_frame;
      end else if (choose_insert) begin
        pick_frame <= cfg_insert_frame;
      end else if (choose_cfg_desc) begin
        pick_frame <= cfg_desc_frame;
      end
      if (choose_insert) begin
        pick_slot <= cfg_insert_slot;
      end
    end
  end

  // Hold a configuration request from its pick until the cycle after its answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_taken <= 1'b0;
      cfg_ack_last <= 1'b0;
    end else begin
      cfg_ack_last <= cfg_desc_ack | cfg_wheel_ack | cfg_insert_ack;
      if (choose_cfg_wheel | choose_cfg_desc | choose_insert) begin
        cfg_taken <= 1'b1;
      end else if (cfg_ack_last) begin
        cfg_taken <= 1'b0;
      end
    end
  end

  // Issue in the even cycle. A wheel frame takes its index straight from the link read
  // data, which keeps a walk at two cycles a frame.
  assign issue_wheel = pick_wheel & cursor_now[15];
  assign issue_desc_read = issue_wheel | pick_event | pick_insert;
  assign issue_any = issue_desc_read | pick_start | pick_cfg_desc | pick_cfg_wheel;
  assign issue_frame = pick_wheel ? cursor_now[8:0] : pick_frame;

  // Walk state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      cursor_wait <= 1'b0;
      cursor <= '0;
      walk_count <= '0;
      current_slot <= '0;
      turn_event <= 1'b0;
      ev_walk_limit <= 1'b0;
    end else if (clear_start) begin
      walking <= 1'b0;
      cursor_wait <= 1'b0;
      cursor <= '0;
      walk_count <= '0;
      current_slot <= '0;
      turn_event <= 1'b0;
      ev_walk_limit <= 1'b0;
    end else begin
      cursor <= cursor_now;
      ev_walk_limit <= walk_limit;
      if (pick_start) begin
        walking <= 1'b1;
        cursor_wait <= 1'b1;
        walk_count <= '0;
        current_slot <= current_slot + 9'd1;
      end else begin
        if (walk_end) begin
          walking <= 1'b0;
        end
        if (odd && c_start) begin
          cursor_wait <= 1'b0;
        end
        if (issue_wheel) begin
          walk_count <= walk_count + 10'd1;
        end
      end
      if (issue_wheel) begin
        turn_event <= 1'b1;
      end else if (pick_event) begin
        turn_event <= 1'b0;
      end
    end
  end

  // Load stage A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_wheel <= 1'b0;
      a_event <= 1'b0;
      a_insert <= 1'b0;
      a_start <= 1'b0;
      a_cfg_desc <= 1'b0;
      a_cfg_wheel <= 1'b0;
      a_frame <= '0;
      a_slot <= '0;
    end else if (!odd) begin
      a_wheel <= issue_wheel;
      a_event <= pick_event;
      a_insert <= pick_insert;
      a_start <= pick_start;
      a_cfg_desc <= pick_cfg_desc;
      a_cfg_wheel <= pick_cfg_wheel;
      if (issue_any) begin
        a_frame <= issue_frame;
        a_slot <= pick_slot;
      end
    end
  end

  // Forward the scheduler bits of the previous operation when it is still writing back the
  // same descriptor, so that two services in a row count up by one each.
  assign desc_read = descriptor_t'(desc_rdata);
  assign forward = b_desc & (b_frame == a_frame);
  assign counter_now = forward ? b_counter : desc_read.counter;
  assign listed_now = forward ? b_listed : desc_read.listed;

  // Decide the frame
  assign keep = desc_read.enable & (desc_read.period != 9'd0);
  assign dispatch = (a_wheel & keep) | (a_event & desc_read.enable);
  assign relink = (a_wheel & keep) | (a_insert & ~listed_now);
  always_comb begin
    if (a_insert) begin
      target = a_slot;
    end else if (a_start) begin
      target = current_slot;
    end else begin
      target = current_slot + desc_read.period;
    end
  end

  // Load stage B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_desc <= 1'b0;
      b_push <= 1'b0;
      b_head <= 1'b0;
      b_link <= 1'b0;
      b_start <= 1'b0;
      b_frame <= '0;
      b_slot <= '0;
      b_head_value <= '0;
      b_counter <= '0;
      b_listed <= 1'b0;
      b_job <= '0;
    end else if (!odd) begin
      b_desc <= a_wheel | a_event | a_insert;
      b_push <= dispatch;
      b_head <= relink | a_start;
      b_link <= relink;
      b_start <= a_start;
      if (a_wheel | a_event | a_insert | a_start) begin
        b_frame <= a_frame;
        b_slot <= target;
        b_head_value <= a_start ? 16'h0000 : {1'b1, 6'd0, a_frame};
        b_counter <= dispatch ? counter_now + 8'd1 : counter_now;
        b_listed <= a_wheel ? keep : (listed_now | a_insert);
        b_job.frame <= a_frame;
        b_job.layout_base <= desc_read.layout_base;
        b_job.count <= desc_read.count;
        b_job.length <= desc_read.length;
        b_job.channel <= desc_read.channel;
        b_job.profile <= desc_read.profile;
        b_job.counter_offset <= desc_read.counter_offset;
        b_job.crc_offset <= desc_read.crc_offset;
        b_job.counter <= counter_now;
      end
    end
  end

  // Load stage C
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_link <= 1'b0;
      c_start <= 1'b0;
      c_frame <= '0;
    end else if (!odd) begin
      c_link <= b_link;
      c_start <= b_start;
      if (b_link) begin
        c_frame <= b_frame;
      end
    end
  end

  // Answer configuration requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_desc_ack <= 1'b0;
      cfg_wheel_ack <= 1'b0;
      cfg_insert_ack <= 1'b0;
      cfg_insert_err <= 1'b0;
    end else begin
      cfg_desc_ack <= odd & a_cfg_desc;
      cfg_wheel_ack <= odd & a_cfg_wheel;
      cfg_insert_ack <= ~odd & a_insert;
      cfg_insert_err <= ~odd & a_insert & listed_now;
    end
  end

  assign cfg_desc_rdata = desc_rdata;
  assign cfg_wheel_rdata = cfg_wheel_links ? link_rdata : head_rdata;

  // Run the wheel clear once the pipeline is empty
  assign clear_write = clearing & pipe_empty & ~(pick_cfg_wheel | pick_cfg_desc | pick_insert | pick_start | pick_wheel | pick_event);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clear_write) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'd511) begin
        clearing <= 1'b0;
      end
    end
  end

  // Descriptor port: reads in even cycles, write-back in odd cycles
  always_comb begin
    desc_men = 1'b0;
    desc_wen = 1'b0;
    desc_ren = 1'b0;
    desc_addr = issue_frame;
    desc_din = cfg_desc_wdata;
    desc_bm = ~DESC_SCHED_MASK;
    if (clear_write) begin
      desc_men = 1'b1;
      desc_wen = 1'b1;
      desc_addr = clear_addr;
      desc_din = '0;
      desc_bm = DESC_SCHED_MASK;
    end else if (odd) begin
      desc_men = b_desc;
      desc_wen = 1'b1;
      desc_addr = b_frame;
      desc_din = {b_counter, b_listed, 55'd0};
      desc_bm = DESC_SCHED_MASK;
    end else begin
      desc_men = issue_desc_read | pick_cfg_desc;
      desc_wen = pick_cfg_desc & cfg_desc_write;
      desc_ren = issue_desc_read | (pick_cfg_desc & ~cfg_desc_write);
    end
  end

  // Head port: read in c3, write in c4
  always_comb begin
    head_men = 1'b0;
    head_wen = 1'b0;
    head_ren = 1'b0;
    head_addr = b_slot;
    head_din = b_head_value;
    head_bm = 16'hFFFF;
    if (clear_write) begin
      head_men = 1'b1;
      head_wen = 1'b1;
      head_addr = clear_addr;
      head_din = '0;
    end else if (pick_cfg_wheel) begin
      head_men = ~cfg_wheel_links;
      head_wen = cfg_wheel_write;
      head_ren = ~cfg_wheel_write;
      head_addr = cfg_wheel_addr;
      head_din = cfg_wheel_wdata;
    end else begin
      head_men = b_head;
      head_wen = ~odd;
      head_ren = odd;
    end
  end

  // Link port: read at issue, write in c5 with the old head of the target slot
  always_comb begin
    link_men = 1'b0;
    link_wen = 1'b0;
    link_ren = 1'b0;
    link_addr = cursor_now[8:0];
    link_din = head_rdata;
    link_bm = 16'hFFFF;
    if (odd) begin
      link_men = c_link;
      link_wen = 1'b1;
      link_addr = c_frame;
    end else if (pick_cfg_wheel) begin
      link_men = cfg_wheel_links;
      link_wen = cfg_wheel_write;
      link_ren = ~cfg_wheel_write;
      link_addr = cfg_wheel_addr;
      link_din = cfg_wheel_wdata;
    end else begin
      link_men = issue_wheel;
      link_ren = 1'b1;
    end
  end

  // Queue jobs for the packer
  assign job_push = odd & b_push;
  assign job_pop = job_valid & job_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_entries <= '0;
      job_write_pointer <= '0;
    end else if (job_push) begin
      job_entries[job_write_pointer] <= b_job;
      job_write_pointer <= job_write_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_read_pointer <= '0;
      job_count <= '0;
    end else begin
      if (job_pop) begin
        job_read_pointer <= job_read_pointer + 2'd1;
      end
      if (job_push & ~job_pop) begin
        job_count <= job_count + 3'd1;
      end else if (job_pop & ~job_push) begin
        job_count <= job_count - 3'd1;
      end
    end
  end

  assign job_valid = (job_count != 3'd0);
  assign job = job_entries[job_read_pointer];

  // Report state
  assign busy = clearing;
  assign active = walking | job_valid | pick_wheel | pick_event | pick_start | a_wheel | a_event | b_push;
  assign idle = ~(walking & ~hold) & ~job_valid & pipe_empty & ~clearing
              & ~(pick_cfg_wheel | pick_cfg_desc | pick_insert | pick_start | pick_wheel | pick_event);

endmodule
