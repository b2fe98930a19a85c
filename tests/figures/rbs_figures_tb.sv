// Timing figures probe

`timescale 1ns / 1ps

module rbs_figures_tb;

  import rbs_pkg::*;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_EVENTS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDR_INSERT = 16'h0014;
  localparam logic [15:0] ADDR_UNMAPPED = 16'h7000;

  // Frames and entries of the directed cases
  localparam int WIDE = 1;
  localparam int REPEAT = 2;
  localparam int TIMED = 3;
  localparam int LOOP = 5;
  localparam int ONCHANGE = 8;
  localparam int WIDE_BASE = 100;
  localparam int REPEAT_BASE = 120;
  localparam int TIMED_BASE = 200;
  localparam int RESTAMP = 30;
  localparam int RUNS = 10;
  localparam int RUNS_BASE = 700;
  localparam int SPARE = 20;
  localparam int SPARE_SIGNAL = 70;
  localparam int SPARE_ENTRY = 600;
  localparam int WALK_FIRST = 60;
  localparam int WALK_FRAMES = 40;
  localparam int WALK_BASE = 1100;
  localparam int WALK_SIGNAL = 120;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        tick = 1'b0;
  logic        s_upd_tvalid = 1'b0;
  logic        s_upd_tready;
  logic [63:0] s_upd_tdata = '0;
  logic        m_egr_tvalid;
  logic        m_egr_tready = 1'b1;
  logic [63:0] m_egr_tdata;
  logic [7:0]  m_egr_tkeep;
  logic        m_egr_tlast;
  logic [3:0]  m_egr_tdest;
  logic        s_cfg_awvalid = 1'b0;
  logic        s_cfg_awready;
  logic [15:0] s_cfg_awaddr = '0;
  logic        s_cfg_wvalid = 1'b0;
  logic        s_cfg_wready;
  logic [31:0] s_cfg_wdata = '0;
  logic [3:0]  s_cfg_wstrb = '0;
  logic        s_cfg_bvalid;
  logic        s_cfg_bready = 1'b1;
  logic [1:0]  s_cfg_bresp;
  logic        s_cfg_arvalid = 1'b0;
  logic        s_cfg_arready;
  logic [15:0] s_cfg_araddr = '0;
  logic        s_cfg_rvalid;
  logic        s_cfg_rready = 1'b1;
  logic [31:0] s_cfg_rdata;
  logic [1:0]  s_cfg_rresp;
  logic        irq;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        trst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  rbs_top dut (.*);

  // Clocks from one process, clk_cfg rising with every second clk_core edge
  real period_ns;
  real high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  always #20 tck = ~tck;

  // Edge count: read at a clk_core edge, it gives the number of that edge
  longint cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // Results
  int checks;
  int failures;

  function automatic void note(string message);
    $display("figures: %s", message);
  endfunction

  function automatic void verdict(string name, string measured, string stated, bit pass);
    checks++;
    if (!pass) failures++;
    $display("FIGURE %s: measured %s, stated %s: %s", name, measured, stated, pass ? "PASS" : "FAIL");
  endfunction

  function automatic void fault(string message);
    failures++;
    $display("figures: FAIL at %0.3f ns (edge %0d): %s", $realtime, cycle, message);
  endfunction

  // Memory accesses as the macros take them

  typedef struct {
    longint at;
    int     entry;
  } access_t;

  typedef struct {
    longint at;
    int     entry;
    bit     config_access;
    bit     partial;
  } value_write_t;

  typedef struct {
    int     entry;
    longint first_read;
    longint reads[$];
  } packed_frame_t;

  access_t       layout_reads[$];
  longint        layout_config_edges[$];
  access_t       layout_config_writes[$];
  access_t       value_reads[$];
  value_write_t  value_writes[$];
  access_t       desc_reads[$];
  access_t       desc_commits[$];
  access_t       desc_writebacks[$];
  access_t       wheel_config_writes[$];
  packed_frame_t packed_frames[$];
  packed_frame_t open_frame;
  bit            frame_open = 0;
  longint        ready_low_edges[$];
  longint        update_accepts[$];

  always @(posedge clk_core) begin
    if (!dut.core_mem_block) begin
      for (int b = 0; b < 4; b++) begin
        if (dut.lay_men[b]) begin
          if (dut.u_packer.cfg_stage[0]) begin
            layout_config_edges.push_back(cycle);
            if (dut.lay_wen) layout_config_writes.push_back('{at: cycle, entry: 512 * b + int'(dut.lay_addr)});
          end else if (dut.lay_ren) begin
            layout_reads.push_back('{at: cycle, entry: 512 * b + int'(dut.lay_addr)});
          end
        end
        if (dut.sig_b_men[b] && dut.sig_b_ren) value_reads.push_back('{at: cycle, entry: 512 * b + int'(dut.sig_b_addr)});
        if (dut.sig_a_men[b] && dut.sig_a_wen)
          value_writes.push_back('{at: cycle, entry: 512 * b + int'(dut.sig_a_addr), config_access: dut.u_ingress.port_config,
                                   partial: dut.sig_a_bm != 32'hFFFF_FFFF});
      end
      if (dut.desc_men && dut.desc_ren) desc_reads.push_back('{at: cycle, entry: int'(dut.desc_addr)});
      if (dut.desc_men && dut.desc_wen && dut.desc_bm == ~DESC_SCHED_MASK) desc_commits.push_back('{at: cycle, entry: int'(dut.desc_addr)});
      if (dut.desc_men && dut.desc_wen && dut.desc_bm == DESC_SCHED_MASK) desc_writebacks.push_back('{at: cycle, entry: int'(dut.desc_addr)});
      if (dut.u_scheduler.pick_cfg_wheel && dut.cfg_wheel_write && (dut.head_men || dut.link_men))
        wheel_config_writes.push_back('{at: cycle, entry: int'(dut.cfg_wheel_addr)});
    end
    if (rst_core_n && !s_upd_tready && s_upd_tvalid) ready_low_edges.push_back(cycle);
    if (rst_core_n && s_upd_tready && s_upd_tvalid) update_accepts.push_back(cycle);
  end

  // Follow the packer's placement reads frame by frame; an issue in the cycle before edge e reads at e + 1
  always @(posedge clk_core) begin
    if (dut.core_rst_n && dut.u_packer.issue && !dut.u_packer.cur_clear_only) begin
      if (dut.u_packer.issue_first) begin
        if (frame_open) packed_frames.push_back(open_frame);
        open_frame.entry = int'(dut.u_packer.cur_address);
        open_frame.first_read = cycle + 1;
        open_frame.reads = {};
        frame_open = 1;
      end
      open_frame.reads.push_back(cycle + 1);
      if (dut.u_packer.issue_last) begin
        packed_frames.push_back(open_frame);
        frame_open = 0;
      end
    end
  end

  // Rising edges of outputs: an output that a monitor first sees high at edge e rose at edge e - 1
  longint irq_rise = -1;
  longint irq_fall = -1;
  longint bvalid_rise = -1;
  longint rvalid_rise = -1;
  longint tvalid_rise = -1;
  logic   irq_seen = 1'b0;
  logic   bvalid_seen = 1'b0;
  logic   rvalid_seen = 1'b0;
  logic   tvalid_seen = 1'b0;
  longint rst_core_first_high = -1;
  logic   rst_core_seen = 1'b0;

  always @(posedge clk_core) begin
    if (irq && !irq_seen) irq_rise = cycle - 1;
    if (!irq && irq_seen) irq_fall = cycle - 1;
    if (s_cfg_bvalid && !bvalid_seen) bvalid_rise = cycle - 1;
    if (s_cfg_rvalid && !rvalid_seen) rvalid_rise = cycle - 1;
    if (m_egr_tvalid && !tvalid_seen) tvalid_rise = cycle - 1;
    if (rst_core_n && !rst_core_seen) rst_core_first_high = cycle;
    irq_seen <= irq;
    bvalid_seen <= s_cfg_bvalid;
    rvalid_seen <= s_cfg_rvalid;
    tvalid_seen <= m_egr_tvalid;
    rst_core_seen <= rst_core_n;
  end

  // Edges at which SENT counts a frame, with the same convention as the outputs above
  longint      sent_edges[$];
  logic [31:0] sent_seen = '0;

  always @(posedge clk_core) begin
    if (dut.u_bridge.sent == sent_seen + 32'd1) sent_edges.push_back(cycle - 1);
    sent_seen <= dut.u_bridge.sent;
  end

  // Ready low at an edge, whether or not a beat is offered
  longint ready_low_any[$];

  always @(posedge clk_core) begin
    if (rst_core_n && !s_upd_tready) ready_low_any.push_back(cycle);
  end

  // Placement reads that a partial write holds back: the first colliding edge e stops the issue that reads at e + 1
  longint hold_reads[$];
  logic   collision_seen = 1'b0;

  always @(posedge clk_core) begin
    if (dut.core_rst_n && dut.u_ingress.collision && !collision_seen) hold_reads.push_back(cycle + 1);
    collision_seen <= dut.core_rst_n && dut.u_ingress.collision;
  end

  // Frames on the egress stream, with the edge at which the header beat was first presented
  typedef struct {
    int          frame;
    int          channel;
    longint      presented;
    logic [63:0] payload[$];
  } egress_frame_t;

  egress_frame_t egress_frames[$];
  egress_frame_t rx;
  bit            rx_header = 1;
  longint        beat_presented = -1;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      rx_header <= 1;
    end else if (m_egr_tvalid && m_egr_tready) begin
      if (rx_header) begin
        rx.frame = int'(m_egr_tdata[8:0]);
        rx.channel = int'(m_egr_tdata[27:24]);
        rx.presented = beat_presented;
        rx.payload = {};
        rx_header = 0;
      end else begin
        rx.payload.push_back(m_egr_tdata);
        if (m_egr_tlast) begin
          egress_frames.push_back(rx);
          rx_header = 1;
        end
      end
    end
  end

  // A beat is presented at the edge after which it shows: the edge of the previous handshake or of tvalid's rise
  always @(posedge clk_core) begin
    if ((m_egr_tvalid && m_egr_tready) || !m_egr_tvalid) beat_presented <= cycle;
  end

  // Sample STATUS as a read at this edge would, with bits 4 and 5 formed as in the STATUS copies
  function automatic logic [31:0] status_now();
    logic work;
    work = (dut.u_scheduler.pending != 3'd0) | dut.evq_valid | (dut.u_ingress.update_valid & dut.u_ingress.update_trigger)
         | (dut.u_ingress.port_valid & dut.u_ingress.port_push);
    return {7'd0, dut.u_bridge.current_slot, 10'd0, ~dut.datapath_idle, work, dut.u_bridge.mbist_hold, dut.u_bridge.active,
            dut.u_bridge.busy, dut.u_bridge.run};
  endfunction

  logic [31:0] status_history[longint];
  longint      clear_end = -1;
  logic        busy_seen = 1'b0;

  always @(posedge clk_core) begin
    status_history[cycle] = status_now();
    if (busy_seen && !dut.u_bridge.busy) clear_end = cycle - 1;
    busy_seen = dut.u_bridge.busy;
  end

  // Record each walk with its slot change, its tick and its descriptor reads
  typedef struct {
    longint tick;
    longint change;
    longint first_read;
    longint last_read;
    int     frames;
  } walk_t;

  walk_t      walks[$];
  longint     counted_ticks[$];
  bit         scheduler_config_pick[longint];
  logic [8:0] slot_seen = '0;

  always @(posedge clk_core) begin
    if (!dut.core_rst_n) begin
      counted_ticks = {};
      slot_seen = dut.u_bridge.current_slot;
    end else begin
      if (dut.u_scheduler.tick_accept) counted_ticks.push_back(cycle - 2);
      if (!dut.u_scheduler.run) counted_ticks = {};
      if (dut.u_scheduler.pick_cfg_desc || dut.u_scheduler.pick_cfg_wheel || dut.u_scheduler.pick_insert)
        scheduler_config_pick[cycle - 1] = 1;
      if (dut.u_scheduler.issue_wheel && walks.size() > 0) begin
        if (walks[$].frames == 0) walks[$].first_read = cycle;
        walks[$].last_read = cycle;
        walks[$].frames++;
      end
      if (dut.u_bridge.current_slot != slot_seen) begin
        walks.push_back('{tick: counted_ticks.size() ? counted_ticks.pop_front() : -1, change: cycle - 1,
                          first_read: -1, last_read: -1, frames: 0});
        slot_seen = dut.u_bridge.current_slot;
      end
    end
  end

  // Follow each trigger from its accept edge to the descriptor read, in queue order
  longint open_triggers[$];

  always @(posedge clk_core) begin
    if (!dut.core_rst_n || !dut.u_bridge.run) begin
      open_triggers = {};
    end else begin
      if (dut.u_scheduler.pick_event) begin
        if (open_triggers.size() == 0) begin
          fault("scheduler took a trigger that no beat carried");
        end else begin
          longint accepted;
          accepted = open_triggers.pop_front();
          tally("trigger_to_descriptor_read_every_frame", int'(cycle - accepted), cycle >= first_choice_edge(accepted + 4),
                $sformatf("accepted %0d, descriptor read %0d, origin %0d", accepted, cycle, scheduler_origin));
        end
      end
      if (s_upd_tvalid && s_upd_tready && s_upd_tdata[63]) open_triggers.push_back(cycle);
    end
  end

  // Follow each job from the descriptor read to the packer's first read
  typedef struct {
    int     frame;
    longint read;
  } job_t;

  job_t jobs_in_flight[$];
  int   scheduler_read_frame[longint];

  always @(posedge clk_core) begin
    if (!dut.core_rst_n) begin
      jobs_in_flight = {};
    end else begin
      if (dut.u_packer.issue_first) begin
        if (jobs_in_flight.size() == 0) begin
          fault("packer took a frame that the scheduler did not queue");
        end else begin
          job_t job;
          job = jobs_in_flight.pop_front();
          if (job.frame != int'(dut.u_packer.cur_info.frame)) fault($sformatf("packer took frame %0d, queued %0d", dut.u_packer.cur_info.frame, job.frame));
          tally("descriptor_to_first_read_every_frame", int'(cycle + 1 - job.read), cycle + 1 - job.read >= 7,
                $sformatf("frame %0d, descriptor read %0d, first read %0d", job.frame, job.read, cycle + 1));
        end
      end
      if (dut.u_scheduler.issue_desc_read) scheduler_read_frame[cycle] = int'(dut.u_scheduler.issue_frame);
      if (dut.u_scheduler.job_push) begin
        if (!scheduler_read_frame.exists(cycle - 3) || scheduler_read_frame[cycle - 3] != int'(dut.u_scheduler.b_frame))
          fault($sformatf("job of frame %0d without a descriptor read at edge %0d", dut.u_scheduler.b_frame, cycle - 3));
        jobs_in_flight.push_back('{frame: int'(dut.u_scheduler.b_frame), read: cycle - 3});
      end
    end
  end

  // Configuration accesses, driven half a clk_core cycle after a clk_cfg edge
  longint aw_edge;
  longint w_edge;
  longint ar_edge;

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int response, output longint handshake, input int aw_delay = 0, input int w_delay = 0);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    int step;
    aw_done = 0;
    w_done = 0;
    step = 0;
    @(posedge clk_cfg);
    @(negedge clk_core);
    s_cfg_awaddr = address;
    s_cfg_wdata = data;
    s_cfg_wstrb = strobe;
    while (!(aw_done && w_done)) begin
      s_cfg_awvalid = !aw_done && step >= aw_delay;
      s_cfg_wvalid = !w_done && step >= w_delay;
      aw_now = s_cfg_awvalid && s_cfg_awready;
      w_now = s_cfg_wvalid && s_cfg_wready;
      @(posedge clk_cfg);
      if (aw_now) begin
        aw_done = 1;
        aw_edge = cycle;
      end
      if (w_now) begin
        w_done = 1;
        w_edge = cycle;
      end
      @(negedge clk_core);
      step++;
    end
    s_cfg_awvalid = 1'b0;
    s_cfg_wvalid = 1'b0;
    handshake = (aw_edge > w_edge) ? aw_edge : w_edge;
    do @(posedge clk_cfg); while (!s_cfg_bvalid);
    response = int'(s_cfg_bresp);
    @(negedge clk_core);
  endtask

  typedef struct {
    longint      handshake;
    logic [31:0] data;
  } status_read_t;

  status_read_t status_reads[$];

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] data, output int response,
                          output longint handshake);
    bit ar_now;
    @(posedge clk_cfg);
    @(negedge clk_core);
    s_cfg_araddr = address;
    s_cfg_arvalid = 1'b1;
    do begin
      ar_now = s_cfg_arready;
      @(posedge clk_cfg);
      if (ar_now) ar_edge = cycle;
      @(negedge clk_core);
    end while (!ar_now);
    s_cfg_arvalid = 1'b0;
    handshake = ar_edge;
    do @(posedge clk_cfg); while (!s_cfg_rvalid);
    data = s_cfg_rdata;
    response = int'(s_cfg_rresp);
    if (address == ADDR_STATUS && response == 0) status_reads.push_back('{handshake: handshake, data: data});
    @(negedge clk_core);
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int response;
    longint handshake;
    cfg_write(address, data, strobe, response, handshake);
    if (response != 0) fault($sformatf("write of %h to %h answered %0d", data, address, response));
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    int response;
    longint handshake;
    cfg_read(address, data, response, handshake);
    if (response != 0) fault($sformatf("read of %h answered %0d", address, response));
  endtask

  function automatic logic [63:0] descriptor_word(int period, bit enable, int channel, int length, int base, int count);
    descriptor_t d;
    d = '0;
    d.period = 9'(period);
    d.enable = enable;
    d.channel = 4'(channel);
    d.length = 7'(length);
    d.layout_base = 11'(base);
    d.count = 9'(count);
    return 64'(d);
  endfunction

  function automatic logic [31:0] placement_word(int signal, int position, int width);
    placement_t p;
    p.signal = 11'(signal);
    p.position = 9'(position);
    p.width_m1 = 5'(width - 1);
    p.big_endian = 1'b0;
    return {6'h0, p};
  endfunction

  task automatic write_descriptor(input int frame, input logic [63:0] word, output longint handshake);
    int response;
    cfg_write(16'h1000 + 16'(8 * frame), word[31:0], 4'hF, response, handshake);
    if (response != 0) fault($sformatf("low word of descriptor %0d answered %0d", frame, response));
    cfg_write(16'h1004 + 16'(8 * frame), word[63:32], 4'hF, response, handshake);
    if (response != 0) fault($sformatf("commit of descriptor %0d answered %0d", frame, response));
  endtask

  task automatic set_descriptor(input int frame, input logic [63:0] word);
    longint handshake;
    write_descriptor(frame, word, handshake);
  endtask

  // Ticks, driven at a falling clk_core edge, so the next rising edge is the first to sample them
  task automatic tick_pulse(output longint first_edge);
    @(negedge clk_core);
    tick = 1'b1;
    first_edge = cycle;
    repeat (3) @(negedge clk_core);
    tick = 1'b0;
    repeat (3) @(negedge clk_core);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Align to a falling clk_core edge after which the next rising edge is (or is not) a clk_cfg edge
  task automatic align(input bit cfg_next);
    @(negedge clk_core);
    if (clk_cfg == cfg_next) @(negedge clk_core);
  endtask

  // Core reset released so that its first high edge falls on (or off) a clk_cfg edge
  longint scheduler_origin;

  task automatic release_core_reset(input bit on_cfg_edge);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(6);
    align(on_cfg_edge);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    @(negedge clk_core);
    scheduler_origin = rst_core_first_high;
  endtask

  task automatic core_reset(input bit on_cfg_edge);
    logic [31:0] status;
    release_core_reset(on_cfg_edge);
    core_cycles(620);
    do read_ok(ADDR_STATUS, status); while (status[1]);
  endtask

  task automatic wait_egress(input int frames, input int limit = 4000);
    longint start;
    start = cycle;
    while (egress_frames.size() < frames && cycle - start < limit) core_cycles(1);
    if (egress_frames.size() < frames) fault($sformatf("%0d frames expected, %0d left", frames, egress_frames.size()));
    core_cycles(8);
  endtask

  task automatic wait_quiet();
    logic [31:0] status;
    core_cycles(40);
    do begin
      read_ok(ADDR_STATUS, status);
    end while (status[2]);
    core_cycles(60);
  endtask

  task automatic clear_records();
    layout_reads = {};
    value_reads = {};
    value_writes = {};
    desc_reads = {};
    desc_commits = {};
    desc_writebacks = {};
    egress_frames = {};
    sent_edges = {};
    ready_low_any = {};
  endtask

  // Parity of an edge against the scheduler: its choice cycles begin at edges origin + 3 + 2k
  function automatic bit choice_edge(longint at);
    return ((at - scheduler_origin - 3) % 2) == 0;
  endfunction

  function automatic longint first_choice_edge(longint at);
    return choice_edge(at) ? at : at + 1;
  endfunction

  // Stated figures, in clk_core edges
  function automatic longint stated_scheduler_write(longint handshake);
    return choice_edge(handshake + 5) ? handshake + 7 : handshake + 8;
  endfunction

  function automatic longint stated_first_read(longint first_edge);
    return choice_edge(first_edge + 2) ? first_edge + 17 : first_edge + 18;
  endfunction

  // Tallies of one figure over many runs
  typedef struct {
    int  runs;
    int  bad;
    int  low;
    int  high;
    string detail;
  } tally_t;

  tally_t tallies[string];

  function automatic void tally(string name, int measured, bit pass, string detail = "");
    if (!tallies.exists(name)) tallies[name] = '{runs: 0, bad: 0, low: measured, high: measured, detail: ""};
    tallies[name].runs++;
    if (measured < tallies[name].low) tallies[name].low = measured;
    if (measured > tallies[name].high) tallies[name].high = measured;
    if (!pass) begin
      tallies[name].bad++;
      if (tallies[name].bad <= 3) $display("figures: %s off: %s", name, detail);
    end
  endfunction

  task automatic report_tallies(input string stated[string]);
    foreach (stated[name]) begin
      if (!tallies.exists(name)) begin
        verdict(name, "no run", stated[name], 0);
      end else begin
        verdict(name, $sformatf("%0d to %0d over %0d runs, %0d off", tallies[name].low, tallies[name].high,
                                tallies[name].runs, tallies[name].bad), stated[name], tallies[name].bad == 0);
      end
    end
  endtask

  // Setup of the directed frames
  task automatic setup_memories();
    for (int k = 0; k < 8; k++) begin
      write_ok(16'h2000 + 16'(4 * (10 + k)), 32'hA0 + k);
      write_ok(16'h4000 + 16'(4 * (WIDE_BASE + k)), placement_word(10 + k, 8 * k, 8));
    end
    write_ok(16'h2000 + 16'(4 * RESTAMP), 32'h5A);
    write_ok(16'h2000 + 16'(4 * 40), 32'h11);
    write_ok(16'h2000 + 16'(4 * 41), 32'h22);
    for (int k = 0; k < 3; k++) write_ok(16'h4000 + 16'(4 * (REPEAT_BASE + k)), placement_word(40, 8 * k, 8));
    write_ok(16'h4000 + 16'(4 * (REPEAT_BASE + 3)), placement_word(41, 24, 8));
    for (int k = 0; k < 8; k++) write_ok(16'h4000 + 16'(4 * (TIMED_BASE + k)), placement_word(10 + k, 8 * k, 8));
  endtask

  // Find the first event at or after an edge for an entry
  function automatic longint first_access(ref access_t list[$], input int entry, input longint from);
    foreach (list[i]) if (list[i].entry == entry && list[i].at >= from) return list[i].at;
    return -1;
  endfunction

  function automatic int frame_of(int frame);
    foreach (egress_frames[i]) if (egress_frames[i].frame == frame) return i;
    return -1;
  endfunction

  // Figure 1: configuration write to its effect

  // A write of entry 104 (byte 4 of WIDE) from signal 14 to signal RESTAMP, swept across the frame's reads
  task automatic sweep_layout(input int lead);
    longint first_edge;
    longint handshake;
    longint read_edge;
    longint write_edge;
    int response;
    int index;
    bit took_new;
    for (int offset = 4; offset < 32; offset++) begin
      clear_records();
      align(offset % 2);
      tick_pulse(first_edge);
      while (cycle < first_edge + offset - 3) core_cycles(1);
      cfg_write(16'h4000 + 16'(4 * (WIDE_BASE + 4)), placement_word(RESTAMP, 32, 8), 4'hF, response, handshake,
                lead > 0 ? 0 : -lead, lead > 0 ? lead : 0);
      wait_egress(2);
      read_edge = first_access(layout_reads, WIDE_BASE + 4, first_edge);
      write_edge = first_access(layout_config_writes, WIDE_BASE + 4, handshake);
      index = frame_of(WIDE);
      tally($sformatf("layout_write_edge_lead%0d", lead), int'(write_edge - handshake), write_edge == handshake + 7,
            $sformatf("handshake %0d, write %0d", handshake, write_edge));
      if (index < 0 || read_edge < 0) begin
        fault("layout sweep: frame or read missing");
      end else begin
        took_new = egress_frames[index].payload[0][39:32] == 8'h5A;
        tally("layout_read_old_until_h6_new_from_h8", int'(read_edge - handshake),
              (read_edge - handshake <= 6 && !took_new) || (read_edge - handshake >= 8 && took_new),
              $sformatf("read at H + (%0d) took %s", read_edge - handshake, took_new ? "new" : "old"));
      end
      write_ok(16'h4000 + 16'(4 * (WIDE_BASE + 4)), placement_word(14, 32, 8));
      core_cycles(20);
    end
  endtask

  // A whole-word or partial write of a signal read by one placement (signal 12, byte 2 of WIDE)
  task automatic sweep_signal(input bit partial);
    longint first_edge;
    longint handshake;
    longint read_edge;
    longint write_edge;
    longint stated;
    int response;
    int index;
    bit took_new;
    string name;
    name = partial ? "signal_partial" : "signal_full";
    for (int offset = 6; offset < 36; offset++) begin
      clear_records();
      align(offset % 2);
      tick_pulse(first_edge);
      while (cycle < first_edge + offset - 3) core_cycles(1);
      cfg_write(16'h2000 + 16'(4 * 12), partial ? 32'h0000_00C3 : 32'h0000_003C, partial ? 4'h1 : 4'hF, response, handshake);
      wait_egress(2);
      read_edge = first_access(value_reads, 12, first_edge);
      write_edge = -1;
      foreach (value_writes[i]) if (value_writes[i].entry == 12 && value_writes[i].config_access && write_edge < 0) write_edge = value_writes[i].at;
      if (partial) stated = (read_edge == handshake + 8) ? handshake + 9 : handshake + 8;
      else stated = handshake + 8;
      tally($sformatf("%s_write_edge", name), int'(write_edge - handshake), write_edge == stated,
            $sformatf("handshake %0d, write %0d, read %0d", handshake, write_edge, read_edge));
      index = frame_of(WIDE);
      if (index < 0 || read_edge < 0) begin
        fault($sformatf("%s sweep: frame or read missing", name));
      end else begin
        took_new = egress_frames[index].payload[0][23:16] == (partial ? 8'hC3 : 8'h3C);
        tally($sformatf("%s_read_new_from_write", name), int'(read_edge - handshake),
              (read_edge < stated && !took_new) || (read_edge >= stated && took_new),
              $sformatf("read at H + (%0d) took %s", read_edge - handshake, took_new ? "new" : "old"));
        if (partial && read_edge == handshake + 8) tally("signal_partial_collision_waits_one", int'(write_edge - handshake), write_edge == handshake + 9);
      end
      write_ok(16'h2000 + 16'(4 * 12), 32'hA2);
      core_cycles(20);
    end
  endtask

  // Partial write of signal 40, which REPEAT reads in three placements in a row
  task automatic sweep_repeated_collision();
    longint first_edge;
    longint handshake;
    longint write_edge;
    longint stated;
    int response;
    int collided;
    for (int offset = 6; offset < 36; offset++) begin
      clear_records();
      align(offset % 2);
      tick_pulse(first_edge);
      while (cycle < first_edge + offset - 3) core_cycles(1);
      cfg_write(16'h2000 + 16'(4 * 40), 32'h0000_0055, 4'h1, response, handshake);
      wait_egress(2);
      write_edge = -1;
      foreach (value_writes[i]) if (value_writes[i].entry == 40 && value_writes[i].config_access && write_edge < 0) write_edge = value_writes[i].at;
      stated = handshake + 8;
      collided = 0;
      while (first_access(value_reads, 40, stated) == stated) begin
        stated++;
        collided++;
      end
      tally("signal_partial_waits_while_read", int'(write_edge - handshake), write_edge == stated,
            $sformatf("handshake %0d, write %0d, stated %0d", handshake, write_edge, stated));
      if (collided > 1) tally("signal_partial_waits_more_than_one", collided, 1);
      write_ok(16'h2000 + 16'(4 * 40), 32'h11);
      core_cycles(20);
    end
  endtask

  // A descriptor commit of WIDE that changes its channel from 3 to 5, swept across the scheduler's read
  task automatic sweep_descriptor();
    longint first_edge;
    longint handshake;
    longint read_edge;
    longint write_edge;
    longint stated;
    longint writeback;
    int response;
    int index;
    bit took_new;
    logic [63:0] word;
    for (int offset = -14; offset < 16; offset++) begin
      clear_records();
      word = descriptor_word(1, 1, 5, 8, WIDE_BASE, 8);
      write_ok(16'h1000 + 16'(8 * WIDE), word[31:0]);
      align(offset % 2 != 0);

      // Tick first for a negative offset, commit first for a positive one
      fork
        begin
          core_cycles(offset > 0 ? offset : 0);
          tick_pulse(first_edge);
        end
        begin
          core_cycles(offset < 0 ? -offset : 0);
          cfg_write(16'h1004 + 16'(8 * WIDE), word[63:32], 4'hF, response, handshake);
        end
      join
      wait_egress(2);
      read_edge = first_access(desc_reads, WIDE, first_edge);
      write_edge = first_access(desc_commits, WIDE, handshake);
      stated = stated_scheduler_write(handshake);
      writeback = first_access(desc_writebacks, WIDE, read_edge);
      if (read_edge == stated - 2) begin
        stated = stated + 2;
        tally("descriptor_commit_after_writeback", int'(write_edge - writeback), write_edge == writeback + 1);
      end else begin
        tally("descriptor_commit_edge", int'(write_edge - handshake), write_edge == stated,
              $sformatf("handshake %0d (origin %0d), write %0d", handshake, scheduler_origin, write_edge));
      end
      index = frame_of(WIDE);
      if (index < 0 || read_edge < 0) begin
        fault("descriptor sweep: frame or read missing");
      end else begin
        took_new = egress_frames[index].channel == 5;
        tally("descriptor_read_new_from_write", int'(read_edge - write_edge),
              (read_edge <= write_edge - 2 && !took_new) || (read_edge >= write_edge + 2 && took_new),
              $sformatf("read at W + (%0d) took %s", read_edge - write_edge, took_new ? "new" : "old"));
      end
      set_descriptor(WIDE, descriptor_word(1, 1, 3, 8, WIDE_BASE, 8));
      core_cycles(20);
    end
  endtask

  // Heads and links while stopped
  task automatic wheel_writes();
    longint handshake;
    int response;
    for (int k = 0; k < 6; k++) begin
      wheel_config_writes = {};
      align(k % 2);
      cfg_write((k < 3 ? 16'h6000 : 16'h6800) + 16'(4 * (300 + k)), 32'h0000_0000, 4'hF, response, handshake,
                k % 3 == 1 ? 1 : 0, k % 3 == 2 ? 1 : 0);
      if (response != 0) fault($sformatf("wheel write answered %0d", response));
      tally("wheel_write_edge", wheel_config_writes.size() ? int'(wheel_config_writes[0].at - handshake) : -1,
            wheel_config_writes.size() == 1 && wheel_config_writes[0].at == stated_scheduler_write(handshake),
            $sformatf("handshake %0d, origin %0d", handshake, scheduler_origin));
    end
  endtask

  // Figure 3: tick to the first placement read and to the header beat

  // SENT counts the one frame of a quiet run four edges ahead of its header beat
  task automatic check_sent(input longint first_read, input int count, input int length, input longint header);
    longint stated;
    stated = first_read + (count > 0 ? count : 1) + (length + 7) / 8 + 11;
    if (sent_edges.size() != 1) begin
      fault($sformatf("SENT counted %0d times for one frame", sent_edges.size()));
    end else begin
      tally("sent_count_edge", int'(sent_edges[0] - first_read), sent_edges[0] == stated,
            $sformatf("first read %0d, P %0d, length %0d, SENT %0d", first_read, count, length, sent_edges[0]));
      tally("sent_count_to_header", int'(header - sent_edges[0]), header == sent_edges[0] + 4);
    end
  endtask

  task automatic quiet_latency();
    longint first_edge;
    int counts[6] = '{0, 1, 2, 3, 5, 8};
    int lengths[3] = '{8, 24, 64};
    int index;
    longint first_read;
    longint stated_read;
    longint change;
    longint descriptor_read;
    foreach (counts[c]) begin
      foreach (lengths[l]) begin
        set_descriptor(TIMED, descriptor_word(1, 1, 2, lengths[l], TIMED_BASE, counts[c]));
        for (int parity = 0; parity < 2; parity++) begin
          core_cycles(40);
          clear_records();
          align(parity);
          tick_pulse(first_edge);
          wait_egress(1);
          index = frame_of(TIMED);
          stated_read = stated_first_read(first_edge);
          tally("descriptor_read_before_first_read", int'(first_access(desc_reads, TIMED, first_edge) - stated_read),
                first_access(desc_reads, TIMED, first_edge) == stated_read - 7);
          change = first_slot_change(first_edge);
          descriptor_read = first_access(desc_reads, TIMED, first_edge);
          tally("tick_to_slot_change", int'(change - first_edge), change == stated_read - 13,
                $sformatf("tick %0d, slot change %0d, origin %0d", first_edge, change, scheduler_origin));
          tally("slot_change_to_descriptor_read", int'(descriptor_read - change), descriptor_read == change + 6);
          if (counts[c] > 0) begin
            first_read = first_access(layout_reads, TIMED_BASE, first_edge);
            tally("tick_to_first_read", int'(first_read - first_edge), first_read == stated_read,
                  $sformatf("tick %0d, read %0d, origin %0d", first_edge, first_read, scheduler_origin));
          end
          if (index >= 0) begin
            tally($sformatf("tick_to_header_p%0d_l%0d", counts[c], lengths[l]),
                  int'(egress_frames[index].presented - stated_read),
                  egress_frames[index].presented == stated_read + (counts[c] > 0 ? counts[c] : 1) + (lengths[l] + 7) / 8 + 15,
                  $sformatf("tick %0d, header %0d", first_edge, egress_frames[index].presented));
            check_sent(stated_read, counts[c], lengths[l], egress_frames[index].presented);
          end else begin
            fault("quiet latency: frame missing");
          end
        end
      end
    end
  endtask

  // Figure 2: irq

  task automatic irq_walk_and_overrun(input bit parity);
    longint first_edge;
    longint last_edge;
    longint handshake;
    int response;
    set_descriptor(LOOP, descriptor_word(0, 0, 0, 8, 0, 0));
    write_ok(16'h6800 + 16'(4 * LOOP), 32'h8000 | LOOP);
    write_ok(16'h6000 + 16'(4 * 1), 32'h8000 | LOOP);
    write_ok(16'h6000 + 16'(4 * 2), 32'h8000 | LOOP);
    write_ok(ADDR_EVENTS, 32'h7);

    // Walk limit on slot 1: 512 visits of a frame that is never sent
    write_ok(ADDR_IRQ_ENABLE, 32'h2);
    write_ok(ADDR_CTRL, 32'h1);
    irq_rise = -1;
    tick_pulse(first_edge);
    while (irq_rise < 0 && cycle < first_edge + 3000) core_cycles(1);
    tally("irq_walk_limit_from_tick", int'(irq_rise - first_edge),
          irq_rise == first_cfg_edge(stated_first_read(first_edge) + 1020),
          $sformatf("tick %0d, irq %0d, origin %0d", first_edge, irq_rise, scheduler_origin));
    core_cycles(40);
    write_ok(ADDR_CTRL, 32'h0);
    wait_quiet();
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    write_ok(ADDR_EVENTS, 32'h7);
    write_ok(16'h6000 + 16'(4 * 2), 32'h8000 | LOOP);

    // Tick overrun: the walk of slot 2 takes over 1,000 cycles, and the ninth tick overflows
    write_ok(ADDR_CTRL, 32'h1);
    irq_rise = -1;
    for (int k = 0; k < 9; k++) begin
      if (k == 8) align(parity);
      tick_pulse(last_edge);
    end
    while (irq_rise < 0 && cycle < last_edge + 100) core_cycles(1);
    tally("irq_overrun_from_tick", int'(irq_rise - last_edge), irq_rise == first_cfg_edge(last_edge + 5),
          $sformatf("tick %0d, irq %0d", last_edge, irq_rise));
    core_cycles(2200);

    // irq follows a write of IRQ_ENABLE or EVENTS with the write's response
    for (int k = 0; k < 2; k++) begin
      int response;
      longint handshake;
      irq_fall = -1;
      align(k);
      cfg_write(ADDR_IRQ_ENABLE, 32'h0, 4'hF, response, handshake);
      core_cycles(4);
      tally("irq_after_register_write", int'(irq_fall - handshake), irq_fall == handshake + 8 && bvalid_rise == handshake + 8);
      irq_rise = -1;
      cfg_write(ADDR_IRQ_ENABLE, 32'h1, 4'hF, response, handshake);
      core_cycles(4);
      tally("irq_after_register_write", int'(irq_rise - handshake), irq_rise == handshake + 8 && bvalid_rise == handshake + 8);
    end
    irq_fall = -1;
    cfg_write(ADDR_EVENTS, 32'h7, 4'hF, response, handshake);
    core_cycles(4);
    tally("irq_after_register_write", int'(irq_fall - handshake), irq_fall == handshake + 8 && bvalid_rise == handshake + 8);

    write_ok(ADDR_CTRL, 32'h0);
    wait_quiet();
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    write_ok(ADDR_EVENTS, 32'h7);
  endtask

  // clk_cfg rises with edge e when e has the parity of the handshakes, which are clk_cfg edges
  longint cfg_edge_parity = -1;

  function automatic bit clk_parity(longint at);
    return (at % 2) == cfg_edge_parity;
  endfunction

  function automatic longint first_cfg_edge(longint at);
    return clk_parity(at) ? at : at + 1;
  endfunction

  always @(posedge clk_cfg) if (cfg_edge_parity < 0) cfg_edge_parity = cycle % 2;

  // Access error, bit 2, where the RTL has it
  task automatic irq_access_error();
    int response;
    longint handshake;
    logic [31:0] data;
    struct {
      string name;
      logic [15:0] address;
      logic [3:0] strobe;
      bit read;
    } cases[4];
    cases[0] = '{name: "decerr_write", address: ADDR_UNMAPPED, strobe: 4'hF, read: 0};
    cases[1] = '{name: "decerr_read", address: ADDR_UNMAPPED, strobe: 4'hF, read: 1};
    cases[2] = '{name: "slverr_id_write", address: ADDR_ID, strobe: 4'hF, read: 0};
    cases[3] = '{name: "slverr_strobe", address: 16'h4000, strobe: 4'h3, read: 0};
    write_ok(ADDR_IRQ_ENABLE, 32'h4);
    foreach (cases[c]) begin
      for (int k = 0; k < 2; k++) begin
        irq_rise = -1;
        bvalid_rise = -1;
        rvalid_rise = -1;
        align(k);
        if (cases[c].read) cfg_read(cases[c].address, data, response, handshake);
        else cfg_write(cases[c].address, 32'h0, cases[c].strobe, response, handshake);
        core_cycles(6);
        tally("irq_access_error_from_handshake", int'(irq_rise - handshake), irq_rise == handshake + 8,
              $sformatf("%s: handshake %0d, irq %0d", cases[c].name, handshake, irq_rise));
        tally("irq_access_error_with_response", int'(irq_rise - (cases[c].read ? rvalid_rise : bvalid_rise)),
              irq_rise == (cases[c].read ? rvalid_rise : bvalid_rise));
        write_ok(ADDR_EVENTS, 32'h4);
        core_cycles(6);
      end
    end

    // INSERT of a listed frame, refused by the scheduler
    for (int k = 0; k < 2; k++) begin
      irq_rise = -1;
      bvalid_rise = -1;
      align(k);
      cfg_write(ADDR_INSERT, {7'd0, 9'd7, 7'd0, 9'(WIDE)}, 4'hF, response, handshake);
      core_cycles(6);
      if (response != 2) fault($sformatf("INSERT of a listed frame answered %0d", response));
      tally("irq_insert_refused_bvalid", int'(bvalid_rise - handshake), bvalid_rise == handshake + 14);
      tally("irq_insert_refused_from_handshake", int'(irq_rise - handshake),
            irq_rise == (choice_edge(handshake + 5) ? handshake + 12 : handshake + 14),
            $sformatf("handshake %0d, origin %0d, irq %0d", handshake, scheduler_origin, irq_rise));
      write_ok(ADDR_EVENTS, 32'h4);
      core_cycles(6);
    end
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // Load: updates every cycle, ticks and configuration accesses of every kind, for the stall check
  bit          updates_on = 0;
  bit          triggers_on = 0;
  bit          beat_requested = 0;
  logic [63:0] requested_beat;
  longint      beat_accepted = -1;
  int          burst_left = 0;
  int          burst_frame;
  int          update_signal;
  int          trigger_frames[3] = '{WIDE, REPEAT, ONCHANGE};

  always @(negedge clk_core) begin
    if (updates_on) begin
      s_upd_tvalid <= 1'b1;
      update_signal = $urandom % 8;
      if (triggers_on && $urandom % 4 == 0)
        s_upd_tdata <= {1'b1, 6'd0, 9'(trigger_frames[$urandom % 3]), 5'd0, 11'(10 + update_signal), 32'hA0 + update_signal};
      else
        s_upd_tdata <= {21'd0, 11'(10 + update_signal), 32'hA0 + update_signal};
    end else if (beat_requested) begin
      s_upd_tvalid <= 1'b1;
      s_upd_tdata <= requested_beat;
    end else if (burst_left > 0) begin
      s_upd_tvalid <= 1'b1;
      s_upd_tdata <= {1'b1, 6'd0, 9'(burst_frame), 5'd0, 11'd10, 32'hA0};
    end else begin
      s_upd_tvalid <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n && s_upd_tvalid && s_upd_tready && beat_requested && !updates_on) begin
      beat_requested = 0;
      beat_accepted = cycle;
    end else if (rst_core_n && s_upd_tvalid && s_upd_tready && burst_left > 0 && !updates_on) begin
      burst_left--;
    end
  end

  // Send one beat that triggers a frame, and return the edge that accepted it
  task automatic send_trigger(input int frame, output longint accepted);
    requested_beat = {1'b1, 6'd0, 9'(frame), 5'd0, 11'd10, 32'hA0};
    beat_accepted = -1;
    beat_requested = 1;
    while (beat_accepted < 0) core_cycles(1);
    accepted = beat_accepted;
  endtask

  // Time an on-change frame on a quiet engine from the accept edge of its trigger
  task automatic onchange_latency();
    longint accepted;
    longint descriptor_read;
    longint first_read;
    longint stated_read;
    int counts[4] = '{0, 1, 3, 8};
    int lengths[2] = '{8, 64};
    int index;
    foreach (counts[c]) begin
      foreach (lengths[l]) begin
        set_descriptor(ONCHANGE, descriptor_word(0, 1, 6, lengths[l], TIMED_BASE, counts[c]));
        for (int parity = 0; parity < 4; parity++) begin
          core_cycles(40);
          clear_records();
          align(parity % 2);
          core_cycles(parity / 2);
          send_trigger(ONCHANGE, accepted);
          wait_egress(1);
          descriptor_read = first_access(desc_reads, ONCHANGE, accepted);
          stated_read = first_choice_edge(accepted + 4);
          tally("onchange_descriptor_read", int'(descriptor_read - accepted), descriptor_read == stated_read,
                $sformatf("accepted %0d, descriptor read %0d, origin %0d", accepted, descriptor_read, scheduler_origin));
          first_read = first_access(layout_reads, TIMED_BASE, accepted);
          if (counts[c] > 0)
            tally("onchange_first_read", int'(first_read - accepted), first_read == stated_read + 7,
                  $sformatf("accepted %0d, first read %0d, origin %0d", accepted, first_read, scheduler_origin));
          index = frame_of(ONCHANGE);
          if (index < 0) begin
            fault("on-change latency: frame missing");
          end else begin
            tally("onchange_header", int'(egress_frames[index].presented - stated_read - 7),
                  egress_frames[index].presented == stated_read + 7 + (counts[c] > 0 ? counts[c] : 1) + (lengths[l] + 7) / 8 + 15,
                  $sformatf("accepted %0d, header %0d", accepted, egress_frames[index].presented));
            check_sent(stated_read + 7, counts[c], lengths[l], egress_frames[index].presented);
          end
        end
      end
    end
  endtask

  // Sweep a STATUS read across a tick, or across an on-change trigger, on a quiet engine
  task automatic status_sweep(input bit by_trigger);
    longint event_edge;
    longint handshake;
    logic [31:0] data;
    int response;
    for (int lead = -12; lead < 32; lead++) begin
      core_cycles(60);
      clear_records();
      align(lead % 2 != 0);
      fork
        begin
          core_cycles(lead < 0 ? -lead : 0);
          if (by_trigger) send_trigger(ONCHANGE, event_edge);
          else tick_pulse(event_edge);
        end
        begin
          core_cycles(lead > 0 ? lead : 0);
          cfg_read(ADDR_STATUS, data, response, handshake);
        end
      join
      wait_egress(1);
    end
  endtask

  // Sweep STATUS reads across the end of the wheel clear that follows a core reset
  task automatic busy_sweep(input bit on_cfg_edge);
    longint clear_length;
    longint handshake;
    logic [31:0] data;
    int response;
    clear_length = clear_end - scheduler_origin;
    for (int lead = 0; lead < 10; lead++) begin
      release_core_reset(on_cfg_edge);
      while (cycle < scheduler_origin + clear_length - 12 + lead) core_cycles(1);
      cfg_read(ADDR_STATUS, data, response, handshake);
      do read_ok(ADDR_STATUS, data); while (data[1]);
    end
    walks = {};
  endtask

  // Find the offsets from H at which every STATUS read matches the bits at that edge
  task automatic check_status_sample(input string name, input logic [31:0] mask);
    bit agrees[11];
    int pinned;
    string offsets;
    foreach (agrees[o]) agrees[o] = 1;
    pinned = 0;
    foreach (status_reads[r]) begin
      longint h;
      h = status_reads[r].handshake;
      for (int o = 0; o <= 10; o++)
        if ((status_history[h + o] & mask) != (status_reads[r].data & mask)) agrees[o] = 0;
      if ((status_history[h + 4] & mask) != (status_history[h + 5] & mask) || (status_history[h + 6] & mask) != (status_history[h + 5] & mask))
        pinned++;
    end
    offsets = "";
    foreach (agrees[o]) if (agrees[o]) offsets = {offsets, offsets == "" ? "" : " ", $sformatf("H+%0d", o)};
    if (offsets == "") offsets = "no edge";
    verdict(name, $sformatf("%s over %0d reads, %0d with a change at H+4 to H+6", offsets, status_reads.size(), pinned), "H+5",
            offsets == "H+5");
  endtask

  // Check every slot change against its tick and the walk ahead
  task automatic check_walks();
    for (int i = 0; i < walks.size(); i++) begin
      longint bound;
      longint ahead;
      longint base;
      bit pass;
      if (walks[i].tick < 0) continue;
      bound = walks[i].tick + 4;
      ahead = -1;
      if (i > 0) ahead = walks[i - 1].frames > 0 ? walks[i - 1].last_read + 4 : walks[i - 1].change + 8;
      base = first_choice_edge(ahead > bound ? ahead : bound);
      pass = walks[i].change == base || (walks[i].change == base + 2 && scheduler_config_pick.exists(base - 1));
      tally("slot_change_from_tick_and_walk_ahead", int'(walks[i].change - base), pass,
            $sformatf("tick %0d, change %0d, walk ahead ends %0d, origin %0d", walks[i].tick, walks[i].change, ahead, scheduler_origin));
      if (ahead > bound && walks[i - 1].frames > 0)
        tally("slot_change_after_last_read_ahead", int'(walks[i].change - walks[i - 1].last_read), pass);
      if (ahead > bound && walks[i - 1].frames == 0)
        tally("slot_change_after_empty_walk_ahead", int'(walks[i].change - walks[i - 1].change), pass);
      if (walks[i].frames > 0)
        tally("slot_change_to_first_descriptor_read", int'(walks[i].first_read - walks[i].change), walks[i].first_read >= walks[i].change + 6);
    end
    walks = {};
  endtask

  function automatic longint first_slot_change(longint from);
    foreach (walks[i]) if (walks[i].change >= from) return walks[i].change;
    return -1;
  endfunction

  task automatic loaded_engine();
    longint first_edge;
    longint handshake;
    int response;
    logic [31:0] data;
    updates_on = 1;
    for (int k = 0; k < 40; k++) begin
      fork
        tick_pulse(first_edge);
        begin
          core_cycles(k % 23);
          case (k % 6)
            0: cfg_read(16'h4000 + 16'(4 * (WIDE_BASE + 3)), data, response, handshake);
            1: cfg_write(16'h4000 + 16'(4 * (WIDE_BASE + 4)), placement_word(14, 32, 8), 4'hF, response, handshake);
            2: cfg_write(16'h2000 + 16'(4 * 40), 32'h11, 4'h1, response, handshake);
            3: cfg_read(16'h2000 + 16'(4 * 12), data, response, handshake);
            4: cfg_read(16'h1000 + 16'(8 * WIDE), data, response, handshake);
            default: cfg_read(ADDR_STATUS, data, response, handshake);
          endcase
        end
      join
      core_cycles(k % 5);
    end
    updates_on = 0;
    core_cycles(200);
  endtask

  // Load with on-change triggers, ticks in pairs and scheduler reads, for the gap and slot figures
  task automatic loaded_triggers();
    longint first_edge;
    longint handshake;
    int response;
    logic [31:0] data;
    updates_on = 1;
    triggers_on = 1;
    for (int k = 0; k < 30; k++) begin
      fork
        begin
          tick_pulse(first_edge);
          if (k % 3 == 0) tick_pulse(first_edge);
        end
        begin
          core_cycles(k % 11);
          if (k % 4 == 3) cfg_read(16'h1000 + 16'(8 * WIDE), data, response, handshake);
          else cfg_read(ADDR_STATUS, data, response, handshake);
        end
      join
      core_cycles(k % 7);
    end
    triggers_on = 0;
    updates_on = 0;
    core_cycles(600);
  endtask

  // Every gap between two placement reads of one frame must be a configuration access to the layout memory or the
  // one edge that a partial signal write holds the packer
  task automatic check_stalls();
    int frames;
    int stalls;
    int holds;
    int bad;
    frames = 0;
    stalls = 0;
    holds = 0;
    bad = 0;
    foreach (packed_frames[f]) begin
      frames++;
      for (int k = 1; k < packed_frames[f].reads.size(); k++) begin
        longint gap_from;
        gap_from = packed_frames[f].reads[k - 1];
        for (longint e = gap_from + 1; e < packed_frames[f].reads[k]; e++) begin
          bit stated;
          bit held;
          stated = 0;
          held = 0;
          foreach (layout_config_edges[i]) if (layout_config_edges[i] == e) stated = 1;
          foreach (hold_reads[i]) if (hold_reads[i] == e) held = 1;
          if (stated) begin
            stalls++;
          end else if (held) begin
            holds++;
          end else begin
            bad++;
            if (bad <= 3) $display("figures: unstated stall at edge %0d in the frame from entry %0d", e, packed_frames[f].entry);
          end
        end
      end
    end
    verdict("packer_stalls_only_at_layout_access_or_hold",
            $sformatf("%0d frames, %0d stalls at layout accesses, %0d at partial write holds, %0d elsewhere",
                      frames, stalls, holds, bad), "none elsewhere", bad == 0 && frames > 100);
  endtask

  // Layout access edge against its handshake, for reads as well as writes
  task automatic layout_access_edges();
    longint handshake;
    int response;
    int first;
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      first = layout_config_edges.size();
      align(k % 2);
      if (k < 2) cfg_read(16'h4000 + 16'(4 * (WIDE_BASE + k)), data, response, handshake);
      else cfg_write(16'h4000 + 16'(4 * (WIDE_BASE + 4)), placement_word(14, 32, 8), 4'hF, response, handshake);
      tally("layout_access_stall_edge", layout_config_edges.size() > first ? int'(layout_config_edges[first] - handshake) : -1,
            layout_config_edges.size() == first + 1 && layout_config_edges[first] == handshake + 7);
    end
  endtask

  // Update stream: ready falls for exactly the stated edges around a signal access
  task automatic ready_edges();
    longint handshake;
    int response;
    longint written;
    update_accepts = {};
    value_writes = {};
    updates_on = 1;
    core_cycles(30);
    updates_on = 0;
    core_cycles(6);
    written = 0;
    foreach (value_writes[w]) begin
      if (value_writes[w].config_access) continue;
      if (written < update_accepts.size())
        tally("update_write_edge", int'(value_writes[w].at - update_accepts[written]), value_writes[w].at == update_accepts[written] + 2);
      written++;
    end
    if (written != update_accepts.size()) fault($sformatf("%0d updates accepted, %0d written", update_accepts.size(), written));
    for (int partial = 0; partial < 2; partial++) begin
      updates_on = 1;
      core_cycles(10);
      ready_low_edges = {};
      cfg_write(16'h2000 + 16'(4 * 60), 32'h77, partial ? 4'h1 : 4'hF, response, handshake);
      updates_on = 0;
      core_cycles(10);
      tally($sformatf("update_ready_low_edges_%s", partial ? "partial" : "full"), ready_low_edges.size(),
            ready_low_edges.size() == (partial ? 2 : 1) && ready_low_edges[0] == handshake + 7,
            $sformatf("handshake %0d, first low %0d, %0d low", handshake, ready_low_edges.size() ? ready_low_edges[0] : -1,
                      ready_low_edges.size()));
    end
  endtask

  // Response edges of each access kind on a quiet engine with run clear

  // Stated edges from H in phase A and in phase B
  int response_a[string];
  int response_b[string];

  initial begin
    response_a["signal_write_full"] = 12;
    response_a["signal_write_partial_idle"] = 12;
    response_a["signal_read"] = 14;
    response_a["placement_write"] = 14;
    response_a["placement_read"] = 14;
    response_a["insert"] = 14;
    response_a["descriptor_low_write"] = 8;
    response_a["descriptor_high_read"] = 8;
    response_a["descriptor_commit"] = 12;
    response_a["descriptor_low_read"] = 12;
    response_a["wheel_head_write"] = 12;
    response_a["wheel_link_write"] = 12;
    response_b = response_a;
    response_b["descriptor_commit"] = 14;
    response_b["descriptor_low_read"] = 14;
    response_b["wheel_head_write"] = 14;
    response_b["wheel_link_write"] = 14;
  end

  function automatic bit phase_a();
    return clk_parity(scheduler_origin);
  endfunction

  // BVALID of a signal write taken by the memory at edge W
  function automatic longint signal_write_response(longint written);
    return clk_parity(written) ? written + 4 : written + 5;
  endfunction

  task automatic time_response(input string name, input bit read, input logic [15:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, input int w_delay);
    int response;
    longint handshake;
    longint rise;
    logic [31:0] read_data;
    bvalid_rise = -1;
    rvalid_rise = -1;
    if (read) cfg_read(address, read_data, response, handshake);
    else cfg_write(address, data, strobe, response, handshake, 0, w_delay);
    core_cycles(4);
    if (response != 0) fault($sformatf("%s answered %0d", name, response));
    rise = read ? rvalid_rise : bvalid_rise;
    tally($sformatf("response_%s_phase_%s", name, phase_a() ? "a" : "b"), int'(rise - handshake),
          rise == handshake + (phase_a() ? response_a[name] : response_b[name]),
          $sformatf("handshake %0d, origin %0d, response %0d", handshake, scheduler_origin, rise));
  endtask

  task automatic response_edges();
    logic [63:0] word;
    logic [15:0] signal;
    logic [15:0] entry;
    int slot;
    word = descriptor_word(1, 0, 0, 8, 0, 0);
    signal = 16'h2000 + 16'(4 * SPARE_SIGNAL);
    entry = 16'h4000 + 16'(4 * SPARE_ENTRY);
    for (int k = 0; k < 2; k++) begin
      slot = (int'(dut.current_slot) + 200) % 512;
      time_response("signal_write_full", 0, signal, 32'h1234_5670 + k, 4'hF, k);
      time_response("signal_write_partial_idle", 0, signal, 32'h00AB_0000, 4'b0100, k);
      time_response("signal_read", 1, signal, 0, 4'hF, 0);
      time_response("placement_write", 0, entry, placement_word(SPARE_SIGNAL, 8 * k, 8), 4'hF, k);
      time_response("placement_read", 1, entry, 0, 4'hF, 0);
      time_response("insert", 0, ADDR_INSERT, {7'd0, 9'(slot), 7'd0, 9'(SPARE + k)}, 4'hF, k);
      time_response("descriptor_low_write", 0, 16'h1000 + 16'(8 * (SPARE + k)), word[31:0], 4'hF, k);
      time_response("descriptor_commit", 0, 16'h1004 + 16'(8 * (SPARE + k)), word[63:32], 4'hF, k);
      time_response("descriptor_low_read", 1, 16'h1000 + 16'(8 * (SPARE + k)), 0, 4'hF, 0);
      time_response("descriptor_high_read", 1, 16'h1004 + 16'(8 * (SPARE + k)), 0, 4'hF, 0);
      slot = (int'(dut.current_slot) + 256) % 512;
      time_response("wheel_head_write", 0, 16'h6000 + 16'(4 * slot), 32'h0, 4'hF, k);
      time_response("wheel_link_write", 0, 16'h6800 + 16'(4 * (400 + k)), 32'h0, 4'hF, k);
    end
  endtask

  // Run bit against a trigger accepted near the write of CTRL

  task automatic run_write_sweeps();
    longint handshake;
    longint accepted;
    int response;
    int offset;
    bit served;
    bit stated_served;
    bit covered[2][int];
    string name;
    string served_at;
    set_descriptor(ONCHANGE, descriptor_word(0, 1, 6, 8, TIMED_BASE, 1));

    // Set run, then clear it, with the trigger swept across the write
    for (int clear = 0; clear < 2; clear++) begin
      name = clear ? "run_clear_trigger_served" : "run_set_trigger_served";
      served_at = "";
      for (int step = 0; step < 28; step++) begin
        write_ok(ADDR_CTRL, 32'(clear));
        wait_quiet();
        clear_records();
        align(step % 2);
        fork
          cfg_write(ADDR_CTRL, 32'(!clear), 4'hF, response, handshake);
          begin
            core_cycles(step / 2);
            send_trigger(ONCHANGE, accepted);
          end
        join
        core_cycles(200);
        served = frame_of(ONCHANGE) >= 0;
        offset = int'(accepted - handshake);
        if (clear) stated_served = offset <= 1 || (offset == 2 && !phase_a());
        else stated_served = offset >= 6;
        covered[clear][offset] = 1;
        tally(name, offset, served == stated_served,
              $sformatf("handshake %0d, accepted H+%0d, origin %0d, %s", handshake, offset, scheduler_origin,
                        served ? "served" : "discarded"));
        served_at = {served_at, $sformatf(" %0d:%s", offset, served ? "s" : "d")};
      end
      note($sformatf("%s, phase %s, trigger at H+offset served (s) or discarded (d):%s", name, phase_a() ? "A" : "B",
                     served_at));
    end
    if (!covered[0].exists(5) || !covered[0].exists(6)) fault("run set: no trigger at H+5 and H+6");
    if (!covered[1].exists(1) || !covered[1].exists(2) || !covered[1].exists(3)) fault("run clear: no trigger at H+1 to H+3");
    write_ok(ADDR_CTRL, 32'h0);
    wait_quiet();
  endtask

  // Partial writes against a frame that reads one word 1, 2, 3 and 8 times in a row

  // Edges from first to last without a placement read of the entries first to first + count - 1
  function automatic void read_gaps(input int first, input int count, input longint from, input longint to,
                                    ref longint gaps[$]);
    bit seen[longint];
    longint low;
    longint high;
    low = -1;
    high = -1;
    foreach (layout_reads[i]) begin
      if (layout_reads[i].entry < first || layout_reads[i].entry >= first + count) continue;
      if (layout_reads[i].at < from || layout_reads[i].at > to) continue;
      seen[layout_reads[i].at] = 1;
      if (low < 0 || layout_reads[i].at < low) low = layout_reads[i].at;
      if (layout_reads[i].at > high) high = layout_reads[i].at;
    end
    gaps = {};
    for (longint e = low; e >= 0 && e <= high; e++) if (!seen.exists(e)) gaps.push_back(e);
  endfunction

  // List edges from H, with runs of consecutive edges as ranges
  function automatic string offsets_of(ref longint edges[$], input longint origin);
    string text;
    int first;
    text = "";
    first = 0;
    for (int i = 0; i < edges.size(); i++) begin
      if (i + 1 < edges.size() && edges[i + 1] == edges[i] + 1) continue;
      text = {text, text == "" ? "" : " ", $sformatf("H+%0d", edges[first] - origin)};
      if (i > first) text = {text, $sformatf(" to H+%0d", edges[i] - origin)};
      first = i + 1;
    end
    return text == "" ? "none" : text;
  endfunction

  task automatic collision_runs();
    int layout[22] = '{80, 90, 81, 91, 91, 82, 92, 92, 92, 83, 93, 93, 93, 93, 93, 93, 93, 93, 84, 85, 86, 87};
    int signals[4] = '{90, 91, 92, 93};
    int first_index[4] = '{1, 3, 6, 10};
    int lengths[4] = '{1, 2, 3, 8};
    longint accepted;
    longint handshake;
    longint written;
    longint gaps[$];
    int response;
    int run;
    string bucket;
    foreach (layout[k]) write_ok(16'h4000 + 16'(4 * (RUNS_BASE + k)), placement_word(layout[k], 8 * k, 8));
    set_descriptor(RUNS, descriptor_word(0, 1, 7, 22, RUNS_BASE, 22));
    write_ok(ADDR_CTRL, 32'h1);

    // Sweep each write across its run of reads, from an on-change trigger of the frame
    foreach (signals[g]) begin
      for (int step = 2 * first_index[g]; step < 2 * (first_index[g] + lengths[g] + 10); step++) begin
        int delay;
        delay = step / 2;
        core_cycles(40);
        clear_records();
        align(step % 2);
        bvalid_rise = -1;
        fork
          send_trigger(RUNS, accepted);
          begin
            core_cycles(delay);
            cfg_write(16'h2000 + 16'(4 * signals[g]), 32'h0055_0000 + 32'(delay), 4'b0100, response, handshake);
          end
        join
        core_cycles(4);
        wait_egress(1);

        // Count the reads of the word at consecutive edges from H+8
        run = 0;
        while (first_access(value_reads, signals[g], handshake + 8 + run) == handshake + 8 + run) run++;
        written = -1;
        foreach (value_writes[i])
          if (value_writes[i].entry == signals[g] && value_writes[i].config_access && written < 0) written = value_writes[i].at;
        read_gaps(RUNS_BASE, 22, accepted, accepted + 200, gaps);
        bucket = run > 3 ? "4_or_more" : $sformatf("%0d", run);
        tally($sformatf("collision_%s_reads_write_edge", bucket), int'(written - handshake),
              written == handshake + 8 + (run > 4 ? 4 : run),
              $sformatf("signal %0d, handshake %0d, %0d reads from H+8, written H+%0d", signals[g], handshake, run,
                        written - handshake));
        tally($sformatf("collision_%s_reads_bvalid", bucket), int'(bvalid_rise - handshake),
              written >= 0 && bvalid_rise == signal_write_response(written),
              $sformatf("written H+%0d, BVALID H+%0d", written - handshake, bvalid_rise - handshake));
        tally($sformatf("collision_%s_reads_skipped_reads", bucket), gaps.size(),
              run == 0 ? gaps.size() == 0 : gaps.size() == 1 && gaps[0] == handshake + 9,
              $sformatf("signal %0d, %0d reads from H+8, placement reads skipped at %s", signals[g], run,
                        offsets_of(gaps, handshake)));
      end
    end
    write_ok(ADDR_CTRL, 32'h0);
    wait_quiet();
  endtask

  // Partial write of the word that 40 frames of 32 placements read at every edge of one walk
  task automatic collision_walk();
    longint first_edge;
    longint handshake;
    longint written;
    longint gaps[$];
    longint lows[$];
    int response;
    int slot;
    bit contiguous;
    logic [31:0] status;

    // Put 40 frames that read the word at every placement into the next slot
    for (int p = 0; p < 32; p++) write_ok(16'h4000 + 16'(4 * (WALK_BASE + p)), placement_word(WALK_SIGNAL, 8 * p, 8));
    for (int f = WALK_FIRST; f < WALK_FIRST + WALK_FRAMES; f++)
      set_descriptor(f, descriptor_word(500, 1, f % 16, 32, WALK_BASE, 32));
    read_ok(ADDR_STATUS, status);
    slot = (int'(status[24:16]) + 1) % 512;
    for (int f = WALK_FIRST; f < WALK_FIRST + WALK_FRAMES; f++) write_ok(ADDR_INSERT, {7'd0, 9'(slot), 7'd0, 9'(f)});
    write_ok(ADDR_CTRL, 32'h1);

    // Write byte 2 of the word 200 cycles into the walk
    clear_records();
    tick_pulse(first_edge);
    while (cycle < first_edge + 200) core_cycles(1);
    bvalid_rise = -1;
    cfg_write(16'h2000 + 16'(4 * WALK_SIGNAL), 32'h00C5_0000, 4'b0100, response, handshake);
    core_cycles(40);

    // Collect the write, the response, ready and the placement reads around the handshake
    written = -1;
    foreach (value_writes[i])
      if (value_writes[i].entry == WALK_SIGNAL && value_writes[i].config_access && written < 0) written = value_writes[i].at;
    if (first_access(value_reads, WALK_SIGNAL, handshake + 8) != handshake + 8) fault("walk collision: no read of the word at H+8");
    lows = {};
    foreach (ready_low_any[i])
      if (ready_low_any[i] >= handshake && ready_low_any[i] <= (written > handshake + 40 ? written + 2 : handshake + 40))
        lows.push_back(ready_low_any[i]);
    contiguous = lows.size() > 0 && lows[0] == handshake + 7 && lows[$] == written && lows.size() == written - handshake - 6;
    read_gaps(WALK_BASE, 32, handshake - 20, handshake + 40, gaps);
    note($sformatf("walk collision: handshake %0d, written H+%0d, BVALID H+%0d, ready low at %s, placement reads skipped at %s",
                   handshake, written - handshake, bvalid_rise - handshake, offsets_of(lows, handshake), offsets_of(gaps, handshake)));
    tally("collision_walk_write_edge", int'(written - handshake), written == handshake + 12);
    tally("collision_walk_bvalid", int'(bvalid_rise - handshake), bvalid_rise == handshake + 16);
    tally("collision_walk_ready_low_edges", lows.size(), contiguous,
          $sformatf("ready low at %s", offsets_of(lows, handshake)));
    tally("collision_walk_skipped_reads", gaps.size(), gaps.size() == 1 && gaps[0] == handshake + 9,
          $sformatf("placement reads skipped at %s", offsets_of(gaps, handshake)));
    wait_egress(WALK_FRAMES + 2, 8000);
    write_ok(ADDR_CTRL, 32'h0);
    wait_quiet();
  endtask

  // Descriptor commit of a frame that 16 queued triggers have the scheduler serve back to back
  task automatic burst_commit();
    logic [63:0] word;
    longint handshake;
    longint written;
    longint stated;
    longint writeback;
    longint reads[$];
    int response;
    int longest;
    int row;
    bit waited;
    word = descriptor_word(0, 1, 6, 8, TIMED_BASE, 1);
    set_descriptor(ONCHANGE, word);
    write_ok(ADDR_CTRL, 32'h1);
    longest = 0;
    for (int step = 0; step < 64; step++) begin
      int delay;
      delay = step / 2;
      core_cycles(40);
      write_ok(16'h1000 + 16'(8 * ONCHANGE), word[31:0]);
      clear_records();
      align(step % 2);
      bvalid_rise = -1;

      // Queue the triggers and present the commit after a swept delay
      fork
        begin
          burst_frame = ONCHANGE;
          burst_left = 16;
          while (burst_left > 0) core_cycles(1);
        end
        begin
          core_cycles(delay);
          cfg_write(16'h1004 + 16'(8 * ONCHANGE), word[63:32], 4'hF, response, handshake);
        end
      join
      core_cycles(4);
      wait_egress(16);

      // The commit waits for the write-back when the scheduler reads the frame at W - 2
      written = first_access(desc_commits, ONCHANGE, handshake);
      stated = stated_scheduler_write(handshake);
      waited = first_access(desc_reads, ONCHANGE, stated - 2) == stated - 2;
      if (waited) begin
        writeback = first_access(desc_writebacks, ONCHANGE, stated);
        tally("burst_commit_after_writeback", int'(written - writeback), written == writeback + 1);
        stated = stated + 2;
      end
      tally("burst_commit_write_edge", int'(written - handshake), written == stated,
            $sformatf("handshake %0d, origin %0d, write %0d", handshake, scheduler_origin, written));
      tally($sformatf("burst_commit_bvalid_phase_%s", phase_a() ? "a" : "b"), int'(bvalid_rise - handshake),
            bvalid_rise == handshake + (phase_a() ? 12 : 14) + (waited ? 2 : 0),
            $sformatf("handshake %0d, origin %0d, BVALID %0d, %s", handshake, scheduler_origin, bvalid_rise,
                      waited ? "after a service" : "no service ahead"));

      // Longest run of services of the frame two edges apart
      reads = {};
      foreach (desc_reads[i]) if (desc_reads[i].entry == ONCHANGE) reads.push_back(desc_reads[i].at);
      row = reads.size() > 0;
      for (int i = 1; i < reads.size(); i++) begin
        row = reads[i] == reads[i - 1] + 2 ? row + 1 : 1;
        if (row > longest) longest = row;
      end
    end
    note($sformatf("burst commit, phase %s: up to %0d services of one frame in a row", phase_a() ? "A" : "B", longest));
    write_ok(ADDR_CTRL, 32'h0);
    wait_quiet();
  endtask

  // Scheduler accesses presented as soon as the slave takes them after a core reset
  string clear_accesses[3] = '{"descriptor_commit", "descriptor_low_read", "insert"};

  task automatic clear_waits(input bit on_cfg_edge);
    logic [63:0] word;
    logic [31:0] data;
    longint handshake;
    longint access;
    longint rise;
    int response;
    word = descriptor_word(1, 0, 0, 8, 0, 0);
    write_ok(16'h1000 + 16'(8 * (SPARE + 2)), word[31:0]);

    // Reset the core before each access, which is the first the slave takes
    foreach (clear_accesses[k]) begin
      release_core_reset(on_cfg_edge);
      clear_records();
      clear_end = -1;
      bvalid_rise = -1;
      rvalid_rise = -1;
      case (k)
        0: cfg_write(16'h1004 + 16'(8 * (SPARE + 2)), word[63:32], 4'hF, response, handshake);
        1: cfg_read(16'h1000 + 16'(8 * (SPARE + 2)), data, response, handshake);
        default: cfg_write(ADDR_INSERT, {7'd0, 9'd5, 7'd0, 9'(SPARE + 2)}, 4'hF, response, handshake);
      endcase
      core_cycles(4);
      if (response != 0) fault($sformatf("%s during the wheel clear answered %0d", clear_accesses[k], response));
      rise = k == 1 ? rvalid_rise : bvalid_rise;
      access = k == 0 ? first_access(desc_commits, SPARE + 2, handshake) : first_access(desc_reads, SPARE + 2, handshake);
      note($sformatf("%s during the wheel clear: S %0d, H S+%0d, clear ends S+%0d, memory access S+%0d, response H+%0d",
                     clear_accesses[k], scheduler_origin, handshake - scheduler_origin, clear_end - scheduler_origin,
                     access - scheduler_origin, rise - handshake));
      tally($sformatf("clear_wait_%s_access", clear_accesses[k]), int'(access - clear_end),
            clear_end > handshake && access == first_choice_edge(clear_end) + 2,
            $sformatf("handshake %0d, clear end %0d, access %0d", handshake, clear_end, access));
      tally($sformatf("clear_wait_%s_response_phase_%s", clear_accesses[k], phase_a() ? "a" : "b"), int'(rise - handshake),
            rise == first_cfg_edge(access + (k == 2 ? 4 : 3)) + 2,
            $sformatf("handshake %0d, access %0d, response %0d", handshake, access, rise));
    end
  endtask

  initial begin
    string stated[string];
    string stated_runs[string];
    bit access_error;
    bit work_bits;
    logic [31:0] data;
    int response;
    longint handshake;

    $display("figures: clk_core %0.3f ns, clk_cfg %0.3f ns", period_ns, 2.0 * period_ns);
    trst_n = 1'b0;
    core_cycles(8);
    rst_cfg_n = 1'b1;
    trst_n = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      core_reset(phase == 0);
      note("STATUS reads across the end of the wheel clear");
      busy_sweep(phase == 0);
      note($sformatf("core reset released, first high edge %0d, %s a clk_cfg edge", scheduler_origin,
                     clk_parity(scheduler_origin) ? "on" : "off"));
      if (phase == 0) setup_memories();

      // Tell the access error revision by IRQ_ENABLE bit 2
      write_ok(ADDR_IRQ_ENABLE, 32'h4);
      read_ok(ADDR_IRQ_ENABLE, data);
      access_error = data[2];
      write_ok(ADDR_IRQ_ENABLE, 32'h0);

      irq_walk_and_overrun(phase[0]);
      wheel_writes();

      set_descriptor(TIMED, descriptor_word(1, 1, 2, 8, TIMED_BASE, 1));
      write_ok(ADDR_INSERT, {7'd0, 9'(dut.current_slot + 9'd1), 7'd0, 9'(TIMED)});
      write_ok(ADDR_CTRL, 32'h1);
      note("tick to first read and header");
      quiet_latency();
      note("STATUS reads across a tick");
      status_sweep(0);
      note("on-change frames from the trigger's accept edge");
      onchange_latency();
      note("STATUS reads across a trigger");
      status_sweep(1);
      set_descriptor(TIMED, descriptor_word(1, 0, 2, 8, TIMED_BASE, 1));
      core_cycles(20);
      tick_pulse(handshake);
      core_cycles(60);

      set_descriptor(WIDE, descriptor_word(1, 1, 3, 8, WIDE_BASE, 8));
      set_descriptor(REPEAT, descriptor_word(1, 1, 4, 8, REPEAT_BASE, 4));
      write_ok(ADDR_INSERT, {7'd0, 9'(dut.current_slot + 9'd1), 7'd0, 9'(WIDE)});
      write_ok(ADDR_INSERT, {7'd0, 9'(dut.current_slot + 9'd1), 7'd0, 9'(REPEAT)});
      note("write effect sweeps");
      sweep_layout(0);
      sweep_layout(2);
      sweep_layout(-2);
      sweep_signal(0);
      sweep_signal(1);
      sweep_repeated_collision();
      sweep_descriptor();
      layout_access_edges();
      ready_edges();
      note("load for the stall check");
      loaded_engine();
      note("load with on-change triggers");
      loaded_triggers();
      if (access_error) begin
        note("access error event");
        irq_access_error();
      end
      write_ok(ADDR_CTRL, 32'h0);
      wait_quiet();
      check_walks();

      note("response edges of each access kind");
      response_edges();
      note("triggers around a write of CTRL.run");
      run_write_sweeps();
      note("partial writes against 1, 2, 3 and 8 reads of the word in a row");
      collision_runs();
      note("partial write against a walk that reads the word at every edge");
      collision_walk();
      note("descriptor commit against 16 queued triggers of its frame");
      burst_commit();
      check_walks();
      note("scheduler accesses during the wheel clear");
      clear_waits(phase == 0);
    end

    stated["layout_write_edge_lead0"] = "H+7";
    stated["layout_write_edge_lead2"] = "H+7 (AW two clk_cfg cycles first)";
    stated["layout_write_edge_lead-2"] = "H+7 (W two clk_cfg cycles first)";
    stated["layout_read_old_until_h6_new_from_h8"] = "old at <= H+6, new at >= H+8";
    stated["layout_access_stall_edge"] = "H+7";
    stated["signal_full_write_edge"] = "H+8";
    stated["signal_full_read_new_from_write"] = "old at <= H+7, new at >= H+8";
    stated["signal_partial_write_edge"] = "H+8, H+9 after a read at H+8";
    stated["signal_partial_read_new_from_write"] = "old up to the write, new after";
    stated["signal_partial_collision_waits_one"] = "H+9";
    stated["signal_partial_waits_while_read"] = "first edge from H+8 without a read of the word";
    stated["descriptor_commit_edge"] = "H+7 or H+8 by scheduler phase";
    stated["descriptor_commit_after_writeback"] = "write-back + 1";
    stated["descriptor_read_new_from_write"] = "old at <= W-2, new at >= W+2";
    stated["wheel_write_edge"] = "H+7 or H+8 by scheduler phase";
    stated["update_ready_low_edges_full"] = "1 edge, H+7";
    stated["update_ready_low_edges_partial"] = "2 edges from H+7";
    stated["tick_to_first_read"] = "t+17 or t+18 by scheduler phase";
    stated["irq_walk_limit_from_tick"] = "first clk_cfg edge from R0 + 1020";
    stated["irq_after_register_write"] = "H+8, with BVALID";
    stated["update_write_edge"] = "A+2";
    stated["descriptor_read_before_first_read"] = "R0-7";
    stated["irq_overrun_from_tick"] = "first clk_cfg edge from t+5";
    stated["onchange_descriptor_read"] = "A+4 or A+5 by scheduler phase";
    stated["onchange_first_read"] = "A+11 or A+12 by scheduler phase (D+7)";
    stated["onchange_header"] = "R0 + max(P,1) + L + 15";
    stated["descriptor_to_first_read_every_frame"] = "at least 7";
    stated["trigger_to_descriptor_read_every_frame"] = "at least A+4 or A+5 by scheduler phase";
    stated["tick_to_slot_change"] = "t+4 or t+5 by scheduler phase (R0-13)";
    stated["slot_change_to_descriptor_read"] = "6";
    stated["slot_change_from_tick_and_walk_ahead"] = "first scheduler edge from t+4 and the walk ahead, 2 more behind a configuration pick";
    stated["slot_change_after_last_read_ahead"] = "last descriptor read ahead + 4, 2 more behind a configuration pick";
    stated["slot_change_after_empty_walk_ahead"] = "change of the empty slot + 8";
    stated["slot_change_to_first_descriptor_read"] = "at least 6";
    foreach (tallies[name]) if (name.substr(0, 14) == "tick_to_header_") stated[name] = "R0 + max(P,1) + L + 15";
    stated["sent_count_edge"] = "R0 + max(P,1) + L + 11";
    stated["sent_count_to_header"] = "header beat 4 edges later";
    foreach (response_a[name]) begin
      stated[{"response_", name, "_phase_a"}] = $sformatf("H+%0d", response_a[name]);
      stated[{"response_", name, "_phase_b"}] = $sformatf("H+%0d", response_b[name]);
    end
    stated["run_set_trigger_served"] = "queued from A = H+6";
    stated["run_clear_trigger_served"] = "served up to A = H+1, H+2 in phase B, discarded from H+3 (phase A from H+2)";
    stated_runs["0"] = "H+8";
    stated_runs["1"] = "H+9";
    stated_runs["2"] = "H+10";
    stated_runs["3"] = "H+11";
    stated_runs["4_or_more"] = "H+12";
    foreach (stated_runs[bucket]) begin
      stated[{"collision_", bucket, "_reads_write_edge"}] = stated_runs[bucket];
      stated[{"collision_", bucket, "_reads_bvalid"}] = "W+4 when W is a clk_cfg edge, else W+5";
      stated[{"collision_", bucket, "_reads_skipped_reads"}] = bucket == "0" ? "none" : "one, at H+9";
    end
    stated["collision_walk_write_edge"] = "H+12";
    stated["collision_walk_bvalid"] = "H+16";
    stated["collision_walk_ready_low_edges"] = "H+7 to the write";
    stated["collision_walk_skipped_reads"] = "one, at H+9";
    stated["burst_commit_write_edge"] = "H+7 or H+8 by scheduler phase, write-back + 1 after a service";
    stated["burst_commit_after_writeback"] = "write-back + 1";
    stated["burst_commit_bvalid_phase_a"] = "H+12, H+14 after a service";
    stated["burst_commit_bvalid_phase_b"] = "H+14, H+16 after a service";
    foreach (clear_accesses[k]) begin
      stated[{"clear_wait_", clear_accesses[k], "_access"}] = "first scheduler choice after the clear, + 2";
      stated[{"clear_wait_", clear_accesses[k], "_response_phase_a"}] = "as for that access edge on an idle engine";
      stated[{"clear_wait_", clear_accesses[k], "_response_phase_b"}] = "as for that access edge on an idle engine";
    end
    if (access_error) begin
      stated["irq_access_error_from_handshake"] = "H+8";
      stated["irq_access_error_with_response"] = "same edge as BVALID/RVALID";
      stated["irq_insert_refused_bvalid"] = "H+14";
      stated["irq_insert_refused_from_handshake"] = "H+12 or H+14 by scheduler phase";
    end else begin
      note("EVENTS bit 2 is not in this RTL, so the access error figures were not run");
    end
    report_tallies(stated);
    if (tallies.exists("signal_partial_waits_more_than_one"))
      note($sformatf("a partial write waited %0d to %0d edges behind consecutive reads of its word",
                     tallies["signal_partial_waits_more_than_one"].low, tallies["signal_partial_waits_more_than_one"].high));
    check_stalls();
    check_status_sample("status_sample_slot_24_16", 32'h01FF_0000);
    check_status_sample("status_sample_bits_2_0", 32'h0000_0007);
    work_bits = 0;
    foreach (status_reads[r]) if (status_reads[r].data[5:4] != 2'b00) work_bits = 1;
    if (work_bits) begin
      check_status_sample("status_sample_bit_4", 32'h0000_0010);
      check_status_sample("status_sample_bit_5", 32'h0000_0020);
    end else begin
      note("STATUS bits 4 and 5 read 0 in every read, so this RTL has no work bits and their sample edge was not run");
    end
    $display("figures: %0d figures checked, %0d failed", checks, failures);
    $display("figures: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #40ms;
    $display("figures: FAIL, time-out");
    $finish;
  end

endmodule
